Static IR drop: two rails without via stacks
============================================

Sign-off's static IR drop read 1.71% in route 4, 1.31% in route 6 and 0.34%
in route 7. The three final databases have the same supply wiring, counted by
layer and via type: per net 166 Metal1 rails, 22 TopMetal1 stripes,
36 Metal5 stripes over the SRAMs, 1,776 Metal4 to Metal5 via arrays and 264
Metal5 to TopMetal1 via arrays, with 2,463 rail stacks on ``VDD`` and 2,467
on ``VSS``. Sign-off's IR scripts of the three runs give the same 242 feed
points on each rail, and route 7's sign-off read the flow's final database
unchanged. The power moved by 6% at most. In all three runs the worst
``VSS`` node lies on one and the same Metal1 rail, and the worst ``VDD`` node
on another.

Cause
-----

The grid generator, pdngen, left out the via stacks of two rails where they
pass the macros. The ``VSS`` rail at y = 370.44 um, 10.2 um above
deinterleaver bank 1, has no stack at the 10 TopMetal1 stripes from x = 941
to 1,621 um and is fed only from its stack at x = 865.4 um, 822 um from its
east end. The ``VDD`` rail at
y = 790.02 um, 10.2 um below survivor banks 0 and 2, has no stack at the 11
stripes from x = 719 to 1,475 um. Every other rail of both nets has a stack
at each stripe that it crosses. Each of the two rails is the first to run the
full width of the core beside its macro group, and its stacks would reach
into the 10 um halo box that the floorplan stage gives each macro. The grid
of ``flow/pdn.tcl`` was built again on route 7's scan database with the
halos set to 9 um, and pdngen then laid exactly the 21 missing stacks, with
every other count of supply shapes unchanged. At 9.9 um it laid one more
stack on each rail. ``check_power_grid`` passes in every run, since both
rails still reach TopMetal1 beyond the macros.

Over the macros only ``ROW_92`` draws current from the ``VSS`` rail and only
``ROW_202`` from the ``VDD`` rail, so the drop follows whatever the placer
put in those rows. East of the last ``VSS`` stack, route 4 had 273 uA,
with ``clkbuf_4_11_0_clk_core_regs`` (``sg13g2_buf_16``, 54 uA),
``clkbuf_4_10_0_clk_core_regs`` (48 uA) and ``delaybuf_34_clk_core``
(40 uA). Route 6 had 233 uA, with ``delaybuf_30_clk_core`` (48 uA) and
``delaybuf_26_clk_core`` (47 uA). Route 7 had 41 uA and no cell above
3.4 uA. Off these two rails the worst node of every run is between 1.2 and
1.8 mV.

The 21 stacks, copied from an existing stack of the same rail, were added to
copies of route 4's and route 7's final databases, and sign-off's own IR
scripts were run again on them. The drop fell to 0.15% and 0.11% on ``VSS``
and to 0.11% and 0.13% on ``VDD``, with the worst nodes away from the
macros.

.. list-table::
   :header-rows: 1

   * - database
     - power
     - feed points a rail
     - ``VSS`` drop
     - ``VSS`` worst node (um)
     - ``VDD`` drop
     - ``VDD`` worst node (um)
   * - route 4
     - 58.1 mW
     - 242
     - 1.71% (20.5 mV)
     - 1677.2, 370.8
     - 0.45% (5.40 mV)
     - 1091.3, 789.5
   * - route 6
     - 61.4 mW
     - 242
     - 1.31% (15.8 mV)
     - 1684.8, 370.7
     - 0.32% (3.79 mV)
     - 1136.7, 789.5
   * - route 7
     - 61.2 mW
     - 242
     - 0.34% (4.08 mV)
     - 1685.6, 370.8
     - 0.26% (3.10 mV)
     - 1044.1, 789.5
   * - route 4, stacks added
     - 58.1 mW
     - 242
     - 0.15% (1.80 mV)
     - 248.6, 234.1
     - 0.11% (1.35 mV)
     - 1667.3, 661.5
   * - route 7, stacks added
     - 61.2 mW
     - 242
     - 0.11% (1.27 mV)
     - 88.3, 370.7
     - 0.13% (1.56 mV)
     - 84.7, 367.2

From the sign-off reports of routes 4, 6 and 7:

