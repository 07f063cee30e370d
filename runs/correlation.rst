Correlation with sign-off's parasitics
======================================

Route 4's final database was timed by sign-off at -0.678 ns of setup slack
and by the flow, on its own extraction, at -0.383 ns. The flow extracted
once with the kit's nominal pattern rules and timed both corners on that
file. Sign-off extracts with the same rules on the database alone, then
scales the capacitance to 1.12 of nominal at the slow corner and 0.88 at the
fast one.

Extraction
----------

``extract_corners`` (flow/setup.tcl) now extracts in a session of its own
from the written database, with ``flow/extract.tcl``, and reads the result
at each corner with ``read_spef -corner`` and the capacitance unit scaled
as sign-off scales it. The final stage, the repair after routing, the
hand-off SPEF and Liberty views and the implementation checks use the
per-corner files. On route 4's final database the flow's figures now equal
sign-off's:

.. list-table::
   :header-rows: 1

   * - route 4, final database
     - setup WNS ns
     - setup TNS ns
     - hold WNS ns
   * - sign-off (slow RC max, fast RC min)
     - -0.678
     - -16.88
     - +0.043
   * - flow, one nominal extraction for both corners
     - -0.383
     - -3.014
     - none failing
   * - flow, ``extract_corners``
     - -0.678
     - -16.881
     - +0.043

Estimates before routing
------------------------

The placement and global-route estimates used the platform's wire values.
``flow/layer_rc.py`` fits each routed signal net's extracted capacitance and
resistor sum (slow-corner file) to its routed length on each layer and its
vias, by least squares over 22,315 nets of at least 20 um. The fit gives
the total capacitance within 0.2% (4.28 fF rms a net) and the total
resistance within 0.1%. It writes ``flow/layer_rc.tcl``, whose per-corner
values every stage now reads after the platform's.

.. list-table:: Fitted values against the platform's (slow corner)
   :header-rows: 1

   * - layer
     - platform ohm/um
     - fitted ohm/um
     - platform fF/um
     - fitted fF/um
     - share of routed length
   * - Metal2
     - 2.535
     - 0.439
     - 0.169
     - 0.170
     - 21.4%
   * - Metal3
     - 1.543
     - 0.441
     - 0.183
     - 0.187
     - 38.1%
   * - Metal4
     - 0.631
     - 0.433
     - 0.166
     - 0.149
     - 19.7%
   * - Metal5
     - 0.684
     - 0.441
     - 0.086
     - 0.190
     - 20.7%

Vias fit at 20 ohm a cut against the platform's 2 ohm, the technology
LEF's own figure. Routes on route 4 ran 13.5% over the half-perimeter of
their pins in all and 5.1% on two-pin nets.

With these values the placement estimate (``set_wire_rc``, Steiner trees)
of route 4's ``8_global_route`` netlist came within 3% of the extracted
capacitance of its detailed routes on nets up to 100 fF, and read 44% low
on the 272 nets over 100 fF. The global-route estimate (``set_layer_rc`` on
the guides) read 27% high in total and twice the extracted capacitance on
nets under 5 fF, whose guides span whole routing cells. The per-layer
values, which only that estimate reads, are therefore scaled by the least
squares ratio of the extracted to the estimated nets: 0.919 for capacitance
and 0.812 for resistance.

.. list-table:: Route 4's netlist at detailed routing, slow corner
   :header-rows: 1

   * - parasitics
     - WNS ns
     - TNS ns
   * - global-route estimate, per-layer fit alone
     - -0.664
     -
   * - global-route estimate, scaled
     - -0.400
     - -16.00
   * - extraction of the detailed routes
     - -0.528
     - -9.81

The scaled estimate reads 0.128 ns better than the extraction at the worst
endpoint, whose path runs through long nets, so the repair on global-route
parasitics works to a setup margin of 0.15 ns (``route_margin``).

On paths of short local nets the global-route estimate errs the other way.
After scaling it still gives nets under 5 fF about 1.8 times and nets of 5
to 20 fF about 1.13 times their extracted capacitance. On the netlist of
placement trial E (``runs/placement_loop_core.rst``) the slicer's worst path
from ``qam_k[0]``, 40 stages of such nets, read -0.287 ns on the global-route
estimate and +0.160 ns on the placement estimate, every stage 5 to 15 ps
slower. Detailed routing therefore starts from a global route within
0.3 ns of setup (``route_gate``), and the repair after routing, on the
extraction, takes the rest.

The fit rests on one routed database. It was not repeated on a second
one, and the resistance fit is dominated by the long nets.
