# clk_axi source window
# The chip delivers clk_axi within 100 ps of clk_core at the ports, so clk_axi
# may arrive early or late by that much against clk_core.
set_clock_latency -source -early -0.100 [get_clocks clk_axi]
set_clock_latency -source -late 0.100 [get_clocks clk_axi]

# uncertainty
set_clock_uncertainty -setup 0.220 [all_clocks]
set_clock_uncertainty -hold 0.040 [all_clocks]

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
