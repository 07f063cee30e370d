set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock port behind a pin, through clock gates, buffers and inverters.
proc clock_port {net} {
  global clock_of_net
  set start [$net getName]
  if {[info exists clock_of_net($start)]} {
    return $clock_of_net($start)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      foreach input {CLK A} {
        set pin [$inst findITerm $input]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
          set port [clock_port [$pin getNet]]
          break
        }
      }
    }
  }
  set clock_of_net($start) $port
  return $port
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Boustrophedon order through a strip: rows of bin_height, alternately
# left to right and right to left, upward or downward.
proc snake {flops upward} {
  set bin_height [expr {round(15.12 * $::dbu)}]
  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    set bin [expr {$y / $bin_height}]
    if {!$upward} {
      set bin [expr {-$bin}]
    }
    set along [expr {$bin % 2 ? -$x : $x}]
    lappend keyed [list $bin $along $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Each chain runs up the west half of its strip and back down the east half,
# so that it starts and ends near the scan ports on the south edge.
proc chain_order {flops} {
  set by_x [lsort -integer -index 0 [lmap flop $flops {list [lindex [center $flop] 0] $flop}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {lindex $entry 1}]
  set east [lmap entry [lrange $by_x $half end] {lindex $entry 1}]
  return [concat [snake $west 1] [snake $east 0]]
}

# The flops of each clock are cut into strips of equal count from west to
# east, one chain a strip, so that a clock's chains differ by one flop at most.
proc strips {flops count} {
  set by_x [lmap entry [lsort -integer -index 0 [lmap flop $flops {list [lindex [center $flop] 0] $flop}]] {lindex $entry 1}]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$total * $chain / $count}]
    set last [expr {$total * ($chain + 1) / $count - 1}]
    lappend chains [chain_order [lrange $by_x $first $last]]
  }
  return $chains
}

# scan flops by clock
set domains [dict create clk_core {} clk_axi {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    error "[$inst getName] is clocked from '$clock'"
  }
  dict lappend domains $clock $inst
}

set chains [concat [strips [dict get $domains clk_core] $core_chains] [strips [dict get $domains clk_axi] $axi_chains]]

# stitching
set file [open $reports/5_scan_chains.txt w]
puts $file [format "%-6s %-9s %7s  %s" chain clock flops "first / last"]
set index 0
foreach flops $chains {
  set previous [[$block findBTerm scan_in\[$index\]] getNet]
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$flop getName]_scan]
    }
    set previous [$output getNet]
  }

  # the RTL ties scan_out low; a tie cell left without loads is dropped
  set port [$block findBTerm scan_out\[$index\]]
  set tied [$port getNet]
  $port disconnect
  set iterms [$tied getITerms]
  if {![llength [$tied getBTerms]] && [llength $iterms] == 1 &&
      [string match sg13g2_tie* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
    odb::dbNet_destroy $tied
  }
  $port connect $previous

  set clock [expr {$index < $core_chains ? "clk_core" : "clk_axi"}]
  puts $file [format "%-6d %-9s %7d  %s / %s" $index $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr index
}
close $file
