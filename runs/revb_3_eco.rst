Revision B 3: the ECO on route 7's database
===========================================

``flow/eco_revb.tcl`` ran on a copy of route 7's final database, on eight
threads, as part of route 7 (``runs/route_7_signoff.rst``). It read revision
B's constraints (hold uncertainty 60 ps, inter-clock hold 0.16 ns, maximum
transition 0.7 ns) and the per-corner extraction of revision A's routes.

Revision A already met them. It is repaired to 60 ps of hold margin above its
own 40 ps and to 0.65 ns of transition, and the ECO now repairs transitions
without margin, so its transition and hold repairs changed nothing. Its
setup repair, which works to 20 ps, resized one cell on the one endpoint
under that margin:

.. code-block:: text

   1949 clock-tree cells held, 16 flop and latch cells kept from use
   [INFO RSZ-0033] No hold violations found.
   0* ... 0.012 ... u_lms_error.partial_sum_q\[13\]$_DFF_PN0_/D
   final ... 0.045
   cells new 0 resized 1 moved 0 kept 66171 removed 0
   2 nets with changed or moved pins routed again

.. list-table:: The flow's timing on the per-corner extraction
   :header-rows: 1

   * - figure
     - revision A (route 7)
     - revision B
   * - setup WNS, slow
     - +0.012 ns
     - +0.045 ns
   * - hold at 60 ps, slow / fast
     - 0 / 0 failing endpoints
     - 0 / 0 failing endpoints
   * - pins over 0.7 ns
     - 0
     - 0

``flow/check_revb.py`` passed:

.. code-block:: text

   pass largest move: 0.48 um (fanout21205), limit 5 um
   pass frozen cells: 0 changes to 6555 flops, memories and clock-tree cells
   pass hold buffers: 174 cells, 2841 um2, 0.32% of 896500 um2 of standard cells, limit 8%
   pass cells added and resized: 0 added, 1 resized, 1 in all, limit 1500; 0 removed

``signoff run signoff/sulawesi_ctr_revb.toml --record`` ended in SIGNOFF
PASS (30 passed; rebuilt, levels, faults and record not applicable). Its
figures: setup +0.043 ns at the slow corner, +1.715 ns typical, +2.355 ns
fast; hold +0.040 ns at the fast corner with 60 ps of uncertainty; worst
transition 0.658 ns against 0.7 ns; clock-pin transition 89.4 ps; IR drop
0.34%; 61.2 mW; DRC, LVS and antennas clean; ``eco_cells`` 1. Sign-off
counts 73 nets whose wires changed against revision A, where the ECO
destroyed the wires of 2, because the detailed router also moved wires of
neighbouring nets.

Run revb 2 had added 8 buffers and resized 5 cells on route 6's database,
and 12 of its own buffers then broke 0.7 ns, since its transition repair
worked to 10% under the limit. That margin is gone (``flow/eco_revb.tcl``).
