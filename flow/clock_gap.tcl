source flow/one_corner.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  source flow/layer_rc.tcl
  layer_rc $::env(CORNER)
  estimate_parasitics -placement
}
puts "clock gap [expr {[mean_clock_arrival clk_core] - [mean_clock_arrival clk_axi]}]"
