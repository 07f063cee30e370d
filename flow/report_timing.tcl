set timing_report $reports/$stage.timing.txt

proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [get_full_name [$pin instance]]
  if {[regexp {^\\?([^./\\]+)[./\\]} $name -> unit]} {
    return $unit
  }
  return top
}

# summary at the slow corner
report_wns -max -digits 3 > $timing_report
report_tns -max -digits 3 >> $timing_report
set file [open $timing_report a]
foreach corner {slow fast} {
  set hold_paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
  set worst [expr {[llength $hold_paths] ? [format %.3f [expr {[[lindex $hold_paths 0] slack] * 1e9}]] : "none"}]
  puts $file "hold $corner: [llength $hold_paths] failing endpoints, worst $worst"
}
close $file
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $timing_report

# failing endpoints by the units at both ends of their worst path
set pairs [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set end [$path pin]
  set key "[unit_of $start] -> [unit_of $end]"
  set slack [expr {[$path_end slack] * 1e9}]
  if {![dict exists $pairs $key]} {
    dict set pairs $key [list $slack 0 0.0 $start $end]
  }
  lassign [dict get $pairs $key] worst count total from to
  dict set pairs $key [list $worst [incr count] [expr {$total + $slack}] $from $to]
}

set file [open $timing_report a]
puts $file "\nfailing endpoints by start and end unit, slow corner\n"
puts $file [format "%-40s %9s %9s %10s" "units" "worst ns" endpoints "tns ns"]
dict for {key figures} $pairs {
  lassign $figures worst count total
  puts $file [format "%-40s %9.3f %9d %10.3f" $key $worst $count $total]
}
close $file

# the worst path of each pair of units
dict for {key figures} $pairs {
  lassign $figures worst count total from to
  report_checks -path_delay max -scenes slow -through $from -to $to \
    -format full_clock -fields {fanout capacitance slew} -digits 3 >> $timing_report
}
