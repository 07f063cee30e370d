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

![Placed layout](runs/layout_placed.png)

The picture is the detailed placement of run placement 8:
memories dark grey, flip-flops coloured by unit (interpolator orange, derotator
light blue, NCO blue, slicer green, ACS pink, LMS rotator red, traceback and
re-slice purple, deinterleaver olive, registers grey), other logic light grey.

## Targets and results

Figures come from the runs named in the last column, all on the RTL and flow
of commit 138fc58. Placement 8 is in `runs/runs.csv`; the
earlier placements of the same floorplan, down to -0.351 ns (placement 5), are
recorded in `runs/placement_timing.rst`. The testbench runs are those of
`design.json`, and their figures and the mutant counts come from
`signoff run --only lock,design,bench,mutants` on the same tree.

| target | requirement | measured | run |
| --- | --- | --- | --- |
| `clk_core` setup, slow corner, OCV | 7.353 ns (136 MHz), WNS within 5% at placement | WNS -0.273 ns, TNS -1.68 ns, ideal clocks, placement parasitics | placement 8 |
| hold, 40 ps, both corners | no violation | not run: no clock tree yet | none |
| max transition | 1.0 ns | not judged yet | none |
| throughput | at most 4.0 cycles a trellis step, 782 Mb/s at 4096-QAM | 4.000 cycles a step, 782 Mb/s | `test=workload` |
| carrier loop latency | at most 16 cycles | 14 | `test=latency` |
| timing loop latency | at most 15 cycles | 12 (the updated fractional delay is first used by the `eq_smp_` sample of cycle 21) | `test=latency` |
| LMS error latency | fixed, stated | 13 cycles for both symbols | `test=latency` |
| size | about 32,000 cells, `INTERP_TAPS` 4 to 8 | 56,841 cells without buffers at `INTERP_TAPS` = 4 (flat synthesis) | placement 8 |
| standard-cell utilization | 56% | 56.0% | placement 8, floorplan check |
| outline | about 3:2 | core 1,657.44 x 1,111.32 um, die 1,697.76 x 1,156.68 um | placement 8 |
| global route | no overflow in the memory channels | no overflow anywhere | placement 5, global route trial |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | `signoff run --only mutants` |
| no control output unknown after reset | four-state simulation | 10 outputs known from the fifth reset cycle on | `make reset-xcheck` |
| coverage, hold buffers, IR drop, DRC, LVS | see the requirements | not run yet | none |

## Status

Closed:
- The whole RTL at full size with all six SRAMs, the reference model and the
  testbench. `signoff run signoff/sulawesi_ctr.toml --only lock,design,bench,mutants`
  passes: every byte on `rs_` and every `eq_err_` value is checked in twelve
  runs, and the mutant bars are met.
- Synthesis, floorplan, scan insertion (8 chains, 7 on `clk_core`, 1 on
  `clk_axi`), power grid and placement, with placed setup timing within 5% of
  the period at the slow corner. `signoff run --early` passes on the placed
  database in both modes.
- The four-state reset check in Icarus (`make reset-xcheck`): no control
  output is unknown from the fifth reset cycle on. It fails on its bad input
  (`+keep_reset`).

Open (the design is not signed off; no whole `signoff run` has been made):
- Clock tree, routing, GDS, hold, slew, power, IR drop, DRC and LVS have not
  been run. The SRAMs' Liberty views in the flow platform give `A_DOUT` an
  unmeetable capacitance limit, so the sign-off configuration names the kit's
  own views.
- The design is 56,841 cells against the requirement's 32,000. Every
  arithmetic unit came out well above its estimate (`runs/synthesis_sizes.rst`).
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
  target is not the clock period in the flow's script. In a trial placement
  with a later carrier-loop change, the 32-bit FRAME_COUNT increment came out
  as a ripple chain and missed setup by 0.94 ns, so placed slack can move by
  that much with unrelated RTL edits until the synthesis script is fixed.
- The testbench checks the decoder through the decoded bytes of the cases,
  so a wrong survivor decision at a near-tie shows only on a transmitted path.
- The four-state reset check runs once, from time 0, with no traffic, and
  Icarus treats an unknown condition optimistically, so it does not replace a
  gate-level X simulation (`runs/reset_xcheck.rst`).
- Coverage is not measured yet.

The design is one flat level, so flat timing across a hierarchy does not
apply to it.

## Using the repository

| command | what it does |
| --- | --- |
| `make test` | the test command, run by CI: model round trip, the testbench and mutants through `signoff`, and the flow through global placement with its constraint, floorplan and early sign-off checks |
| `make place` | synthesis, floorplan, scan, power grid, global and detailed placement into `build/sulawesi_ctr/` |
| `make synth-sizes` | cells per module at `INTERP_TAPS` 4, 6 and 8 into `runs/synthesis_sizes.csv` |
| `make cases` | regenerates the testbench cases in `tests/cases/` from the model |

Tools needed: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog,
Python 3 with NumPy, the IHP SG13G2 PDK in `$PDK_ROOT`, and `signoff`, the
sign-off command, which judges the design (`signoff help`). Only a
`SIGNOFF PASS` from it counts as signed off. `build/` holds every generated
file and is not committed.

## Documents

- `doc/specification.rst`: the specification (modulation, code, framing, loop
  latencies, clocks and resets, memories, floorplan, power, sizes and margins)
- `doc/interface.rst`: ports, registers, commands and resets as seen outside
- `doc/datapath.rst`, `doc/decoder.rst`: the exact arithmetic of the units
- `doc/integration.rst`: notes for the chip team
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `runs/`: the table of runs and a record of each run that decided something
