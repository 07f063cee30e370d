Revision B trial on the first routed database
=============================================

``make eco-trial`` (``flow/eco_trial.tcl``) applied revision B's limits to
the final database of Route 3 (commit a3d41a7): hold uncertainty 60 ps at
both corners and a 0.7 ns transition limit, with the flow's own extracted
parasitics (one nominal extraction, not sign-off's). It then ran the repairs
that an ECO would make, with fill taken out, and measured the result. It is
a measurement only: the database was not written back, nothing was routed,
and the timing after the repair uses placement parasitics.

New cells were legalized with every revision A cell locked. Resized cells
were then legalized with the rest locked and their moves held to 5 um.

.. code-block:: text

   before: hold slow 0 failing endpoints
   before: hold fast 1 failing endpoints
   cells added 6, resized 32, together 38 (budget 1500)
   largest move 4.32 um (limit 5 um)
   resized cells not all legal within 5 um: DPL-0036
   hold buffer area 9857.6 um2, 1.10% of standard-cell area (limit 8%)
   after, placement parasitics: hold slow 0 failing endpoints
   after, placement parasitics: hold fast 0 failing endpoints

.. list-table::
   :header-rows: 1

   * - figure
     - revision B budget
     - trial
   * - cells added or resized
     - 1,500
     - 38
   * - largest move of a revision A cell
     - 5 um
     - 4.32 um, but some resized cells found no legal place within 5 um
   * - hold buffers
     - 8% of standard-cell area
     - 1.10%
   * - pins over 0.7 ns
     - none
     - 181 before the repair, 41 after it

The same trial on Route 4's final database gave 11 cells added or resized,
a largest move of 2.40 um, hold buffers at 0.72% of the standard-cell area,
no endpoint failing hold after the repair, and again DPL-0036 for resized
cells held to 5 um.

The budget holds by a wide margin in cell count and hold-buffer area. Two
things fail and are open. ``repair_design`` left 41 pins over 0.7 ns, and the
legalizer could not place every resized cell within 5 um of where it stood,
so the ECO script will need spare room near those cells, or buffers in place
of upsizing. Sign-off's own extraction at the slow corner reads these nets
slower than this trial's nominal extraction (sign-off's run found 65 pins
over 1.0 ns), so the real counts will be higher.

Route 8, after downsizing
-------------------------

``make eco-trial`` on route 8's final database, whose first repair round
had sized 2,376 cells down to a 20 ps setup margin:

.. code-block:: text

   before: hold slow 0 failing endpoints
   before: hold fast 0 failing endpoints
   before: setup WNS 0.023 ns
   cells added 0, resized 0, together 0 (budget 1500)
   largest move 0.00 um (limit 5 um)
   hold buffer area 5103.9 um2, 0.60% of standard-cell area (limit 8%)

The downsizing left nothing for the trial's repairs at 60 ps and 0.7 ns.
The trial does not repair setup, so the endpoints under 20 ps of setup
slack are counted by ``make implementation-checks`` instead, and the ECO
itself is run as revb 4.
