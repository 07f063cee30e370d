# Sulawesi-CTR

Sulawesi-CTR is the carrier and timing recovery block of a microwave backhaul
modem's receiver, with a 4D 8-state trellis-coded-modulation decoder for square
QAM up to 4096 points. It takes 12-bit I/Q ADC samples at two per symbol,
recovers timing with a cubic Farrow interpolator and a decision-directed loop,
recovers the carrier with a derotator and a second-order loop, decodes the
trellis code with a 32-step traceback over three survivor SRAMs, re-slices
from a symbol store, deinterleaves the bytes of eight RS(255,239) codewords in
two ping-pong SRAMs and hands them to the RS decoder. Registers are reached
over AXI4-Lite. The block is one flat level, `sulawesi_ctr`, in IHP SG13G2 at
136 MHz (`clk_core`) with a 68 MHz register clock (`clk_axi`). Revision B is
revision A after a timing ECO for 60 ps of hold uncertainty and 0.7 ns of
maximum transition.

![Routed layout](runs/layout.png)

The picture is revision A's final database from run route 13, made by
`make runs/layout.png`: memories dark grey, flip-flops coloured by unit
(interpolator orange, timing loop yellow, derotator light blue, NCO and
carrier loop blue, slicer green, ACS pink, LMS rotator red, traceback and
re-slice purple, deinterleaver olive, registers grey), other cells light grey; the `clk_core` distribution drawn from each driver to its loads (trunk and root red, taps black, splitters grey).

Both revisions are signed off. Release 1.0 (route 7 and revb 3) drew
61.2 mW on the 4096-QAM workload and release 1.1 (route 8 and revb 4)
50.05 mW. Release 1.2 (route 9 and revb 5, commit f0d403c) replaced the clock
tree with a designed `clk_core` distribution (`runs/clock_distribution.rst`).
Release 1.3 repairs two faults of the loops and the hand-off constraints.
The carrier NCO and the timing loop add their frequency terms for every
symbol sampled on `eq_sym_`, so a RESYNC, a slip or a gap no longer leaves
the phase and the fractional delay behind, and each symbol's `eq_err_` is
rotated back by its own phasor however late its partner
(`runs/loop_repairs.rst`). The hand-off SDC is written resolved, one file a
mode that loads on its own. Release 1.4 keeps that RTL and lays it out
again with a tree stage that keeps every clock group, leaf and splitter on
one side of each SRAM, which brings the `clk_core` skew from 0.261 ns back
to 0.172 ns (`runs/route_11_signoff.rst`). Release 1.5 keeps that RTL
and tree and gives every SRAM input, and every input that an SRAM output
drives, an antenna diode of its own (specification, section Antenna diodes
at the memories). Run route 13 with its ECO revb 9 gives SIGNOFF PASS for
both revisions at commit 9db395d: setup +0.060 ns, 48.72 mW, IR drop
0.09%, and each revision's GDS passes the project's antenna check with no
memory gate over 200 (`runs/route_13_signoff.rst`). Release 1.5 is commit
9db395d (section Releases).

Release 1.4's GDS breaks the technology LEF's antenna ratio of 200 on one
memory net in both revisions (243 on Metal4, on the net to
`reslice.symbol_store.memory/A_ADDR[5]`), which sign-off's antenna check
does not see, so release 1.5 replaces it. `make signoff` reads each GDS with
the kit's antenna deck, a driver or diode counted only from the metal layer
that joins it (`make antenna-check-a`, `make antenna-check-b`).

## Targets and results

Revision A's figures come from run route 13 (`runs/route_13_signoff.rst`),
made by `make signoff RECORD=--record` at commit 9db395d from an empty build
folder on eight threads; its rows are in `runs/signoff.csv`. Revision B's
figures come from run revb 9, the ECO that the same command made on route
13's final database. "Same" marks a figure that revision B shares by
construction, and "frozen" one that its `[frozen]` table holds. Figures of
earlier releases are in section Releases.

