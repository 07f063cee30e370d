# Cells with setup slack to spare are sized one step down. A cell is tried
# only where its output has more than downsize_slack of setup slack at the
# slow corner, and every change on a path that then ends under the margin is
# undone, so no endpoint is left under revision B's 20 ps setup repair.
set downsize_slack 0.3
set downsize_margin 0.02

proc downsize_candidates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(clk|delaybuf|clock_|hold|fill|tie)} $name]} continue
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family size] || $size < 2} continue
    if {[regexp {_(slgcp|lgcp|dlygate|tie|antenna|fill|decap)} $family]} continue
    set smaller ${family}_[expr {$size / 2}]
    if {[[ord::get_db] findMaster $smaller] eq "NULL"} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq "" || [[$output getNet] getSigType] eq "CLOCK"} continue
    set slack [get_property [get_pins $name/[[$output getMTerm] getName]] slack_max]
    if {$slack > $::downsize_slack} {
      lappend found [list $name $master $smaller]
    }
  }
  return $found
}

proc downsize {} {
  sta::worst_slack_cmd max
  set changed [dict create]
  foreach candidate [downsize_candidates] {
    lassign $candidate name master smaller
    replace_cell [get_cells $name] $smaller
    dict set changed $name $master
  }
  set tried [dict size $changed]

  # undo the changes on paths under the margin, worst first
  for {set round 0} {$round < 20} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max $::downsize_margin -sort_by_slack]
    set undone 0
    foreach path_end $paths {
      foreach pin [[$path_end path] pins] {
        set name [get_full_name [$pin instance]]
        if {[dict exists $changed $name]} {
          replace_cell [get_cells $name] [dict get $changed $name]
          dict unset changed $name
          incr undone
        }
      }
    }
    if {!$undone} break
  }
  puts "downsized [dict size $changed] of $tried cells tried, worst setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
  return [dict size $changed]
}
