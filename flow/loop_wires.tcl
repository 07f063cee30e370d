source flow/setup.tcl
set ::clock_tree_built 0
read_db $::env(DB)
read_sdc flow/constraints/func.sdc
source $::platform/setRC.tcl
wire_rc
estimate_parasitics -placement

set loop_units {u_derotator u_tcm_slicer u_tcm_acs u_carrier_loop u_timing_loop u_carrier_nco u_lms_error}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc net_length {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set xs [lmap box $boxes {$box xCenter}]
  set ys [lmap box $boxes {$box yCenter}]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

proc unit_of_pin {pin} {
  regexp {^\\?([^./\\]+)} [get_full_name [$pin instance]] -> unit
  return $unit
}

set count 0
set lengths {}
set block [ord::get_db_block]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set end [$path pin]
  if {[$start is_top_level_port] || [$end is_top_level_port]} continue
  if {[unit_of_pin $start] ni $loop_units || [unit_of_pin $end] ni $loop_units} continue
  set length 0.0
  set seen {}
  foreach pin [$path pins] {
    if {[$pin is_top_level_port]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getName] in $seen} continue
    lappend seen [$net getName]
    set length [expr {$length + [net_length $net]}]
  }
  lappend lengths $length
  if {$count < 10} {
    puts [format "path %-28s -> %-28s slack %7.3f ns wire %7.1f um" [unit_of_pin $start] [unit_of_pin $end] [expr {[$path_end slack] * 1e9}] $length]
  }
  if {[incr count] == 200} break
}
set sorted [lsort -real $lengths]
puts [format "worst %d loop paths: wire mean %.1f um, median %.1f um, longest %.1f um" $count \
  [expr {[tcl::mathop::+ {*}$lengths] / $count}] [lindex $sorted [expr {$count / 2}]] [lindex $sorted end]]
