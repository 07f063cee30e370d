source flow/one_corner.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
foreach sdc [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : {}}] {
  read_sdc $sdc
}
read_spef $build/final.$corner.spef
write_timing_model -library_name sulawesi_ctr_$corner $build/handoff/sulawesi_ctr_$corner.lib
