{
  "top": "sulawesi_ctr",
  "files": [
    "rtl/carrier_table_pkg.sv",
    "rtl/ctr_address_map.sv",
    "rtl/farrow_coefficients_pkg.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/carrier_loop.sv",
    "rtl/carrier_nco.sv",
    "rtl/clock_gate.sv",
    "rtl/ctr_regs.sv",
    "rtl/deinterleaver.sv",
    "rtl/derotator.sv",
    "rtl/farrow_interp.sv",
    "rtl/lms_error.sv",
    "rtl/reset_register.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x64.sv",
    "rtl/tcm_acs.sv",
    "rtl/tcm_reslice.sv",
    "rtl/tcm_slicer.sv",
    "rtl/tcm_traceback.sv",
    "rtl/timing_loop.sv",
    "rtl/sulawesi_ctr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.353, "target_ns": 7.353},
    {"port": "clk_axi", "period_ns": 14.706, "target_ns": 14.706}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_axi_n", "active": "low", "sync": true}],
  "bench": {
    "top": "sulawesi_ctr_tb",
    "files": ["tb/sulawesi_ctr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=sizes", "+test=offsets", "+test=latency",
                 "+test=backpressure", "+test=registers", "+test=commands", "+test=core_reset",
                 "+test=axi_back_to_back", "+test=reset_edges", "+test=gear_shift", "+test=restart_drain"]
  },
  "spec": "doc/specification.rst",
  "model": "model/__init__.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_step", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
