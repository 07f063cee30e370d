source flow/setup.tcl
source flow/clock_settings.tcl
source flow/eco_route.tcl
source flow/memory_diodes.tcl
set ::clock_tree_built 1

# A further round reads the database of the round before.
set input [expr {[info exists ::env(INPUT)] ? $::env(INPUT) : "9_detail_route"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "10_route_repair"}]
load_stage $input
set_routing_layers -signal $routing_layers -clock $clock_layers
set start_time [clock seconds]

# parasitics of the routed wires at each corner
lassign [extract_corners $input] slow_spef fast_spef
set gap [clock_gap $slow_spef]
puts "clk_axi mean arrival gap [format %.3f $gap] ns at the slow corner on extracted parasitics"
set stage ${output}_before
source flow/report_timing.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${output}_before.electrical.txt
eco_begin

# Sign-off limits register clock pins to 150 ps at the typical corner, about
# 190 ps at the slow one. Drivers of pins over the flow's clock-pin figure
# are made stronger, and a far register on an sg13g2_buf_16 gets a buffer of
# its own beside it.
set clock_slew_limit $clock_pin_slew
set resized_clock_drivers {}
set buffered_clock_pins 0
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_slew_limit} continue
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  set inst [get_cells -of_objects $driver]
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {$cell eq "sg13g2_buf_16"} {
    incr buffered_clock_pins
    set load [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$load getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_pin_buffer_${output}_$buffered_clock_pins \
      -net_name clock_pin_buffered_${output}_$buffered_clock_pins]
    # the new net between the buffer and the register is a clock net too
    foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    continue
  }
  if {$name in $resized_clock_drivers} continue
  lappend resized_clock_drivers $name
  if {[regexp {^sg13g2_buf_(1|2|4|8)$} $cell -> size]} {
    replace_cell $inst sg13g2_buf_[expr {$size * 2}]
  } elseif {$cell eq "sg13g2_slgcp_1"} {
    set index [llength $resized_clock_drivers]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -buffer_name clock_gate_buffer_${output}_$index \
      -net_name clock_gate_buffered_${output}_$index
  }
}
puts "[llength $resized_clock_drivers] clock drivers made stronger, $buffered_clock_pins register clock pins buffered"

# The first round sizes down where setup allows, ahead of its repairs. The
# second round then repairs what the new routes of the resized cells cost.
if {$input eq "9_detail_route"} {
  source flow/downsize.tcl
  downsize
}

# Slew and hold repaired on the extracted parasitics with the margins of
# revision B, setup with the repair rounds' own margin.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $slew_margin -cap_margin 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
# A second round sizes only, because rebuffering there stopped with RSZ-0074
# on nets that the first round rerouted.
if {$input eq "9_detail_route"} {
  repair_timing -setup -setup_margin $repair_setup_margin -skip_last_gasp -max_passes 10 -skip_buffer_removal
} else {
  repair_timing -setup -setup_margin $repair_setup_margin -skip_last_gasp -max_passes 10 -sequence "sizeup,swap,clone"
}
settle_memory_diodes memory_diode_$output {eco_legalize {new resized}}
check_placement -verbose
puts "cells [eco_counts]"

# only the nets whose pins changed or moved are routed again
set repair_time [clock seconds]
eco_route $output
global_connect
check_supply_pins
puts "repair [expr {$repair_time - $start_time}] s, routing [expr {[clock seconds] - $repair_time}] s"
save_stage $output

# timing on the repaired routes
extract_corners $output
set stage $output
source flow/report_timing.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$output.electrical.txt
