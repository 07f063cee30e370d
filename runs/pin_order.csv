edge,position,pin,x_um,y_um,layer
west,1,adc_i[0],0.360,564.900,Metal3
west,2,adc_i[1],0.360,565.740,Metal3
west,3,adc_i[2],0.360,566.580,Metal3
west,4,adc_i[3],0.360,567.420,Metal3
west,5,adc_i[4],0.360,568.260,Metal3
west,6,adc_i[5],0.360,569.100,Metal3
west,7,adc_i[6],0.360,569.940,Metal3
west,8,adc_i[7],0.360,570.780,Metal3
west,9,adc_i[8],0.360,571.620,Metal3
west,10,adc_i[9],0.360,572.460,Metal3
west,11,adc_i[10],0.360,573.300,Metal3
west,12,adc_i[11],0.360,574.140,Metal3
west,13,clk_core,0.360,574.980,Metal3
west,14,rst_core_n,0.360,575.820,Metal3
west,15,adc_q[0],0.360,576.660,Metal3
west,16,adc_q[1],0.360,577.500,Metal3
west,17,adc_q[2],0.360,578.340,Metal3
west,18,adc_q[3],0.360,579.180,Metal3
west,19,adc_q[4],0.360,580.020,Metal3
west,20,adc_q[5],0.360,580.860,Metal3
west,21,adc_q[6],0.360,581.700,Metal3
west,22,adc_q[7],0.360,582.540,Metal3
west,23,adc_q[8],0.360,583.380,Metal3
west,24,adc_q[9],0.360,584.220,Metal3
west,25,adc_q[10],0.360,585.060,Metal3
west,26,adc_q[11],0.360,585.900,Metal3
north,1,eq_smp_i[0],275.040,1160.100,Metal2
north,2,eq_smp_i[1],276.000,1160.100,Metal2
north,3,eq_smp_i[2],276.960,1160.100,Metal2
north,4,eq_smp_i[3],277.920,1160.100,Metal2
north,5,eq_smp_i[4],278.880,1160.100,Metal2
north,6,eq_smp_i[5],279.840,1160.100,Metal2
north,7,eq_smp_i[6],280.800,1160.100,Metal2
north,8,eq_smp_i[7],281.760,1160.100,Metal2
north,9,eq_smp_i[8],282.720,1160.100,Metal2
north,10,eq_smp_i[9],283.680,1160.100,Metal2
north,11,eq_smp_i[10],284.640,1160.100,Metal2
north,12,eq_smp_i[11],285.600,1160.100,Metal2
north,13,eq_smp_i[12],286.560,1160.100,Metal2
north,14,eq_smp_i[13],287.520,1160.100,Metal2
north,15,eq_smp_q[0],288.480,1160.100,Metal2
north,16,eq_smp_q[1],289.440,1160.100,Metal2
north,17,eq_smp_q[2],290.400,1160.100,Metal2
north,18,eq_smp_q[3],291.360,1160.100,Metal2
north,19,eq_smp_q[4],292.320,1160.100,Metal2
north,20,eq_smp_q[5],293.280,1160.100,Metal2
north,21,eq_smp_q[6],294.240,1160.100,Metal2
north,22,eq_smp_q[7],295.200,1160.100,Metal2
north,23,eq_smp_q[8],296.160,1160.100,Metal2
north,24,eq_smp_q[9],297.120,1160.100,Metal2
north,25,eq_smp_q[10],298.080,1160.100,Metal2
north,26,eq_smp_q[11],299.040,1160.100,Metal2
north,27,eq_smp_q[12],300.000,1160.100,Metal2
north,28,eq_smp_q[13],300.960,1160.100,Metal2
north,29,eq_smp_valid,301.920,1160.100,Metal2
north,30,eq_sym_i[0],564.960,1160.100,Metal2
north,31,eq_sym_i[1],565.920,1160.100,Metal2
north,32,eq_sym_i[2],566.880,1160.100,Metal2
north,33,eq_sym_i[3],567.840,1160.100,Metal2
north,34,eq_sym_i[4],568.800,1160.100,Metal2
north,35,eq_sym_i[5],569.760,1160.100,Metal2
north,36,eq_sym_i[6],570.720,1160.100,Metal2
north,37,eq_sym_i[7],571.680,1160.100,Metal2
north,38,eq_sym_i[8],572.640,1160.100,Metal2
north,39,eq_sym_i[9],573.600,1160.100,Metal2
north,40,eq_sym_i[10],574.560,1160.100,Metal2
north,41,eq_sym_i[11],575.520,1160.100,Metal2
north,42,eq_sym_i[12],576.480,1160.100,Metal2
north,43,eq_sym_i[13],577.440,1160.100,Metal2
north,44,eq_sym_i[14],578.400,1160.100,Metal2
north,45,eq_sym_i[15],579.360,1160.100,Metal2
north,46,eq_sym_q[0],580.320,1160.100,Metal2
north,47,eq_sym_q[1],581.280,1160.100,Metal2
north,48,eq_sym_q[2],582.240,1160.100,Metal2
north,49,eq_sym_q[3],583.200,1160.100,Metal2
north,50,eq_sym_q[4],584.160,1160.100,Metal2
north,51,eq_sym_q[5],585.120,1160.100,Metal2
north,52,eq_sym_q[6],586.080,1160.100,Metal2
north,53,eq_sym_q[7],587.040,1160.100,Metal2
north,54,eq_sym_q[8],588.000,1160.100,Metal2
north,55,eq_sym_q[9],588.960,1160.100,Metal2
north,56,eq_sym_q[10],589.920,1160.100,Metal2
north,57,eq_sym_q[11],590.880,1160.100,Metal2
north,58,eq_sym_q[12],591.840,1160.100,Metal2
north,59,eq_sym_q[13],592.800,1160.100,Metal2
north,60,eq_sym_q[14],593.760,1160.100,Metal2
north,61,eq_sym_q[15],594.720,1160.100,Metal2
north,62,eq_sym_valid,595.680,1160.100,Metal2
north,63,eq_err_i[0],596.640,1160.100,Metal2
north,64,eq_err_i[1],597.600,1160.100,Metal2
north,65,eq_err_i[2],598.560,1160.100,Metal2
north,66,eq_err_i[3],599.520,1160.100,Metal2
north,67,eq_err_i[4],600.480,1160.100,Metal2
north,68,eq_err_i[5],601.440,1160.100,Metal2
north,69,eq_err_i[6],602.400,1160.100,Metal2
north,70,eq_err_i[7],603.360,1160.100,Metal2
north,71,eq_err_i[8],604.320,1160.100,Metal2
north,72,eq_err_i[9],605.280,1160.100,Metal2
north,73,eq_err_i[10],606.240,1160.100,Metal2
north,74,eq_err_i[11],607.200,1160.100,Metal2
north,75,eq_err_i[12],608.160,1160.100,Metal2
north,76,eq_err_i[13],609.120,1160.100,Metal2
north,77,eq_err_q[0],610.080,1160.100,Metal2
north,78,eq_err_q[1],611.040,1160.100,Metal2
north,79,eq_err_q[2],612.000,1160.100,Metal2
north,80,eq_err_q[3],612.960,1160.100,Metal2
north,81,eq_err_q[4],613.920,1160.100,Metal2
north,82,eq_err_q[5],614.880,1160.100,Metal2
north,83,eq_err_q[6],615.840,1160.100,Metal2
north,84,eq_err_q[7],616.800,1160.100,Metal2
north,85,eq_err_q[8],617.760,1160.100,Metal2
north,86,eq_err_q[9],618.720,1160.100,Metal2
north,87,eq_err_q[10],619.680,1160.100,Metal2
north,88,eq_err_q[11],620.640,1160.100,Metal2
north,89,eq_err_q[12],621.600,1160.100,Metal2
north,90,eq_err_q[13],622.560,1160.100,Metal2
north,91,eq_err_valid,623.520,1160.100,Metal2
east,1,rs_data[0],1707.480,216.300,Metal3
east,2,rs_data[1],1707.480,217.140,Metal3
east,3,rs_data[2],1707.480,217.980,Metal3
east,4,rs_data[3],1707.480,218.820,Metal3
east,5,rs_data[4],1707.480,219.660,Metal3
east,6,rs_data[5],1707.480,220.500,Metal3
east,7,rs_data[6],1707.480,221.340,Metal3
east,8,rs_data[7],1707.480,222.180,Metal3
east,9,rs_ready,1707.480,223.020,Metal3
east,10,rs_sof,1707.480,223.860,Metal3
east,11,rs_valid,1707.480,224.700,Metal3
south,1,scan_en,616.800,0.360,Metal2
south,2,scan_in[0],617.760,0.360,Metal2
south,3,scan_in[1],618.720,0.360,Metal2
south,4,scan_in[2],619.680,0.360,Metal2
south,5,scan_in[3],620.640,0.360,Metal2
south,6,scan_in[4],621.600,0.360,Metal2
south,7,scan_in[5],622.560,0.360,Metal2
south,8,scan_in[6],623.520,0.360,Metal2
south,9,scan_in[7],624.480,0.360,Metal2
south,10,scan_mode,625.440,0.360,Metal2
south,11,scan_out[0],626.400,0.360,Metal2
south,12,scan_out[1],627.360,0.360,Metal2
south,13,scan_out[2],628.320,0.360,Metal2
south,14,scan_out[3],629.280,0.360,Metal2
south,15,scan_out[4],630.240,0.360,Metal2
south,16,scan_out[5],631.200,0.360,Metal2
south,17,scan_out[6],632.160,0.360,Metal2
south,18,scan_out[7],633.120,0.360,Metal2
south,19,rst_axi_n,634.080,0.360,Metal2
south,20,clk_axi,635.040,0.360,Metal2
south,21,s_axi_araddr[0],636.000,0.360,Metal2
south,22,s_axi_araddr[1],636.960,0.360,Metal2
south,23,s_axi_araddr[2],637.920,0.360,Metal2
south,24,s_axi_araddr[3],638.880,0.360,Metal2
south,25,s_axi_araddr[4],639.840,0.360,Metal2
south,26,s_axi_araddr[5],640.800,0.360,Metal2
south,27,s_axi_araddr[6],641.760,0.360,Metal2
south,28,s_axi_araddr[7],642.720,0.360,Metal2
south,29,s_axi_araddr[8],643.680,0.360,Metal2
south,30,s_axi_araddr[9],644.640,0.360,Metal2
south,31,s_axi_araddr[10],645.600,0.360,Metal2
south,32,s_axi_araddr[11],646.560,0.360,Metal2
south,33,s_axi_arready,647.520,0.360,Metal2
south,34,s_axi_arvalid,648.480,0.360,Metal2
south,35,s_axi_awaddr[0],649.440,0.360,Metal2
south,36,s_axi_awaddr[1],650.400,0.360,Metal2
south,37,s_axi_awaddr[2],651.360,0.360,Metal2
south,38,s_axi_awaddr[3],652.320,0.360,Metal2
south,39,s_axi_awaddr[4],653.280,0.360,Metal2
south,40,s_axi_awaddr[5],654.240,0.360,Metal2
south,41,s_axi_awaddr[6],655.200,0.360,Metal2
south,42,s_axi_awaddr[7],656.160,0.360,Metal2
south,43,s_axi_awaddr[8],657.120,0.360,Metal2
south,44,s_axi_awaddr[9],658.080,0.360,Metal2
south,45,s_axi_awaddr[10],659.040,0.360,Metal2
south,46,s_axi_awaddr[11],660.000,0.360,Metal2
south,47,s_axi_awready,660.960,0.360,Metal2
south,48,s_axi_awvalid,661.920,0.360,Metal2
south,49,s_axi_bready,662.880,0.360,Metal2
south,50,s_axi_bresp[0],663.840,0.360,Metal2
south,51,s_axi_bresp[1],664.800,0.360,Metal2
south,52,s_axi_bvalid,665.760,0.360,Metal2
south,53,s_axi_rdata[0],666.720,0.360,Metal2
south,54,s_axi_rdata[1],667.680,0.360,Metal2
south,55,s_axi_rdata[2],668.640,0.360,Metal2
south,56,s_axi_rdata[3],669.600,0.360,Metal2
south,57,s_axi_rdata[4],670.560,0.360,Metal2
south,58,s_axi_rdata[5],671.520,0.360,Metal2
south,59,s_axi_rdata[6],672.480,0.360,Metal2
south,60,s_axi_rdata[7],673.440,0.360,Metal2
south,61,s_axi_rdata[8],674.400,0.360,Metal2
south,62,s_axi_rdata[9],675.360,0.360,Metal2
south,63,s_axi_rdata[10],676.320,0.360,Metal2
south,64,s_axi_rdata[11],677.280,0.360,Metal2
south,65,s_axi_rdata[12],678.240,0.360,Metal2
south,66,s_axi_rdata[13],679.200,0.360,Metal2
south,67,s_axi_rdata[14],680.160,0.360,Metal2
south,68,s_axi_rdata[15],681.120,0.360,Metal2
south,69,s_axi_rdata[16],682.080,0.360,Metal2
south,70,s_axi_rdata[17],683.040,0.360,Metal2
south,71,s_axi_rdata[18],684.000,0.360,Metal2
south,72,s_axi_rdata[19],684.960,0.360,Metal2
south,73,s_axi_rdata[20],685.920,0.360,Metal2
south,74,s_axi_rdata[21],686.880,0.360,Metal2
south,75,s_axi_rdata[22],687.840,0.360,Metal2
south,76,s_axi_rdata[23],688.800,0.360,Metal2
south,77,s_axi_rdata[24],689.760,0.360,Metal2
south,78,s_axi_rdata[25],690.720,0.360,Metal2
south,79,s_axi_rdata[26],691.680,0.360,Metal2
south,80,s_axi_rdata[27],692.640,0.360,Metal2
south,81,s_axi_rdata[28],693.600,0.360,Metal2
south,82,s_axi_rdata[29],694.560,0.360,Metal2
south,83,s_axi_rdata[30],695.520,0.360,Metal2
south,84,s_axi_rdata[31],696.480,0.360,Metal2
south,85,s_axi_rready,697.440,0.360,Metal2
south,86,s_axi_rresp[0],698.400,0.360,Metal2
south,87,s_axi_rresp[1],699.360,0.360,Metal2
south,88,s_axi_rvalid,700.320,0.360,Metal2
south,89,s_axi_wdata[0],701.280,0.360,Metal2
south,90,s_axi_wdata[1],702.240,0.360,Metal2
south,91,s_axi_wdata[2],703.200,0.360,Metal2
south,92,s_axi_wdata[3],704.160,0.360,Metal2
south,93,s_axi_wdata[4],705.120,0.360,Metal2
south,94,s_axi_wdata[5],706.080,0.360,Metal2
south,95,s_axi_wdata[6],707.040,0.360,Metal2
south,96,s_axi_wdata[7],708.000,0.360,Metal2
south,97,s_axi_wdata[8],708.960,0.360,Metal2
south,98,s_axi_wdata[9],709.920,0.360,Metal2
south,99,s_axi_wdata[10],710.880,0.360,Metal2
south,100,s_axi_wdata[11],711.840,0.360,Metal2
south,101,s_axi_wdata[12],712.800,0.360,Metal2
south,102,s_axi_wdata[13],713.760,0.360,Metal2
south,103,s_axi_wdata[14],714.720,0.360,Metal2
south,104,s_axi_wdata[15],715.680,0.360,Metal2
south,105,s_axi_wdata[16],716.640,0.360,Metal2
south,106,s_axi_wdata[17],717.600,0.360,Metal2
south,107,s_axi_wdata[18],718.560,0.360,Metal2
south,108,s_axi_wdata[19],719.520,0.360,Metal2
south,109,s_axi_wdata[20],720.480,0.360,Metal2
south,110,s_axi_wdata[21],721.440,0.360,Metal2
south,111,s_axi_wdata[22],722.400,0.360,Metal2
south,112,s_axi_wdata[23],723.360,0.360,Metal2
south,113,s_axi_wdata[24],724.320,0.360,Metal2
south,114,s_axi_wdata[25],725.280,0.360,Metal2
south,115,s_axi_wdata[26],726.240,0.360,Metal2
south,116,s_axi_wdata[27],727.200,0.360,Metal2
south,117,s_axi_wdata[28],728.160,0.360,Metal2
south,118,s_axi_wdata[29],729.120,0.360,Metal2
south,119,s_axi_wdata[30],730.080,0.360,Metal2
south,120,s_axi_wdata[31],731.040,0.360,Metal2
south,121,s_axi_wready,732.000,0.360,Metal2
south,122,s_axi_wstrb[0],732.960,0.360,Metal2
south,123,s_axi_wstrb[1],733.920,0.360,Metal2
south,124,s_axi_wstrb[2],734.880,0.360,Metal2
south,125,s_axi_wstrb[3],735.840,0.360,Metal2
south,126,s_axi_wvalid,736.800,0.360,Metal2
