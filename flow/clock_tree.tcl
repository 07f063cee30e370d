# cells made, gates used and sizes kept by the clock tree stage
set clock_cells 0
set gate_uses [dict create]
set clock_size_kept [dict create]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)_} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match *gcp_* [[$inst getMaster] getName]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# nets of a clock's tree, from its port through buffers and clock gates
proc clock_tree_nets {port} {
  set nets {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_clock_cell $inst] || [[$iterm getMTerm] getName] ni {A CLK}} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc clock_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc center {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set scale [expr {[llength $iterms] * double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {$x / $scale}] [expr {$y / $scale}]]
}

# Pins are cut across the wider side of their box into parts of nearly
# equal count, halving the number of parts at each cut.
proc partition {iterms count} {
  if {$count <= 1 || [llength $iterms] <= 1} {
    return [list $iterms]
  }
  set placed [lmap iterm $iterms {concat [list $iterm] [center [list $iterm]]}]
  set xs [lmap item $placed {lindex $item 1}]
  set ys [lmap item $placed {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set iterms [lmap item [lsort -real -index [expr {$width >= $height ? 1 : 2}] $placed] {lindex $item 0}]
  set first [expr {$count / 2}]
  set cut [expr {max(1, int(round([llength $iterms] * double($first) / $count)))}]
  return [concat [partition [lrange $iterms 0 $cut-1] $first] \
    [partition [lrange $iterms $cut end] [expr {$count - $first}]]]
}

proc span {iterms} {
  set placed [lmap iterm $iterms {center [list $iterm]}]
  set xs [lmap item $placed {lindex $item 0}]
  set ys [lmap item $placed {lindex $item 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Pins on opposite sides of a memory, within its width or height, are cut
# apart at its middle first. A clock net between them would have to go round
# the memory, which blocks Metal1 to Metal4, and a cell placed at their centre
# would land on the memory and be legalized to one side of it.
proc cut_at_memories {iterms} {
  if {![info exists ::memory_boxes]} {
    set ::memory_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend ::memory_boxes [$inst getBBox]
      }
    }
  }
  foreach box $::memory_boxes {
    set sides [dict create]
    foreach iterm $iterms {
      lassign [location [$iterm getInst]] x y
      if {$x > [$box xMin] && $x < [$box xMax]} {
        if {$y < [$box yMin]} {
          dict set sides below 1
        } elseif {$y > [$box yMax]} {
          dict set sides above 1
        }
      }
      if {$y > [$box yMin] && $y < [$box yMax]} {
        if {$x < [$box xMin]} {
          dict set sides left 1
        } elseif {$x > [$box xMax]} {
          dict set sides right 1
        }
      }
    }
    if {[dict exists $sides below] && [dict exists $sides above]} {
      set axis 1
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[dict exists $sides left] && [dict exists $sides right]} {
      set axis 0
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      continue
    }
    set first {}
    set second {}
    foreach iterm $iterms {
      if {[lindex [location [$iterm getInst]] $axis] < $middle} {
        lappend first $iterm
      } else {
        lappend second $iterm
      }
    }
    return [concat [cut_at_memories $first] [cut_at_memories $second]]
  }
  return [list $iterms]
}

# the fewest parts of at most size pins, each within the span and on one
# side of every memory
proc split_to_size {iterms size limit} {
  set parts {}
  foreach side [cut_at_memories $iterms] {
    set count [expr {([llength $side] + $size - 1) / $size}]
    while 1 {
      set cuts [partition $side $count]
      set wide 0
      foreach part $cuts {
        if {[llength $part] > 1 && [span $part] > $limit} {
          set wide 1
        }
      }
      if {!$wide || $count >= [llength $side]} {
        break
      }
      incr count
    }
    lappend parts {*}$cuts
  }
  return $parts
}

# a clock cell placed at x, y in um, driving a new clock net
proc clock_cell {master prefix x y} {
  set block [ord::get_db_block]
  set name ${prefix}_[incr ::clock_cells]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "X"}]] connect $net
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "X"}]] getNet]
}

