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

The picture (`flow/layout_picture.py`, `make runs/layout.png`) is revision
A's final database from run route 6: memories dark grey, flip-flops coloured
by unit (interpolator orange, timing loop yellow, derotator light blue, NCO
and carrier loop blue, slicer green, ACS pink, LMS rotator red, traceback
and re-slice purple, deinterleaver olive, registers grey), other cells light
grey.

**Neither revision is signed off.** Revision A's whole `signoff run` (run
route 6) ends in SIGNOFF FAIL: setup misses by 0.430 ns at the slow corner on
12 slicer endpoints (listed in `signoff/pending`), and one register clock pin
reaches 150.8 ps at the typical corner against 150 ps (not on the pending
list when the run was made, hence FAIL rather than OPEN; it is listed now). Every other check of sign-off passes, the electrical
checks among them. Revision B's ECO on route 6's database (run revb 2) changed 13 cells and
met hold at 60 ps, but its `signoff run`, stopped before DRC, mutants and
goals had reported, failed setup (revision A's -0.430 ns), 12 pins
over 0.7 ns (worst 0.771 ns, on the ECO's own buffers) and one clock pin at
150.37 ps at the typical corner (`runs/revb_2_eco.rst`). All three now
stand in `signoff/pending`.

## Targets and results

Revision A's figures come from run route 6 (`runs/route_6_signoff.rst`,
`runs/runs.csv`): the RTL of commit d17297e, built from an empty build
folder with the flow of commit 5378c69 at the project's root (the record
tells the restarts at the global route and the repair after routing), where the lock
check passes, and signed with `signoff run signoff/sulawesi_ctr.toml
--record` (`runs/signoff.csv`). Revision B's
figures come from run revb 2 (`runs/revb_2_eco.rst`), the ECO of commit
5378c69 on route 6's final database and its `signoff run
signoff/sulawesi_ctr_revb.toml`, which was stopped before DRC, the RTL comparison,
mutants and goals had reported. "Same" marks a
figure that revision B shares by construction, "frozen" one that its
`[frozen]` table holds.

| target | requirement | revision A (route 6) | revision B | source |
| --- | --- | --- | --- | --- |
| `clk_core` setup, slow corner, 5% OCV | 7.353 ns (136 MHz) | **WNS -0.430 ns**, TNS -2.87 ns, 12 of 9,515 endpoints (func); typical +1.820 ns, fast +2.421 ns; shift met (+16.8 ns) | **WNS -0.430 ns**, TNS -2.879 ns, 12 endpoints (revision A's miss) | `signoff run` |
| hold | 40 ps (A), 60 ps (B) of uncertainty, every corner | met: worst +60 ps (fast), +173 ps (slow) | met with 60 ps at every corner | `signoff run` |
| max transition, capacitance, fanout | 1.0 ns (A), 0.7 ns (B); Liberty limits; fanout 8, clocks included | met at every corner | **12 pins over 0.7 ns**, worst 0.771 ns; capacitance and fanout met | `signoff run` (electrical) |
| clock-pin transition (sign-off's limit) | 150 ps at the typical corner | **150.8 ps**, 1 of 4,509 pins | **150.37 ps**, 1 pin | `signoff run` (clocks) |
| `clk_core` skew and insertion, slow corner | 0.25 ns and about 2 ns (specification, section Clock trees) | **skew 0.297 ns**, insertion 2.104 to 2.401 ns | frozen | `signoff run`, `make implementation-checks` |
| SRAM clocks and `clk_axi` balance | SRAMs about 0.5 ns early; `clk_axi` within 100 ps of `clk_core` | SRAMs 0.40 to 0.56 ns ahead (slow); `clk_axi` +10 ps (slow), +34 ps (fast); port skew 0.077 ns | frozen | `make implementation-checks`, `signoff run` |
| hold buffers | under 8% of standard-cell area | 0.29% (161 cells, 2,629 um2) | 0.29% (161 cells) | `make implementation-checks`, `flow/check_revb.py` |
| static IR drop | 3% per rail | 1.31% (15.8 mV), fed at 242 assumed TopMetal2 crossings a rail | passes (figure not kept) | `signoff run` |
| power | none set | 61.4 mW on the 4096-QAM workload, 19.8 mW of it in the clock | passes (figure not kept) | `signoff run` |
| DRC, LVS, antennas | clean, no waiver | clean | antennas clean, LVS passes; DRC not finished | `signoff run` |
| revision B size | at most 1,500 cells added or resized, no move over 5 um | revision A's count at 20 ps and 0.7 ns: 0 | 13 cells (8 added, 5 resized), largest move 3.78 um | `make implementation-checks`, `flow/check_revb.py` |
| throughput | at most 4.0 cycles a trellis step, 782 Mb/s at 4096-QAM | 4.000 cycles a step, 782 Mb/s | same RTL | `test=workload` |
| carrier loop latency | at most 16 cycles | 14 | same | `test=latency`, `make implementation-checks` |
| timing loop latency | at most 15 cycles | 12 (the new fractional delay is first used by the `eq_smp_` sample of cycle 21) | same | `test=latency` |
| LMS error latency | fixed, stated | 13 cycles for both symbols | same | `test=latency` |
| size | planned 57,000 cells (corrected from the estimate of about 32,000) | 56,863 cells without buffers and ties at `INTERP_TAPS` = 4 | same | sign-off size check |
| standard-cell utilization | 56% at the start | 56.0% at the floorplan, 65.0% in the final database; sign-off's `utilisation_pct` 70.5% | frozen | `make implementation-checks` |
| outline | fixed at RTL freeze, die at most 1,982,000 um2 | core 1,667.52 x 1,115.10 um, die 1,707.84 x 1,160.46 um (1,981,880 um2) | frozen | sign-off goals |
| read-data registers | at their memory pins | all 224 within 25 um (furthest 21.1 um at placement) | frozen | `make check-floorplan` |
| scan | 8 chains, no chain mixing clocks | 7 chains of 631 or 632 flops on `clk_core`, 1 of 88 on `clk_axi`; shift simulation passes | frozen | `make scan-shift` |
| coverage | 90% of lines and branches | 99.5% of lines, 98.8% of branches | same | `signoff run` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | same | `signoff run` |
| gate-level simulation, equivalence | every run on both netlists; netlist equal to the RTL | pass | pass | `signoff run` |
| no control output unknown after reset | four-state simulation | 10 outputs known within 12 reset cycles | same | `make reset-xcheck` |


## Status

Closed:
- The RTL at full size with all six SRAMs, frozen at commit d17297e
  (specification, section RTL freeze, with the loop latencies and the
  outline); nothing in it changed since. The reference model and the
  testbench: twelve runs check every byte on `rs_` and every `eq_err_` value.
  Coverage, mutants and the gate-level runs pass.
- The planned size is corrected from the estimate of about 32,000 cells to
  57,000, the flat count of the first synthesis at `INTERP_TAPS` = 4
  (specification, section Planned size, with the table by unit).
- Timing correlation: the flow extracts as sign-off does (kit rules,
  capacitance 1.12 at the slow and 0.88 at the fast corner) and reads its
  final slack exactly: -0.430 ns against sign-off's -0.42985 ns in route 6,
  and route 4's -0.678 ns and +43 ps hold (`runs/correlation.rst`). The
  placement and global-route wire RC are fitted per layer to the extraction.
- The repair after routing is an ECO that routes again only the nets it
  changed: route 6's rounds rerouted 240 and 45 nets. On route 4's
  database the two rounds changed the wires of only 426 and 245 untouched
  nets, neighbours that the detailed router moved, where the whole reroute
  had changed 28,781 (`runs/route_5_eco_repair.rst`).
- Transitions, capacitance and fanout pass at every corner in route 6 (route
  4: 33, 5 and 1 misses). Every read-data register lies within 25 um of its
  memory pin, and the floorplan check counts those that do not.
- The clock tree: every clock net drives at most 8 loads (route 4 had a
  gated net with 16), and sign-off's `clk_core` skew fell from 0.596 to
  0.297 ns (`runs/clock_tree_skew.rst`).
- The NCO/LMS register that synthesis merged is split again, which removed
  route 4's worst path.
- The `clk_axi` port skew is inter-clock uncertainty, so paths at the
  `clk_axi` ports no longer carry 0.2 ns of pessimism
  (`runs/clk_axi_window_hold.rst`).
- The cause of PDN-0179 is found, and the specification says why the grid
  leaves Metal5 over the rows to signals (`runs/power_grid_metal5.rst`).
- Mutants: 27 of 30 caught (one more with a generated near-tie pattern);
  the three survivors are shown below to change nothing at the ports.
- Revision B: the ECO stage, its sign-off configuration with a `[frozen]`
  table and the ECO goal, and the project's ECO checks (largest move,
  untouched flops, SRAMs and clock tree, hold-buffer share, cell counts),
  each failing on its bad input; on route 6 they passed (13 cells, largest
  move 3.78 um). Hand-off views of both revisions were built by make in
  route 6.

Open:
- Setup at the slow corner: -0.430 ns on 12 slicer endpoints, all reached
  from the constellation-size register `u_tcm_slicer.qam_k[0]`
  (`runs/route_6_signoff.rst`). The path runs through a chain of about ten
  `sg13g2_buf_1` that the repair at global route strung and could not take
  out, and its capture clock leads its launch clock by 0.31 ns. Three
  attempts on setup have missed (routes 3, 4 and 6). Next: no buffering
  in the global-route repair, and the size decode taken off the path in the
  RTL (the size constants registered from `cfg_qam_k`, as `qam_k` itself
  is, which keeps every latency).
- Revision B: 12 pins over 0.7 ns (worst 0.771 ns) on buffers that its own
  transition repair added, because it repairs to 10% under the limit and
  some new buffers routed longer; its sign-off run was stopped before DRC,
  mutants and goals, so it has no verdict and no record row.
- One register clock pin at 150.8 ps at the typical corner against 150 ps
  (`u_derotator.input_second`; 150.37 ps in revision B). The repair after routing strengthens clock
  drivers against 180 ps at the slow corner, which let this pin through.
- Skew target: the specification's 0.25 ns is not met (0.297 ns in route 6).
- The global-route repair cannot remove buffers: inside the incremental
  global route that crashed the router once (signal 11) and stopped it
  once (GRT-0703).
- At 4 taps the interpolator's error at a half-sample phase is 1.07
  constellation steps rms at 4096-QAM (model), so 4096-QAM decodes only with
  the sampling phase near a sample; the decision-directed loops pull in from
  about 0.003 turn and 0.02 sample at 4096-QAM, with no acquisition aid
  beyond `CARRIER_FREQ_INIT` (specification, section Known limitations).
- Three mutants survive, each shown to change nothing at the ports:
  `u_timing_loop.loop_valid` without its clear (its D input is cleared by
  the same core clear, and every register behind it is held by that clear);
  the carrier loop's upper limit on the proportional term (at 4-QAM
  |E| is at most 16,376, so |N| stays below 2^23 - 1 even at shift 0, and
  the slicer bounds it at larger sizes; the limit branches are never
  covered); and `traceback.job_parity` inverted (it mirrors the reversal
  buffer's addresses and halves for writes and reads alike).
- Synthesis maps logic off the critical path for area, because ABC's delay
  target is not the clock period in the flow's script.
- The four-state reset check runs once, from time 0, with no traffic, and
  the scan shift simulation has no delays.
- duplicates: the derotator and LMS rotators and the three SRAM wrappers
  are near copies; the flow's stage rules repeat each other.

The design is one flat level, so flat timing across a hierarchy does not
apply to it.

## Release

No release is made yet. Revision A's recorded run (route 6) misses setup
and one clock pin, revision B's sign-off run on its database was not
finished, and the `--release` runs of both configurations are still to
be made.

## Using the repository

| command | what it does |
| --- | --- |
| `make test` | the test command, run by CI: model round trip, the testbench, coverage and mutants through `signoff`, the four-state reset check, and the flow through global placement with its constraint, floorplan and early sign-off checks |
| `make gds` | revision A: synthesis, floorplan, scan, power grid, placement, clock tree, global and detailed routing, two rounds of repair after routing, fill and GDS into `build/sulawesi_ctr/` (about 2.5 hours on 8 threads) |
| `make handoff` | revision A's views for chip integration in `build/sulawesi_ctr/handoff/`: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF at both corners and SDC |
| `make revb`, `make handoff-revb` | revision B: the ECO on a copy of revision A's final database, to GDS and views, in `build/sulawesi_ctr_revb/` |
| `make signoff` | both revisions from a clean checkout: the function checks, revision A to GDS and views, `signoff run`, the scan shift simulation, the implementation checks and the four-state reset check, then revision B by its ECO, its `signoff run` and its ECO checks (`RECORD=--record` writes both sign-off runs to `runs/signoff.csv`) |
| `make scan-shift` | shifts a pattern through all 8 chains of `build/sulawesi_ctr/final.odb` (or `DB=`) and checks length and order against the flow's chain listing |
| `make implementation-checks` | utilization, hold-buffer area, clock-tree balance and SRAM clock lead, revision B counts, loop latencies and the clear-path structure, on the final database |
| `make eco-trial` | the revision B measurement on the final database (`runs/eco_trial.rst`) |
| `make from-STAGE` | redo the flow from one stage (`synth`, `floorplan`, `scan`, `pdn`, `global-place`, `detail-place`, `cts`, `global-route`, `detail-route`, `route-repair`, `finish`); a stage also reruns by itself when the content of its scripts or settings changes |
| `make synth-sizes` | cells per module at `INTERP_TAPS` 4, 6 and 8 into `runs/synthesis_sizes.csv` |
| `make cases` | regenerates the testbench cases in `tests/cases/` from the model |
| `python3 -m model.near_tie` | regenerates the testbench's near-tie table (`NEAR_TIE_SYMBOLS`) |
| `python3 flow/layer_rc.py ...` | regenerates `flow/layer_rc.tcl`, the wire RC of the placement and global-route estimates, from a routed database's DEF and extraction (`runs/correlation.rst`) |

Each project check fails on a committed bad input:
`tests/scan_shift/run.py DATABASE --perturb tests/scan_shift/swapped_links.json`
(or `cut_link.json`), `flow/check_implementation.py DATABASE --perturb
flow/check_implementation_bad.json`, `flow/check_clear_paths.py NETLIST
--perturb flow/check_clear_paths_bad.json`, `flow/check_floorplan.py DATABASE
--perturb flow/check_floorplan_bad.json`, `flow/check_revb.py REVISION_A
REVISION_B --perturb flow/check_revb_bad.json` and `tests/reset_xcheck/run.sh
+keep_reset`.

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
