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

The picture is revision A's final database from run route 8, made by
`make runs/layout.png`: memories dark grey, flip-flops coloured by unit
(interpolator orange, timing loop yellow, derotator light blue, NCO and
carrier loop blue, slicer green, ACS pink, LMS rotator red, traceback and
re-slice purple, deinterleaver olive, registers grey), other cells light grey.

Release 1.2 replaces the clock tree with a designed `clk_core`
distribution (trunk buffer at the port, root at the register centroid,
eight taps, splitters, one buffer behind each clock gate, leaves of eight;
`runs/clock_distribution.rst`) and lays a supply via stack at every
TopMetal1 stripe that a Metal1 rail crosses. Run route 9, made by
`make signoff RECORD=--record` from an empty build folder at commit
f0d403c on eight threads, gave SIGNOFF PASS for revision A: `clk_core` skew
0.230 ns (0.25 ns in the specification; release 1.1 0.458 ns), mean
insertion 1.356 ns at the slow corner (release 1.1 about 2.50 ns), setup
+0.0066 ns, hold +0.062 ns, 48.56 mW, IR drop 0.13%. Its setup is below
release 1.1's +0.023 ns, which is open in `signoff/pending`. Until the
figures of revision B and `make release` are entered below, release 1.1
stays the released design.

Both revisions are signed off. Release 1.0 (route 7 and revb 3) drew
61.2 mW on the 4096-QAM workload. The flow of release 1.1 sizes the clock
tree to its loads and sizes cells down after routing, and run route 8 with
its ECO revb 4 gives SIGNOFF PASS for both revisions at 50.05 mW against the
52.0 mW goal. Release 1.1 is commit b210158 (section Releases).

## Targets and results

Revision A's figures come from run route 8 (`runs/power_recovery.rst`), made
with the flow of commit 4d4d51c on eight threads. It reused the stages up to
detail placement from route 7's build, whose content stamps they match, and
built the clock tree, routing, the three repair rounds and the GDS again.
`make signoff RECORD=--record` signed it at commit 4d4d51c with documents
uncommitted, and its rows are in `runs/signoff.csv`. Revision B's figures
come from run revb 4, the ECO that the same command made on route 8's final
database. "Same" marks a figure that revision B shares by construction, and
"frozen" one that its `[frozen]` table holds.

