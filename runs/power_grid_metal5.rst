Power grid: Metal5 straps over the rows
=======================================

The first grid had horizontal Metal5 straps over the whole core, 2.0 um wide
at a pitch of 100.8 um, with the cell rails joined to the TopMetal1 straps by
via stacks. pdngen stopped on it:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (20.1600, 33.8000) - (799.2000, 53.1400) on Metal1 for nets: VSS, VDD
   [WARNING PDN-0178] Remaining channel (20.1600, 135.8600) - (799.2000, 155.2000) on Metal1 for nets: VSS, VDD
   ...
   [ERROR PDN-0179] Unable to repair all channels.

Each reported channel is a band about 19 um high centred on a pair of Metal5
straps. Metal1 and Metal5 run the same way, so a strap lies along the rails
under it for their whole length, and the via stacks from those rails to
TopMetal1 have no room beside the strap. Moving each strap over a rail of its
own net (VDD straps on odd row boundaries, VSS on even ones, pitch 98.28 um)
left the same bands. Joining Metal1 to Metal5 directly passed pdngen, but it
lays a via stack along every rail under a strap, a wall across Metal2 to Metal4
every 98 um.

The first fix: the rails join TopMetal1 by via stacks, as in the kit's own
grid, and Metal5 straps are laid only by the macro grid over each memory,
where they cross the VDD!, VDDARRAY! and VSS! pins on Metal4 and join
TopMetal1. Over the rows Metal5 is left to signals.

.. list-table::
   :header-rows: 1

   * - grid
     - pdngen
     - check_power_grid
   * - Metal5 straps over the core, 100.8 um pitch
     - PDN-0179, 13 channels
     - not reached
   * - Metal5 straps on rails of their own net, 98.28 um pitch
     - PDN-0179, 13 channels
     - not reached
   * - as above, with Metal1 to Metal5 vias
     - passes
     - passes (a via wall along each strap)
   * - Metal5 over the memories only (route 4)
     - passes
     - VDD and VSS connected

Route 4 was built with that grid and measured 1.71% static drop at 58.1 mW.

Cause
-----

Stage 4 was run again by hand on route 4's ``3_scan.odb`` with Metal5 straps
added to the core grid and joined to TopMetal1. The first grid's straps
(2.0 um wide, 2.0 um apart, pitch 100.8 um) reproduce the error, with the
channels now ending at 892.8 um where the macro groups begin:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (20.1600, 33.8000) - (892.8000, 53.1400) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

The rows are 3.78 um high, and each rail's via stack to TopMetal1 lands a
Metal5 pad (1.46 x 0.62 um) on the rail under every TopMetal1 strap. pdngen
leaves out the stack of every rail that a Metal5 strap covers or comes near (a
strap edge 0.39 um from the rail's centre fails, one 0.49 um away passes), and
a channel is reported from the connected rail below to the connected rail
above, hence the bands of four or five rows. A pair 6 um high always covers a
rail, and a pitch of 100.8 um, not a whole number of rows, moves the pair
across the rows. A strap laid over a rail of its own net fails the same way,
since the core grid has no Metal1 to Metal5 connection. The first reading
above, that the stacks have no room because Metal1 and Metal5 run the same
way, was wrong.

Straps in the middle of a row never reach a rail. Every pair below was one
strap in the middle of each of two neighbouring rows, at a pitch of 26 rows
(98.28 um), unless stated:

.. list-table::
   :header-rows: 1

   * - Metal5 straps
     - edge to nearest rail centre (um)
     - pdngen
   * - 2.0 um, 2.0 um apart, pitch 100.8 um (first grid)
     - 0 (over a rail)
     - PDN-0179, 13 channels
   * - 0.5 um, 2.0 um apart, pitch 100.8 um
     - 0 (over a rail)
     - PDN-0179, 8 channels, ``VSS`` only
   * - 1.0 um, moved off the middle of the row
     - 0.30
     - PDN-0179
   * - 3.0 um
     - 0.39
     - PDN-0179
   * - 2.8 um
     - 0.49
     - passes, both nets connected
   * - 2.0 um (kept)
     - 0.89
     - passes, both nets connected

Decision
--------

Straps in the middle of two neighbouring rows (2.0 um, every 26 rows from
13.5 rows above the core edge, joined to TopMetal1 at each crossing) pass
stage 4, and ``check_power_grid`` finds ``VDD`` and ``VSS`` each in one
piece. They are not joined to the rails, which meet only TopMetal1, so they
add a horizontal path between the TopMetal1 straps and nothing between the
rails and TopMetal1. The grid therefore leaves them out, and the flow's
``flow/pdn.tcl`` is unchanged; the specification's Power section gives the
reason.

Cost in Metal5 signal tracks, counted on the database (a 0.2 um wire on a
track must keep 0.24 um from a strap): each strap blocks 6 of the 9 tracks
of its row, 12 of every 234 tracks where the straps run (5.1%). Over the
core, the 22 strap pieces take 164,520 um of 4,605,690 um of Metal5 track
length (3.6%). Global routing of route 4 used 15.4% of the Metal5 capacity
that it had.

The flow was run again with this grid from global placement to the first
global route (on 2 threads where route 4 ran on 8, and with the constraints
of the record "The clk_axi source window and hold"). From the global
router's log:

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   Metal5     Horizontal     484315        398035          17.81%
   ...
   Metal5          398035         61714           15.50%             0 /  0 /  0
   Total          1128154        359407           31.86%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - grid
     - Metal5 resources
     - Metal5 usage
     - overflow
     - wirelength (um)
   * - route 4, no Metal5 straps over the rows
     - 504,317
     - 15.41%
     - 0
     - 3,685,910
   * - Metal5 straps between the rails
     - 484,315
     - 15.50%
     - 0
     - 3,656,080

Not run: detailed routing, timing and IR drop with the straps. The IR figure
of route 4 (1.71% at 58.1 mW) is for the grid without Metal5 straps over the
rows, which is the grid that the flow builds.