| target | requirement | revision A (route 13) | revision B (revb 9) | source |
| --- | --- | --- | --- | --- |
| `clk_core` setup, slow corner, 5% OCV | 7.353 ns (136 MHz) | met, WNS +0.060 ns (func); typical +1.973 ns, fast +2.523 ns; shift +17.12 ns | met, WNS +0.060 ns (func) | `signoff run` |
| hold | 40 ps (A), 60 ps (B) of uncertainty, every corner | met, worst +0.063 ns (fast), +0.194 ns (slow); shift +0.063 ns | met with 60 ps, worst +0.043 ns (fast); shift +0.043 ns | `signoff run` |
| max transition, capacitance, fanout | 1.0 ns (A), 0.7 ns (B), the Liberty limits, fanout 8 with clocks | met at every corner | met at every corner | `signoff run` |
| clock-pin transition | 150 ps at the typical corner (sign-off's limit) | met, 107.0 ps (sign-off's `clock_slew_ps`) | frozen | `signoff run` |
| `clk_core` skew, slow corner | 0.25 ns (specification, section Clock trees) | met, 0.172 ns; mean insertion 1.355 ns (limit 1.5), 7 to 9 clock cells from port to register (limit 10) | frozen | `signoff run`, `make implementation-checks` |
| `clk_axi` balance | within 100 ps of `clk_core` at the ports | met at both corners, `clk_axi` 0.028 ns after `clk_core` at the slow corner; port skew 0.110 ns | frozen | `make implementation-checks`, `signoff run` |
| hold buffers | under 8% of standard-cell area | 0.34% (176 cells, 2,874 um2) | 0.34% (176 cells) | `make implementation-checks`, `flow/check_revb.py` |
| static IR drop | 3% per rail | 0.09% (1.07 mV) | same grid and cells | `signoff run` |
| power | at most 52.0 mW on the 4096-QAM workload, typical corner | 48.72 mW, 7.5 mW of it in the clock | 48.72 mW | `signoff run` |
| DRC, LVS, antennas | clean, no waiver | clean | clean | `signoff run` |
| antennas in the GDS, the memories' own gates and wiring included | the technology LEF's cumulative ratio of 200 (up to 220 stands) | met, no memory gate over 200; the two inputs of one buffer (`fanout26398`) at 200.6 on Metal4 stand | met, the same two gates at 200.6 | `make antenna-check-a`, `make antenna-check-b` |
| antenna diodes at the memories | a diode of its own beside every SRAM input and every input that an SRAM output drives (specification, section Antenna diodes at the memories) | 1,468 of 1,468 pins within 60 um | 1,468 of 1,468 | the flow's diode check, in every stage that places or legalizes diodes |
| revision B size | at most 1,500 cells added or resized, none moved over 5 um | revision A's own count at 20 ps of hold and setup slack and 0.7 ns: 0 | 1 cell added (`fanout28082`, a buffer), none resized, no move | `make implementation-checks`, `flow/check_revb.py` |
| throughput | at most 4.0 cycles a trellis step, 782 Mb/s at 4096-QAM | 4.000 cycles a step, 782 Mb/s | same RTL | `test=workload` |
| carrier loop latency | at most 16 cycles | 14 | same | `test=latency`, `make implementation-checks` |
| timing loop latency | at most 15 cycles | 12 (the new fractional delay is first used by the `eq_smp_` sample of cycle 21 in this run) | same | `test=latency` |
| LMS error latency | fixed, stated | 13 cycles for both symbols | same | `test=latency` |
| size | planned 57,000 cells (corrected from the estimate of about 32,000) | 56,127 cells without buffers and ties at `INTERP_TAPS` = 4 | same | sign-off size check |
| standard-cell utilization | 56% at the start | 55.1% at the floorplan, 61.2% in the final database (cells and macros 67.6%) | frozen | `make implementation-checks` |
| outline | fixed at RTL freeze, die at most 1,982,000 um2 | core 1,667.52 x 1,115.10 um, die 1,707.84 x 1,160.46 um (1,981,880 um2) | frozen | sign-off goals |
| scan | 8 chains, no chain mixing clocks | 7 chains of 638 flops on `clk_core`, 1 of 88 on `clk_axi`; shift simulation passes | frozen | `make scan-shift` |
| coverage | 90% of lines and branches | 99.5% of lines, 98.6% of branches | same | `signoff run` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | same | `signoff run` |
| gate-level simulation, equivalence | every run on both netlists, netlist equal to the RTL | pass | pass, against the frozen RTL | `signoff run` |
| no control output unknown after reset | four-state simulation | 10 outputs known within 12 reset cycles | same | `make reset-xcheck` |

