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

The picture is the detailed placement of run PLACEMENT_RUN (commit COMMIT).

## Targets and results

TABLE

## Status

STATUS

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
