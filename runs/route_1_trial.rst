Route 1: first clock tree and routing, on the earlier RTL
=========================================================

The first pass through the new stages (clock tree, global route, detailed
route, fill, GDS) started from the placement 8 database of commit 8966a33,
with the stage scripts as they stood while they were written. It was a trial
of the stages, and its sign-off run (all checks except the function group,
the lock and the record) served to find what the layout needs.

Clock tree and setup repair
---------------------------

After the tree, setup repair left the carrier loop 0.85 ns short. Its worst
path ran through 26 ``rebuffer`` cells in a row:

.. code-block:: text

   0.108    7.196 v rebuffer28200/X (sg13g2_buf_1)
   ...
   0.125    9.878 v rebuffer27974/X (sg13g2_buf_1)
   -0.847   slack (VIOLATED)

The chain removal that detailed placement already used was made a procedure
(``repair_setup``) and added to the tree stage, which took out 73 chained
buffers and brought the stage to -0.474 ns. The rest of that path was a
24-bit incrementer that ABC had mapped as a ripple chain of ``nor2`` and
``inv`` cells: the rounding bit of the carrier loop's proportional term. The
RTL now hands that bit to the NCO's carry-save adder, whose carry input was
free, and finds the term's saturation from its top bits alone. The change is
bit-exact, and the bench's bit-exact ``eq_err_`` runs pass on it.

Routing
-------

Global routing found no overflow (Metal2 62.8%, Metal3 60.6%, Metal4 18.5%,
Metal5 15.5% used). Detailed routing went from 12,593 violations
after its first iteration to none after its fifth, and the antenna
violations left after routing were repaired by diodes and further routing
rounds.

Sign-off on the routed database
-------------------------------

DRC, LVS, antenna, routing, placement, macros, grid, power (57.2 mW), IR drop
(2.11%), crossings, equivalence and the RTL comparison passed. These failed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause and fix
   * - slack
     - setup -0.733 ns (carrier loop), hold -0.095 ns at the fast corner
       (33 endpoints, ``clk_core`` to ``clk_axi``)
     - The carrier loop as above. The hold misses came from ``clk_axi``
       arriving 0.32 ns after ``clk_core`` at the slow corner on the routed
       wires, against a tree stage that had measured them level. A stage
       that repairs hold, slew and setup on extracted parasitics was added
       after routing, and the balance of the two trees is now measured in a
       session with one corner (see Route 2).
   * - electrical
     - 31 pins over 1.0 ns (worst 1.31 ns), two SRAM ``A_DOUT[0]`` pins at
       78 fF against 64 fF, one clock buffer driving 16 loads
     - Left to the repair after routing.
   * - clocks
     - clock-pin transition 387 ps at the typical corner against 150 ps, 22
       pins; a leaf buffer of the ACS decision clock drove registers 400 um
       away
     - The repair after routing now strengthens a clock driver whose
       registers see more than 180 ps at the slow corner.
   * - structure
     - ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` constant; 13 inputs unread
     - Listed under ``[[allow]]`` with their reasons: the responses are only
       OKAY and SLVERR, and address bits 1 and 0 and byte lane 3 of the write
       data carry nothing.
   * - gatesim
     - ``test=latency`` on the synthesized netlist failed from random starts
     - See the gate-level record of the later RTL.

Not run in this trial: the function group (bench, coverage, mutants), the
lock, the record and the project checks.
