Route 2: the present RTL, and the repair after routing
=====================================================

Route 2 took the RTL of commit d17297e (the review cases and the carrier
loop's rounding bit in the NCO) from synthesis to detailed routing with the
clock tree stage of Route 1 and a setup margin of 0.3 ns at the tree stage.
It decided how the design is repaired once routed.

Timing before routing was close: the tree stage met setup with the 0.3 ns
margin and no hold miss, and global routing (no overflow, Metal2 62%,
Metal3 60%) read -0.371 ns with 2 carrier-loop endpoints and 15 slicer
endpoints failing.

On the extracted parasitics of the routed database, setup was met but hold
was not:

.. code-block:: text

   wns max 0.000
   hold slow: 248 failing endpoints, worst -0.404
   hold fast: 172 failing endpoints, worst -0.22

Of the 216 misses at the slow corner on Route 3's equal database, 197 were
SRAM data inputs, such as the symbol store's ``A_DIN`` from the ACS symbol
registers: the memory's clock arrives only 0.2 ns ahead of those registers,
against a hold time of 1.06 ns at the slow corner, and the routed path was
0.4 ns short. The rest were ``clk_core`` to ``clk_axi`` read-data paths and
a few interpolator history registers. The clk_axi tree, balanced on the
placement estimate with both corners loaded, arrived 0.328 ns after
clk_core on the extracted parasitics of one corner.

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

The clk_axi delay chain is now sized in a session with the slow corner
alone, as sign-off measures it, and aims 0.15 ns early on the placement
estimate. Route 3 used both changes.
