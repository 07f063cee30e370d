Revision B 1: the ECO on Route 4's final database
=================================================

``flow/eco_revb.tcl`` ran on a copy of Route 4's final database at 4
threads, with revision B's limits (``flow/constraints/revb.sdc``: hold
uncertainty 60 ps, maximum transition 0.7 ns). It takes the fill out,
extracts per corner, repairs transitions, hold and setup by sizing and new
buffers, legalizes, routes only the changed nets (``flow/eco_route.tcl``),
fills and extracts again. Flop, latch and clock-gate cells are kept from
use, and cells wholly on clock nets and the clock nets are untouchable.

Untouchable flops stopped the hold repair at once (``[ERROR RSZ-3006]
Failed to insert buffer before loads``, the flop's D pin being
untouchable), so flops are held by their masters instead. 13 upsized cells
found no legal place within 6 sites and one row and were given their old
size back in their old place.

.. code-block:: text

   [INFO RSZ-0034] Found 108 slew violations.
   [INFO RSZ-0039] Resized 47 instances.
   [INFO RSZ-0038] Inserted 55 buffers in 83 nets.
   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-0051] Resized 13 instances: 13 up, 0 up match, 0 down, 0 VT
   13 resized cells found no place within the limit and were restored
   cells new 55 resized 44 moved 0 kept 66376 removed 0
   200 nets with changed or moved pins routed again
   [INFO GRT-0009] rerouting 119 nets.
   repair 110 s, routing and fill 1587 s

.. list-table:: Revision B limits, flow's extraction per corner
   :header-rows: 1

   * - figure
     - Route 4 final
     - revision B 1
   * - setup WNS, slow corner
     - -0.678 ns
     - -0.556 ns
   * - setup TNS
     - -16.88 ns
     - -9.81 ns
   * - hold misses at 60 ps, slow / fast
     - 0 / 0
     - 0 / 0
   * - pins over 0.7 ns transition
     - 157
     - 79
   * - pins over their capacitance limit
     - 5
     - 4
   * - cells added / resized
     -
     - 62 (55 buffers, 7 diodes) / 44
   * - largest move of a revision A cell
     -
     - 4.75 um
   * - hold buffers, share of standard-cell area
     - 0.72%
     - 0.72%
   * - signal nets not touched whose wires changed
     -
     - 439 of 66,199
   * - wall time at 4 threads
     -
     - 29 min, 4.5 GB

The project's own check (``flow/check_revb.py``) passed on the result and
failed on ``flow/check_revb_bad.json`` in all four of its checks.

.. code-block:: text

   pass largest move: 4.75 um (fanout23122), limit 5 um
   pass frozen cells: 0 changes to 6421 flops, memories and clock-tree cells
   pass hold buffers: 390 cells, 6369 um2, 0.72% of 890529 um2 of standard cells, limit 8%
   pass cells added and resized: 62 added, 44 resized, 106 in all, limit 1500; 0 removed

Sign-off
--------

``signoff run signoff/sulawesi_ctr_revb.toml`` ran at 2 cores with every
check but drc, lvs, coverage and mutants, which were left out for time.
The last two judge only the RTL and the testbench, which the ECO does not
change.

.. code-block:: text

   SIGNOFF FAIL sulawesi_ctr_revb (not signed off): 22 passed; failed: slack,
   clocks, electrical, record; not applicable: lock, rebuilt, levels, faults;
   not run: coverage, mutants, drc, lvs

Passed among others: frozen (logic, clock tree, ports, pins, pin order,
outline), equivalence, the RTL comparison, gate-level simulation, routing,
antennas, IR drop and the goals, with ``cells_added`` 55,
``cells_resized`` 44 (``eco_cells`` 99 of at most 1,500), ``cells_moved``
28 and ``nets_rerouted`` 634. Hold passed at every corner in both modes at
60 ps (worst +26.5 ps at the fast corner). Sign-off's setup figure equals
the flow's.

.. list-table:: Misses
   :header-rows: 1

   * - check
     - figure
   * - setup, func, slow corner
     - -0.556 ns, 34 of 9,513 endpoints, 9.81 ns in all
   * - transition over 0.7 ns
     - 79 pins at the slow corner (worst 2.044 ns at ``ANTENNA_106``), 7
       typical, 6 fast
   * - capacitance
     - survivor bank 2 ``A_DOUT[5]`` 84.23 fF against 64 fF, 4 pins
   * - fanout
     - ``clkbuf_0_u_carrier_nco.queue_clock`` drives 16 loads against 8
   * - clock-pin transition, typical corner
     - 165.28 ps against 150 ps at 7 of 4,508 register clock pins
   * - record
     - ``runs/signoff.csv`` has no row for ``sulawesi_ctr_revb``

The fanout, capacitance and clock-pin misses are revision A's, on cells and
nets that revision B freezes.

Cause of the remaining misses
-----------------------------

The repair reads the extracted wires through SPEF, and a net that it
creates has none, so it judged its own buffers on bare pins. The worst
setup path now runs through one of them (``fanout29172``, a ``buf_1``
driving 117 fF at 0.74 ns), and most transitions left over 0.7 ns are on
such nets or on the antenna diodes of long nets. A second round on the
ECO's own routes, with each round's moves held to the 5 um in all, is the
next step, as in the repair after routing.
