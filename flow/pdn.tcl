source flow/setup.tcl
load_stage 3_scan
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The memory halos are cleared while the grids are defined and laid, and set
# back afterwards. Two rails lie 10.2 um from the memories, so the 1.26 um tall
# TopVia1 of each of their stacks reaches into the 10 um halo and pdngen drops
# the stack. pdngen reads the halos when a grid is defined, not when it runs.
set halos {}
foreach inst [$block getInsts] {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} continue
  lappend halos $inst [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax] [$halo isSoft]]
  $inst setHalo 0 0 0 0 [$halo isSoft]
}

# Metal5 straps are laid only over the memories. Over the rows they take
# signal tracks and cut nearby rails off from their via stacks (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The memories' supply pins run upright on Metal4 over their whole height, so
# Metal5 straps across each memory reach every one of them.
define_pdn_grid -name memories -macro -cells $memories -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

foreach {inst box} $halos {
  $inst setHalo {*}$box
}

check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# rail via stacks
# Every Metal1 rail needs a via of each level, Metal1 up to TopMetal1, at
# each TopMetal1 stripe of its net that it crosses outside the memories.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set stack_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set dbu [$block getDbUnitsPerMicron]
set missing {}
foreach net_name {VDD VSS} {
  set rails {}
  set stripes {}
  set vias {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach shape [$wire getWires] {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        lappend vias [list [[$via getBottomLayer] getName] \
          [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      } elseif {[[$shape getTechLayer] getName] eq "Metal1"} {
        lappend rails $box
      } elseif {[[$shape getTechLayer] getName] eq "TopMetal1"} {
        lappend stripes $box
      }
    }
  }
  if {![llength $rails] || ![llength $stripes]} {
    error "$net_name has [llength $rails] Metal1 rails and [llength $stripes] TopMetal1 stripes"
  }

  set stacked {}
  foreach entry $vias {
    lassign $entry layer x y
    if {$layer ni $stack_layers} continue
    foreach stripe $stripes {
      lassign $stripe stripe_x0 stripe_y0 stripe_x1 stripe_y1
      if {$x < $stripe_x0 || $x > $stripe_x1 || $y < $stripe_y0 || $y > $stripe_y1} continue
      foreach rail $rails {
        lassign $rail rail_x0 rail_y0 rail_x1 rail_y1
        if {$x >= $rail_x0 && $x <= $rail_x1 && $y >= $rail_y0 && $y <= $rail_y1} {
          dict set stacked $rail $stripe $layer 1
        }
      }
    }
  }

  set crossings 0
  foreach rail $rails {
    lassign $rail rail_x0 rail_y0 rail_x1 rail_y1
    foreach stripe $stripes {
      lassign $stripe stripe_x0 stripe_y0 stripe_x1 stripe_y1
      if {$stripe_x1 <= $rail_x0 || $stripe_x0 >= $rail_x1 || $stripe_y0 > $rail_y0 || $stripe_y1 < $rail_y1} continue
      set over_macro 0
      foreach macro $macro_boxes {
        lassign $macro macro_x0 macro_y0 macro_x1 macro_y1
        if {$stripe_x0 < $macro_x1 && $stripe_x1 > $macro_x0 && $rail_y0 < $macro_y1 && $rail_y1 > $macro_y0} {
          set over_macro 1
        }
      }
      if {$over_macro} continue
      incr crossings
      set absent {}
      foreach layer $stack_layers {
        if {![dict exists $stacked $rail $stripe $layer]} {
          lappend absent $layer
        }
      }
      if {[llength $absent]} {
        lappend missing [format "%s rail at y = %.2f um, stripe at x = %.2f um: no via above %s" $net_name \
          [expr {($rail_y0 + $rail_y1) / 2.0 / $dbu}] [expr {($stripe_x0 + $stripe_x1) / 2.0 / $dbu}] [join $absent ", "]]
      }
    }
  }
  puts "$net_name: [llength $rails] rails, [llength $stripes] stripes, $crossings crossings outside the memories"
}
if {[llength $missing]} {
  puts [join $missing \n]
  error "[llength $missing] rail crossings have no full via stack"
}

save_stage 4_pdn
