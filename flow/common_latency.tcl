source flow/one_corner.tcl
read_db $build/final.odb
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "$build/reports/common_latency.txt"}]

# ideal clocks
# The clocks are still ideal when the SDC is read, so at_mean_arrival gives
# every port delay against the clock edge alone. The ideal latency below
# then lands on both ends of a port path, as the mean arrival does after
# the tree, and the port budgets stay those of sign-off.
read_sdc flow/constraints/func.sdc
read_spef $build/final.$corner.spef
set_clock_latency 1.5 [get_clocks {clk_core clk_axi}]

# Route 8's register clock pins average 110 ps of transition at the slow
# corner, and the new tree keeps its leaf sizing. Without this the ideal
# clock pins would switch in zero time.
set_clock_transition 0.110 [all_clocks]

# clock gates
# A latency on a gate's clock pin carries on to its registers in OpenSTA,
# so the gated clock output is set back to the common latency. A register
# gate sits ahead of its buffer and one local level (about 0.5 ns), and an
# SRAM gate one gate delay (0.15 ns) ahead of its memory.
set register_gates [get_cells -hierarchical *_gate.gate]
set memory_gates [get_cells -hierarchical *.gate.gate]
if {[llength $register_gates] == 0 || [llength $memory_gates] != 6} {
  error "expected register clock gates and 6 memory clock gates, found [llength $register_gates] and [llength $memory_gates]"
}
set_clock_latency 1.0 [get_pins -of_objects $register_gates -filter "lib_pin_name == CLK"]
set_clock_latency 1.5 [get_pins -of_objects $register_gates -filter "lib_pin_name == GCLK"]
set_clock_latency 0.85 [get_pins -of_objects $memory_gates -filter "lib_pin_name == CLK"]

# memories about 0.5 ns ahead of their read registers
set memory_clocks [get_pins -of_objects [get_cells -hierarchical -filter is_memory] -filter "lib_pin_name == A_CLK"]
if {[llength $memory_clocks] != 6} {
  error "expected 6 memory clock pins, found [llength $memory_clocks]"
}
set_clock_latency 1.0 $memory_clocks

# every path end at its stated latency
proc ideal_latency {pin} {
  if {[$pin is_top_level_port]} {
    return 1.5
  }
  set instance [$pin instance]
  set name [get_full_name $instance]
  if {[get_property $instance is_memory]} {
    return 1.0
  }
  if {[string match *_gate.gate $name] && [get_property $pin lib_pin_name] ne "GCLK"} {
    return 1.0
  }
  if {[string match *.gate.gate $name] && [get_property $pin lib_pin_name] ne "GCLK"} {
    return 0.85
  }
  return 1.5
}

set stray 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set capture [expr {[$path_end target_clk_delay] * 1e9}]
  set launch [expr {[$path_end source_clk_latency] * 1e9}]
  if {abs($capture - [ideal_latency [$path pin]]) > 1e-6 || abs($launch - [ideal_latency $start]) > 1e-6} {
    puts "[get_full_name $start] to [get_full_name [$path pin]] launched at $launch ns, captured at $capture ns"
    incr stray
  }
}
if {$stray} {
  error "$stray path ends away from their ideal latencies"
}

# The gate, or the port for an ungated register, that clocks an endpoint.
# A gate's own enable check is its own group.
proc clock_group {pin} {
  if {[$pin is_top_level_port]} {
    return "output ports"
  }
  set instance [$pin instance]
  if {[string match sg13g2_slgcp* [get_property $instance ref_name]]} {
    return "[get_full_name $instance] enable"
  }
  regexp {^\\?([^./\\]+)[./\\]} [get_full_name $instance] -> unit
  set clock_pin [lindex [get_pins -of_objects $instance -filter "is_register_clock == 1"] 0]
  while 1 {
    set net [get_nets -of_objects $clock_pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      return "[get_full_name [get_ports -of_objects $net]] ungated, $unit"
    }
    set instance [$driver instance]
    if {[string match sg13g2_slgcp* [get_property $instance ref_name]]} {
      return [get_full_name $instance]
    }
    set clock_pin [get_pins -of_objects $instance -filter "direction == input"]
    if {[llength $clock_pin] != 1} {
      return "[get_full_name $instance] [get_property $instance ref_name]"
    }
  }
}