## Releases

| figure | release 1.0: route 7, revb 3 | release 1.1: route 8, revb 4 | release 1.2: route 9, revb 5 | release 1.3: route 10, revb 6 | release 1.4: route 11, revb 7 | release 1.5: route 13, revb 9 |
| --- | --- | --- | --- | --- | --- | --- |
| commit | 7b52e44 (flow of d3b2c9f and 18cb946) | b210158 (flow of 4d4d51c) | f0d403c | cc23b86 (RTL of 72c8a5f) | ccd96a9 (RTL of 72c8a5f) | 9db395d (RTL of 72c8a5f) |
| power on the workload | 61.18 mW | 50.05 mW (goal 52.0 mW) | 48.56 mW | 48.98 mW | 48.64 mW | 48.72 mW |
| sign-off groups: clock / sequential / combinational / macro | 19.79 / 18.78 / 16.03 / 6.57 mW | 9.20 / 18.56 / 15.72 / 6.57 mW | 7.62 / 18.57 / 15.80 / 6.57 mW | 7.80 / 18.80 / 15.81 / 6.57 mW | 7.50 / 18.79 / 15.77 / 6.57 mW | 7.51 / 18.80 / 15.82 / 6.58 mW |
| clock tree buffers | 1,292 (1,254 `sg13g2_buf_16`), 17.59 mW | 1,290 (885 `sg13g2_buf_2`, 347 `sg13g2_buf_8`, 58 `sg13g2_buf_4`), 7.28 mW | 1,065 (519 `sg13g2_buf_2`, 169 `sg13g2_buf_1`, 157 `sg13g2_buf_8`, 127 `sg13g2_buf_4`, the rest larger), 6.51 mW; 190 clock gates 0.96 mW | 1,085 (533 `sg13g2_buf_2`, 200 `sg13g2_buf_8`, 161 `sg13g2_buf_1`, 96 `sg13g2_buf_4`, the rest larger), 6.60 mW; 200 clock gates 1.04 mW | 1,063 (538 `sg13g2_buf_2`, 175 `sg13g2_buf_8`, 142 `sg13g2_buf_1`, 123 `sg13g2_buf_4`, the rest larger), 6.33 mW; 196 clock gates 1.01 mW | 1,063 (536 `sg13g2_buf_2`, 175 `sg13g2_buf_8`, 142 `sg13g2_buf_1`, 125 `sg13g2_buf_4`, the rest larger), 6.34 mW; 196 clock gates 1.01 mW |
| trim buffers, `clk_axi` delay chain, dummy loads | 258 `sg13g2_buf_2`, 12, 384 | 566 `sg13g2_buf_1`, 17, none | 65 `sg13g2_buf_1`, 7, none | 82 `sg13g2_buf_1`, 7, none | 84 `sg13g2_buf_1`, 7, none | 84 `sg13g2_buf_1`, 7, none |
| setup, slow corner | +0.012 ns | +0.023 ns | +0.0066 ns | +0.061 ns | +0.057 ns | +0.060 ns |
| hold, fast corner | +0.060 ns | +0.055 ns | +0.062 ns | +0.061 ns | +0.059 ns | +0.063 ns |
| `clk_core` skew, slow corner | 0.330 ns | 0.458 ns | 0.230 ns; mean insertion 1.356 ns (1.1: 2.50 ns) | 0.261 ns (missed); mean insertion 1.357 ns | 0.172 ns; mean insertion 1.356 ns | 0.172 ns; mean insertion 1.355 ns |
| static IR drop, slow corner | not listed here | 0.30% | 0.13% | 0.11% | 0.10% | 0.09% |
| revision B | 1 cell resized, largest move 0.48 um; setup +0.043 ns, hold +0.040 ns at 60 ps | 0 cells; setup +0.022 ns, hold +0.035 ns at 60 ps | 0 cells; setup +0.018 ns, hold +0.042 ns at 60 ps | 0 cells; setup +0.061 ns, hold +0.041 ns at 60 ps | 0 cells; setup +0.058 ns, hold +0.039 ns at 60 ps | 1 buffer added; setup +0.060 ns, hold +0.043 ns at 60 ps |

