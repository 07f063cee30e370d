Floorplan check on a deliberately bad input
===========================================

``flow/check_floorplan.py`` holds the placed database (``5_global_place.odb``)
and ``flow/settings.tcl`` to the floorplan and scan targets. On the database
of the current flow it passes:

.. code-block:: text

   standard-cell utilization 56.0%
   channels decoder west 100.0 um, decoder east 100.0 um, deinterleaver 100.0 um
   chains 0:627 1:627 2:627 3:627 4:627 5:627 6:628 7:88
   floorplan check passed

``flow/check_floorplan_bad.json`` perturbs a copy in memory: the utilization
setting goes to 0.62 and the signal layers up to TopMetal2, the symbol store
is turned to R90, the upper deinterleaver bank moves 40 um down, and
``eq_smp_valid`` moves 600 um down the west edge. Run with ``--perturb
flow/check_floorplan_bad.json``, the check exits with status 1:

.. code-block:: text

   FAIL settings: core_utilization 0.62 is not 0.56
   FAIL settings: signals route on Metal2-TopMetal2, above Metal5
   FAIL standard-cell utilization 0.536, target 0.56 +/- 0.015
   FAIL reslice.symbol_store.memory: orientation R90
   FAIL deinterleave.bank\[1\].memory.memory: row ROW_44 inside its halo
   FAIL decoder east pair: pins do not face each other
   FAIL decoder east pair does not overlap in x
   FAIL deinterleaver channel 60.0 um, target 100.0
   FAIL port eq_smp_valid on the west edge, expected north
   FAIL port rs_data[0] is not at the deinterleaver channel
   ...
   floorplan check failed

Every perturbation was caught. The utilization tolerance is 1.5 points and the
channel tolerance 10 um. The check does not judge what signoff judges
(placement legality, the grid's connectivity, routing).
