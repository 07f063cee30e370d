kind = "block"
kit = "ihp-sg13g2"
cells = 57000

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 0.7

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.353

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 14.706

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.06, 0.22]

[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "rs_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["s_axi_*", "rst_axi_n"]
modes = ["func"]
input_ns = [0.0, 7.4]
output_ns = [0.0, 7.4]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_cycles_per_step"
max = 4.0

[[goal]]
figure = "info_mbps"
value = "23 * 136.0 / bench_cycles_per_step"
min = 782

[[goal]]
figure = "die_area_um2"
max = 1982000

# power on the 4096-QAM workload, measured over the whole run at the typical corner
[power]
workload = "test=workload"
mode = "func"
corner = "typ_1p20V_25C"

[[goal]]
figure = "power_mw"
max = 52.0