Release 1.0 is commit 7b52e44, the commit at which route 7's
`make signoff RECORD=--record` signed both revisions. Later commits add only
its records and documents. `make release` (`signoff run --release` on both
configurations, on route 7's build) gave SIGNOFF PASS for both revisions
(30 and 31 checks passed). The first such run for revision B had started
before revision B's recorded row was in `runs/signoff.csv` and failed only
the `record` check, and the run after the row was committed passed. A
`make signoff` from a clean checkout at commit be12b6b, with every stage
built from an empty build folder on eight threads, gave SIGNOFF PASS for
both revisions with route 7's figures exactly (revision A setup +0.012 ns,
hold +0.060 ns, 61.178 mW, skew 0.330 ns; revision B setup +0.043 ns, hold
+0.040 ns at 60 ps, one cell resized), and every own check passed, in
5 h 31 min. Release 1.0 therefore still builds from its commit.

Release 1.1 is commit b210158. `make signoff RECORD=--record` ran at that
commit from an empty build folder on eight threads (00:13 to 02:25), so
every stage from synthesis on was built again. It reproduced route 8 and
revb 4 exactly: SIGNOFF PASS for both revisions with the figures above
(revision A setup +0.023 ns, hold +0.055 ns, 50.054 mW; revision B 0 ECO
cells, setup +0.022 ns, hold +0.035 ns at 60 ps), the recorded rows of
`runs/signoff.csv` unchanged, and every own check passing. `make release`
then gave SIGNOFF PASS (30 checks passed) for revision A and SIGNOFF PASS (31 checks passed) for revision B. Later commits
add only records and documents.

Release 1.2 is commit f0d403c. `make signoff RECORD=--record` ran at that
commit from an empty build folder on eight threads (11:25 to 15:14), so
every stage from synthesis on was built: SIGNOFF PASS for revision A
(route 9: setup +0.0066 ns, hold +0.062 ns, 48.558 mW, skew 0.230 ns) and
revision B (revb 5: 0 ECO cells, setup +0.018 ns, hold +0.042 ns at 60 ps),
and every own check passing. Its recorded rows and the pending list were
committed after it. `make release` on that build then gave SIGNOFF PASS (30 checks passed) for revision A and SIGNOFF PASS (31 checks passed) for revision B. Later
commits add only records and documents. Release 1.2 changes the clock
insertion seen at the ports by about 1.1 ns at the slow corner; a chip
clocked to release 1.1's balance must redo its clock balance before taking
1.2 (`doc/integration.rst`, section Clock insertion at the ports).

Release 1.3 is commit cc23b86. `make signoff RECORD=--record` ran at that
commit from an empty build folder on eight threads (04:36 to 06:55), so
every stage from synthesis on was built: SIGNOFF PASS for revision A
(route 10: setup +0.061 ns, hold +0.061 ns, 48.979 mW, skew 0.261 ns) and
revision B (revb 6: 0 ECO cells, setup +0.061 ns, hold +0.041 ns at 60 ps),
and every own check passing. Its recorded rows and the pending list were
committed after it. `make release` on that build then gave SIGNOFF PASS
(30 checks passed) for revision A and SIGNOFF PASS (31 checks passed) for
revision B. Later commits add only records and documents. Release 1.3
changes the function at the ports (the loop repairs of
`runs/loop_repairs.rst`) and the form of the hand-off SDC, and keeps the
outline, pins, pin order, latencies and the clock insertion at the ports
within 2 ps of release 1.2.

Release 1.4 is commit ccd96a9. `make signoff RECORD=--record` ran in a
clean checkout of that commit from an empty build folder on eight threads (13:20 to 15:13), so
every stage from synthesis on was built: SIGNOFF PASS for revision A
(route 11: setup +0.057 ns, hold +0.059 ns, 48.638 mW, skew 0.172 ns) and
revision B (revb 7: 0 ECO cells, setup +0.058 ns, hold +0.039 ns at 60 ps),
and every own check passing. Its recorded rows and the pending list were
committed after it. `make release` on that build then gave SIGNOFF PASS
(30 checks passed) for revision A and SIGNOFF PASS (31 checks passed) for
revision B. Later commits add only records and documents. Release 1.4 keeps the RTL, outline, pins, pin
order and latencies of release 1.3, and moves the clock insertion at the
ports by at most 5 ps. Its GDS breaks the antenna ratio at one memory pin
(see the opening section).

