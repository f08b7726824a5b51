# Clock-domain crossings and asynchronous resets

# Every bound is one period of the capturing clock. Held data are launched no
# later than the toggle or acknowledge that qualifies them, and that passes two
# synchronizer flops before the data are taken, so one period leaves at least
# another period of margin. Hold is cut on these paths only.
set sample_period [get_property [get_clocks clk_sample] period]
set fabric_period [get_property [get_clocks clk_fabric] period]

# fabric to sample
set sample_side [get_cells {
  *u_enable_sync.stage1*
  *u_request_sync.stage1*
  *u_cdc.rd_lane*
  *u_cdc.rd_lag*
  *u_config.symbols*
  *u_config.spacing*
  *u_config.corr_shift*
  *u_config.threshold_scale*
  *u_config.detect_min*
  *u_config.fp_window*
  *u_config.noise_min*
  *u_config.code*
}]

# Synchronizer first stages, the window lane and lag held under the request,
# and the configuration copy, which is taken only while the synchronized enable
# is high, from a held configuration that the fabric changes only after the
# enable that it sends has been low for four cycles.
set_max_delay $sample_period -ignore_clock_latency -from [get_clocks clk_fabric] -to $sample_side
set_false_path -hold -from [get_clocks clk_fabric] -to $sample_side

# sample to fabric
set fabric_side [get_cells {
  *u_status_sync.stage1*
  *u_toggle_sync.stage1*
  *u_acknowledge_sync.stage1*
  *u_cdc.answer_busy_taken*
  *u_cdc.win_data*
  *u_regs.result_word*
  *u_regs.noise_floor*
  *u_regs.lane_offset*
}]

# Synchronizer first stages, the result held under its toggle and the window
# answer held under its acknowledge.
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks clk_sample] -to $fabric_side
set_false_path -hold -from [get_clocks clk_sample] -to $fabric_side

# rst_sample_n is asynchronous. It clears a reset synchronizer in each domain
# at once and is released through it. In the fabric domain two more flops pass
# that synchronizer's output on, so fabric logic sees assertion and release at
# clk_fabric edges. In scan mode it reaches every sample register through the
# bypass. The bound is the sample period, the shorter of the two.
set_max_delay $sample_period -ignore_clock_latency -from [get_ports rst_sample_n]
set_false_path -hold -from [get_ports rst_sample_n]

# rst_fabric_n reaches the sample domain only through the enable and the window
# request, which it clears and which pass synchronizers there, so its paths
# there are bounded above with the rest of clk_fabric's. The fabric words that
# the sample domain takes as data, the held configuration and the window lane
# and lag, have no reset, and the sample words that the fabric takes have none
# either.
