source flow/setup.tcl
load_stage 5_global_place
set_routing_layers -signal $routing_layers
estimate_parasitics -placement

# Design repair runs with scan_en and scan_mode free, so that the scan enable
# tree is buffered like any other net. Setup repair and the report hold them at
# 0, because the scan enable switches only at the shift clock.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
buffer_ports -inputs -outputs
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# repair_timing leaves chains of dozens of rebuffers on side paths, which then
# fail themselves.
repair_setup

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
set stage 6_detail_place
source flow/report_timing.tcl

save_stage 6_detail_place
