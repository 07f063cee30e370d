source flow/setup.tcl
load_stage 4_pdn

set_routing_layers -signal $routing_layers

# Read-data registers are fixed beside their A_DOUT pins during global
# placement, so that their logic gathers around them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set core [$block getCoreArea]
set read_registers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set pins {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isSequential]} {
        lappend pins [list $x $y [$sink getInst]]
      }
    }
  }
  set ends {}
  foreach entry [lsort -integer -index 0 $pins] {
    lassign $entry x y register
    set width [[$register getMaster] getWidth]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set edge [expr {[$box yMin] - round(($macro_halo + $row_height) * $dbu)}]
      set step [expr {-round($row_height * $dbu)}]
    } else {
      set edge [expr {[$box yMax] + round($macro_halo * $dbu)}]
      set step [expr {round($row_height * $dbu)}]
    }
    set left [expr {max([$core xMin], $x - $width / 2)}]
    set row 0
    while {[dict exists $ends $edge,$row] && [dict get $ends $edge,$row] > $left && $row < 8} {
      incr row
    }
    set left [expr {[dict exists $ends $edge,$row] ? max($left, [dict get $ends $edge,$row]) : $left}]
    dict set ends $edge,$row [expr {$left + $width}]
    $register setLocation $left [expr {$edge + $row * $step}]
    $register setPlacementStatus FIRM
    lappend read_registers $register
  }
}
puts "[llength $read_registers] read-data registers placed at their memory pins"

# Timing-driven weighting only, so the placed netlist keeps the synthesized
# area that the floorplan was sized for.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
foreach register $read_registers {
  $register setPlacementStatus PLACED
}

source flow/scan_stitch.tcl

save_stage 5_global_place