| target | requirement | revision A (route 8) | revision B (revb 4) | source |
| --- | --- | --- | --- | --- |
| `clk_core` setup, slow corner, 5% OCV | 7.353 ns (136 MHz) | met, WNS +0.023 ns (func); typical +1.710 ns, fast +2.363 ns; shift +16.86 ns | met, WNS +0.022 ns (func) | `signoff run` |
| hold | 40 ps (A), 60 ps (B) of uncertainty, every corner | met, worst +0.055 ns (fast), +0.140 ns (slow) | met with 60 ps, worst +0.035 ns (fast) | `signoff run` |
| max transition, capacitance, fanout | 1.0 ns (A), 0.7 ns (B), the Liberty limits, fanout 8 with clocks | met at every corner | met at every corner | `signoff run` |
| clock-pin transition | 150 ps at the typical corner (sign-off's limit) | met, worst 128.5 ps | frozen | `signoff run` |
| `clk_core` skew, slow corner | 0.25 ns (specification, section Clock trees) | **0.458 ns**; insertion about 2.50 ns mean | frozen | `signoff run` |
| `clk_axi` balance | within 100 ps of `clk_core` at the ports | met at both corners; port skew 0.170 ns | frozen | `make implementation-checks`, `signoff run` |
| hold buffers | under 8% of standard-cell area | 0.60% (313 cells, 5,104 um2) | 0.60% (313 cells) | `make implementation-checks`, `flow/check_revb.py` |
| static IR drop | 3% per rail | 0.30% (3.59 mV), fed at 242 assumed TopMetal2 crossings a rail | same grid and cells | `signoff run` |
| power | at most 52.0 mW on the 4096-QAM workload, typical corner | 50.05 mW, 9.2 mW of it in the clock | 50.05 mW | `signoff run` |
| DRC, LVS, antennas | clean, no waiver | clean | clean | `signoff run` |
| revision B size | at most 1,500 cells added or resized, none moved over 5 um | revision A's own count at 20 ps of hold and setup slack and 0.7 ns: 0 | 0 cells, no move | `make implementation-checks`, `flow/check_revb.py` |
| throughput | at most 4.0 cycles a trellis step, 782 Mb/s at 4096-QAM | 4.000 cycles a step, 782 Mb/s | same RTL | `test=workload` |
| carrier loop latency | at most 16 cycles | 14 | same | `test=latency`, `make implementation-checks` |
| timing loop latency | at most 15 cycles | 12 (the new fractional delay is first used by the `eq_smp_` sample of cycle 21 in this run) | same | `test=latency` |
| LMS error latency | fixed, stated | 13 cycles for both symbols | same | `test=latency` |
| size | planned 57,000 cells (corrected from the estimate of about 32,000) | 56,243 cells without buffers and ties at `INTERP_TAPS` = 4 | same | sign-off size check |
| standard-cell utilization | 56% at the start | 55.1% at the floorplan, 60.8% in the final database; sign-off's `utilisation_pct` 67.3% | frozen | `make implementation-checks` |
| outline | fixed at RTL freeze, die at most 1,982,000 um2 | core 1,667.52 x 1,115.10 um, die 1,707.84 x 1,160.46 um (1,981,880 um2) | frozen | sign-off goals |
| scan | 8 chains, no chain mixing clocks | 7 chains of 631 or 632 flops on `clk_core`, 1 of 88 on `clk_axi`; shift simulation passes | frozen | `make scan-shift` |
| coverage | 90% of lines and branches | 99.5% of lines, 98.8% of branches | same | `signoff run` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | same | `signoff run` |
| gate-level simulation, equivalence | every run on both netlists, netlist equal to the RTL | pass | pass, against the frozen RTL | `signoff run` |
| no control output unknown after reset | four-state simulation | 10 outputs known within 12 reset cycles | same | `make reset-xcheck` |

## Releases

| figure | release 1.0: route 7, revb 3 | release 1.1: route 8, revb 4 |
| --- | --- | --- |
| commit | 7b52e44 (flow of d3b2c9f and 18cb946) | b210158 (flow of 4d4d51c) |
| power on the workload | 61.18 mW | 50.05 mW (goal 52.0 mW) |
| sign-off groups: clock / sequential / combinational / macro | 19.79 / 18.78 / 16.03 / 6.57 mW | 9.20 / 18.56 / 15.72 / 6.57 mW |
| clock tree buffers | 1,292 (1,254 `sg13g2_buf_16`), 17.59 mW | 1,290 (885 `sg13g2_buf_2`, 347 `sg13g2_buf_8`, 58 `sg13g2_buf_4`), 7.28 mW |
| trim buffers, `clk_axi` delay chain, dummy loads | 258 `sg13g2_buf_2`, 12, 384 | 566 `sg13g2_buf_1`, 17, none |
| setup, slow corner | +0.012 ns | +0.023 ns |
| hold, fast corner | +0.060 ns | +0.055 ns |
| `clk_core` skew, slow corner | 0.330 ns | 0.458 ns |
| revision B | 1 cell resized, largest move 0.48 um; setup +0.043 ns, hold +0.040 ns at 60 ps | 0 cells; setup +0.022 ns, hold +0.035 ns at 60 ps |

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

## Status

Closed:
- Revision A meets every limit of its sign-off configuration, the power
  goal included (run route 8, SIGNOFF PASS), and the project's own checks
  pass on it: scan shift through all 8 chains, the implementation checks,
  the clear-path check and the four-state reset check.
- Revision B meets every limit of its own configuration (run revb 4,
  SIGNOFF PASS) with no cell added or resized, and `flow/check_revb.py`
  passes (flops, memories and clock tree untouched, hold buffers 0.60%).
  Revision A is repaired with revision B's margins (hold 60 ps, transitions
  0.65 ns, setup 20 ps for the downsizing), so the ECO finds nothing to do
  on it. Its runs on databases built before those margins changed 99 cells
  (revb 1 on route 4) and 13 (revb 2 on route 6).