Release 1.5 is commit 9db395d. `make signoff RECORD=--record` ran in a
clean checkout of that commit from an empty build folder on eight threads
(07:40 to 12:42), so every stage from synthesis on was built: SIGNOFF PASS for
revision A (route 13: setup +0.060 ns, hold +0.063 ns, 48.716 mW, skew
0.172 ns) and revision B (revb 9: 1 buffer added, setup +0.060 ns, hold +0.043 ns at 60 ps), both GDS files passing
`make antenna-check-a` and `make antenna-check-b`, and every own check
passing. Its recorded rows were committed after it, and the pending list
after it differs from the release commit's only in the figures of its
`antenna_gds` row. `make release` on that build then gave SIGNOFF
PASS (30 checks passed) for revision A and SIGNOFF PASS (31 checks passed) for revision B. Later
commits add only records and documents. Release 1.5 keeps the RTL,
outline, pins, pin order and latencies of release 1.4, adds 1,468 antenna
diodes beside the memories, and moves the mean clock arrival at the ports
by at most 9 ps (`clk_axi` at the slow corner; `doc/integration.rst`,
section Clock insertion at the ports).

## Status

Closed:
- Both revisions meet every limit of their sign-off configurations, the
  power goal included (route 13 and revb 9, SIGNOFF PASS at commit
  9db395d), and the project's own checks pass on them: scan shift through
  all 8 chains, the implementation checks, the clear-path check, the
  four-state reset check, `flow/check_revb.py` and the antenna check of
  each GDS.
- Antennas at the memories: every SRAM input and every input that an SRAM
  output drives has a diode of its own within 60 um on its net (1,468 of
  1,468); each stage that places or legalizes diodes ends in an error if a
  pin lacks one. Both GDS files pass the kit's antenna deck with a driver
  or diode counted only from the metal layer that joins it: no memory gate
  over 200, two buffer inputs at 200.6 standing under 220.
- Loops: the NCO phase and the fractional delay advance by their frequency
  terms for every symbol sampled on `eq_sym_`, and each `eq_err_` is
  rotated back by the phasor that derotated its symbol. A RESYNC from
  16-QAM to 4096-QAM under a carrier offset of 0.001 turn per symbol
  decodes every byte from the second frame of the new stream, and a slip
  and a gap under a carrier offset give every `eq_err_` its own phasor
  (`test=gear_shift`, `test=commands`; both fail on the release 1.2 RTL,
  `runs/loop_repairs.rst`). The loop latencies are unchanged (14, 12 and
  13 cycles).
- Setup: +0.060 ns at the slow corner, above release 1.1's +0.023 ns.
- Hand-off constraints: one SDC a mode, written resolved, which loads in a
  plain STA session with the hand-off netlist and SPEF
  (`doc/integration.rst`, section Hand-off views).
- Clock distribution: skew 0.172 ns against 0.25 ns, mean insertion
  1.355 ns against 1.5 ns, at most 9 clock cells from the port to a
  register against 10, `clk_axi` 28 ps after `clk_core` (implementation
  checks and sign-off, route 13). The tree stage keeps every clock group,
  leaf and splitter on one side of each SRAM, and the implementation
  checks fail a skew over 0.25 ns (route 10's 0.261 ns fails them).
- Supply rails: `flow/pdn.tcl` lays a via stack at every TopMetal1 stripe
  that a Metal1 rail crosses and stops if one lacks it; static IR drop
  0.09%.
- Revision B: 1 buffer added on route 13 (`fanout28082`, on the net that OpenROAD counts at 9 inputs with a diode; see Open), none resized or moved, hold buffers 0.34%.
- GDS streams are byte-repeatable (dates written as zero;
  `runs/gds_repeatability.rst`).
- The RTL at full size with all six SRAMs, frozen at commit 72c8a5f
  (specification, section RTL freeze). The reference model and the
  testbench check every byte on `rs_` and every `eq_err_` value in twelve
  runs; coverage, mutants and the gate-level runs pass. The cases are held
  unchanged.
- The flow extracts as sign-off does and reads its final slack
  (route 13: no miss in the flow's final report, +0.060 ns in sign-off).
  The repair after routing is an ECO that routes again only the nets it
  changed.

Open:
- Sign-off's antenna check runs `check_antennas` on the routed database,
  which sees a memory only through its LEF and so not the memory's own
  gates and wiring behind each pin (`signoff/pending`, tool row
  `antenna_gds`). `make antenna-check-a` and `make antenna-check-b`, the
  kit's antenna deck on each GDS with a driver or diode counted only from
  the metal layer that joins it, stand in.
- OpenROAD counts a diode as fanout and sign-off does not. The net of
  `deinterleave.bank[1]` `A_BM[56]` to `A_BM[59]` has eight inputs and the
  diode of `A_BM[59]`, so `repair_design` puts a buffer in front of it in
  each repair round and in revision B's ECO. In route 13 the three repair
  rounds put three `sg13g2_buf_1` in series (`fanout28043`, `fanout28077`,
  `fanout28081`) after the buffer that drove the net in route 12, and
  revision B adds a fourth, the one cell that revision B adds. `report_check_types` lists that net and
  `clkgatebuf_254`'s clock net (eight leaves and the router's diode
  `ANTENNA_10`) at 9 against 8; sign-off passes both.
- The tree stage's cut at the SRAMs was laid out on one netlist only (skew
  trial 1 and routes 11 to 13, all from the RTL of commit 72c8a5f), so the
  skew margin it keeps on other netlists is not measured.
