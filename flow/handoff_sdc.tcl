source flow/setup.tcl
read_db $build/final.odb
set ::clock_tree_built 1

# Parasitics come first, so that at_mean_arrival picks its reference
# registers on the extracted tree, as sign-off does.
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.$corner.spef
}

set mode $::env(MODE)
read_sdc flow/constraints/$mode.sdc
foreach sdc [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : {}}] {
  read_sdc $sdc
}
write_sdc -no_timestamp $build/handoff/sulawesi_ctr_$mode.sdc
