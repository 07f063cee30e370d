proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Starting state of every cell and signal net. The global router starts
# here too: it records each net's pins now, and later routes again the nets
# whose pins have moved.
proc eco_begin {} {
  set block [ord::get_db_block]
  set ::eco_cells [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set ::eco_nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set ::eco_nets [$net getName] [net_pins $net]
  }

  # routing layers and adjustments of the global routing stage
  set_routing_layers -signal $::routing_layers -clock $::clock_layers
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route -start_incremental
}

# new, resized, moved or kept, against the start of the round
proc eco_change {inst} {
  set name [$inst getName]
  if {![dict exists $::eco_cells $name]} {
    return new
  }
  lassign [dict get $::eco_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    return resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    return moved
  }
  return kept
}

proc eco_counts {} {
  set counts [dict create new 0 resized 0 moved 0 kept 0 removed 0]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict incr counts [eco_change $inst]
  }
  dict for {name state} $::eco_cells {
    if {[$block findInst $name] eq "NULL"} {
      dict incr counts removed
    }
  }
  return $counts
}

# Every placed cell outside the given kinds (new, resized, moved) is locked,
# so that the legalizer moves only cells of those kinds.
proc eco_legalize {kinds args} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [eco_change $inst] in $kinds} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set status [catch {detailed_placement {*}$args} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$status} {
    error $message
  }
}

proc eco_changed_nets {} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::eco_nets $name] || [dict get $::eco_nets $name] ne [net_pins $net]} {
      lappend changed $net
      continue
    }
    foreach iterm [$net getITerms] {
      if {[eco_change [$iterm getInst]] ne "kept"} {
        lappend changed $net
        break
      }
    }
  }
  return $changed
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# The changed nets lose their wires, and the global router, which counts
# the detailed wires of all other nets as used, routes them again.
proc eco_route {name} {
  set nets [eco_changed_nets]
  puts "[llength $nets] nets with changed or moved pins routed again"
  set file [open $::reports/${name}_rerouted_nets.txt w]
  foreach net $nets {
    puts $file [$net getName]
  }
  close $file
  destroy_wires $nets
  global_route -end_incremental -congestion_iterations 100 -congestion_report_file $::reports/${name}_congestion.rpt -verbose

  eco_detailed_route $name

  # Rerouted long nets can break antenna rules again.
  set rounds 0
  while {[check_antennas -report_file $::reports/${name}_antennas.txt] && $rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    eco_detailed_route $name
    incr rounds
  }
  return [llength $nets]
}

# The detailed router can stop with DRT-1231, a pin without an access point,
# on nets next to the changed ones. Those nets lose their wires too and the
# router runs again.
proc eco_detailed_route {name} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set command [list detailed_route -output_drc $::reports/${name}_route_drc.rpt -droute_end_iter 64 -verbose 1]
    set status [catch {tee -variable routing_log $command} message]
    if {!$status} {
      return
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set nets {}
    foreach line [split $routing_log \n] {
      if {![string match *DRT-1231* $line]} continue
      foreach word [split [regsub -all {[(),;:]} $line " "]] {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        } elseif {[set net [$block findNet $word]] ne "NULL"} {
          lappend nets $net
        } elseif {[set inst [$block findInst $word]] ne "NULL"} {
          foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
              lappend nets [$iterm getNet]
            }
          }
        }
      }
    }
    set nets [lsort -unique $nets]
    if {![llength $nets]} {
      error "DRT-1231 named no net that could be routed again"
    }
    puts "DRT-1231: [llength $nets] nets without pin access lose their wires and are routed again"
    destroy_wires $nets
  }
  error "detailed routing stopped with DRT-1231 $attempt times"
}
