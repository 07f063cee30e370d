# Clock buffers are sized at the slow corner on the placement estimate.
# Route 7's register clock pins read up to 11% slower after extraction than
# there (17% on global routes), so leaves and gate buffers are kept under
# 150 ps, and the repair after routing strengthens a driver only above
# 180 ps.
set clock_pin_slew 0.18

# clk_core structure: eight regions by halving, groups of at most 64
# registers behind a gate, splitters of at most 8 groups within 400 um and
# leaves of at most 8 registers within 150 um
set clock_region_levels 3
set clock_group_size 64
set clock_split_size 8
set clock_split_span 400
set clock_leaf_size 8
set clock_leaf_span 150

# cells
set clock_distribution_cell sg13g2_buf_16
set clock_split_cell sg13g2_buf_8
set clock_gate_buffer_cell sg13g2_buf_8
set clock_leaf_cell sg13g2_buf_4
set clock_match_cell sg13g2_buf_2

# first sizes, each kind to a transition at its loads
set clock_sizing {
  clkleaf {{sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} 0.15}
  clkgatebuf {{sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} 0.10}
  clksplit {{sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} 0.08}
}

# balancing by size and sg13g2_buf_1 trims about the mean arrival
set clock_balance_tolerance 0.025
set clock_balance_slew 0.15
set clock_trim_step 0.09
set clock_trim_tolerance 0.045
