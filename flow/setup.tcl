source flow/settings.tcl

set design sulawesi_ctr
# trials build elsewhere
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/$design"}]
set reports $build/reports
file mkdir $reports

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

# Results repeat exactly only at a fixed thread count.
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set_thread_count $threads

# The kit's memory views are read from the PDK. The copies of the 256x48 and
# 256x64 Liberty files in the flow's platform give A_DOUT a max_capacitance of
# 6.4e-14 pF, which no net can meet.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach memory $memories {
  read_liberty -corner slow $sram/lib/${memory}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/lib/${memory}_fast_1p32V_m55C.lib
}

# stage databases
proc load_stage {stage {sdc flow/constraints/func.sdc}} {
  read_db $::build/$stage.odb
  read_sdc $sdc
  source $::platform/setRC.tcl
  wire_rc
}

# Wire RC for the placement and global-route estimates, fitted per layer to
# the extraction of a routed database (flow/layer_rc.py). The platform's
# values read Metal2 to Metal5 at 1.5 to 5.8 times the extracted resistance
# and Metal5 at half its capacitance.
source flow/layer_rc.tcl
proc wire_rc {} {
  layer_rc slow slow
  layer_rc fast fast
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
}

proc check_supply_pins {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}

# Parasitics of the routed wires at each corner, as sign-off extracts them:
# the kit's nominal rules, with capacitance 12% up at the slow corner and 12%
# down at the fast one. The extraction runs in a session of its own, because
# extract_parasitics drops the router's patches from the database it reads.
set corner_capacitance {slow 1.12 fast 0.88}
proc extract_corners {name} {
  set database $::build/$name.extract.odb
  set nominal $::build/$name.nominal.spef
  write_db $database
  exec env DB=$database SPEF=$nominal openroad -no_splash -exit -threads $::threads flow/extract.tcl >& $::reports/$name.extract.log
  file delete $database
  set file [open $nominal]
  set text [read $file]
  close $file
  if {![string match "*\*D_NET*" $text] || [string first "*C_UNIT 1 PF" $text] < 0} {
    error "extraction gave no routed net, see $::reports/$name.extract.log"
  }
  # The netlist is flat, so a slash in a name belongs to the name.
  set divider /
  set header [string range $text 0 [string first "*D_NET" $text]]
  if {[regexp -line {^\*\d+ \S*[^\\\s]/} $header]} {
    set divider |
    regsub {\*DIVIDER /} $text {*DIVIDER |} text
  }
  set spefs {}
  dict for {corner scale} $::corner_capacitance {
    set spef $::build/$name.$corner.spef
    set file [open $spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $file
    sta::set_path_divider $divider
    read_spef -corner $corner $spef
    sta::set_path_divider /
    lappend spefs $spef
  }
  file delete $nominal
  return $spefs
}

# Buffers that repair_timing strung one after another on a side path. Only
# the middle of each chain is returned, so the list is never empty by
# accident: an empty list would make remove_buffers strip every buffer.
proc rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {[string match rebuffer* $driver] && [llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
      lappend chained [$inst getName]
    }
  }
  return $chained
}

# Setup repair, then the rebuffer chains taken out and the gates sized again
# without new buffers.
proc repair_setup {{margin 0.0} {parasitics -placement}} {
  repair_timing -setup -setup_margin $margin -skip_last_gasp -max_passes 10
  set chained [rebuffer_chains]
  if {[llength $chained]} {
    puts "removing [llength $chained] chained rebuffers"
    remove_buffers {*}$chained
    detailed_placement
    if {$parasitics eq "-global_routing"} {
      global_route -end_incremental
      global_route -start_incremental
    }
    estimate_parasitics $parasitics
    repair_timing -setup -setup_margin $margin -skip_last_gasp -max_passes 10 -sequence "unbuffer,sizeup,swap,clone"
  }
}

# clk_core's mean register arrival less clk_axi's at the slow corner, from a
# session with that corner alone
proc clock_gap {{spef ""}} {
  set database $::build/clock_gap.odb
  write_db $database
  set environment [list DB=$database CORNER=slow]
  if {$spef ne ""} {
    lappend environment SPEF=$spef
  }
  set output [exec env {*}$environment openroad -no_splash -exit -threads 4 flow/clock_gap.tcl 2>@1]
  file delete $database
  if {![regexp {clock gap (\S+)} $output -> gap]} {
    error "clock_gap.tcl printed no gap:\n$output"
  }
  return $gap
}

# The clk_axi tree's delay chain at its root, lengthened or shortened by
# whole buffers until the gap is within half a buffer of the target.
proc balance_clk_axi {location target} {
  set stage_delay 0.11
  for {set round 0} {$round < 4} {incr round} {
    set gap [clock_gap]
    set change [expr {int(round(($gap - $target) / $stage_delay))}]
    puts "clk_axi gap [format %.3f $gap] ns, [llength [clk_axi_delays]] delay buffers, change $change"
    if {$change == 0} {
      return $gap
    }
    if {$change > 0} {
      set index [llength [[ord::get_db_block] getInsts]]
      for {set count 0} {$count < $change} {incr count} {
        insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets clk_axi] -location $location \
          -buffer_name clk_axi_delay_${index}_$count -net_name clk_axi_delayed_${index}_$count
      }
    } else {
      set chain [clk_axi_delays]
      set remove [lrange $chain 0 [expr {min(-$change, [llength $chain]) - 1}]]
      if {![llength $remove]} {
        return $gap
      }
      remove_buffers {*}$remove
    }
    detailed_placement
    estimate_parasitics -placement
  }
  return [clock_gap]
}

# The last buffer of the chain is then sized to bring the gap nearer the
# target than a whole buffer can.
proc trim_clk_axi {target} {
  set last [lindex [clk_axi_delays] end]
  if {$last eq ""} {
    return [clock_gap]
  }
  set best ""
  foreach size {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
    replace_cell [get_cells $last] $size
    detailed_placement
    estimate_parasitics -placement
    set gap [clock_gap]
    puts "clk_axi gap [format %.3f $gap] ns with $last as $size"
    if {$best eq "" || abs($gap - $target) < abs([lindex $best 1] - $target)} {
      set best [list $size $gap]
    }
  }
  replace_cell [get_cells $last] [lindex $best 0]
  detailed_placement
  estimate_parasitics -placement
  return [lindex $best 1]
}

proc clk_axi_delays {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_axi_delay_* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}
