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
136 MHz (`clk_core`) with a 68 MHz register clock (`clk_axi`).

![Routed layout](runs/layout.png)

The picture (`flow/layout_picture.py`, `make runs/layout.png`) is the final
database of run route 4: memories dark grey,
flip-flops coloured by unit (interpolator orange, timing loop yellow,
derotator light blue, NCO and carrier loop blue, slicer green, ACS pink, LMS
rotator red, traceback and re-slice purple, deinterleaver olive, registers
grey), other cells light grey.

**The design is not signed off.** The whole `signoff run` of route 4 ends in
SIGNOFF OPEN, with setup, transition, capacitance, clock fanout and
clock-pin transition misses listed in `signoff/pending`.

## Targets and results

Figures come from run route 4 (`runs/runs.csv`): the RTL of commit d17297e,
built from synthesis to detailed routing in a clean build folder with the
flow of commit a3d41a7 (route 3), then through the repair after routing,
fill and GDS with the flow of commit 827a4d7, whose earlier stages are the
same. `signoff run signoff/sulawesi_ctr.toml --record` (`runs/signoff.csv`)
and the project's own checks ran on that database. Later commits change no
stage script.

| target | requirement | measured | run |
| --- | --- | --- | --- |
| `clk_core` setup, slow corner, 5% OCV, both modes | 7.353 ns (136 MHz) | **WNS -0.678 ns**, TNS -16.88 ns, 71 of 9,513 endpoints (func); shift met (+15.7 ns) | route 4, `signoff run` |
| hold, 40 ps, slow and fast corners | no violation | met: worst +43 ps (fast), +136 ps (slow) | route 4, `signoff run` |
| max transition | 1.0 ns on every net | **33 pins over** at the slow corner (worst 2.114 ns), 18 at the typical corner | route 4, `signoff run` |
| clock-pin transition (sign-off's limit) | 150 ps at the typical corner | **166.71 ps**, 7 of 4,508 pins | route 4, `signoff run` |
| fanout and capacitance | fanout 8, clocks included; Liberty's capacitance limits | **one clock net drives 16**; **5 pins over capacitance**, an SRAM output at 84 fF against 64 fF | route 4, `signoff run` |
| hold buffers | under 8% of standard-cell area | 0.72% (390 cells, 6,369 um2) | route 4, `make implementation-checks` |
| static IR drop | 3% per rail | 1.71% (20.5 mV), fed at 242 assumed TopMetal2 crossings a rail | route 4, `signoff run` |
| power | none set | 58.1 mW on the 4096-QAM workload, 16.4 mW of it in the clock | route 4, `signoff run` |
| DRC, LVS, antennas | clean, no waiver | clean | route 4, `signoff run` |
| throughput | at most 4.0 cycles a trellis step, 782 Mb/s at 4096-QAM | 4.000 cycles a step, 782 Mb/s | `test=workload` |
| carrier loop latency | at most 16 cycles | 14 | `test=latency`, `make implementation-checks` |
| timing loop latency | at most 15 cycles | 12 (the new fractional delay is first used by the `eq_smp_` sample of cycle 21) | `test=latency` |
| LMS error latency | fixed, stated | 13 cycles for both symbols | `test=latency`, `make implementation-checks` |
| size | about 32,000 cells, `INTERP_TAPS` 4 to 8 | **56,863 cells** without buffers and ties at `INTERP_TAPS` = 4 | route 4, sign-off size check |
| standard-cell utilization | 56% at the start | 56.0% at the floorplan, 64.0% in the final database; sign-off's `utilisation_pct` (cells and macros over the core) 69.7% | route 4 |
| outline | about 3:2 | core 1,667.52 x 1,115.10 um, die 1,707.84 x 1,160.46 um | route 4, sign-off goals |
| clock trees | fanout 8, SRAM clocks about 0.5 ns early, `clk_axi` balanced to `clk_core` | SRAM clocks 0.35 to 0.54 ns ahead (slow), `clk_axi` mean arrival 13 ps after `clk_core` (slow), 21 ps (fast); `clk_core` skew 0.60 ns | route 4, `make implementation-checks` |
| revision B counts | well under 1,500 | 19 (14 nets at 0.7 to 1.0 ns at the slow corner), on the flow's nominal extraction | route 4, `make implementation-checks` |
| scan | 8 chains, no chain mixing clocks | 7 chains of 631 or 632 flops on `clk_core`, 1 of 88 on `clk_axi`; shift simulation passes | route 4, `make scan-shift` |
| coverage | 90% of lines and branches | 99.5% of lines, 98.8% of branches | `signoff run` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | `signoff run` |
| gate-level simulation | every run on both netlists | passes from three random starts and all ones | route 4, `signoff run` |
| no control output unknown after reset | four-state simulation | 10 outputs known from the fifth reset cycle on | `make reset-xcheck` |

## Status

Closed:
- The RTL at full size with all six SRAMs, frozen at commit d17297e
  (specification, section RTL freeze, with the loop latencies and the
  outline). The reference model and the testbench: twelve runs check every
  byte on `rs_` and every `eq_err_` value, each reset alone in traffic and an
  access in the first cycle after each reset. Coverage, mutants and the
  gate-level runs pass.
- The four cases of the second plan review (`doc/design_review.rst`, findings
  11 to 14): back-to-back AXI writes act (no change needed), no port output
  or crossing register has an asynchronous clear, loop gains change without
  a restart and RESYNC changes the constellation with the loops kept, and a
  restart lets a draining frame finish.
- The flow from RTL to GDS and hand-off views, with the clock trees of the
  plan, the scan chains reordered by clock leaf, and repair after routing.
  DRC, LVS, antennas, routing, IR drop, power, equivalence, crossings and
  hold at every corner pass in `signoff run`.
- The project's own checks (scan shift, implementation checks, four-state
  reset check), each seen to fail on its committed bad input.

