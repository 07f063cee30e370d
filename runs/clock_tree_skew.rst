Clock tree skew
===============

Route 4's ``clk_core`` tree had 0.602 ns of skew among its 4,420 registers
at the slow corner on sign-off's extraction (insertion 2.126 to 2.728 ns),
a gated net with 16 loads against the fanout limit of 8, and register clock
pins up to 167 ps at the typical corner against 150 ps. The tree stage was
run again on a copy of route 4's ``6_detail_place`` database (four threads)
to find what spreads the arrivals and to build the tree to a target. Skew is
measured as sign-off measures it, from the midpoint of the early and late
arrival with one corner loaded and clocks propagated; on route 4's final
database that gives 0.602 ns, sign-off's own figure.

.. list-table:: ``clk_core`` registers at the slow corner, ns
   :header-rows: 1

   * - figure
     - route 4, tree stage
     - route 4, global route
     - route 4, sign-off
     - new tree, global route
   * - earliest / latest / mean
     - 2.290 / 2.728 / 2.555
     - 2.248 / 2.828 / 2.575
     - 2.126 / 2.728 / 2.443
     - 2.035 / 2.378 / 2.166
   * - skew
     - 0.438
     - 0.580
     - 0.602
     - 0.343
   * - spread of the 355 ungated registers
     - 0.354
     - 0.361
     - 0.295
     - 0.192
   * - range of the 79 gated subtrees' means
     - 0.27
     - 0.39
     - 0.42
     - 0.20
   * - widest spread inside one subtree
     - 0.245
     - 0.251
     - 0.271
     - 0.179

Causes
------

* The tree builder treats the 79 clock gates as macro sinks. It builds one
  tree for them in clusters up to 1,609 um across, so their clock inputs
  arrive between 1.0 and 2.6 ns, then builds each gated net alone and
  evens them out with 97 delay buffers. The subtree means stayed 0.27 ns
  apart. The gates' own delay (0.16 to 0.23 ns) varies by only 0.06 to
  0.09 ns.
* The builder leaves some registers on a net between two buffer levels,
  one level early and on a long wire. That alone gave the 0.22 to 0.25 ns
  spread inside the large gated subtrees, and clock-pin transitions of
  218 ps at the slow corner.
* Leaves with registers hundreds of microns apart (923 um on
  ``u_tcm_acs.decision_clock``) gave 172 ps at the slow corner.
* From the tree stage to sign-off, single subtrees moved by -0.17 to
  +0.04 ns. Estimating the clock wires as Metal4 and Metal5 or as Metal3 and
  Metal4 moved every arrival together and left this scatter at 0.05 ns, so
  the clock wire RC is not the cause of the spread.
* Where a gated net's lower levels were shorter than one buffer distance,
  the builder kept no buffers there and the branch root drove all 16 leaf
  buffers (``clkbuf_4_*__f_``). At 100 um buffer spacing the path from the
  west port to the east macros took 11 to 19 buffer levels.

Fix
---

The tree stage (``flow/cts.tcl``) now builds with trunk buffers 200 um
apart from ``sg13g2_buf_4`` to ``sg13g2_buf_16``, splits every clock net
over 8 loads by position, moves registers hung between two levels one level
down, splits leaves that span more than 150 um with copies of their buffer,
and then delays early register groups toward the 90th percentile of the
arrivals, judged on a global route made inside the stage. Three earlier
versions were tried: the trim judged on the placement estimate (0.170 ns at
the tree stage, 0.306 ns at global route), the trim on global routes without
the leaf copies (0.231 ns, but 146 ps at the typical corner), and an extra
buffer level for each long leaf (worse, dropped).

.. list-table::
   :header-rows: 1

   * - figure
     - route 4
     - new tree
   * - skew at global route, slow
     - 0.580 ns
     - 0.343 ns
   * - largest clock-net fanout
     - 16
     - 8
   * - worst register clock-pin transition at global route, slow / typical
     - 286 ps / (sign-off, final: 167 ps)
     - 122 ps / 108 ps
   * - setup after the stage, WNS / TNS
     - 0.000 / 0.000
     - 0.000 / 0.000
   * - setup at global route, WNS / TNS
     - -0.368 / -5.98 ns
     - -0.397 / -3.21 ns
   * - standard-cell area after the stage
     - 884,905 um2
     - 900,746 um2 (+1.8%)
   * - stage run time
     - about 5 min, 8 threads
     - 5 min 48 s, 4 threads

The target of 0.25 ns is not met at global route. The latest registers are
the groups moved one level down (``reslice.midpoint*`` at 2.378 ns), and
the trim can only delay. The next step is to hang such registers on a
nearby leaf of their own subtree that has room, instead of a new level.
These figures were taken with the platform's wire RC; the flow now reads the
fitted values of the record "Correlation with sign-off's parasitics", and
the recorded run gives the figures with them. Not run here: detailed
routing, extraction and sign-off on the new tree.
