# The clock paths' part of the worst setup paths of a final database, at one
# corner on its extracted parasitics: for each of the worst endpoints, the
# launch and capture clock arrivals, the on-chip-variation part of the two
# clock paths (half the spread between late and early arrival at each clock
# pin, since the derates are 1.05 and 0.95), and the common-path pessimism
# that the timer gives back (the "clock reconvergence pessimism" line).
#
# Run as: CORNER=slow FLOW_BUILD=build/sulawesi_ctr [PATHS=100]
#   openroad -no_splash -exit flow/clock_pessimism.tcl
source flow/one_corner.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
read_spef $build/final.$corner.spef
set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 100}]

proc clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  set found [get_pins -of_objects $cell -filter "is_register_clock"]
  if {[llength $found] != 1} {
    error "no single clock pin on [get_full_name $cell]"
  }
  return $found
}

set scratch [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_pessimism_[pid].txt]
set rows {}
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  error "no setup paths found"
}
# A report frees the path ends found before it, so they are read first.
set ends {}
foreach path $paths {
  if {[get_name [get_property $path startpoint_clock]] ne "clk_core" || [get_name [get_property $path endpoint_clock]] ne "clk_core"} continue
  lappend ends [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach item $ends {
  lassign $item slack from to
  # paths from or to a port have one clock pin only
  set start [get_pins -quiet $from]
  set end [get_pins -quiet $to]
  if {![llength $start] || ![llength $end]} continue
  set launch [clock_pin $start]
  set capture [clock_pin $end]
  set launch_late [get_property $launch arrival_max_rise]
  set launch_early [get_property $launch arrival_min_rise]
  set capture_late [get_property $capture arrival_max_rise]
  set capture_early [get_property $capture arrival_min_rise]
  set ocv [expr {($launch_late - $launch_early) / 2.0 + ($capture_late - $capture_early) / 2.0}]
  report_checks -path_delay max -from $start -to $end -format full_clock_expanded -digits 4 > $scratch
  set file [open $scratch]
  set text [read $file]
  close $file
  if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> crpr]} {
    set crpr 0.0
  }
  lappend rows [list $slack $launch_late $capture_early $ocv $crpr $from $to]
}
file delete $scratch
if {[llength $rows] == 0} {
  error "no clk_core to clk_core path among the worst $count"
}
puts [format "%-8s %-8s %-8s %-8s %-8s %s" slack launch capture ocv crpr path]
set sums {0 0 0 0 0}
foreach row $rows {
  lassign $row slack launch capture ocv crpr from to
  puts [format "%8.4f %8.4f %8.4f %8.4f %8.4f %s -> %s" $slack $launch $capture $ocv $crpr $from $to]
  set sums [lmap sum $sums value [lrange $row 0 4] {expr {$sum + $value}}]
}
set n [llength $rows]
puts [format "figure $corner paths %d mean slack %.4f launch %.4f capture %.4f ocv %.4f crpr %.4f net_ocv %.4f" $n \
  {*}[lmap sum $sums {expr {$sum / $n}}] [expr {([lindex $sums 3] - [lindex $sums 4]) / $n}]]