- The arc-by-arc comparison of the hand-off Liberty of releases 1.1 to 1.5 was
  not made. Insertion at the ports is compared from sign-off's
  figures instead (`doc/integration.rst`, section Clock insertion at the
  ports).
- The hand-off views since 1.2 are written without the port driving cells
  that 1.1's views counted into every arc.
- At 4 taps the interpolator's error at a half-sample phase is 1.07
  constellation steps rms at 4096-QAM (model), so 4096-QAM decodes only with
  the sampling phase near a sample. The decision-directed loops decode from
  the second frame after a restart at static offsets of 0.0024 turn and
  0.016 sample at 4096-QAM in 1,022 of 1,024 model runs, and of 0.004 turn
  and 0.024 sample at 1024-QAM in all 1,024, with no acquisition aid beyond
  `CARRIER_FREQ_INIT` (specification, section Known limitations;
  `python3 -m model.acquisition`).
- The testbench applies a gain write from the pair whose first symbol is
  sampled at A+1 or later, the interface specification from the pair whose
  second symbol is sampled at A+3 or later. They differ only for a late
  partner, which no test combines with a gain write.
- Synthesis: the flow's ABC script has no delay target that binds
  (`runs/synthesis_delay_target.rst`), and its sizing moves the netlist's
  area by several thousand um2 between small RTL changes.
- Four mutants survive, each argued to change nothing at the ports:
  `u_timing_loop.loop_valid` without its clear, the carrier loop's upper
  limit on the proportional term, `traceback.job_parity` inverted, and
  `u_derotator.sampled` without its clear (one add of the integrators, zero
  after a core reset; `runs/loop_repairs.rst`).
- The four-state reset check runs once, from time 0, with no traffic, and
  the scan shift simulation has no delays.
- duplicates: the derotator and LMS rotators and the three SRAM wrappers
  are near copies, and the flow's stage rules repeat each other.

The design is one flat level, so flat timing across a hierarchy does not
apply to it.

## Using the repository

