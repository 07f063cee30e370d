# One corner is loaded a session, because with both loaded OpenSTA mixes
# their clock latencies.
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set_thread_count 2

# libraries, as flow/setup.tcl reads them
set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set memory_lib [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/$cell_lib.lib
foreach memory {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram/${memory}_$memory_lib.lib
}
read_db $::env(DATABASE)

# Parasitics are read before the constraints, so that the port budgets see
# the tree, and again after them, so that the SDC's port loads are timed.
proc parasitics {} {
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
}

source $platform/setRC.tcl
source flow/layer_rc.tcl
layer_rc $corner
parasitics
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
parasitics
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    puts "figure $corner [get_name $clock] ideal"
  }
}

# deliberate faults for the bad-input run
foreach {check uncertainty crossing} {hold 0.040 0.140 setup 0.220 0.320} {
  set extra EXTRA_[string toupper $check]_UNCERTAINTY
  if {![info exists ::env($extra)]} continue
  set_clock_uncertainty -$check [expr {$uncertainty + $::env($extra)}] [all_clocks]
  foreach {launch capture} {clk_core clk_axi clk_axi clk_core} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -$check [expr {$crossing + $::env($extra)}]
  }
}
if {[info exists ::env(CLOCK_CELL_SCALE)]} {
  set_timing_derate -early -clock -cell_delay [expr {0.95 * $::env(CLOCK_CELL_SCALE)}]
  set_timing_derate -late -clock -cell_delay [expr {1.05 * $::env(CLOCK_CELL_SCALE)}]
}
if {[info exists ::env(CLK_AXI_ROOT_CELL)]} {
  set root [[[ord::get_db_block] findBTerm clk_axi] getNet]
  foreach iterm [$root getITerms] {
    replace_cell [[$iterm getInst] getName] $::env(CLK_AXI_ROOT_CELL)
  }
}

# Insertion delay is taken midway between the early and late arrival of the
# rising edge, so the OCV derates cancel out.
proc insertion {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%d %.4f %.4f %.4f" [llength $values] [lindex $sorted 0] [lindex $sorted end] $mean]
}

# register clock pins by clock, memories apart
set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set register_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  foreach clock [get_property $pin clocks] {
    dict lappend register_pins [get_name $clock] [insertion $pin]
  }
}
dict for {clock values} $register_pins {
  puts "figure $corner $clock registers [summary $values]"
}

# Each memory against the registers that capture its read data, found
# through buffers only, since the read data goes straight to them.
proc capture_clock_pins {pin} {
  set found {}
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock"]
    if {[llength $clock_pin]} {
      lappend found $clock_pin
    } elseif {[string match sg13g2_buf* [get_property $cell ref_name]] || [string match sg13g2_dlygate* [get_property $cell ref_name]]} {
      lappend found {*}[capture_clock_pins [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  return $found
}

foreach memory $memories {
  set clock_pin [get_pins -of_objects $memory -filter "name == A_CLK"]
  set captures {}
  foreach pin [get_pins -of_objects $memory -filter "name =~ A_DOUT*"] {
    foreach capture [capture_clock_pins $pin] {
      lappend captures [insertion $capture]
    }
  }
  set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1 || ![llength $captures]} {
    puts "figure $corner memory [get_full_name $memory] unclocked"
    continue
  }
  puts "figure $corner memory [get_full_name $memory] $clocks [format %.4f [insertion $clock_pin]] [summary $captures]"
}

# revision B budget: endpoints under 20 ps of hold slack and nets over 0.7 ns
set endpoints [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0.020] {
  dict set endpoints [get_full_name [$path pin]] 1
}
puts "figure $corner hold_under_20ps [dict size $endpoints]"

# revision B's setup repair works to 20 ps
set endpoints [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0.020] {
  dict set endpoints [get_full_name [$path pin]] 1
}
puts "figure $corner setup_under_20ps [dict size $endpoints]"

set between 0
set over 0
foreach net [get_nets *] {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > 1.0} {
    incr over
    puts "net [get_full_name $net] over 1.0 ns, [format %.3f $worst] ns"
  } elseif {$worst > 0.7} {
    incr between
  }
}
puts "figure $corner slew_0.7_to_1.0 $between"
puts "figure $corner slew_over_1.0 $over"
