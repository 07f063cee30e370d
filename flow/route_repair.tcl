source flow/setup.tcl
set ::clock_tree_built 1
load_stage 9_detail_route
set_routing_layers -signal $routing_layers
set block [ord::get_db_block]

# parasitics of the routed wires at each corner
lassign [extract_corners 9_detail_route] slow_spef fast_spef
set gap [clock_gap $slow_spef]
puts "clk_axi mean arrival gap [format %.3f $gap] ns at the slow corner on extracted parasitics"
set stage 10_route_repair_before
source flow/report_timing.tcl

# Sign-off holds the transition at each register clock pin to 150 ps at the
# typical corner. A clock buffer whose loads see more than 180 ps at the slow
# corner is made one size larger, and a clock gate that drives its registers
# directly gets a buffer behind it.
set clock_slew_limit 0.18
set resized_clock_drivers {}
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_slew_limit} continue
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  set inst [get_cells -of_objects $driver]
  set name [get_full_name $inst]
  if {$name in $resized_clock_drivers} continue
  lappend resized_clock_drivers $name
  set cell [get_property $inst ref_name]
  if {[regexp {^sg13g2_buf_(1|2|4|8)$} $cell -> size]} {
    replace_cell $inst sg13g2_buf_[expr {$size * 2}]
  } elseif {$cell eq "sg13g2_slgcp_1"} {
    set index [llength $resized_clock_drivers]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -buffer_name clock_gate_buffer_$index \
      -net_name clock_gate_buffered_$index
  }
}
puts "[llength $resized_clock_drivers] clock drivers made stronger"

# Slew, hold and setup repaired on the extracted parasitics, with the same
# margins as before routing.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $slew_margin -cap_margin 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -skip_last_gasp -max_passes 10 -sequence "unbuffer,sizeup,swap,clone"
detailed_placement
check_placement -verbose

# Every signal wire is taken up and the design routed again from a fresh
# global route. Rerouting only the changed nets needed an incremental global
# route, which ran for 50 minutes on the first routed database and then
# stopped with GRT-0232 (congestion too high), and a fresh global route over
# the remaining wires stopped on a vector range check.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr changed
  }
}
puts "$changed nets to route again"
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 100 -congestion_report_file $reports/10_congestion.rpt
detailed_route -output_drc $reports/10_route_drc.rpt -droute_end_iter 64 -verbose 1

set rounds 0
while {[check_antennas -report_file $reports/10_antennas.txt] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_route -output_drc $reports/10_route_drc.rpt -droute_end_iter 64 -verbose 1
  incr rounds
}
global_connect
check_supply_pins

save_stage 10_route_repair
