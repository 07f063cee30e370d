# A diode beside every SRAM input and beside every input that an SRAM
# drives. The memories' gates and their own wiring lie inside the macros,
# and a driver protects a gate only from the metal layer that joins them, so
# a net that reaches a memory pin through Metal5 breaks the antenna rule in
# the GDS although check_antennas passes it.
#
# Repairs that buffer a net can leave a pin's diode on the other side of the
# new buffer, so each stage that repairs calls this again. Each pin claims a
# diode of its own on its net within diode_reach, or gets a new one, and a
# diode left on a net without a memory pin is removed. Inputs get theirs
# just outside the halo in line with the pin, the rest at their load.
set diode_reach 60.0
proc memory_diodes {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set offset [expr {int(($::macro_halo + 1.0) * $dbu)}]
  set reach [expr {$::diode_reach * $dbu}]
  set placed 0
  set removed 0
  set claimed [dict create]

  # diodes stranded by a repair
  foreach diode [$block getInsts] {
    if {![string match memory_diode_* [$diode getName]]} continue
    set net [[$diode findITerm A] getNet]
    set kept 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set kept 1
        }
      }
    }
    if {!$kept} {
      odb::dbInst_destroy $diode
      incr removed
    }
  }

  foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock]} continue
    set box [$memory getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$memory getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        set pins [list $iterm]
      } else {
        set pins {}
        foreach load [$net getITerms] {
          if {[$load getInst] ne $memory && [$load isInputSignal] && [[$load getInst] getMaster] ne $master} {
            lappend pins $load
          }
        }
      }

      foreach pin $pins {
        set pin_box [$pin getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set found ""
        foreach other [$net getITerms] {
          set diode [$other getInst]
          if {[$diode getMaster] ne $master || [dict exists $claimed [$diode getName]]} continue
          lassign [$diode getLocation] diode_x diode_y
          if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
            set found [$diode getName]
            break
          }
        }
        if {$found ne ""} {
          dict set claimed $found 1
          continue
        }

        if {$pin eq $iterm} {
          set y [expr {$y < $middle ? [$box yMin] - $offset - [$master getHeight] : [$box yMax] + $offset}]
        }
        set diode [odb::dbInst_create $block $master ${prefix}_[incr placed]]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        dict set claimed [$diode getName] 1
      }
    }
  }
  puts "memory diodes: $placed placed, $removed removed"
}
