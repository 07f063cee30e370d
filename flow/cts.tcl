source flow/setup.tcl
source flow/clock_settings.tcl
load_stage 6_detail_place
set_routing_layers -signal $routing_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The SRAM clock gates are taken off the tree while it is built, and hung on
# it afterwards at a point that clocks each memory ahead of its registers.
set memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [[[$inst findITerm A_CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend memory_gates [list [$iterm getInst] $inst]
    }
  }
}
if {[llength $memory_gates] != 6} {
  error "expected 6 memory clock gates, found [llength $memory_gates]"
}
foreach pair $memory_gates {
  [[lindex $pair 0] findITerm CLK] disconnect
}

# Liberty's fanout limit of 8 binds the clock nets too. At 100 um between
# trunk buffers the path to the east macros took 19 levels. Dummy loads are
# left out, because the leaves are sized to their own loads afterwards.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers $clock_buffer_distance -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -repair_clock_nets -dont_use_dummy_load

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

# a buffer between a clock net and some of its loads
set clock_edits 0
proc clock_buffer {cell loads prefix} {
  set index [incr ::clock_edits]
  set pins [lmap iterm $loads {get_pins [iterm_name $iterm]}]
  insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
    -location [center $loads] -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
}

# The builder can leave a branch root driving 16 buffers, so such loads are
# split by position under new buffers.
foreach port {clk_core clk_axi} {
  foreach net [clock_tree_nets $port] {
    set loads [clock_loads $net]
    if {[llength $loads] <= 8} continue
    set loads [lsort -real -index 1 [lmap iterm $loads {list $iterm [lindex [center [list $iterm]] 0]}]]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      clock_buffer sg13g2_buf_16 [lmap pair [lrange $loads $first [expr {$first + $size - 1}]] {lindex $pair 0}] clksplit
    }
  }
}

# groups of pins within a span of each other, joined nearest first
proc position_groups {iterms span} {
  set groups [lmap iterm $iterms {list $iterm}]
  while {[llength $groups] > 1} {
    set best ""
    for {set i 0} {$i < [llength $groups]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
        set size [group_span [concat [lindex $groups $i] [lindex $groups $j]]]
        if {$size <= $span && ($best eq "" || $size < [lindex $best 0])} {
          set best [list $size $i $j]
        }
      }
    }
    if {$best eq ""} break
    lassign $best size i j
    set joined [concat [lindex $groups $i] [lindex $groups $j]]
    set groups [lreplace [lreplace $groups $j $j] $i $i $joined]
  }
  return $groups
}

proc group_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [center [list $iterm]] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# a copy of a leaf buffer on the same input, driving the given loads
proc clone_leaf {driver loads} {
  set block [ord::get_db_block]
  set index [incr ::clock_edits]
  set inst [odb::dbInst_create $block [$driver getMaster] clkleaf_$index]
  set net [odb::dbNet_create $block clkleaf_net_$index]
  $net setSigType CLOCK
  [$inst findITerm A] connect [[$driver findITerm A] getNet]
  [$inst findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [center $loads] x y
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Registers hung between two buffer levels arrive a level early, so they go
# one level down under a buffer of their own. A leaf wider than the leaf span
# is split by copies of its buffer, or by a buffer one level down where the
# copies would break the fanout limit.
foreach port {clk_core clk_axi} {
  foreach net [clock_tree_nets $port] {
    set registers {}
    set branches 0
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      if {[is_clock_cell $inst]} {
        set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
        if {[$output getNet] ne "NULL"} {
          incr branches
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend registers $iterm
      }
    }
    if {![llength $registers]} continue
    if {$branches} {
      clock_buffer sg13g2_buf_4 $registers clklevel
      continue
    }
    set driver [[driver_of $net] getInst]
    if {[is_clock_gate $driver] || [group_span $registers] <= $clock_leaf_span} continue
    set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [position_groups $registers $clock_leaf_span]]
    set parent [[$driver findITerm A] getNet]
    if {[llength [clock_loads $parent]] + [llength $groups] - 1 > 8} {
      foreach group $groups {
        clock_buffer sg13g2_buf_4 $group clklevel
      }
      continue
    }
    foreach group [lrange $groups 1 end] {
      clone_leaf $driver $group
    }
  }
}
puts "clock tree: $clock_edits buffers for fanout and register level"

# constraints again, now against the built tree
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
estimate_parasitics -placement
sta::worst_slack_cmd max

# clock buffers sized to their own loads, leaves first
proc load_slew {net} {
  set worst 0.0
  foreach iterm [clock_loads $net] {
    set worst [expr {max($worst, [get_property [get_pins [iterm_name $iterm]] slew_max])}]
  }
  return $worst
}

proc size_clock_buffers {only_up} {
  set nets [concat [clock_tree_nets clk_core] [clock_tree_nets clk_axi]]
  set changed 0
  foreach net [lreverse $nets] {
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] || [string match clk_axi_delay_* [$inst getName]]} continue
    set leaf 0
    foreach iterm [clock_loads $net] {
      if {![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
      }
    }
    set target [expr {$leaf ? $::clock_leaf_slew : $::clock_branch_slew}]
    set sizes [expr {$leaf ? $::clock_leaf_sizes : $::clock_branch_sizes}]
    if {$only_up} {
      if {[load_slew $net] <= $target} continue
      set sizes [lrange $::clock_leaf_sizes [expr {[lsearch $::clock_leaf_sizes $master] + 1}] end]
    }
    foreach size $sizes {
      replace_cell [get_cells [$inst getName]] $size
      if {[load_slew $net] <= $target} break
    }
    if {[[$inst getMaster] getName] ne $master} {
      incr changed
    }
  }
  return $changed
}

