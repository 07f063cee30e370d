source flow/one_corner.tcl
read_db $build/final.odb
set ::clock_tree_built 1
# The views are characterized from the block's pins. write_timing_model
# counts a port's driving cell into every arc of that port (on a test
# netlist, 27 to 33 ps on clock-to-output arcs), so the environment's
# set_driving_cell is not applied here; sign-off still applies it.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  puts "timing view: set_driving_cell $args not applied"
}
read_sdc flow/constraints/func.sdc
foreach sdc [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : {}}] {
  read_sdc $sdc
}
read_spef $build/final.$corner.spef
write_timing_model -library_name sulawesi_ctr_$corner $build/handoff/sulawesi_ctr_$corner.lib