- Power: every clock buffer is sized to its own load (leaves from
  `sg13g2_buf_2` to 150 ps, branches `sg13g2_buf_8` or larger to 100 ps at
  the slow corner), the tree builder adds no dummy loads, trims are
  `sg13g2_buf_1`, and cells are sized down after routing to a 20 ps setup
  margin. The flow's power estimate is calibrated to sign-off, so tree and
  sizing ideas are judged at the clock-tree and global-route stages
  (`runs/power_recovery.rst`).
- The RTL at full size with all six SRAMs, frozen at commit d3b2c9f
  (specification, section RTL freeze, with the latencies, the outline and
  the two changes made after the first freeze at commit d17297e). The
  reference model and the testbench check every byte on `rs_` and every
  `eq_err_` value in twelve runs; coverage, mutants and the gate-level runs
  pass. The testbench and its cases are held unchanged for the power work.
- The flow extracts as sign-off does and reads its final slack exactly
  (`runs/correlation.rst`). The repair after routing is an ECO that routes
  again only the nets it changed (4,704, 68 and 24 in route 8's three
  rounds, the first after the downsizing).
- Hand-off views of both revisions are built by `make handoff` and
  `make handoff-revb`, and the pin order is unchanged since route 6.

Open:
- Skew: 0.458 ns at the slow corner in route 8 against the specification's
  0.25 ns (route 6 0.297 ns, route 7 0.330 ns), listed in `signoff/pending`
  as `clock_skew`. The sized tree leaves the deep gated subtrees late, and
  the trim only delays early groups. Sign-off has no skew limit of its own,
  and setup and hold are met with it.
- At 4 taps the interpolator's error at a half-sample phase is 1.07
  constellation steps rms at 4096-QAM (model), so 4096-QAM decodes only with
  the sampling phase near a sample. The decision-directed loops pull in
  from about 0.003 turn and 0.02 sample at 4096-QAM, with no acquisition aid
  beyond `CARRIER_FREQ_INIT` (specification, section Known limitations).
- Synthesis: the flow's ABC script has no delay target that binds. The
  trial in `runs/synthesis_delay_target.rst` found the cause (the kit's
  wire-load model gives the 581-load flush net over 22 pF, and `-D` never
  reaches ABC's script) and gave 0.7% less area with unchanged timing, so it
  was not kept. A ripple chain can therefore still appear with a change to
  the netlist, as FRAME_COUNT's did.
- Power grid: pdngen lays no via stack on two Metal1 rails beside the macro
  groups (`runs/ir_drop.rst`). The drop stays far under 3%, but it depends on
  what is placed on those rails. Not fixed.
- Three mutants survive, each shown to change nothing at the ports:
  `u_timing_loop.loop_valid` without its clear (its D input is cleared by
  the same core clear, and every register behind it is held by that clear),
  the carrier loop's upper limit on the proportional term (at 4-QAM |E| is
  at most 16,376, so |N| stays below 2^23 - 1 even at shift 0, and the slicer
  bounds it at larger sizes), and `traceback.job_parity` inverted (it
  mirrors the reversal buffer's addresses and halves for writes and reads
  alike).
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
| `make handoff` | revision A's views for chip integration in `build/sulawesi_ctr/handoff/`: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF at both corners and SDC |
| `make revb`, `make handoff-revb` | revision B: the ECO on a copy of revision A's final database, to GDS and views, in `build/sulawesi_ctr_revb/` |
| `make signoff` | both revisions from a clean checkout: the function checks, revision A to GDS and views, its `signoff run` beside revision B's ECO and views, then revision B's `signoff run` and ECO checks beside the scan shift simulation, the implementation checks and the four-state reset check (`RECORD=--record` writes both sign-off runs to `runs/signoff.csv`) |
| `make release` | `signoff run --release` on both configurations, on what `make signoff` built |
| `make scan-shift` | shifts a pattern through all 8 chains of `build/sulawesi_ctr/final.odb` (or `DB=`) and checks length and order against the flow's chain listing |
| `make implementation-checks` | utilization, hold-buffer area, clock-tree balance and SRAM clock lead, revision B counts, loop latencies and the clear-path structure, on the final database |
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
