The clk_axi source window and hold
==================================

The constraints give ``clk_axi`` a source latency of -0.100 ns early and
+0.100 ns late, the window within which the chip delivers it against
``clk_core``. OpenSTA applies the early value at one end of a path and the
late one at the other, also when both ends are on ``clk_axi``, and clock
reconvergence pessimism removal does not cover source latency. Every hold
check inside ``clk_axi``, and every AXI input, therefore carries 0.2 ns that
the silicon does not have. An AXI input with its minimum delay of 0, at the
fast corner before the clock tree:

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

The constraints keep the source latency, as the plan states it. The
difference is about 130 endpoints that hold repair will bring to near zero
slack, all on ``clk_axi``, where revision B's 60 ps will find them again.
Not checked: the counts after the clock tree.
