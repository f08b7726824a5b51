# Antenna repair with margin
#
# The SRAM inputs carry the gate area of the run-time LEF copy, and their long
# write nets end in the halos and edge channels, where no diode can stand next
# to the pin. A 30 % margin here leaves the detailed router fewer nets to cure.
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