# Worst path of every endpoint under the threshold, as
# {slack endpoint-pin startpoint-pin}, slack in ns.
proc endpoints_below {threshold path_delay} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $threshold -sort_by_slack] {
    set slack [expr {[$path_end slack] * 1e9}]
    if {$slack >= $threshold} continue
    set path [$path_end path]
    lappend found [list $slack [$path pin] [[$path start_path] pin]]
  }
  return $found
}

proc worst {path_delay args} {
  set path_end [lindex [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack {*}$args] 0]
  if {$path_end eq ""} {
    return none
  }
  return [format %.3f [expr {[$path_end slack] * 1e9}]]
}

# port paths at sign-off's uncertainty
proc port_paths {} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  return [list [worst max -from $inputs] [worst max -to $outputs] [worst min -from $inputs] [worst min -to $outputs]]
}
set ports(ideal) [port_paths]
set reference(ideal) [list [at_mean_arrival clk_core] [at_mean_arrival clk_axi]]

# setup and hold with the clock-path ocv as uncertainty
# The extra is 1.5 ns of unshared insertion at 0.95 and 1.05 (0.150 ns)
# or half of it shared (0.075 ns), on top of sign-off's uncertainties.
set signed_slack 0.023
set listed_slack 0.1
set results {}
foreach extra {0.075 0.150} {
  set_clock_uncertainty -setup [expr {0.220 + $extra}] [all_clocks]
  set_clock_uncertainty -hold [expr {0.040 + $extra}] [all_clocks]
  foreach {launch capture} {clk_core clk_axi clk_axi clk_core} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {0.320 + $extra}]
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold [expr {0.140 + $extra}]
  }
  dict set results $extra setup [list [worst_slack -max] [total_negative_slack -max]]
  dict set results $extra hold [list [worst_slack -min] [total_negative_slack -min] [llength [endpoints_below 0.0 min]]]
  dict set results $extra endpoints [endpoints_below $listed_slack max]
  puts "ideal, extra $extra: setup [worst_slack -max] / [total_negative_slack -max], hold [worst_slack -min]"
}

# ten worst endpoints, extra 0.150 ns
set worst_paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set worst_ideal [lrange [lsort -real -index 0 [lmap path_end $worst_paths {
  list [expr {[$path_end slack] * 1e9}] [[$path_end path] pin] [[[$path_end path] start_path] pin]
}]] 0 9]

# gates and memories, extra 0.150 ns
set enables [get_pins -of_objects [concat $register_gates $memory_gates] -filter "lib_pin_name == GATE"]
set memory_inputs [get_pins -of_objects [get_cells -hierarchical -filter is_memory] -filter "direction == input"]
set kinds [list [worst max -to $enables] [worst max -to $memory_inputs] [worst max -from $memory_clocks]]

# room for a late offset, extra 0.150 ns
# A late subtree costs the setup of the paths that its registers launch and
# the hold of the paths that they capture, so both are kept per group.
set group_of {}
foreach cell [all_registers -cells] {
  set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  dict lappend group_of [clock_group [lindex $clock_pin 0]] $cell
}
set room {}
foreach item [dict get $results 0.150 endpoints] {
  set group [clock_group [lindex $item 1]]
  if {[dict exists $room $group] || ![dict exists $group_of $group]} continue
  set cells [dict get $group_of $group]
  dict set room $group [list [worst max -from $cells] [worst min -to $cells]]
}

# the propagated tree
unset_clock_latency [get_clocks {clk_core clk_axi}]
unset_clock_latency [get_pins -of_objects $register_gates -filter "lib_pin_name == CLK"]
unset_clock_latency [get_pins -of_objects $register_gates -filter "lib_pin_name == GCLK"]
unset_clock_latency [get_pins -of_objects $memory_gates -filter "lib_pin_name == CLK"]
unset_clock_latency $memory_clocks
unset_clock_transition [all_clocks]
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
read_spef $build/final.$corner.spef
set propagated [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
set ports(propagated) [port_paths]
set reference(propagated) [list [at_mean_arrival clk_core] [at_mean_arrival clk_axi]]
puts "propagated: setup [lindex $propagated 0] / [lindex $propagated 1], hold [lindex $propagated 2]"

proc clock_arrival {pin side} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set clock_pin [get_pins -of_objects [$pin instance] -filter "is_register_clock == 1"]
  if {[llength $clock_pin] == 0} {
    set clock_pin [get_pins -of_objects [$pin instance] -filter "lib_pin_name == CLK"]
  }
  return [format %.3f [get_property [lindex $clock_pin 0] arrival_${side}_rise]]
}

