source flow/setup.tcl
set ::clock_tree_built 1
load_stage 12_route_repair_3

# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supply_pins
source flow/memory_diodes.tcl
check_memory_diodes

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
write_sdc $build/final.sdc

# timing on the final routes, extracted at each corner as sign-off does
extract_corners final
set stage final
source flow/report_timing.tcl
