name,figure,value
sulawesi_ctr,bench_cycles_per_step,4
sulawesi_ctr,cell_area_um2,851012
sulawesi_ctr,core_area_um2,1.85945e+06
sulawesi_ctr,die_area_um2,1.98188e+06
sulawesi_ctr,excepted_endpoints,0
sulawesi_ctr,exceptions,2
sulawesi_ctr,hold_slack_ns,0.062672
sulawesi_ctr,info_mbps,782
sulawesi_ctr,period_ns,7.353
sulawesi_ctr,power_mw,48.7156
sulawesi_ctr,setup_slack_ns,0.060091
sulawesi_ctr,synth_cells,115013
sulawesi_ctr,timed_endpoints,23469
sulawesi_ctr,wire_length_um,2.52541e+06
sulawesi_ctr_revb,bench_cycles_per_step,4
sulawesi_ctr_revb,cell_area_um2,851019
sulawesi_ctr_revb,core_area_um2,1.85945e+06
sulawesi_ctr_revb,die_area_um2,1.98188e+06
sulawesi_ctr_revb,eco_cells,1
sulawesi_ctr_revb,excepted_endpoints,0
sulawesi_ctr_revb,exceptions,2
sulawesi_ctr_revb,hold_slack_ns,0.042672
sulawesi_ctr_revb,info_mbps,782
sulawesi_ctr_revb,period_ns,7.353
sulawesi_ctr_revb,power_mw,48.7153
sulawesi_ctr_revb,setup_slack_ns,0.05989
sulawesi_ctr_revb,synth_cells,115013
sulawesi_ctr_revb,timed_endpoints,23469
sulawesi_ctr_revb,wire_length_um,2.52541e+06
