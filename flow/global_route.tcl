source flow/setup.tcl
set ::clock_tree_built 1
load_stage 7_cts
set_routing_layers -signal $routing_layers -clock $clock_layers

source flow/memory_diodes.tcl
memory_diodes memory_diode
global_connect
detailed_placement
check_placement -verbose

# Metal2 and Metal3 carry most of the pin access and are kept lighter, which
# halves the detailed router's time on this kit.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/8_congestion.rpt -verbose
estimate_parasitics -global_routing

# Each repair runs inside an incremental global route, which routes again
# only the nets whose pins change after it starts.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $slew_margin -cap_margin 10 -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
global_route -end_incremental -congestion_iterations 100 -congestion_report_file $reports/8_congestion_design.rpt

# No buffer is removed in this round. Removing one that the same round made
# crashed the router in removeNet (signal 11).
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $route_margin -skip_last_gasp -max_passes 10 -skip_buffer_removal
detailed_placement
global_route -end_incremental -congestion_iterations 100 -congestion_report_file $reports/8_congestion_timing.rpt

# The setup repair can string rebuffers in series, each with one load, which
# only add delay. They are removed in an incremental route of their own,
# since the router must already hold every net that the repair made.
set chained [rebuffer_chains]
puts "removing [llength $chained] chained rebuffers"
if {[llength $chained]} {
  global_route -start_incremental
  remove_buffers {*}$chained
  detailed_placement
  global_route -end_incremental -congestion_iterations 100 -congestion_report_file $reports/8_congestion_chains.rpt
}
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $route_margin -skip_last_gasp -max_passes 10 -sequence "sizeup,swap,clone"
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
global_route -end_incremental -congestion_iterations 100 -congestion_report_file $reports/8_congestion_hold.rpt

# Diodes from the global routes, with a margin on the ratio since the
# detailed routes can come out longer.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30

# The diodes load their nets, so transitions are repaired again after them.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $slew_margin -cap_margin 10 -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
settle_memory_diodes memory_diode_route detailed_placement
global_route -end_incremental -congestion_iterations 100 -congestion_report_file $reports/8_congestion_antennas.rpt
check_placement -verbose
check_memory_diodes
global_connect
check_supply_pins

estimate_parasitics -global_routing
set stage 8_global_route
source flow/report_timing.tcl

# Detailed routing starts only from a global route without overflow that
# nearly meets setup at the slow corner.
set worst [expr {[sta::worst_slack_cmd max] * 1e9}]
if {$worst < -$route_gate && ![info exists ::env(ROUTE_ANYWAY)]} {
  error "global route misses setup by [format %.3f [expr {-$worst}]] ns; see $timing_report"
}

save_stage 8_global_route
