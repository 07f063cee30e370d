yosys -import

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# The clock gates have no function in the Liberty file and are left out, so
# sg13g2_slgcp_1 has its own model beside this script.
read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# memories as stubs with their outputs at 0, since scan mode holds them off
foreach memory {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty -lib $sram/${memory}_slow_1p08V_125C.lib
}
setattr -mod -unset blackbox =RM_*
setundef -zero -undriven RM_*

write_verilog -noattr $::env(MODELS)
