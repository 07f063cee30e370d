# Power at the typical corner on the workload's activity, from a stage
# database, for judging the clock tree and sizing before routing. The
# activity is the per-pin table that a sign-off power run writes; pins it
# does not name (new buffers) take the activity propagated from their inputs.
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/sulawesi_ctr"}]
set stage $::env(STAGE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach memory {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram/lib/${memory}_typ_1p20V_25C.lib
}
read_db $build/$stage.odb

# Routed stages read the slow extraction scaled back to nominal. Earlier
# stages take the slow-corner wire estimate, which the calibration absorbs.
source flow/layer_rc.tcl
layer_rc slow
set slow_spef $build/$stage.slow.spef
if {[file exists $slow_spef]} {
  set file [open $slow_spef]
  set text [read $file]
  close $file
  set nominal /tmp/power_estimate_[pid].spef
  set file [open $nominal w]
  puts -nonewline $file [string map {"*C_UNIT 1.12 PF" "*C_UNIT 1 PF"} $text]
  close $file
  unset text
  read_spef $nominal
  file delete $nominal
  set parasitics extracted
} elseif {[catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
  set parasitics placement
} else {
  set parasitics global_routing
}

set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]
namespace eval ::so {}
source $::env(ACTIVITY)

# groups as the power split in the run records counts them
set groups [dict create]
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[string match RM_* $cell]} {
    set group memory
  } elseif {[regexp {^(clkbuf|clktrunk|clkroot|clktap|clksplit|clkmatch|clkgatebuf|clkaxiroot|clklevel|clkleaf|clktrim|clk_axi_delay|clock_pin_buffer|clock_gate_buffer|delaybuf)} $name]} {
    set group clock_buffer
  } elseif {[string match sg13g2_sdf* $cell]} {
    set group register
  } else {
    set group other
  }
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  lassign [expr {[dict exists $groups $group] ? [dict get $groups $group] : {0 0 0 0}}] count sum_internal sum_switching sum_total
  dict set groups $group [list [incr count] [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] [expr {$sum_total + $total}]]
}
set total 0.0
puts "power estimate of $stage ($parasitics parasitics)"
dict for {group figures} $groups {
  lassign $figures count internal switching sum
  puts [format "power group %-14s %6d cells %8.3f internal %8.3f switching %8.3f total mW" $group $count \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$sum * 1e3}]]
  set total [expr {$total + $sum}]
}
puts [format "power total %.3f mW" [expr {$total * 1e3}]]
