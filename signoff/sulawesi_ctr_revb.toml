include = ["signoff/sulawesi_ctr_revb.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
related_clocks = [["clk_core", "clk_axi"]]
patience = 4

[files]
synth = "build/sulawesi_ctr/1_synth.v"
odb = "build/sulawesi_ctr_revb/final.odb"
gds = "build/sulawesi_ctr_revb/final.gds"

[frozen]
start = "build/sulawesi_ctr/final.odb"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "revision B is a hold and transition ECO on revision A's routed database, by sizing and added buffers only"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }


[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc", "flow/constraints/revb.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc", "flow/constraints/revb.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after synthesis, in the flow's scan and placement stages"

# ECO size
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized"
max = 1500

# outline, fixed at RTL freeze
[[goal]]
figure = "die_width_um"
min = 1707.84
max = 1707.84

[[goal]]
figure = "die_height_um"
min = 1160.46
max = 1160.46

[[goal]]
figure = "core_width_um"
min = 1667.52
max = 1667.52

[[goal]]
figure = "core_height_um"
min = 1115.10
max = 1115.10

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "registers are whole 32-bit words, so address bits 1 and 0 are ignored, and no register has a writable field in bits 31 to 24, so byte lane 3 of the write data is never read"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register port answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"
