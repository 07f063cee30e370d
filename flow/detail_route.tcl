source flow/setup.tcl
set ::clock_tree_built 1
load_stage 8_global_route
set_routing_layers -signal $routing_layers -clock $clock_layers

detailed_route \
  -output_drc $reports/9_route_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas left after routing get diodes, and only those nets are routed
# again, at most three times.
set rounds 0
while {[check_antennas -report_file $reports/9_antennas.txt] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_route \
    -output_drc $reports/9_route_drc.rpt -droute_end_iter 64 -verbose 1
  incr rounds
}

save_stage 9_detail_route