proc path_line {item} {
  lassign $item slack end start
  set path_slack [worst max -from $start -to $end]
  return [format "%-44s %-44s %-34s %7.3f %7.3f %7s %7s %7s" [get_full_name $end] [get_full_name $start] [clock_group $end] \
            $slack [get_property $end slack_max] $path_slack [clock_arrival $start max] [clock_arrival $end min]]
}

# report
set file [open $output w]
puts $file "common ideal latency 1.5 ns (memories 1.0, register gates 1.0, memory gates 0.85), clock transition 0.110 ns, $corner corner"
puts $file [format "propagated tree: setup worst %.3f tns %.3f, hold worst %.3f" {*}$propagated]
puts $file "\nport paths at sign-off's uncertainty: setup from inputs, to outputs; hold from inputs, to outputs"
foreach clocks {ideal propagated} {
  set against [lmap words $reference($clocks) {
    lmap word $words {expr {[string match _* $word] ? [get_full_name $word] : $word}}
  }]
  puts $file [format "%-11s %7s %7s %7s %7s   port delays against: %s" $clocks {*}$ports($clocks) $against]
}

puts $file "\nlaunch: worst setup of the paths that a group's registers launch; hold: worst hold of the paths that they capture (both at 0.150 ns)"
foreach extra {0.150 0.075} {
  set figures [dict get $results $extra]
  lassign [dict get $figures setup] worst total
  lassign [dict get $figures hold] hold_worst hold_total hold_failing
  set endpoints [dict get $figures endpoints]
  set below 0
  set negative 0
  foreach item $endpoints {
    incr below [expr {[lindex $item 0] < $signed_slack}]
    incr negative [expr {[lindex $item 0] < 0.0}]
  }
  puts $file "\nextra uncertainty $extra ns"
  puts $file [format "setup worst %.3f tns %.3f, endpoints below +%s: %d, below 0: %d" $worst $total $signed_slack $below $negative]
  puts $file [format "hold worst %.3f tns %.3f, endpoints below 0: %d" $hold_worst $hold_total $hold_failing]

  set groups {}
  foreach item $endpoints {
    lassign $item slack end start
    set group [clock_group $end]
    if {![dict exists $groups $group]} {
      dict set groups $group [list 0 0 0 $slack [get_property $end slack_max]]
    }
    lassign [dict get $groups $group] listed below negative worst tree
    dict set groups $group [list [incr listed] [expr {$below + ($slack < $signed_slack)}] [expr {$negative + ($slack < 0.0)}] $worst $tree]
  }
  puts $file [format "\n%-48s %6s %6s %6s %7s %7s %7s %7s" "capture group" "<$listed_slack" "<$signed_slack" "<0" worst tree launch hold]
  foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] listed below negative worst tree
    lassign [expr {[dict exists $room $group] ? [dict get $room $group] : {- -}}] launch hold
    puts $file [format "%-48s %6d %6d %6d %7.3f %7.3f %7s %7s" $group $listed $below $negative $worst $tree $launch $hold]
  }
}

puts $file "\nworst setup, extra 0.150 ns: clock gate enables [lindex $kinds 0], memory inputs [lindex $kinds 1], memory read data [lindex $kinds 2]"

puts $file "\nendpoints below +$signed_slack and the ten worst, extra 0.150 ns: ideal slack, propagated tree at the endpoint and on the same path, its launch (late) and capture (early) clock"
puts $file [format "%-44s %-44s %-34s %7s %7s %7s %7s %7s" endpoint startpoint "capture group" ideal tree path launch capture]
set shown {}
foreach item $worst_ideal {
  dict set shown [lindex $item 1] $item
}
foreach item [dict get $results 0.150 endpoints] {
  if {[lindex $item 0] < $signed_slack} {
    dict set shown [lindex $item 1] $item
  }
}
foreach item [lsort -real -index 0 [dict values $shown]] {
  puts $file [path_line $item]
}
close $file

# propagated paths of the endpoints below 0
foreach item [dict get $results 0.150 endpoints] {
  lassign $item slack end start
  if {$slack < 0.0} {
    report_checks -path_delay max -through $start -to $end -format full_clock -digits 3 >> $output
  }
}
