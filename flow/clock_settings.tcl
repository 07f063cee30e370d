# Clock buffers are sized at the slow corner on the placement estimate.
# Route 7's register clock pins read up to 11% slower after extraction than
# there (17% on global routes), so leaves are sized to 150 ps, and the repair
# after routing strengthens a driver only above 180 ps.
set clock_leaf_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_slew 0.15
set clock_pin_slew 0.18

# Branch buffers stay at sg13g2_buf_8 or larger. Paths to the far registers
# pass up to 19 of them, and smaller ones spread the arrivals further than
# the trim step corrects.
set clock_branch_sizes {sg13g2_buf_8 sg13g2_buf_16}
set clock_branch_slew 0.10
