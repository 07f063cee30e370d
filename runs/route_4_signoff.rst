Route 4: the whole sign-off run of the present flow
===================================================

Route 4 is Route 3's database from detailed routing (RTL of commit d17297e)
taken through the repair after routing, fill and GDS again with the flow of
commit 827a4d7, in which the repair reads the extracted wires through SPEF
with the kit's ``IHP_rcx_patterns.rules``. The stages before the repair were
not run again, because their scripts are unchanged. The whole ``signoff run
signoff/sulawesi_ctr.toml --record`` ran on it, and the project's own checks
on the same database. It is the run recorded in ``runs/signoff.csv``.

On the extracted wires the repair found setup at -0.216 ns and 2 and 7 hold
misses at the slow and fast corners. It made 11 clock drivers stronger,
inserted 18 buffers for transitions and 92 hold buffers, and routed the
design again (no router violation, antenna violations repaired). The flow's
timing of the final routes, on its own nominal extraction:

.. code-block:: text

   wns max -0.383
   tns max -3.014
   hold slow: 0 failing endpoints, worst none
   hold fast: 0 failing endpoints, worst none
   u_carrier_nco -> u_lms_error    -0.383    21 endpoints

Sign-off, with its own extraction at maximum RC at the slow corner:

.. code-block:: text

   SIGNOFF OPEN sulawesi_ctr (not signed off): 25 passed; open: slack, clocks,
   electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock was compared from the project's root in a separate run (passed),
since the build ran from a second checkout. Passed: design, bench, coverage
(99.5% of lines, 98.8% of branches), mutants (26 of 30, 20 of 20),
gate-level simulation of both netlists, size, equivalence, the RTL
comparison, structure, crossings, placement, macros, grid, routing, antennas,
power (58.1 mW, 16.4 mW of it in the clock), IR drop (1.71%, 20.5 mV), DRC
(no marker), LVS, corners, parasitics, sdc, constrained, exceptions and the
outline goals. Hold passed at every corner in both modes (worst +43 ps at
the fast corner), and the shift mode met setup by 15.7 ns.

.. list-table:: Misses, against Route 3
   :header-rows: 1

   * - check
     - Route 3
     - Route 4
   * - setup, func, slow corner
     - -0.679 ns, 82 endpoints, 15.43 ns
     - -0.678 ns, 71 endpoints, 16.88 ns
   * - transition over 1.0 ns, slow / typical corner
     - 65 / 10 pins, worst 1.93 ns
     - 33 / 18 pins, worst 2.114 ns
   * - capacitance, slow corner
     - 3 pins
     - 5 pins (survivor bank 2 ``A_DOUT[5]`` 84.22 fF against 64 fF)
   * - clock net fanout
     - 16 against 8
     - 16 against 8
   * - clock-pin transition, typical corner
     - 236.85 ps, 29 pins
     - 166.71 ps, 7 pins

Cause
-----

Reading the wires fixed what the repair could see, but the repair still
works on the routes that it then takes up: the whole design is routed again
after it, and some repaired nets come out longer. The worst setup path now
starts at ``u_carrier_nco.phase_valid``, whose buffer tree into the LMS
rotator contains a ``buf_1`` that the repair inserted and the reroute left
driving 193 fF with a 1.22 ns transition. The worst transitions sit on the
antenna diodes of a 333 fF buffer net. Sign-off's maximum-RC extraction reads
0.3 ns more setup loss than the flow's nominal one on the same routes.

The next step is a repair that keeps the routes it judged: an incremental
global route that does not stop on congestion (the first try ran for 50
minutes, ``runs/route_2_repair.rst``), or a second repair round on the
rerouted database, and a setup margin in that repair for the gap between
the nominal and the maximum-RC extraction. Survivor bank 2's read register
for ``A_DOUT[5]`` is not at its pin, which the placement should enforce.

The project's own checks
------------------------

.. code-block:: text

   pass scan shift: 18 passed; the swapped_links bad input fails chain 3's order
   report utilization: standard cells 64.0% of the core less macros and halos, cells and macros 69.7% of the core
   pass hold buffers: 390 cells, 6369 um2, 0.72% of 889963 um2 of standard cells, limit 8%
   slow clk_core: 4420 registers, insertion 2.062 to 2.658 ns, mean 2.379, skew 0.596
   slow clk_axi: 88 registers, insertion 2.336 to 2.411 ns, mean 2.392, skew 0.075
   fast clk_core: 4420 registers, insertion 0.921 to 1.188 ns, mean 1.052, skew 0.266
   fast clk_axi: 88 registers, insertion 1.046 to 1.085 ns, mean 1.073, skew 0.038
   pass clock trees: both trees built, clk_axi within 100 ps of clk_core at both corners
   pass revision B budget: 19 in all, limit 1500: slow 0 endpoints under 20 ps of hold slack and 14 nets at 0.7 to 1.0 ns (4 over 1.0), fast 0 and 1
   pass loop latencies: LMS error 13 cycles; carrier 14 cycles (at most 16); timing: update in cycle 12
   pass clear paths: of 4508 flops, 106 at output ports and 205 read across clocks, 0 with an asynchronous clear

The SRAM clocks lead their read-data registers by 0.35 to 0.54 ns at the
slow corner and 0.15 to 0.24 ns at the fast corner. These checks use the
flow's one nominal extraction for both corners, not sign-off's corner RC, so
their transition counts read lower than sign-off's.