puts "clock buffers resized: [size_clock_buffers 0]"
puts "clock buffers made stronger after their drivers shrank: [size_clock_buffers 1]"
estimate_parasitics -placement
set sizes [dict create]
foreach port {clk_core clk_axi} {
  foreach net [lrange [clock_tree_nets $port] 1 end] {
    dict incr sizes [[[[driver_of $net] getInst] getMaster] getName]
  }
}
puts "clock tree cells: $sizes"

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

proc first_gate {iterm} {
  set net [$iterm getNet]
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return $inst
    }
    if {![is_clock_cell $inst]} break
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# trim early register groups, gated branches first
proc trim_groups {level target ceiling} {
  set groups [dict create]
  dict for {iterm arrival} [register_arrivals] {
    if {$level eq "branch"} {
      set gate [first_gate $iterm]
      if {$gate eq ""} continue
      set handle [$gate findITerm CLK]
    } else {
      set driver [[driver_of [$iterm getNet]] getInst]
      set handle [$driver findITerm [expr {[is_clock_gate $driver] ? "CLK" : "A"}]]
    }
    dict lappend groups $handle $arrival
  }
  set delayed 0
  dict for {handle arrivals} $groups {
    set shortfall [expr {$target - [mean $arrivals]}]
    set headroom [expr {$ceiling - [tcl::mathfunc::max {*}$arrivals]}]
    set count [expr {min(int(round($shortfall / $::clock_trim_step)), int($headroom / $::clock_trim_step))}]
    if {$shortfall < $::clock_trim_tolerance || $count < 1} continue
    # sg13g2_buf_1 delays a group as much as sg13g2_buf_2 at these loads, for
    # less power
    for {set index 0} {$index < $count} {incr index} {
      clock_buffer sg13g2_buf_1 [list $handle] clktrim
    }
    incr delayed
  }
  return $delayed
}

# The trim is judged on global routes, because the placement estimate
# misreads branches around the macros by up to 0.2 ns.
detailed_placement
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 100
estimate_parasitics -global_routing

set arrivals [lsort -real [dict values [register_arrivals]]]
set target [lindex $arrivals [expr {int($clock_trim_quantile * ([llength $arrivals] - 1))}]]
set ceiling [lindex $arrivals end]
puts [format "clk_core registers at slow on global routes, late: %.3f to %.3f ns" [lindex $arrivals 0] $ceiling]
set edits_before $clock_edits
foreach level {branch leaf} {
  for {set round 0} {$round < 4} {incr round} {
    global_route -start_incremental
    set delayed [trim_groups $level $target $ceiling]
    detailed_placement
    global_route -end_incremental
    puts "clock trim, $level round $round: $delayed groups delayed"
    estimate_parasitics -global_routing
    if {!$delayed} break
  }
}
set arrivals [lsort -real [dict values [register_arrivals]]]
puts [format "clk_core registers at slow on global routes, late: %.3f to %.3f ns, target %.3f, %d trim buffers" \
  [lindex $arrivals 0] [lindex $arrivals end] $target [expr {$clock_edits - $edits_before}]]
estimate_parasitics -placement
sta::worst_slack_cmd max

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

