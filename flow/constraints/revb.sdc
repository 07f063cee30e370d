# revision B limits, on top of the mode's constraints
set_clock_uncertainty -hold 0.060 [all_clocks]
set_max_transition 0.7 [current_design]

# Between clk_core and clk_axi the 100 ps port skew stays on top of the
# clocks' own hold uncertainty, as in environment.sdc.
foreach {launch capture} {clk_core clk_axi clk_axi clk_core} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold 0.160
}
