name,figure,value
bullace_acq,cell_area_um2,1.18105e+06
bullace_acq,core_area_um2,3.41652e+06
bullace_acq,die_area_um2,3.64348e+06
bullace_acq,hold_slack_ns,0.128768
bullace_acq,period_ns,10.016
bullace_acq,power_mw,186.051
bullace_acq,setup_slack_ns,0