# Tap points: the outputs of the clk_core tree's buffers, by their arrival at
# the slow corner.
set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf)_.*clk_core} [$inst getName]]} continue
  set arrival [late_arrival [$inst getName]/X clk_core slow]
  if {$arrival ne ""} {
    lappend taps [list $inst $arrival]
  }
}

# memory clocks about 0.5 ns ahead of their read-data registers
set memory_lead 0.5
set gate_delay 0.25
set file [open $reports/7_memory_clocks.txt w]
foreach pair $memory_gates {
  lassign $pair gate memory
  set target [expr {[interface_arrival $memory] - $memory_lead - $gate_delay}]
  lassign [location $gate] gate_x gate_y
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap buffer arrival
    if {[llength [[[$buffer findITerm X] getNet] getITerms]] > 8} continue
    lassign [location $buffer] x y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + $distance / 1000.0}]
    if {$distance < 400.0 && $cost < $best_cost} {
      set best $buffer
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no clock tap within 400 um of [$gate getName]"
  }
  [$gate findITerm CLK] connect [[$best findITerm X] getNet]
  puts $file "[$memory getName] gate [$gate getName] on [$best getName] target [format %.3f $target]"
}
close $file

# The clk_axi gap is measured with one corner loaded, because both corners in
# one session gave a gap 0.2 ns off.
set box [[$block findBTerm clk_axi] getBBox]
set axi_location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + 15.0}]]
detailed_placement
estimate_parasitics -placement
set gap [balance_clk_axi $axi_location $clock_gap_target]
puts "clk_axi has [llength [clk_axi_delays]] delay buffers, mean arrival gap [format %.3f $gap] ns at the slow corner"

detailed_placement
estimate_parasitics -placement

# scan chains reordered by clock leaf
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

set file [open $reports/scan_chains.txt w]
set unloaded {}
for {set index 0} {$index < $core_chains + $axi_chains} {incr index} {
  set scan_input [scan_load [[$block findBTerm scan_in\[$index\]] getNet]]
  set first_net [$scan_input getNet]
  set chain {}
  while {$scan_input ne ""} {
    set flop [$scan_input getInst]
    lappend chain $flop
    set scan_input [scan_load [[$flop findITerm Q] getNet]]
  }
  set groups [dict create]
  foreach flop $chain {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order [concat {*}[dict values $groups]]

  set previous $first_net
  foreach flop $order {
    set scan_input [$flop findITerm SCD]
    set old [$scan_input getNet]
    $scan_input disconnect
    lappend unloaded [$old getName]
    $scan_input connect $previous
    set previous [[$flop findITerm Q] getNet]
  }

  # the port's output buffer, or the port itself, takes the new last flop
  set port_net [[$block findBTerm scan_out\[$index\]] getNet]
  set end ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set end [[$iterm getInst] findITerm A]
    }
  }
  if {$end eq ""} {
    error "scan_out\[$index\] has no output buffer"
  }
  lappend unloaded [[$end getNet] getName]
  $end disconnect
  $end connect $previous

  set clock [expr {$index < $core_chains ? "clk_core" : "clk_axi"}]
  puts $file "$index $clock [join [lmap flop $order {$flop getName}]]"
  puts "chain $index: [llength $order] flops in [dict size $groups] clock groups"
  if {[llength $order] < 50} {
    error "chain $index has only [llength $order] flops"
  }
}
close $file

# buffers left driving nothing by the new links
set removed 0
while {[llength $unloaded]} {
  set unloaded [lassign $unloaded name]
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  set loads [llength [lmap iterm $iterms {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  if {$loads || [llength [$net getBTerms]]} continue
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set input [[$inst findITerm A] getNet]
      delete_instance [get_cells [$inst getName]]
      delete_net [get_nets [$net getName]]
      lappend unloaded [$input getName]
      incr removed
    }
  }
}
puts "removed $removed buffers left without loads by the reorder"
estimate_parasitics -placement

# scan enable left free, so shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $slew_margin -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
repair_setup $setup_margin
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

foreach port {clk_core clk_axi} {
  foreach net [clock_tree_nets $port] {
    if {[llength [clock_loads $net]] > 8} {
      error "clock net [$net getName] drives [llength [clock_loads $net]] loads, over the fanout limit of 8"
    }
  }
}

estimate_parasitics -placement
set stage 7_cts
source flow/report_timing.tcl
report_clock_latency -scenes slow >> $timing_report
report_clock_latency -scenes fast >> $timing_report

save_stage 7_cts
