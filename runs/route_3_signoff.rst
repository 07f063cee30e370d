Route 3: the first whole sign-off run
=====================================

Route 3 built the RTL of commit d17297e with the flow of commit a3d41a7 from
synthesis to GDS in a clean build folder (``make gds``), and ran the whole
``signoff run signoff/sulawesi_ctr.toml --record`` on it, in both modes at
the slow, typical and fast corners, with power from the workload run and IR
drop fed at the 242 assumed TopMetal2 crossings of each rail. The project's
own checks ran on the same database. Its recorded figures were replaced in
``runs/signoff.csv`` by those of Route 4. The lock was compared in a separate run
from the project's root (``--only lock``, passed), since the build ran from a
second checkout.

.. code-block:: text

   SIGNOFF FAIL sulawesi_ctr (not signed off): 25 passed; failed: slack,
   clocks, electrical; not applicable: lock, frozen, rebuilt, levels,
   faults, record

With the misses listed in ``signoff/pending`` the verdict is SIGNOFF OPEN.

Passed: design, bench (12 runs), coverage (99.5% of lines, 98.8% of
branches), mutants (26 of 30, 20 of 20), gate-level simulation of the
synthesized and final netlists from random and all-ones starts, size,
equivalence, the RTL comparison, structure, crossings, placement, macros,
grid, routing (no router violation), antennas, power (58.2 mW), IR drop
(1.75%, 21.0 mV), DRC (no marker), LVS, corners, parasitics, sdc,
constrained, exceptions and the outline goals. Hold passed at every corner
in both modes (worst +0.2 ps at the fast corner).

.. list-table:: Misses
   :header-rows: 1

   * - check
     - figure
   * - setup, func, slow corner
     - -0.679 ns, 82 of 9,513 endpoints, 15.43 ns in all; the worst from
       ``regs.decoder_flush`` to the gate of ``u_tcm_acs.previous_gate``
   * - transition
     - 65 pins over 1.0 ns at the slow corner (worst 1.93 ns), 10 at the
       typical corner
   * - capacitance
     - survivor bank 2 ``A_DOUT[9]`` 74.06 fF against 64 fF; one buffer net
       305 fF against 300 fF
   * - fanout
     - ``clkbuf_0_u_carrier_nco.queue_clock`` drives 16 loads against 8
   * - clock-pin transition, typical corner
     - 236.85 ps against 150 ps at 29 of 4,508 register clock pins

Cause
-----

The repair after routing read the extraction into the timer with
``extract_parasitics`` alone, which left every wire at 0 fF: the stage saw
setup met and no transition over its margin, and strengthened no clock
driver. The whole design was then routed again from a fresh global route,
and some high-fanout nets came out long. The worst is the RESYNC flush of
the decoder (``regs.decoder_flush``), whose buffer tree has a ``buf_1``
driving 305 fF with a 1.93 ns transition. Read through SPEF, the flow's own
nominal extraction of this database (``final.spef``) gives a WNS of -0.159
ns and a 250 fF wire on that net. The flow now writes the extraction to SPEF and reads it
back, with the kit's ``IHP_rcx_patterns.rules`` as sign-off uses (commit
827a4d7); Route 4 runs the repair that way (``runs/route_4_signoff.rst``).

The project's own checks
------------------------

.. code-block:: text

   pass scan shift: 18 passed (7 chains of 631 or 632 flops on clk_core, 1 of 88 on clk_axi)
   report utilization: standard cells 64.2% of the core less macros and halos, cells and macros 69.8% of the core
   pass hold buffers: 603 cells, 9847 um2, 1.10% of 892932 um2 of standard cells, limit 8%
   slow clk_core: 4420 registers, insertion 2.057 to 2.680 ns, mean 2.377, skew 0.623
   slow clk_axi: 88 registers, insertion 2.333 to 2.411 ns, mean 2.390, skew 0.078
   pass clock trees: both trees built, clk_axi within 100 ps of clk_core at both corners
   pass revision B budget: 50 in all, limit 1500
   pass loop latencies: LMS error 13 cycles; carrier 14 cycles (at most 16); timing: update in cycle 12
   pass clear paths: of 4508 flops, 106 at output ports and 205 read across clocks, 0 with an asynchronous clear

The SRAM clocks lead their read-data registers by 0.41 to 0.55 ns at the
slow corner and 0.16 to 0.24 ns at the fast corner. The revision B counts
are 0 endpoints under 20 ps of hold slack and 35 nets between 0.7 and 1.0 ns
at the slow corner, 1 and 1 at the fast corner, on the flow's nominal
extraction; sign-off's slow-corner extraction reads more nets over 0.7 ns.
The clock checks, revision B counts and hold-buffer area use the flow's one
nominal extraction for both corners, not sign-off's corner RC. The
standard-cell area grew from 56.0% of the free core at the floorplan to
64.2%: clock trees, repairs, 603 hold buffers and port buffers.
