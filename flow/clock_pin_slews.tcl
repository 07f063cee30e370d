# slow-corner transition at every register clock pin, with its driver cell
source flow/setup.tcl
set ::clock_tree_built 1
load_stage $::env(STAGE)
if {[info exists ::env(SPEF)]} {
  read_spef -corner slow $::env(SPEF)
} elseif {[info exists ::env(PLACEMENT)]} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
sta::worst_slack_cmd max
set file [open $::env(OUTPUT) w]
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  set slew [get_property $pin slew_max]
  puts $file "[get_full_name $pin]\t[get_property [get_cells -of_objects $driver] ref_name]\t$slew"
}
close $file