| command | what it does |
| --- | --- |
| `make test` | the test command, run by CI: model round trip, the testbench, coverage and mutants through `signoff`, the four-state reset check, and the flow through global placement with its constraint, floorplan and early sign-off checks |
| `make gds` | revision A: synthesis, floorplan, scan, power grid, placement, clock tree, global and detailed routing, three rounds of repair after routing (the first sizes cells down where setup allows), fill and GDS into `build/sulawesi_ctr/` (about 2 hours on 8 threads) |
| `make handoff` | revision A's views for chip integration in `build/sulawesi_ctr/handoff/`: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF at both corners, and one SDC a mode that loads on its own (`flow/handoff_sdc.tcl`) |
| `make revb`, `make handoff-revb` | revision B: the ECO on a copy of revision A's final database, to GDS and views, in `build/sulawesi_ctr_revb/` |
| `make signoff` | both revisions from a clean checkout: the function checks, revision A to GDS and views, its `signoff run` beside revision B's ECO and views, then revision B's `signoff run` and ECO checks beside the scan shift simulation, the implementation checks, the four-state reset check and the antenna check of both GDS files (`RECORD=--record` writes both sign-off runs to `runs/signoff.csv`) |
| `make release` | `signoff run --release` on both configurations, on what `make signoff` built |
| `make scan-shift` | shifts a pattern through all 8 chains of `build/sulawesi_ctr/final.odb` (or `DB=`) and checks length and order against the flow's chain listing |
| `make antenna-check-a`, `make antenna-check-b` | the kit's antenna deck on each revision's GDS, the memories' own gates and wiring included, with a driver or diode counted only from the metal layer that joins it (`flow/antenna_deck.sh` writes that copy at run time), judged by `flow/check_antennas_gds.py` |
| `make implementation-checks` | utilization, hold-buffer area, clock-tree balance and SRAM clock lead, `clk_core` skew, insertion and depth, revision B counts, loop latencies and the clear-path structure, on the final database |
| `make eco-trial` | the revision B measurement on the final database (`runs/eco_trial.rst`) |
| `make from-STAGE` | redo the flow from one stage (`synth`, `floorplan`, `scan`, `pdn`, `global-place`, `detail-place`, `cts`, `global-route`, `detail-route`, `route-repair`, `finish`); a stage also reruns by itself when the content of its scripts or settings changes |
| `make power-estimate-STAGE` | the power of a stage's database (for example `7_cts`) at the typical corner on the workload's activity from a sign-off power run (`ACTIVITY=`), by group; calibration in `runs/power_recovery.rst` |
| `python3 flow/power_split.py INSTANCES` | splits sign-off's `power/instances.tsv` by group (clock tree, trims, gates, registers, SRAMs, other logic) |
| `make synth-sizes` | cells per module at `INTERP_TAPS` 4, 6 and 8 into `runs/synthesis_sizes.csv` |
| `make cases` | regenerates the testbench cases in `tests/cases/` from the model |
| `python3 -m model.near_tie` | regenerates the testbench's near-tie table (`NEAR_TIE_SYMBOLS`) |
| `python3 flow/layer_rc.py ...` | regenerates `flow/layer_rc.tcl`, the wire RC of the placement and global-route estimates, from a routed database's DEF and extraction (`runs/correlation.rst`) |

Each project check fails on a committed bad input:
`tests/scan_shift/run.py DATABASE --perturb tests/scan_shift/swapped_links.json`
(or `cut_link.json`), `flow/check_implementation.py DATABASE --perturb
flow/check_implementation_bad.json` (or `check_implementation_setup_bad.json`,
which fails the revision B budget on its setup count alone),
`flow/check_clear_paths.py NETLIST
--perturb flow/check_clear_paths_bad.json`, `flow/check_floorplan.py DATABASE
--perturb flow/check_floorplan_bad.json`, `flow/check_revb.py REVISION_A
REVISION_B --perturb flow/check_revb_bad.json`, `tests/reset_xcheck/run.sh
+keep_reset` and `make antenna-check-bad` (a memory with a 100 um Metal2
strip on one address pin, drawn by `flow/antenna_bad_gds.py`). The flow's
diode check (`check_memory_diodes` in `flow/memory_diodes.tcl`), which ends
a stage in an error, has no committed bad input: it was seen to fail on
route 12's final databases, which are not kept in the repository
(`runs/route_13_signoff.rst`).

Tools needed: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, the IHP SG13G2 PDK in `$PDK_ROOT`, the
OpenROAD flow scripts in `$FLOW_HOME` (for the platform's views, RC rules and
GDS streaming script), and `signoff`, the sign-off command, which judges the
design (`signoff help`). Only a `SIGNOFF PASS` from it counts as signed off.
`build/` holds every generated file and is not committed.

## Documents

- `doc/specification.rst`: the specification (modulation, code, framing, loop
  latencies, clocks and resets, memories, floorplan, power, clock trees,
  sizes and margins, RTL freeze)
- `doc/interface.rst`: ports, registers, commands and resets as seen outside
- `doc/datapath.rst`, `doc/decoder.rst`: the exact arithmetic of the units
- `doc/integration.rst`: notes for the chip team
- `doc/design_review.rst`: the reviews of the plan and what covers each finding
- `runs/`: the table of runs (`runs.csv`), `signoff.csv`, a record of each
  run that decided something, the pin order (`pin_order.csv`, generated by
  `flow/pin_order.py`) and the layout picture