Open (the design is not signed off):
- Setup misses by 0.678 ns at the slow corner (71 endpoints), 33 pins exceed
  the 1.0 ns transition limit, 7 register clock pins exceed sign-off's
  150 ps clock transition at the typical corner, one clock net drives 16
  loads and an SRAM output pin is over its 64 fF limit (route 4,
  `runs/route_4_signoff.rst`). Route 3, whose repair after routing read the
  wires as 0 fF, missed by about as much (`runs/route_3_signoff.rst`). Each
  miss stands in `signoff/pending`.
- The repair after routing takes up every wire and routes the design again,
  because the incremental global route stopped on congestion after 50
  minutes (`runs/route_2_repair.rst`). The repaired nets therefore come out
  with new routes that the repair did not see.
- The design is 56,863 cells against the requirement's 32,000. Every
  arithmetic unit came out well above its estimate (`runs/synthesis_sizes.rst`).
  The locked size limit of 64,000 planned cells misstates the requirement.
- At 4 taps the interpolator's error at a half-sample phase is about one
  constellation step at 4096-QAM, and both decision-directed loops pull in
  only from about 0.003 turn and 0.02 sample there (specification, section
  Interpolator accuracy and acquisition). The workload run keeps the timing
  offset at 3/256 sample.
- The power grid has Metal5 straps only over the SRAMs, where they cross the
  memories' supply pins. Straps over the rows stopped the grid generator
  (`runs/power_grid_metal5.rst`).
- The 100 ps `clk_axi` source-latency window adds 0.2 ns of hold pessimism to
  every `clk_axi` path (`runs/clk_axi_window_hold.rst`).
- Revision B trial (`runs/eco_trial.rst`): 11 cells added or resized and
  0.72% of hold buffers on route 4, well inside the budget, but some resized
  cells found no legal place within 5 um, and on route 3 41 pins stayed over
  0.7 ns after the repair.
- Four mutants of the last draw survive (26 of 30 caught, the bar). The
  timing loop's valid flag without its reset changes nothing at the ports in
  any case that was worked through (the registers it clocks are held by the
  same clear). An ACS compare bit changes a decision only at a near-tie that
  arises when one index parity clamps at the constellation edge. The
  traceback's job parity bit and the carrier loop's saturation of the
  proportional term have no catching test: no run drives the proportional
  term near its 24-bit limit, which needs the smallest gain shifts with a
  large phase error.
- Synthesis maps logic off the critical path for area, because ABC's delay
  target is not the clock period in the flow's script; the carrier loop's
  rounding incrementer came out as a ripple chain before the RTL moved it
  into the NCO (`runs/route_1_trial.rst`).
- The testbench checks the decoder through the decoded bytes of the cases,
  so a wrong survivor decision at a near-tie shows only on a transmitted path.
  Frames before the bench's acquisition point get no data check.
- The four-state reset check runs once, from time 0, with no traffic, and
  Icarus treats an unknown condition optimistically, so it does not replace a
  gate-level X simulation (`runs/reset_xcheck.rst`).
- The project's clock, hold-buffer and revision B checks use the flow's one
  nominal extraction for both corners, not sign-off's corner RC. The scan
  shift simulation has no delays and checks connectivity and order, not
  shift timing.

The design is one flat level, so flat timing across a hierarchy does not
apply to it.

## Using the repository

| command | what it does |
| --- | --- |
| `make test` | the test command, run by CI: model round trip, the testbench, coverage and mutants through `signoff`, the four-state reset check, and the flow through global placement with its constraint, floorplan and early sign-off checks |
| `make gds` | synthesis, floorplan, scan, power grid, placement, clock tree, routing, repair after routing, fill and GDS into `build/sulawesi_ctr/` (about 2 hours on 8 threads) |
| `make handoff` | the views for chip integration in `build/sulawesi_ctr/handoff/`: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC |
| `make signoff` | the whole level from a clean checkout: the function checks, the flow to GDS and the hand-off views, `signoff run`, then the scan shift simulation, the implementation checks and the four-state reset check |
| `make scan-shift` | shifts a pattern through all 8 chains of `build/sulawesi_ctr/final.odb` (or `DB=`) and checks length and order against the flow's chain listing |
| `make implementation-checks` | utilization, hold-buffer area, clock-tree balance and SRAM clock lead, revision B counts, loop latencies and the clear-path structure, on the final database |
| `make eco-trial` | the revision B measurement on the final database (`runs/eco_trial.rst`) |
| `make from-STAGE` | redo the flow from one stage (`synth`, `floorplan`, `scan`, `pdn`, `global-place`, `detail-place`, `cts`, `global-route`, `detail-route`, `route-repair`, `finish`) |
| `make synth-sizes` | cells per module at `INTERP_TAPS` 4, 6 and 8 into `runs/synthesis_sizes.csv` |
| `make cases` | regenerates the testbench cases in `tests/cases/` from the model |

Each project check fails on a committed bad input:
`tests/scan_shift/run.py DATABASE --perturb tests/scan_shift/swapped_links.json`
(or `cut_link.json`), `flow/check_implementation.py DATABASE --perturb
flow/check_implementation_bad.json`, `flow/check_clear_paths.py NETLIST
--perturb flow/check_clear_paths_bad.json`, `flow/check_floorplan.py DATABASE
--perturb flow/check_floorplan_bad.json` and `tests/reset_xcheck/run.sh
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
- `runs/`: the table of runs, `signoff.csv`, a record of each run that decided
  something, the pin order (`pin_order.csv`) and the layout picture
