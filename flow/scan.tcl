source flow/setup.tcl
load_stage 2_floorplan

# The swap has to come before the power grid, since scan_replace crashes on a
# database with the grid on this kit.
scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    [$inst findITerm SCE] connect $scan_enable
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "flops without a scan twin: [lrange $plain 0 9]"
}

save_stage 3_scan
