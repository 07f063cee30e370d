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

Not run: revision B's ``signoff run``. It was to follow the hand-off views in
the same ``make signoff`` and was stopped unfinished with the session, so no
sign-off figure of revision B on route 6 is recorded.
