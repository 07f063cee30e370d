source flow/setup.tcl
set ::clock_tree_built 1
read_db $build/final.odb
read_sdc flow/constraints/func.sdc
read_spef -corner slow $build/final.slow.spef
read_spef -corner fast $build/final.fast.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# revision B limits
# The uncertainty between the two clocks carries the 100 ps port skew and
# replaces each clock's own, so it is raised by the same 20 ps.
set_clock_uncertainty -hold 0.060 [all_clocks]
foreach {launch capture} {clk_core clk_axi clk_axi clk_core} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold 0.160
}
set_max_transition 0.7 [current_design]

set report $reports/eco_trial.txt
set file [open $report w]
foreach corner {slow fast} {
  set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  puts $file "before: hold $corner [llength $paths] failing endpoints"
}
puts $file "before: setup WNS [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
close $file
report_check_types -max_slew -violators > $reports/eco_trial_slew_before.txt

# starting state of every cell
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# The ECO's repairs: fill out, then slew and hold repaired. New cells are
# legalized with every cell of revision A locked, then resized cells with
# the rest locked and moves held to 5 um.
remove_fillers
repair_design -slew_margin 0
repair_timing -hold -hold_margin 0.0

proc lock_cells {kinds} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::start $name]} {
      set kind new
    } elseif {[lindex [dict get $::start $name] 1] ne [[$inst getMaster] getName]} {
      set kind resized
    } else {
      set kind kept
    }
    $inst setPlacementStatus [expr {$kind in $kinds ? "LOCKED" : "PLACED"}]
  }
}
lock_cells {kept resized}
detailed_placement
lock_cells {kept new}
set legal [expr {![catch {detailed_placement -max_displacement 5} message]}]
lock_cells {}
estimate_parasitics -placement

set added 0
set resized 0
set largest 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]]} continue
  set name [$inst getName]
  if {![dict exists $start $name]} {
    incr added
    if {[string match hold* $name]} {
      set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    continue
  }
  lassign [dict get $start $name] location old_master
  if {$old_master ne [$master getName]} {
    incr resized
  }
  lassign $location x y
  lassign [$inst getLocation] new_x new_y
  set moved [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
  if {$moved > $largest} {
    set largest $moved
  }
}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] && [dict exists $start [$inst getName]]} {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}

set file [open $report a]
puts $file "cells added $added, resized $resized, together [expr {$added + $resized}] (budget 1500)"
puts $file "largest move [format %.2f $largest] um (limit 5 um)"
puts $file [expr {$legal ? "every resized cell legal within 5 um" : "resized cells not all legal within 5 um: $message"}]
puts $file "hold buffer area [format %.1f $hold_area] um2, [format %.2f [expr {100.0 * $hold_area / $cell_area}]]% of standard-cell area (limit 8%)"
foreach corner {slow fast} {
  set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  puts $file "after, placement parasitics: hold $corner [llength $paths] failing endpoints"
}
puts $file "after, placement parasitics: setup WNS [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
close $file
report_check_types -max_slew -violators > $reports/eco_trial_slew_after.txt
puts [exec cat $report]