proc input_pin {inst} {
  return [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# a buffer driving the given pins, at their centre unless told otherwise
proc drive {master prefix iterms {location ""}} {
  if {$location eq ""} {
    set location [center $iterms]
  }
  set inst [clock_cell $master $prefix {*}$location]
  move_loads $iterms [output_net $inst]
  return $inst
}

# One group: registers of one gate within one region. The gate sits at the
# centre of its registers and drives only the buffer beside it, which drives
# leaves of at most eight registers. Ungated registers get a buffer in the
# gate's place. A gate with registers in several groups is copied, once a
# group, with the same enable pins.
proc build_group {gate registers} {
  set location [center $registers]
  set leaves [lmap part [split_to_size $registers $::clock_leaf_size $::clock_leaf_span] {
    input_pin [drive $::clock_leaf_cell clkleaf $part]
  }]
  set gate_buffer [drive $::clock_gate_buffer_cell clkgatebuf $leaves $location]
  if {$gate eq ""} {
    set head [clock_cell $::clock_match_cell clkmatch {*}$location]
  } elseif {![dict exists $::gate_uses $gate]} {
    set head $gate
    $head setLocation [expr {int([lindex $location 0] * $::dbu)}] [expr {int([lindex $location 1] * $::dbu)}]
  } else {
    set head [clock_cell [[$gate getMaster] getName] [$gate getName]_copy {*}$location]
    foreach pin {GATE SCE} {
      [$head findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
  }
  dict incr ::gate_uses $gate
  [input_pin $gate_buffer] connect [output_net $head]
  return [input_pin $head]
}

# the registers of each gate on a clock port, and those on no gate under ""
proc register_groups {port} {
  set groups [dict create "" {}]
  foreach iterm [clock_loads [[[ord::get_db_block] findBTerm $port] getNet]] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      dict set groups $inst [clock_loads [output_net $inst]]
    } elseif {![[$inst getMaster] isBlock]} {
      dict lappend groups "" $iterm
    }
  }
  return $groups
}

# parts of at most the group size on one side of every memory, each with at
# most eight leaves
proc group_parts {registers} {
  set parts {}
  foreach side [cut_at_memories $registers] {
    set count [expr {([llength $side] + $::clock_group_size - 1) / $::clock_group_size}]
    foreach part [partition $side $count] {
      if {[llength [split_to_size $part $::clock_leaf_size $::clock_leaf_span]] > 8} {
        foreach half [partition $part 2] {
          lappend parts {*}[group_parts $half]
        }
      } else {
        lappend parts $part
      }
    }
  }
  return $parts
}

# groups of every gate within a set of registers
proc build_groups {groups registers} {
  set inside [dict create]
  foreach iterm $registers {
    dict set inside $iterm 1
  }
  set heads {}
  dict for {gate members} $groups {
    set members [lmap iterm $members {expr {[dict exists $inside $iterm] ? $iterm : [continue]}}]
    if {![llength $members]} continue
    foreach part [group_parts $members] {
      lappend heads [build_group $gate $part]
    }
  }
  return $heads
}

# worst transition at a net's loads
proc load_slew {net} {
  set worst 0.0
  foreach iterm [clock_loads $net] {
    set worst [expr {max($worst, [get_property [get_pins [iterm_name $iterm]] slew_max])}]
  }
  return $worst
}

# Leaves, gate buffers and splitters are sized to their own loads, one kind
# at a time from the registers up. A resized cell drops the wire estimate of
# the net at its input, so each kind starts from a new estimate.
proc size_clock_buffers {} {
  set nets [concat [clock_tree_nets clk_core] [clock_tree_nets clk_axi]]
  set changed 0
  foreach kind {clkleaf clkgatebuf clksplit} {
    lassign [dict get $::clock_sizing $kind] sizes target
    estimate_parasitics -placement
    foreach net $nets {
      set driver [driver_of $net]
      if {$driver eq "" || ![string match ${kind}_* [[$driver getInst] getName]]} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      foreach size $sizes {
        replace_cell [get_cells [$inst getName]] $size
        if {[load_slew $net] <= $target} break
      }
      if {[[$inst getMaster] getName] ne $master} {
        incr changed
      }
    }
  }
  estimate_parasitics -placement
  return $changed
}

proc late_arrival {pin clock corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e9}]
    }
  }
  $paths finish
  return $arrival
}

