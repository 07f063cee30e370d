source flow/setup.tcl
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

# Sink clusters of 8 at most, since Liberty's fanout limit of 8 binds the
# clock nets too.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_16 -repair_clock_nets

# constraints again, now against the built tree
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
estimate_parasitics -placement
sta::worst_slack_cmd max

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

# Each memory clock lands about 0.5 ns ahead of its read-data registers: the
# gate is joined to the nearby tap whose arrival, plus the gate's delay,
# comes nearest to that. A tap that already drives 8 loads is passed over.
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

# The clk_axi tree is lengthened at its root until its mean register arrival
# reaches clk_core's, so that paths between the domains need no hold buffers
# beyond those of the 100 ps port window. It is measured in a session with
# one corner, as sign-off does, because both corners in one session gave a
# gap 0.2 ns off. The target leaves clk_axi early on the placement estimate,
# which puts it level with clk_core once routed.
set box [[$block findBTerm clk_axi] getBBox]
set axi_location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + 15.0}]]
detailed_placement
estimate_parasitics -placement
set gap [balance_clk_axi $axi_location $clock_gap_target]
puts "clk_axi has [llength [clk_axi_delays]] delay buffers, mean arrival gap [format %.3f $gap] ns at the slow corner"

detailed_placement
estimate_parasitics -placement

# Scan chains reordered by clock leaf: each chain keeps its flops, which are
# grouped by the net on their clock pin in the order the chain first meets
# each group, so most shift paths stay inside one leaf. Links are followed
# through the port and repair buffers that earlier stages put on them.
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

# Design repair with the scan enable free, so that shift paths get hold
# repair too.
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

estimate_parasitics -placement
set stage 7_cts
source flow/report_timing.tcl
report_clock_latency -scenes slow >> $timing_report
report_clock_latency -scenes fast >> $timing_report

save_stage 7_cts
