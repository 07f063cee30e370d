Route 10 and revb 6: release 1.3
================================

``make signoff RECORD=--record`` ran at commit cc23b86 from an empty build
folder on eight threads, from 04:36 to 06:55. Every stage from synthesis on
was built from the RTL of commit 72c8a5f (loop frequency terms for every
sampled symbol and the error phasor queue, ``runs/loop_repairs.rst``) with
the flow of release 1.2 less the floorplan stage's register split, which the
new netlist no longer needs. Both sign-off runs end in SIGNOFF PASS, and the
project's own checks pass. ``make release`` on that build then gave SIGNOFF
PASS for revision A (30 checks) and revision B (31 checks).

::

   SIGNOFF PASS sulawesi_ctr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sulawesi_ctr_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   pass clk_core insertion: mean 1.357 ns over 4466 register clock pins at the slow corner, limit 1.5 ns
   report clk_core skew and depth: skew 0.261 ns at the slow corner (1.273 to 1.534 ns), at least 7 clock cells to a register clock pin
   pass loop latencies: LMS error 13 cycles for 501 symbols, 0 others (stated 13); carrier 14 cycles (at most 16); timing: first eq_smp_ sample with the new fractional delay in cycle 21, stated 20 or 21 for the update in cycle 12
   pass cells added and resized: 0 added, 0 resized, 0 in all, limit 1500; 0 removed

.. list-table:: Figures at the slow corner unless stated
   :header-rows: 1

   * - figure
     - route 9 (release 1.2)
     - route 10 (release 1.3)
   * - standard cells at the floorplan
     - 766,773 um2, 55.1%
     - 766,130 um2, 55.1%
   * - global route WNS (flow's estimate)
     - -0.201 ns
     - -0.145 ns, 6 endpoints in the slicer and ACS
   * - setup WNS, sign-off
     - +0.0066 ns
     - +0.061 ns
   * - hold, fast corner
     - +0.062 ns
     - +0.061 ns
   * - power on the workload, typical corner
     - 48.56 mW
     - 48.98 mW
   * - clock / sequential / combinational / macro
     - 7.62 / 18.57 / 15.80 / 6.57 mW
     - 7.80 / 18.80 / 15.81 / 6.57 mW
   * - ``clk_core`` skew, mean insertion
     - 0.230 ns, 1.356 ns
     - 0.261 ns, 1.357 ns
   * - clock cells from port to register
     - 7 to 9
     - 7 to 10
   * - hold buffers
     - 182 cells, 0.35%
     - 184 cells, 0.36%
   * - static IR drop
     - 0.13%
     - 0.11% (VSS 1.35 mV)
   * - revision B
     - 0 cells; +0.018 ns, +0.042 ns at 60 ps
     - 0 cells; +0.061 ns, +0.041 ns at 60 ps

The power rises by 0.42 mW. The registers take 0.23 mW of it (4,554 flops
in the synthesized netlist against 4,510 in release 1.2's, 42 more in
``carrier_nco``, where the five queue entries replace the three-entry queue
and its delay line), the clock gates 0.08 mW (200 against 190) and the clock
buffers 0.09 mW. The
phase now changes about three times a pair instead of once, and the logic's
share stays at 15.81 mW against 15.80 mW.

Skew
----

The skew misses the specification's 0.25 ns by 11 ps. The earliest registers
(``u_tcm_acs.first_subset`` and ``best_state``, ``clkleaf_801``) arrive at
1.273 ns. The six latest are bits of ``u_tcm_acs.lms_error0`` and
``lms_error1`` behind ``clkleaf_777``, ``778`` and ``780``, three leaves of
the gate buffer ``clkgatebuf_783`` (a ``sg13g2_buf_8`` on six leaves), at
1.495 to 1.534 ns. ``clkleaf_778`` is a ``sg13g2_buf_2`` that drives two
registers 97 um apart. The next latest register arrives at 1.481 ns, which
would give 0.208 ns. The leaf clusters come from the tree stage's local
clustering, which release 1.3 did not change. A change there needs a new
layout, and none was run in this release, so the miss stands in
``signoff/pending``. Sign-off has no skew limit, and no setup or hold path
fails.

Not checked
-----------

The hand-off Liberty was not compared arc by arc with release 1.2's. The
insertion at the ports moved by 1 ps at the slow corner (sign-off's mean
arrivals), so the chip's clock balance of release 1.2 stands.
