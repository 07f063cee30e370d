The clk_axi source window and hold
==================================

The constraints gave ``clk_axi`` a source latency of -0.100 ns early and
+0.100 ns late, the window within which the chip delivers it against
``clk_core``. OpenSTA applies the early value at one end of a path and the
late one at the other, also when both ends are on ``clk_axi``. With ideal
clocks there is no reconvergence credit, so before the clock tree every hold
check inside ``clk_axi``, and every AXI input, carries 0.2 ns that the silicon
does not have. An AXI input with its minimum delay of 0, at the fast corner
before the clock tree:

.. code-block:: text

   -0.100   -0.100   clock network delay (ideal)
    0.000   -0.100 v input external delay
    0.014   -0.086 v s_axi_wdata[0] (in)
    0.073   -0.013 v input22231/X (sg13g2_buf_1)
    0.003   -0.010 v axi.write_data[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    ...
    0.100    0.100   clock network delay (ideal)
    0.040    0.140   clock uncertainty
    0.000    0.140   clock reconvergence pessimism
   -0.106    0.034   library hold time
            -0.044   slack (VIOLATED)

The same window given instead as inter-clock uncertainty (0.14 ns hold and
0.32 ns setup, between the two clocks only, source latency 0) charges it to
the crossing paths alone. Both forms were timed on the placed database of the record "Placed timing
by unit", with ideal clocks, at the fast and slow corners:

.. list-table:: Hold before the clock tree
   :header-rows: 1

   * - form of the window
     - failing endpoints
     - of them captured by clk_axi
   * - source latency (in the constraints)
     - 231
     - 130
   * - inter-clock uncertainty (trial)
     - 101
     - 0

The constraints kept the source latency at first, as the plan stated it.

After the tree
--------------

On the routed database of route 4 (sign-off's extraction, 0.88 times the
nominal capacitance at the fast corner), the reconvergence credit takes the
0.2 ns back on every path between two ``clk_axi`` registers. A path from
``axi.write_data[12]`` to ``axi.write_data[6]`` at the fast corner:

.. code-block:: text

                         source latency window   inter-clock uncertainty
   clock source latency  -0.100 / +0.100          0.000 / 0.000
   clock uncertainty      0.040                   0.040
   reconvergence credit  -0.301                  -0.101
   slack                  0.168                   0.168

The window stays only on the ``clk_axi`` port paths, where the external clock
gets no credit. Both forms were timed on that database in sessions of one
corner each with clocks propagated, as the flow's implementation timing runs,
at the fast corner for hold and the slow corner for setup. Every endpoint was
compared between the two runs:

.. list-table:: Hold at the fast corner, route 4
   :header-rows: 1

   * - paths
     - endpoints
     - worst, window (ns)
     - worst, uncertainty (ns)
     - change at every endpoint (ns)
   * - ``clk_axi`` register to ``clk_axi`` register
     - 131
     - 0.144
     - 0.144
     - 0
   * - from ``clk_axi`` inputs (``s_axi_``, ``rst_axi_n``, ``scan_in[7]``)
     - 93
     - 0.068
     - 0.268
     - +0.200
   * - to ``clk_axi`` outputs
     - 40
     - 0.088
     - 0.288
     - +0.200
   * - ``clk_core`` to ``clk_axi``
     - 34
     - 0.061
     - 0.061
     - 0
   * - ``clk_axi`` to ``clk_core``
     - 139
     - 0.183
     - 0.183
     - 0
   * - ``clk_core`` to ``clk_core``
     - 13,608
     - 0.043
     - 0.043
     - 0

Setup at the slow corner moves the same way: +0.200 ns on the ``clk_axi``
port paths and nothing elsewhere, WNS -0.678 ns in both. The crossings are
unchanged at both corners because the inter-clock uncertainty replaces the
clocks' own, 0.14 ns for hold and 0.32 ns for setup. The mean register
arrival of ``clk_axi``, which the tree builder balances, is the same in both
forms (2.404 ns at the slow corner).

The constraints now carry the skew as inter-clock uncertainty in both
directions, in both modes. Sign-off's constraint checks give the same items,
word for word, with either form.

.. list-table:: Sign-off, sdc, clocks, constrained and exceptions, route 4 database
   :header-rows: 1

   * - constraints
     - sdc
     - constrained
     - exceptions
     - clocks
   * - source latency window
     - pass, 23 items
     - pass, 19 items
     - pass, 3 items
     - open, the listed clock-pin slew only
   * - inter-clock uncertainty
     - pass, 23 items
     - pass, 19 items
     - pass, 3 items
     - open, the listed clock-pin slew only

The revision B trial raises the inter-clock hold uncertainty to 0.16 ns along
with the clocks' own 60 ps.

The routed database was built with the window, and 53 of its 67 ``clk_axi``
inputs carry a hold buffer on the port net (``hold28758`` on
``s_axi_wstrb[0]``, for one). The flow was run again from global placement
through the clock tree with the new constraints (and the power grid of the
record "Power grid: Metal5 straps over the rows"), on 2 threads where route 4
ran on 8, so its placement is not the same:

.. list-table:: Hold repair of the clock tree stage
   :header-rows: 1

   * - run
     - endpoints repaired
     - hold buffers
     - ``clk_axi`` inputs with a hold buffer
   * - route 4, source latency window
     - 257
     - 257
     - 53 of 67
   * - inter-clock uncertainty
     - 224
     - 236
     - 38 of 67

Not checked: routing, the repair after routing and sign-off on a database
built with the new constraints.