.. code-block:: text

   drop/VSS  1.7065 % (at most 3), 20.5 mV at u_tcm_acs.timing_error[16]$_DFF_PN0_ (1677.22, 370.789)
   drop/VSS  1.3143 % (at most 3), 15.8 mV at wire27110 (1684.76, 370.742)
   drop/VSS  0.34 % (at most 3), 4.08 mV at wire27302 (1685.64, 370.817)
   static, with ideal supplies: VSS at the 242 points of power.sources; VDD at the 242 points of power.sources

From the IR tool on route 7's database as signed off, and with the stacks
added:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VSS are connected.
   Worstcase IR drop: 4.08e-03 V
   Percentage drop  : 0.34 %

   Worstcase IR drop: 1.27e-03 V
   Percentage drop  : 0.11 %

Each figure is right for its own database, and route 7's 0.34% is the figure
of the signed-off release. None came near the 3% limit. The spread is a
fault of the grid, however, and a rebuild can read anywhere up to the
route 4 figure or beyond, depending on placement. The fix belongs in
``flow/pdn.tcl``, for example halos of 9 um while pdngen runs, and it has not
been made.

Not checked: a flow run with such a change, its DRC and LVS, and whether a
smaller halo during pdngen changes anything after it. The stacks added for
the IR runs were not checked against the signal routes that now pass those
places. Route 6 was not run again with the stacks. Current density and the
reason for pdngen's exact margin (one stack at 9.9 um) were not looked into.

Fix in the grid script
----------------------

``flow/pdn.tcl`` sets the memory halos to zero before the grids are defined
and puts the 10 um halos back after pdngen. Clearing them only around the
``pdngen`` command changed nothing, because pdngen takes the halos when the
grids are defined. A zero halo and a 9 um halo gave the same grid, shape for
shape. The stage then reads the special wiring of ``VDD`` and ``VSS`` and
stops without writing its database when a Metal1 rail lacks a via of any
level, Metal1 up to TopMetal1, at a TopMetal1 stripe of its net that it
crosses outside the macros.

The stage was run on release 1.1's scan database at four threads. It laid
11 stacks on the ``VDD`` rail at y = 790.02 um (stripes from x = 718.56 to
1,474.56 um) and 10 on the ``VSS`` rail at y = 370.44 um (x = 940.96 to
1,621.36 um), and removed or moved no other supply shape. Every one of the
2,474 ``VDD`` and 2,477 ``VSS`` crossings outside the macros now has a stack,
and ``check_power_grid`` passes on both nets.

.. list-table::
   :header-rows: 1

   * - shapes per net
     - release 1.1 ``VDD``
     - fixed ``VDD``
     - release 1.1 ``VSS``
     - fixed ``VSS``
   * - Metal1 rails
     - 166
     - 166
     - 166
     - 166
   * - TopMetal1 stripes
     - 22
     - 22
     - 22
     - 22
   * - Metal5 stripes over the SRAMs
     - 36
     - 36
     - 36
     - 36
   * - rail stacks (one via of each level and a Metal5 patch)
     - 2,463
     - 2,474
     - 2,467
     - 2,477
   * - Metal4 to Metal5 arrays over the SRAMs
     - 1,776
     - 1,776
     - 1,776
     - 1,776
   * - Metal5 to TopMetal1 arrays over the SRAMs
     - 264
     - 264
     - 264
     - 264

Written as DEF, the new grid database matches release 1.1's outside the
special nets, halos, rows and pins included. Global placement on it at four
threads gave the same location for every instance as release 1.1's global
placement at eight threads, and the same scan chains, and the two DEFs differ
only in the 126 added supply shapes.

With the halo clearing taken out of a copy of the script, the stage stops on
the same scan database and writes no database:

.. code-block:: text

   VDD rail at y = 790.02 um, stripe at x = 1474.56 um: no via above Metal1, Metal2, Metal3, Metal4, Metal5
   ...
   VSS rail at y = 370.44 um, stripe at x = 940.96 um: no via above Metal1, Metal2, Metal3, Metal4, Metal5
   Error: pdn.tcl, 135 21 rail crossings have no full via stack

Not checked: the stages after global placement, DRC and LVS of the new
stacks against the signal routes, and the IR drop of a rebuild.
