name,figure,value
sulawesi_ctr,bench_cycles_per_step,4
sulawesi_ctr,cell_area_um2,905043
sulawesi_ctr,core_area_um2,1.85945e+06
sulawesi_ctr,die_area_um2,1.98188e+06
sulawesi_ctr,excepted_endpoints,0
sulawesi_ctr,exceptions,2
sulawesi_ctr,hold_slack_ns,0.060135
sulawesi_ctr,info_mbps,782
sulawesi_ctr,period_ns,7.353
sulawesi_ctr,power_mw,61.3555
sulawesi_ctr,setup_slack_ns,-0.429847
sulawesi_ctr,synth_cells,116554
sulawesi_ctr,timed_endpoints,23031
sulawesi_ctr,wire_length_um,2.56178e+06
