source flow/setup.tcl
source flow/clock_settings.tcl
source flow/clock_tree.tcl
load_stage 6_detail_place
set_routing_layers -signal $routing_layers -clock $clock_layers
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

# clk_core: a trunk of two buffers from the port to a root at the register
# centroid, then one tap for each region of registers, found by halving, and
# splitters of a few gates or matching buffers each. Each tap stands halfway
# between the root and its region's centre, which shares the long wires
# between the two stages.
set groups [register_groups clk_core]
set registers [concat {*}[dict values $groups]]
lassign [center $registers] root_x root_y
set taps {}
foreach region [partition $registers [expr {1 << $clock_region_levels}]] {
  set heads [build_groups $groups $region]
  set splitters [lmap part [split_to_size $heads $clock_split_size $clock_split_span] {
    input_pin [drive $clock_split_cell clksplit $part]
  }]
  if {[llength $splitters] > 8} {
    error "a clock region holds [llength $heads] groups, more than its tap can reach"
  }
  lassign [center $region] x y
  lappend taps [input_pin [drive $clock_distribution_cell clktap $splitters \
    [list [expr {($x + $root_x) / 2}] [expr {($y + $root_y) / 2}]]]]
}
set root [drive $clock_distribution_cell clkroot $taps [list $root_x $root_y]]
set port [$block findBTerm clk_core]
set box [$port getBBox]
set core [$block getCoreArea]
set trunk [clock_cell $clock_distribution_cell clktrunk [expr {[$core xMin] / double($dbu) + 2.0}] \
  [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
[input_pin $root] connect [output_net $trunk]
[input_pin $trunk] connect [$port getNet]

# clk_axi: its registers lie together near the port, so one buffer at their
# centre drives the gates, and a delay chain at the port matches clk_core
set groups [register_groups clk_axi]
set registers [concat {*}[dict values $groups]]
set axi_root [drive $clock_distribution_cell clkaxiroot [build_groups $groups $registers] [center $registers]]
[input_pin $axi_root] connect [[$block findBTerm clk_axi] getNet]
puts "clock tree: $clock_cells cells, [dict size $gate_uses] gate groups"

# Trunk and distribution nets take double spacing on the upper layers.
create_ndr -name clock_double_space -spacing {*2}
foreach inst [$block getInsts] {
  if {[regexp {^clk(trunk|root|tap|split)_} [$inst getName]]} {
    assign_ndr -ndr clock_double_space -net [[output_net $inst] getName]
  }
}
assign_ndr -ndr clock_double_space -net clk_core

# constraints again, now against the built tree
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
estimate_parasitics -placement
sta::worst_slack_cmd max

# first sizes, from the registers up
puts "clock buffers resized: [size_clock_buffers]"
set sizes [dict create]
foreach port {clk_core clk_axi} {
  foreach net [lrange [clock_tree_nets $port] 1 end] {
    dict incr sizes [[[[driver_of $net] getInst] getMaster] getName]
  }
}
puts "clock tree cells: $sizes"

# Sizes and trims are judged on global routes, because the placement
# estimate misreads branches around the macros by up to 0.2 ns.
detailed_placement
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 100
estimate_parasitics -global_routing

set arrivals [lsort -real [dict values [register_arrivals]]]
set target [mean $arrivals]
puts [format "clk_core registers at slow on global routes, late: %.3f to %.3f ns, mean %.3f" \
  [lindex $arrivals 0] [lindex $arrivals end] $target]

# balance by size about the mean arrival
foreach level {group leaf group} {
  for {set round 0} {$round < 3} {incr round} {
    set arrivals [register_arrivals]
    global_route -start_incremental
    lassign [balance_sizes $level $target $arrivals] resized changed
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
    set restored [restore_sizes $changed]
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set arrivals [lsort -real [dict values [register_arrivals]]]
    puts [format "clock sizes, $level round $round: %d changed, %d made smaller, %d restored, late %.3f to %.3f ns, mean %.3f" \
      $resized [llength $changed] $restored [lindex $arrivals 0] [lindex $arrivals end] [mean $arrivals]]
    if {$resized == 0} break
  }
}

# trims for what the sizes leave early
set ceiling [lindex $arrivals end]
foreach level {group leaf} {
  for {set round 0} {$round < 2} {incr round} {
    set arrivals [register_arrivals]
    global_route -start_incremental
    set delayed [trim_groups $level $target $ceiling $arrivals]
    detailed_placement
    global_route -end_incremental
    puts "clock trim, $level round $round: $delayed groups delayed"
    estimate_parasitics -global_routing
    if {!$delayed} break
  }
}
set arrivals [lsort -real [dict values [register_arrivals]]]
puts [format "clk_core registers at slow on global routes, late: %.3f to %.3f ns, mean %.3f, target %.3f, %d trim buffers" \
  [lindex $arrivals 0] [lindex $arrivals end] [mean $arrivals] $target [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clktrim_*]]]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Tap points: the outputs of the clk_core tree's buffers, by their arrival at
# the slow corner.
set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^clk(trunk|root|tap|split)_} [$inst getName]]} continue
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
balance_clk_axi $axi_location $clock_gap_target
set gap [trim_clk_axi $clock_gap_target]
puts "clk_axi has [llength [clk_axi_delays]] delay buffers, mean arrival gap [format %.3f $gap] ns at the slow corner"

detailed_placement
estimate_parasitics -placement

# scan chains reordered by clock leaf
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
