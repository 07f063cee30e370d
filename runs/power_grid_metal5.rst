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

Fix: the rails join TopMetal1 by via stacks, as in the kit's own grid, and
Metal5 straps are laid only by the macro grid over each memory, where they
cross the VDD!, VDDARRAY! and VSS! pins on Metal4 and join TopMetal1. Over the
rows Metal5 is left to signals.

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
   * - Metal5 over the memories only (kept)
     - passes
     - VDD and VSS connected

Not checked yet: static IR drop with the chip's TopMetal2 feed points, which
needs the routed database and the workload's activity.
