# A diode beside every SRAM input and beside every input that an SRAM
# drives. The memories' gates and their own wiring lie inside the macros,
# and a driver protects a gate only from the metal layer that joins them, so
# a net that reaches a memory pin through Metal5 breaks the antenna rule in
# the GDS although check_antennas passes it.
#
# Repairs that buffer a net can leave a pin's diode on the other side of the
# new buffer, so each stage that repairs calls this again. Pins claim free
# diodes on their own nets within diode_reach, nearest first. A pin left
# without one takes the diode beside it from the other net, or a new one,
# and diodes that no pin claims are removed. Unless a repair of the fanout
# follows, a diode never takes a net past the fanout limit, and a pin left
# without one is reported.
set diode_reach 60.0
set diode_fanout 8

proc diode_pins {memory} {
  set pins {}
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
      continue
    }
    foreach load [$net getITerms] {
      if {[$load getInst] ne $memory && [$load isInputSignal] && ![is_diode [$load getInst]]} {
        lappend pins $load
      }
    }
  }
  return $pins
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}]
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc pin_distance {pin diode} {
  set box [$pin getBBox]
  lassign [$diode getLocation] x y
  return [expr {abs([$box xMin] + [$box xMax] - 2 * $x) / 2 + abs([$box yMin] + [$box yMax] - 2 * $y) / 2}]
}

proc memory_diodes {prefix {limit 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set offset [expr {int(($::macro_halo + 1.0) * $dbu)}]
  set reach [expr {$::diode_reach * $dbu}]

  # each pin with its place beside it
  set pins {}
  foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock]} continue
    set box [$memory getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach pin [diode_pins $memory] {
      set pin_box [$pin getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {[$pin getInst] eq $memory} {
        set y [expr {$y < $middle ? [$box yMin] - $offset - [$master getHeight] : [$box yMax] + $offset}]
      }
      lappend pins [list $pin $x $y]
    }
  }

  # diodes on each pin's own net, nearest pairs first
  set pairs {}
  set index 0
  foreach entry $pins {
    set pin [lindex $entry 0]
    foreach iterm [[$pin getNet] getITerms] {
      set diode [$iterm getInst]
      if {![is_diode $diode]} continue
      set distance [pin_distance $pin $diode]
      if {$distance <= $reach} {
        lappend pairs [list $distance $index $diode]
      }
    }
    incr index
  }
  set claimed [dict create]
  set matched [dict create]
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance index diode
    if {[dict exists $matched $index] || [dict exists $claimed [$diode getName]]} continue
    dict set matched $index 1
    dict set claimed [$diode getName] 1
  }
  set unmatched {}
  set index 0
  foreach entry $pins {
    if {![dict exists $matched $index]} {
      lappend unmatched $entry
    }
    incr index
  }

  # free diodes: beside a pin on another net, or anywhere
  set free {}
  foreach inst [$block getInsts] {
    if {[is_diode $inst] && [string match memory_diode* [$inst getName]] && ![dict exists $claimed [$inst getName]]} {
      lappend free $inst
    }
  }

  set moved 0
  set placed 0
  set missing {}
  foreach entry $unmatched {
    lassign $entry pin x y
    set net [$pin getNet]
    set best ""
    set best_distance $reach
    foreach diode $free {
      if {[dict exists $claimed [$diode getName]]} continue
      set distance [pin_distance $pin $diode]
      if {$distance <= $best_distance} {
        set best $diode
        set best_distance $distance
      }
    }
    # a free diode of the pin's own net makes room for its diode
    foreach diode $free {
      if {![dict exists $claimed [$diode getName]] && [[$diode findITerm A] getNet] eq $net} {
        [$diode findITerm A] disconnect
        break
      }
    }
    if {$limit && [net_loads $net] >= $::diode_fanout} {
      lappend missing "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      continue
    }
    if {$best ne ""} {
      [$best findITerm A] disconnect
      [$best findITerm A] connect $net
      dict set claimed [$best getName] 1
      incr moved
      continue
    }
    set diode [odb::dbInst_create $block $master ${prefix}_[incr placed]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    dict set claimed [$diode getName] 1
  }

  set removed 0
  foreach diode $free {
    if {[dict exists $claimed [$diode getName]]} continue
    odb::dbInst_destroy $diode
    incr removed
  }
  puts "memory diodes: [llength $pins] pins, $placed placed, $moved moved to their pin's net, $removed removed"
  if {[llength $missing]} {
    puts "memory diodes: [llength $missing] pins without a diode, their nets at the fanout limit: [join $missing]"
  }
}
