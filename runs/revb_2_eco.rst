Revision B 2: the ECO on route 6's final database
=================================================

``make revb`` ran ``flow/eco_revb.tcl`` (commit 5378c69) on a copy of route
6's final database on eight threads, as part of route 6's ``make signoff``.
With revision B's constraints (hold uncertainty 60 ps, inter-clock hold
0.16 ns, maximum transition 0.7 ns), revision A's database already met hold
at both corners and had no pin over 0.7 ns on the flow's per-corner
extraction, because revision A is repaired to 60 ps of extra hold margin and
0.65 ns of transition.

.. code-block:: text

   1826 clock-tree cells held, 16 flop and latch cells kept from use
   7 resized cells found no place within the limit and were restored
   cells new 8 resized 5 moved 0 kept 66617 removed 0
   26 nets with changed or moved pins routed again
   repair 92 s, routing and fill 569 s

.. list-table:: The flow's own timing on the per-corner extraction
   :header-rows: 1

   * - figure
     - revision A (route 6)
     - revision B
   * - setup WNS / TNS, slow
     - -0.430 / -2.874 ns
     - -0.430 / -2.879 ns
   * - hold at 60 ps, slow / fast
     - 0 / 0 failing endpoints
     - 0 / 0 failing endpoints
   * - pins over 0.7 ns
     - 0
     - 12, worst 0.77 ns (``load_slew27562``, which the ECO added)

``flow/check_revb.py`` passed: largest move 3.78 um (limit 5 um), no change
to 6,430 flops, memories and clock-tree cells, hold buffers 0.29% of the
standard-cell area, 8 cells added and 5 resized (limit 1,500).

The ECO's transition repair works to 10% under 0.7 ns, so it buffered nets
between 0.63 and 0.70 ns that met the limit, and some of the new buffers'
routes came out longer than it estimated: the 12 pins over 0.7 ns are its
own. The setup miss is revision A's, which the ECO cannot repair by sizing.

Sign-off
--------

``signoff run signoff/sulawesi_ctr_revb.toml --record`` followed the
hand-off views in the same ``make signoff``. At the stop it had reported
every check but DRC, the RTL comparison, mutants and the goals, which
were still running and are lost with the run, so it has no verdict and
wrote nothing to ``runs/signoff.csv``:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 12 pins over; worst u_derotator.rotated_gate.gate/GATE
         0.7711 ns (at most 0.7), u_derotator.input_valid$_DFF_PN0_/SCD 0.7698 ns (at most 0.7)
   FAIL  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.4303 ns (at least 0), u_tcm_slicer.qam_k[0]$_DFF_PN0_/Q
         to u_tcm_slicer.b_distance[20]$_DFF_PN0_/D; 12 of 9515 endpoints miss, by 2.879 ns in all
   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 150.37 ps (at most 150), u_derotator.input_second$_DFF_PN0_/CLK

Hold passed at every corner with 60 ps of uncertainty. Frozen, LVS, equivalence,
gate-level simulation, routing, antennas, the grid, IR drop, power,
crossings, coverage, sdc, constrained and exceptions passed. The three
misses were not yet keyed for revision B in ``signoff/pending`` at the run,
so they read FAIL; they are keyed now.
