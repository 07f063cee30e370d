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
# and diodes that no pin claims are removed. A diode counts as capacitance,
# not as fanout, as sign-off counts it, so no pin goes without one, and a
# stage that leaves a pin without a diode of its own ends in an error.
set diode_reach 60.0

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

proc pin_distance {pin diode} {
  set box [$pin getBBox]
  lassign [$diode getLocation] x y
  return [expr {abs([$box xMin] + [$box xMax] - 2 * $x) / 2 + abs([$box yMin] + [$box yMax] - 2 * $y) / 2}]
}

proc memory_diodes {prefix} {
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
  check_memory_diodes
}

# memory_diodes, then the stage's legalization (a command), with every memory
# diode that this pass did not create held in place, so that legalizing new
# cells does not push a matched diode out of reach. A pin whose new diode
# lands out of reach gets another pass, and after the third the check ends
# the stage in an error.
proc settle_memory_diodes {prefix legalize} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    set name [expr {$pass == 1 ? $prefix : "${prefix}_pass$pass"}]
    memory_diodes $name
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[is_diode $inst] && [string match memory_diode* [$inst getName]]
          && ![string match ${name}_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    set status [catch {uplevel #0 $legalize} message]
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    if {$status} {
      error $message
    }
    if {![catch {check_memory_diodes} message]} {
      return
    }
    puts "memory diodes, pass $pass: $message"
  }
  check_memory_diodes
}

# Each pin must have a diode of its own: a matching of pins to diodes on
# their nets within diode_reach that covers every pin (augmenting paths, so
# no order of the pins can hide one). Ends in an error naming the pins left.
proc check_memory_diodes {} {
  set block [ord::get_db_block]
  set reach [expr {$::diode_reach * [$block getDbUnitsPerMicron]}]
  set pins {}
  foreach memory [$block getInsts] {
    if {[[$memory getMaster] isBlock]} {
      lappend pins {*}[diode_pins $memory]
    }
  }
  set ::diode_choices [dict create]
  set index 0
  foreach pin $pins {
    set choices {}
    foreach iterm [[$pin getNet] getITerms] {
      set diode [$iterm getInst]
      if {[is_diode $diode] && [pin_distance $pin $diode] <= $reach} {
        lappend choices [$diode getName]
      }
    }
    dict set ::diode_choices $index $choices
    incr index
  }
  set ::diode_owner [dict create]
  set missing {}
  set index 0
  foreach pin $pins {
    set ::diode_seen [dict create]
    if {![diode_augment $index]} {
      lappend missing "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    incr index
  }
  if {[llength $pins] == 0} {
    error "memory diodes: no memory pins found"
  }
  if {[llength $missing]} {
    error "memory diodes: [llength $missing] of [llength $pins] pins without a diode of their own within $::diode_reach um on their net: [join $missing]"
  }
  puts "memory diodes: all [llength $pins] pins have a diode of their own within $::diode_reach um on their net"
}

proc diode_augment {index} {
  foreach diode [dict get $::diode_choices $index] {
    if {[dict exists $::diode_seen $diode]} continue
    dict set ::diode_seen $diode 1
    if {![dict exists $::diode_owner $diode] || [diode_augment [dict get $::diode_owner $diode]]} {
      dict set ::diode_owner $diode $index
      return 1
    }
  }
  return 0
}