# clk_core register clock pins and their late arrival at the slow corner
proc register_arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set arrival [late_arrival [get_full_name $pin] clk_core slow]
    if {$arrival ne ""} {
      dict set found [$inst findITerm [get_name $pin]] $arrival
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# the leaf of a register, or the buffer beside its gate
proc clock_stage {iterm level} {
  set leaf [[driver_of [$iterm getNet]] getInst]
  if {$level eq "leaf"} {
    return $leaf
  }
  return [[driver_of [[$leaf findITerm A] getNet]] getInst]
}

# Gate buffers go one size up where their registers arrive late and one
# size down where they arrive early. Leaves go up only when far late, since a
# larger leaf loads its gate buffer and gains little.
proc balance_sizes {level target arrivals} {
  set kind [expr {$level eq "leaf" ? "clkleaf" : "clkgatebuf"}]
  set sizes [lindex [dict get $::clock_sizing $kind] 0]
  set groups [dict create]
  dict for {iterm arrival} $arrivals {
    dict lappend groups [clock_stage $iterm $level] $arrival
  }
  set changed {}
  set resized 0
  dict for {inst arrivals} $groups {
    set error [expr {[mean $arrivals] - $target}]
    set master [[$inst getMaster] getName]
    set index [expr {[lsearch $sizes $master] + ($error > 0 ? 1 : -1)}]
    if {abs($error) < $::clock_balance_tolerance || $index < 0 || $index >= [llength $sizes]} continue
    if {$level eq "leaf" && $error > 0 && $error < 2 * $::clock_balance_tolerance} continue
    if {[dict exists $::clock_size_kept $inst]} continue
    replace_cell [get_cells [$inst getName]] [lindex $sizes $index]
    if {$error < 0} {
      lappend changed [list $inst $master]
    }
    incr resized
  }
  return [list $resized $changed]
}

# A smaller cell that now misses the transition at its loads goes back, and
# keeps its size from then on.
proc restore_sizes {changed} {
  set restored 0
  foreach change $changed {
    lassign $change inst master
    if {[load_slew [output_net $inst]] > $::clock_balance_slew} {
      replace_cell [get_cells [$inst getName]] $master
      dict set ::clock_size_kept $inst 1
      incr restored
    }
  }
  return $restored
}

# what the structure leaves early is delayed, groups first, then leaves
proc trim_groups {level target ceiling arrivals} {
  set groups [dict create]
  dict for {iterm arrival} $arrivals {
    dict lappend groups [[clock_stage $iterm $level] findITerm A] $arrival
  }
  set delayed 0
  dict for {handle arrivals} $groups {
    set shortfall [expr {$target - [mean $arrivals]}]
    set headroom [expr {$ceiling - [tcl::mathfunc::max {*}$arrivals]}]
    set count [expr {min(int(round($shortfall / $::clock_trim_step)), int($headroom / $::clock_trim_step), 2)}]
    if {$shortfall < $::clock_trim_tolerance || $count < 1} continue
    for {set index 0} {$index < $count} {incr index} {
      set net [$handle getNet]
      [input_pin [drive sg13g2_buf_1 clktrim [list $handle]]] connect $net
    }
    incr delayed
  }
  return $delayed
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# mean arrival of the registers that take each memory's read data
proc interface_arrival {memory} {
  set arrivals {}
  foreach iterm [$memory getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[$inst getMaster] eq [$memory getMaster] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
      set arrival [late_arrival [$inst getName]/CLK clk_core slow]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  if {![llength $arrivals]} {
    error "no registers found on [$memory getName]/A_DOUT"
  }
  return [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# the scan input that a net reaches, through buffers
proc scan_load {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return ""
}
