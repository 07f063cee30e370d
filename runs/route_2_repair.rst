Route 2: the present RTL, and the repair after routing
=====================================================

Route 2 took the RTL of commit d17297e (the review cases and the carrier
loop's rounding bit in the NCO) from synthesis to detailed routing with the
clock tree stage of Route 1 and a setup margin of 0.3 ns at the tree stage.
It decided how the design is repaired once routed.

Timing before routing was close: the tree stage met setup with the 0.3 ns
margin and no hold miss, and global routing (no overflow, Metal2 62%,
Metal3 60%) read -0.371 ns with 2 carrier-loop endpoints and 15 slicer
endpoints failing. Detailed routing ended with no violation.

The clk_axi tree, balanced on the placement estimate with both corners
loaded, arrived 0.328 ns after clk_core when measured as sign-off does, with
the slow corner alone on the SPEF of the routed wires. The delay chain is
now sized in such a session and aims 0.15 ns early on the placement
estimate.

Repair after routing
--------------------

A stage was added after detailed routing that extracts the parasitics,
repairs transitions, hold and setup with the margins used before routing,
and routes again. Two ways of routing again were tried and failed:

.. list-table::
   :header-rows: 1

   * - method
     - result
   * - incremental global route over the changed nets, then detailed route
     - after 50 minutes in ``updateDirtyRoutes``: ``[ERROR GRT-0232] Routing
       congestion too high``
   * - wires of the changed nets taken up, fresh global route
     - stopped at once with a vector range check inside the global router;
       the detailed router had also refused the stale wires of merged nets
       (``DRT-1010 Unsupported non-orthogonal wire``)

The stage now takes up every signal wire and routes the whole design again
from a fresh global route, as the routing stages do. It costs about as much
as the first detailed route, and the repair is judged on routes that differ
from the ones it was computed on, which the sign-off run measures.

Not valid in this run: the stage's timing before the repair (setup met, 248
hold misses at the slow corner and 172 at the fast corner, most at SRAM data
inputs) and the 349 hold buffers it inserted. The stage read the extraction
with ``extract_parasitics`` alone, which left every wire at 0 fF in the
timer, as Route 3's sign-off run showed. Only the clock-gap figure above
came through a SPEF file.
