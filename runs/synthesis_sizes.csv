module,instances,cells_taps_4,cells_taps_6,cells_taps_8
axi_lite_slave,1,136,136,136
carrier_loop,1,1098,1098,1098
carrier_nco,1,1925,1925,1925
clock_gate,85,85,85,85
ctr_regs,1,799,805,787
deinterleaver,1,890,892,890
derotator,1,4330,4330,4330
farrow_interp,1,17142,20121,22829
lms_error,1,4690,4690,4690
reset_register,2,16,16,16
sram_256x32,3,24,24,24
sram_256x48,1,8,8,8
sram_256x64,2,16,16,16
sulawesi_ctr,1,1,1,1
tcm_acs,1,12884,12849,12868
tcm_reslice,1,3266,3266,3232
tcm_slicer,1,11066,10910,10910
tcm_traceback,1,605,605,605
timing_loop,1,1398,1398,1398
total,,60379,63175,65848
buffers,,3667,3748,8575
memories,,6,6,6
