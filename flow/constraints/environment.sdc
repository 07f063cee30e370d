# uncertainty
set_clock_uncertainty -setup 0.220 [all_clocks]
set_clock_uncertainty -hold 0.040 [all_clocks]

# clk_axi port skew
# The 100 ps skew between the clocks is inter-clock uncertainty. As a source
# latency window it would be charged twice on every clk_axi port path.
foreach {launch capture} {clk_core clk_axi clk_axi clk_core} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup 0.320
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold 0.140
}

# ocv derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# design rules
set_max_transition 1.0 [current_design]
set_max_fanout 8 [current_design]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]
