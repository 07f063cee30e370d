source flow/setup.tcl
source flow/eco_route.tcl
source flow/memory_diodes.tcl
set ::clock_tree_built 1

# copy of revision A's final database
set build build/sulawesi_ctr_revb
set reports $build/reports
file mkdir $reports
read_db $build/revision_a.odb
read_sdc flow/constraints/func.sdc
read_sdc flow/constraints/revb.sdc
source $platform/setRC.tcl
wire_rc
set_routing_layers -signal $routing_layers -clock $clock_layers
set block [ord::get_db_block]
set start_time [clock seconds]

remove_fillers
extract_corners revision_a
set stage revb_before
source flow/report_timing.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/revb_before.electrical.txt
eco_begin

# Flops and clock gates take data-side buffers, so they cannot be marked
# untouchable. Their masters are kept from use instead.
set held_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} continue
  set clock_pins 0
  set signal_pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    incr signal_pins
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      incr clock_pins
    }
  }
  if {$clock_pins && $clock_pins == $signal_pins} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}
set sequential_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isSequential] && [string match sg13g2_* [$master getName]]} {
      lappend sequential_masters [$master getName]
    }
  }
}
set_dont_use $sequential_masters
puts "$held_cells clock-tree cells held, [llength $sequential_masters] flop and latch cells kept from use"

# The repair reads sign-off's own extraction, so transitions get no margin.
# With 10% it buffered nets that already met 0.7 ns, and some new buffers
# then routed over the limit.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 0 -cap_margin 0
repair_timing -hold -hold_margin 0.01 -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 0.02 -skip_last_gasp -max_passes 10 -sequence "sizeup,buffer"

# New cells are legalized first, memory diodes among them, then resized ones
# within 3 um and one row (4.8 um at most). A resized cell that finds no
# place gets its old size back.
settle_memory_diodes memory_diode_revb {eco_legalize new}
for {set attempt 0} {$attempt < 4} {incr attempt} {
  if {![catch {tee -variable placement_log {eco_legalize resized -max_displacement {3 4}}} message]} break
  if {![string match DPL-* $message] || $attempt == 3} {
    error $message
  }
  set restored 0
  foreach {line name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)} $placement_log] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [eco_change $inst] ne "resized"} continue
    lassign [dict get $::eco_cells $name] master location orient
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setLocation {*}$location
    $inst setOrient $orient
    incr restored
  }
  puts "$restored resized cells found no place within the limit and were restored"
}
check_placement -verbose
puts "cells [eco_counts]"

set repair_time [clock seconds]
eco_route revb

# fill, as the final stage of revision A
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supply_pins
check_memory_diodes
puts "repair [expr {$repair_time - $start_time}] s, routing and fill [expr {[clock seconds] - $repair_time}] s"

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
write_sdc $build/final.sdc

# timing on the final routes, extracted at each corner as sign-off does
extract_corners final
set stage final
source flow/report_timing.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final.electrical.txt
