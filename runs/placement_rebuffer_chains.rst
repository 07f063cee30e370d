Placement: rebuffer chains from setup repair
============================================

The first placement of the full design (flat synthesis at 6 taps, core
1,665.60 x 1,115.10 um at 56.0% standard-cell utilization) ended at a WNS of
-3.750 ns and a TNS of -1,000.0 ns at the slow corner, after ``repair_design``
and ``repair_timing -setup``. The worst path, from the constellation size
register into the slicer, held a chain of 41 ``sg13g2_buf_1`` cells in series, about 5 ns:

.. code-block:: text

     1    0.007    0.064    0.185    1.588 ^ rebuffer49654/X (sg13g2_buf_1)
     1    0.007    0.060    0.133    1.721 ^ rebuffer49653/X (sg13g2_buf_1)
     ...
     1    0.002    0.032    0.095    6.250 ^ rebuffer49603/X (sg13g2_buf_1)
                                    10.456   data arrival time
                                    -3.750   slack (VIOLATED)

Of the 1,964 rebuffers that ``repair_timing`` had inserted, 834 sat inside such
chains, each driven by a rebuffer and driving one. They were put on side paths
of critical nets in successive passes, and the side paths then failed
themselves. Leaving out the buffering moves altogether was worse, because the
high-fanout nets of the arithmetic need them.

Fix: after ``repair_timing``, the detailed placement stage removes every
rebuffer that lies inside a chain (the first and last of each stay), legalizes,
and runs ``repair_timing`` again with sizing, pin swapping and cloning only.
The list handed to ``remove_buffers`` is checked to be non-empty, since an
empty list removes every buffer.

.. list-table:: Slow corner, placement parasitics
   :header-rows: 1

   * - step
     - WNS ns
     - TNS ns
     - failing endpoints
   * - after ``repair_design``
     - -7.468
     - -2,586.6
     - 990
   * - ``repair_timing``, sizing only, no buffering
     - -5.093
     - -888.2
     - not counted
   * - ``repair_timing``, all moves
     - -3.750
     - -1,000.0
     - 702
   * - chains removed, legalized
     - -3.490
     - -727.1
     - 683
   * - sizing pass after that (kept)
     - -3.023
     - -499.0
     - not counted

The remaining misses were the logic itself, and the record "Placed timing by
unit" follows them by unit.
