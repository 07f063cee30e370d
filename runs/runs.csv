run,record,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,std_cell_area_um2,note
placement 1,placement_rebuffer_chains.rst,detail_place,-3.750,-1000.0,,,,,"first full RTL; rebuffer chains on side paths"
placement 2,placement_rebuffer_chains.rst,detail_place,-3.159,-499.8,,0,,843482,"chains removed after setup repair, RTL a few edits later; global route trial read -4.149 ns"
placement 3,,detail_place,-1.343,-58.9,,0,,760680,"later RTL; global route trial read -2.877 ns"
placement 4,,detail_place,-0.736,-14.4,,0,,731227,"later RTL; global route trial read -1.758 ns"
placement 5,placement_timing.rst,detail_place,-0.351,-1.5,,0,,815598,"later RTL; global route trial read -0.884 ns"
placement 6,placement_counter_ripple.rst,detail_place,-0.939,-2.7,,,,,"trial of a carrier-loop and LMS change in a copy of the tree; FRAME_COUNT mapped as a ripple chain; change not kept"
placement 7,placement_timing.rst,detail_place,-0.351,-1.5,,,,,"placement 5 repeated from a clean build folder on commit 8145064; same global placement database and the same timing"
placement 8,reset_xcheck.rst,detail_place,-0.273,-1.7,,,,,"RTL with the Icarus workarounds (same cells, 56,841 without buffers); same outline and chains"
route 1,route_1_trial.rst,signoff (trial),-0.733,,-0.095,0,0,875749,"placement 8 database (RTL of 8966a33) through the first clock tree and routing stages; sign-off without the function group"
route 2,route_2_repair.rst,detail_route,-0.371,-5.0,,0,0,,"RTL of d17297e; WNS and TNS at global route; routed with no violation; both ways of routing again after the repair failed (GRT-0232 after 50 minutes; a range check in the global router); its post-route timing read wires as 0 fF"
route 3,route_3_signoff.rst,signoff,-0.679,-15.43,0.000,0,0,892932,"RTL of d17297e, flow of a3d41a7, clean build to GDS; first whole sign-off run, recorded; repair after routing read wires as 0 fF"
route 4,route_4_signoff.rst,signoff,-0.678,-16.88,0.043,0,0,889963,"route 3's routed database through the repair after routing of 827a4d7 (wires read through SPEF), fill and GDS; whole sign-off run, recorded"
placement 9 A,placement_loop_core.rst,detail_place,-0.565,-5.09,,,,,"RTL d17297e; fitted wire RC; density 0.62; merged register split; read-data registers at their pins"
placement 9 B,placement_loop_core.rst,global_route,-0.610,-11.65,,0,,,"as A with density 0.72 (kept): -0.155 ns at detail_place; global route with route 4's clock tree"
placement 9 C,placement_loop_core.rst,detail_place,-0.194,-4.77,,,,,"as A with density 0.80"
placement 9 D,placement_loop_core.rst,detail_place,-13.642,-630.2,,,,,"as B with an exclusive region for the loop core during global placement; not kept"
placement 9 E,correlation.rst,global_route,-0.287,-2.79,,0,,,"as B with the scaled global-route RC, 450 um wire limit and the new global-route repair"
route 5,route_5_eco_repair.rst,route_repair (2 rounds),-0.023,-0.02,0.000,0,,,"route 4's 9_detail_route through the repair after routing as an ECO (4 threads; flow timing on extract_corners): round 1 -0.374 ns, round 2 -0.023 ns; 65,365 and 66,085 untouched nets kept their wires"
revb 1,revb_1_eco.rst,signoff (no drc/lvs/coverage/mutants),-0.556,-9.81,0.027,0,,,"revision B ECO on route 4's final database: SIGNOFF FAIL (setup, 79 pins over 0.7 ns, revision A's capacitance, fanout and clock-pin misses); 99 cells added or resized, largest move 4.75 um"
placement 9 G,placement_loop_core.rst,global_route,-0.445,-2.77,,0,,,"the flow of commit 7aed2b2 with density 0.62 from route 6's power grid (4 threads); route 6 at 0.72 read -0.518 ns at the same stage"
route 6,route_6_signoff.rst,signoff,-0.430,-2.87,0.060,0,0,905043,"RTL d17297e, flow of 5378c69 from an empty build at the project's root; SIGNOFF FAIL: setup on 12 slicer endpoints (pending) and one clock pin at 150.8 ps typical (not listed); global route -0.518 ns, extraction after detailed routing -0.366 ns"
revb 2,revb_2_eco.rst,signoff (unfinished),-0.4303,-2.879,,0,,905110,"revision B ECO on route 6's final database: 8 cells added, 5 resized, largest move 3.78 um; sign-off stopped before DRC, RTL, mutants and goals: setup -0.4303 ns (revision A's), 12 pins over 0.7 ns (worst 0.771 ns, the ECO's own buffers), clock pin 150.37 ps typical; hold, frozen, LVS, equiv, gatesim, IR and power pass"
route 6 a,route_6_signoff.rst,global_route (stopped),-0.488,-5.3,,0,,,"flow of 6b7a1c6: setup repair at global route by sizing only; the gate before detailed routing stopped the run"
route 6 b,route_6_signoff.rst,global_route (stopped),-0.518,-5.38,,0,,,"flow of b17fa2a: buffering allowed at global route; a rebuffer chain formed on the slicer path; the gate (then 0.1 ns) stopped the run"
route 6 c,route_6_signoff.rst,route_repair (failed),-0.366,-2.42,0.000,0,0,,"rebuffer chains removed at the start of the first repair round with the incremental global route open: [ERROR GRT-0703]; backed out"
route 6 d,route_6_signoff.rst,route_repair_2 (failed),-0.455,-3.34,0.000,0,0,,"rebuffering in the second repair round: [ERROR RSZ-0074]; the second round now sizes only"
placement 9 F,global_route_crash.rst,global_route (crashed),-0.373,-25.8,,0,,,"trial E's placement with an intermediate clock tree and the global route of 546a5fd: signal 11 in grt::GlobalRouter::removeNet when the rebuffer chains were removed inside the incremental global route"
correlation,correlation.rst,signoff database re-timed,-0.678,-16.881,0.043,,,,"route 4's final database timed by the flow with extract_corners: sign-off's figures exactly (one nominal extraction had read -0.383 ns)"
clock tree trials,clock_tree_skew.rst,global_route,-0.397,-3.21,,0,,900746,"route 4's placement with the rebuilt tree (4 threads, platform RC): skew at global route 0.343 ns against 0.580, clock fanout at most 8"
clk_axi uncertainty,clk_axi_window_hold.rst,signoff (sdc checks),-0.678,,0.043,,,,"route 4 re-timed with the port skew as inter-clock uncertainty: +0.2 ns hold at every clk_axi port path, sdc/constrained/exceptions unchanged"
grid metal5,power_grid_metal5.rst,global_route,,,,0,,,"Metal5 straps between the rails pass pdngen and cost 3.6% of Metal5 track length; not kept"
route 7 a,route_7_signoff.rst,global_route (stopped),-0.390,-3.14,,0,,,"flow of 4c3768c (rebuffer chains removed at global route, far clock pins buffered), RTL d17297e: the slicer's distance path from u_tcm_slicer.qam_k stopped the run at the gate"
route 7 b,route_7_signoff.rst,global_route (stopped),-0.940,-4.04,,,,,"RTL of caf1ed2 (slicer distances by one-hot size and table): clock tree -0.940 ns on FRAME_COUNT's ripple increment; global route stopped with GRT-0116"
route 7,route_7_signoff.rst,signoff,0.012,0.00,0.060,0,0,896499,"RTL d3b2c9f (frozen), flow of d3b2c9f from an empty build at the project's root; signed at 7b52e44: SIGNOFF PASS, --release PASS; global route -0.249 ns, extraction after detailed routing -0.052 ns"
revb 3,revb_3_eco.rst,signoff,0.043,0.00,0.040,0,0,896500,"revision B ECO on route 7's final database: 0 cells added, 1 resized, largest move 0.48 um; SIGNOFF PASS"
trial H,route_7_signoff.rst,global_route (stopped),-0.390,-3.14,,0,,,"route 7 a's flow from route 6's 7_cts database on 6 threads: the same -0.390 ns at global route, stopped at the gate"
abc delay target,route_7_signoff.rst,synthesis,,,,,,,"ABC delay targets 7353/6350/5000 ps and an own script with map/upsize/dnsize -D 5500/4500 wrote identical netlists (ABC critical path 854,316 ps); FRAME_COUNT changed in the RTL instead"
route 7 checks,route_7_signoff.rst,signoff (slack clocks electrical frozen),0.012,,0.060,,,,"limited sign-off runs of both revisions before the recorded run: only the stale pending rows failed; list emptied at 7b52e44"
route 7 release b1,route_7_signoff.rst,signoff --release (failed),0.043,,0.040,,0,,"revision B's first --release run, started before its recorded row existed: 30 passed, record failed"
route 7 release,route_7_signoff.rst,signoff --release,0.012,,0.060,,0,,"make release-b at 2a83e44 and revision A's --release at 7b52e44: SIGNOFF PASS for both (31 and 30 checks)"
synthesis delay target,synthesis_delay_target.rst,floorplan,-29.036,,,,,688017,"ABC with the wire-load model off, flop outputs buffered and a 5,700 ps target: ABC's delay 846,940 -> 4,726 ps, the target did not bind; 0.7% less standard-cell area, unplaced timing unchanged; not kept (baseline -29.036 ns worst clk_core slack unplaced)"
clock sizing 1,power_recovery.rst,clock_tree (stopped),,,,,,,"every clock buffer to the smallest meeting 150 ps: 1,133 sg13g2_buf_2, late arrivals 2.91 to 4.42 ns on global routes; stopped with EST-0104 at the first trim buffer"
clock sizing rules,power_recovery.rst,clock_tree (estimate),,,,,,,"four sizing rules on route 7's tree stage database: 52.52 / 50.76 / 51.88 / 49.80 mW calibrated; leaves to 150 ps with branches sg13g2_buf_8 or larger kept"
route 8 a,power_recovery.rst,global_route,-0.167,-1.57,,0,,,"sized tree with sg13g2_buf_2 trims and the builder's dummy loads: 612 trims, global-route estimate 52.04 mW calibrated; the tree stage was built again"
route 8 b,power_recovery.rst,clock_tree,,,,,,,"late gated subtrees hung from earlier tree buffers (3 gates): after the trim 2.644 to 2.995 ns with 619 trims, no gain; not kept"
route 8 c,power_recovery.rst,final,-0.066,-0.200,,0,,,"downsizing in the second repair round (2,423 cells, 4,602 nets routed again) left -0.066 ns with no round after it; downsizing moved to the first round"
route 8,power_recovery.rst,signoff,0.023,0.00,0.055,0,0,845572,"flow of 4d4d51c, stages to detail placement reused from route 7 (same stamps): sized clock tree, no dummy loads, sg13g2_buf_1 trims, downsizing, three repair rounds; SIGNOFF PASS, 50.05 mW, skew 0.458 ns; global route -0.199 ns"
revb 4,power_recovery.rst,signoff,0.022,0.00,0.035,0,0,845572,"revision B ECO on route 8's final database: 0 cells added or resized; SIGNOFF PASS, 50.05 mW"
release 1.1,power_recovery.rst,signoff --release,0.023,0.00,0.055,0,0,845572,"make signoff RECORD=--record at b210158 from an empty build folder on eight threads (00:13 to 02:25): route 8 and revb 4 reproduced exactly, SIGNOFF PASS for both, own checks pass; make release: SIGNOFF PASS (30 and 31 checks)"
common latency,clock_common_latency.rst,signoff database re-timed,-0.042,-0.112,0.058,,,845572,"route 8's final database at the slow corner with every register at an ideal 1.5 ns and 0.150 ns of extra setup uncertainty: 8 endpoints below +0.023 ns in three gated groups; with 0.075 ns +0.033 ns and none"
route 9 a,clock_distribution.rst,signoff of revision A,0.011,,0.062,,,841150,"make signoff RECORD=--record at d0b7703 from an empty build folder on eight threads, ended by a machine shutdown during revision B; figures as written to the sign-off record for revision A (setup +0.0107 ns, hold 0.062 ns, 48.55 mW, 23,242 timed endpoints); its status, logs and databases were lost with the machine; global route -0.201 ns"
route 9,clock_distribution.rst,signoff,0.007,0.00,0.062,0,0,841190,"make signoff RECORD=--record at f0d403c from an empty build folder on eight threads (11:25 to 15:14): designed clk_core distribution, repair rounds to a 0.05 ns setup margin, views without port driving cells; SIGNOFF PASS, 48.56 mW, skew 0.230 ns, mean insertion 1.356 ns, at most 9 clock cells; setup below release 1.1's +0.023 ns (pending)"
revb 5,clock_distribution.rst,signoff,0.018,0.00,0.042,0,0,841190,"revision B ECO on route 9's final database in the same command: 0 cells added or resized; SIGNOFF PASS, 48.56 mW, hold buffers 182 cells (0.35%)"
release 1.2,clock_distribution.rst,signoff --release,0.007,0.00,0.062,0,0,841190,"make signoff RECORD=--record at f0d403c from an empty build folder on eight threads (11:25 to 15:14): route 9 and revb 5, SIGNOFF PASS for both, own checks pass; make release: SIGNOFF PASS (30 and 31 checks)"
tree trials 1-20,clock_distribution.rst,global route,-0.176,,,,,,"designed clk_core distribution judged at the tree stage and global route before any detailed route (table of 20 trials and failed ideas in the record); trial 18 global route -0.176 ns against route 8 -0.199 ns; trial 20 tree-stage power estimate 49.87 mW"
queue trial 1,loop_repairs.rst,floorplan,,,,,,,"RTL with two three-entry error phasor queues: the floorplan stage stopped, the netlist needs 1863012 um2 of core (about 56.1%); replaced by one five-entry queue (55.4%, then 55.1% as committed at 72c8a5f)"
route 10,route_10_signoff.rst,signoff,0.061,0.00,0.061,0,0,844006,"make signoff RECORD=--record at cc23b86 from an empty build folder on eight threads (04:36 to 06:55): RTL of 72c8a5f, release 1.2 flow; SIGNOFF PASS, 48.98 mW, IR 0.11%, mean insertion 1.357 ns; skew 0.261 ns against 0.25 ns (pending); global route -0.145 ns"
revb 6,route_10_signoff.rst,signoff,0.061,0.00,0.041,0,0,844006,"revision B ECO on route 10's final database in the same command: 0 cells added or resized; SIGNOFF PASS, 48.98 mW, hold buffers 184 cells (0.36%)"
release 1.3,route_10_signoff.rst,signoff --release,0.061,0.00,0.061,0,0,844006,"make signoff RECORD=--record at cc23b86 from an empty build folder on eight threads (04:36 to 06:55): route 10 and revb 6, SIGNOFF PASS for both, own checks pass; make release: SIGNOFF PASS (30 and 31 checks)"
route 10 skew check,route_11_signoff.rst,implementation checks,,,,,,844006,"make implementation-checks with the new clk_core skew check on route 10's final database, as release 1.3's release run built it: FAIL clk_core skew 0.261 ns against 0.25 ns, every other check passes"
skew trial 1,route_11_signoff.rst,final,,,,0,0,842660,"mended tree stage (groups, leaves and splitters cut at SRAMs) on route 10's placement, not signed off; global route -0.147 ns; the flow's final report shows no setup or hold miss; skew 0.175 ns after detailed routing, 0.172 ns on the final database (implementation checks); its final DEF equals route 11's"
route 11,route_11_signoff.rst,signoff,0.057,0.00,0.059,0,0,842660,"make signoff RECORD=--record at ccd96a9 from an empty build folder on eight threads (13:20 to 15:13): RTL of 72c8a5f, mended tree stage; SIGNOFF PASS, 48.64 mW, IR 0.10%, skew 0.172 ns, mean insertion 1.356 ns"
revb 7,route_11_signoff.rst,signoff,0.058,0.00,0.039,0,0,842660,"revision B ECO on route 11's final database in the same command: 0 cells added or resized; SIGNOFF PASS, 48.64 mW, hold buffers 176 cells (0.34%)"
release 1.4,route_11_signoff.rst,signoff --release,0.057,0.00,0.059,0,0,842660,"make signoff RECORD=--record at ccd96a9 from an empty build folder on eight threads (13:20 to 15:13): route 11 and revb 7, SIGNOFF PASS for both, own checks pass; make release: SIGNOFF PASS (30 and 31 checks)"
antenna trial 1,route_12_signoff.rst,global route,-0.184,-0.70,,0,,,"memory diodes placed once at the start of global routing on the release 1.4 flow's tree stage (1,468 diodes); repair_design then left 22 SRAM inputs without a diode on their net, diodes up to 107 um from a pin; not routed"
antenna trial 2,route_12_signoff.rst,global route,-0.184,-0.70,,0,,,"commit 9c411b3: second diode pass after the last repair at global route (26 placed, 25 removed), every pin with a diode on its net; fanout27504 at 9 loads against 8; detailed routing stopped unfinished"
route 12,route_12_signoff.rst,route repair round 2 (unfinished),-0.077,-0.11,,0,,,"make signoff RECORD=--record at 81ac6ea from an empty build folder on eight threads, started 21:07; function checks pass; A_BM[59] of deinterleave bank 1 without a diode at the fanout limit; ANTENNA_10 from the antenna repair after detailed routing takes clkgatebuf_254's clock net to 9 loads against 8; figures are the flow's extraction after the first repair round"
jumper trial,route_12_signoff.rst,detailed route (copy of route 12's),,,,,,,"ANTENNA_10 removed from clkgatebuf_254's clock net on a copy of route 12's detailed-route database, repair_antennas -jumper_only, detailed_route: check_antennas still finds 1 net; not kept"
antenna trial 3,route_13_signoff.rst,global route (stopped),,,,,,,"make signoff RECORD=--record at ec452cb from an empty build folder on eight threads, from 06:27: every memory pin given a diode, fanout guard removed; the legalization after the last diode pass left 5 of 1,468 pins without a diode within 60 um (4 at the symbol store), and check_memory_diodes ended the stage in an error"
route 13,route_13_signoff.rst,signoff,0.060,0.00,0.063,0,0,851012,"make signoff RECORD=--record at 9db395d from an empty build folder on eight threads, from 07:40: RTL of 72c8a5f, a diode of its own at each of the 1,468 memory pins; revision A SIGNOFF PASS, 48.72 mW, IR 0.09%, skew 0.172 ns; global route -0.184 ns; one buffer put in series in each repair round on the net of deinterleave bank 1 A_BM[56:59], which OpenROAD counts at 9 inputs with a diode"
revb 9,route_13_signoff.rst,signoff,0.060,0.00,0.043,0,0,851019,"revision B ECO on route 13's final database in the same command: 1 buffer added (fanout28082, on the net of deinterleave bank 1 A_BM[56:59] that OpenROAD counts at 9 inputs with a diode), none resized, no move; SIGNOFF PASS, 48.72 mW, hold buffers 176 cells (0.34%)"
release 1.5,route_13_signoff.rst,signoff --release,0.060,0.00,0.063,0,0,851012,"make signoff RECORD=--record at 9db395d from an empty build folder on eight threads (07:40 to 12:42): route 13 and revb 9, SIGNOFF PASS for both, both GDS pass the antenna check, own checks pass; make release: SIGNOFF PASS (30 and 31 checks)"
