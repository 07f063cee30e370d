Route 13 and revb 9: release 1.5
================================

Release 1.5 lays out the RTL of commit 72c8a5f again with an antenna diode
of its own beside every SRAM input and every input that an SRAM output
drives: 1,468 of 1,468 pins. It replaces release 1.4, whose GDS breaks the
technology LEF's cumulative antenna ratio on the net to
``reslice.symbol_store.memory/A_ADDR[5]`` (243 on Metal4 against 200) in
both revisions (``runs/route_12_signoff.rst``).

Mend
----

Route 12 (commit 81ac6ea) left one pin, ``deinterleave.bank[1]`` ``A_BM[59]``,
without a diode of its own. Its diode stage counted a diode as a load against
the fanout limit of 8, found the pin's net at 8 inputs (four ``A_BM`` pins, a
buffer and three diodes) and only logged the pin. Sign-off counts antenna
diodes as capacitance and not as fanout ("antenna diodes count as
capacitance, and not as fanout", its electrical check on route 12). Commit
ec452cb removes the fanout guard from ``flow/memory_diodes.tcl``, so the
stage gives every pin its diode, and adds ``check_memory_diodes``: pins are
matched to diodes on their nets within 60 um by augmenting paths, and a pin
left over ends the stage in an error. On route 12's final databases (both
revisions, read in a short OpenROAD session) the check fails:

.. code-block:: text

   memory diodes: 1 of 1468 pins without a diode of their own within 60.0 um on their net: deinterleave.bank\[1\].memory.memory/A_BM[59]

The mended stage on a copy of route 12's revision A database placed one
diode and the check then passed; a second call changed nothing.

Antenna trial 3, ``make signoff RECORD=--record`` at commit ec452cb in a
clean checkout with an empty build folder on eight threads (06:27), stopped
at global route. After the last diode pass every pin had its diode, but the
legalization that followed moved cells by up to 26.8 um:

.. code-block:: text

   Error: global_route.tcl, 79 memory diodes: 5 of 1468 pins without a diode of their own within 60.0 um on their net: deinterleave.bank\[1\].memory.memory/A_BIST_BM[59] reslice.symbol_store.memory/A_DIN[26] reslice.symbol_store.memory/A_BM[27] reslice.symbol_store.memory/A_BIST_ADDR[0] reslice.symbol_store.memory/A_BIST_ADDR[3]

In a session on that build's clock-tree database, the first diode pass and
its legalization (up to 32.9 um of displacement) left every pin within
60 um, but eleven pins of the symbol store, whose pins sit close together,
between 41 and 47 um from their diodes. Commit 9db395d adds
``settle_memory_diodes``: the diode pass, then the stage's legalization with
every memory diode that the pass did not create held in place, then the
check; a pin out of reach gets another pass, up to three, and then the check
ends the stage in an error. Global route, each repair round and revision B's
ECO use it. In the same session, five diodes at the symbol store moved
100 um away were replaced in the first pass by new ones within reach.

Route 13
--------

``make signoff RECORD=--record`` ran at commit 9db395d in a clean checkout
with an empty build folder on eight threads from 07:40, so every stage from
synthesis on was built. The function checks passed (lock, design, bench,
coverage, mutants). The diode stage's lines, from global route through the
three repair rounds to revision B's ECO:

.. code-block:: text

   memory diodes: 1468 pins, 1468 placed, 0 moved to their pin's net, 0 removed
   memory diodes: 1468 pins, 3 placed, 23 moved to their pin's net, 3 removed
   memory diodes: all 1468 pins have a diode of their own within 60.0 um on their net
   memory diodes: 1468 pins, 0 placed, 1 moved to their pin's net, 0 removed
   cells new 41 resized 1884 moved 0 kept 64978 removed 0
   memory diodes: 1468 pins, 0 placed, 1 moved to their pin's net, 0 removed
   cells new 6 resized 20 moved 0 kept 66905 removed 0
   memory diodes: 1468 pins, 0 placed, 1 moved to their pin's net, 0 removed
   cells new 1 resized 4 moved 0 kept 66932 removed 0
   memory diodes: 1468 pins, 0 placed, 1 moved to their pin's net, 0 removed
   cells new 1 resized 0 moved 0 kept 66937 removed 0

Each stage's check passed after its legalization, the first pass each time,
and again at the finish stage and after revision B's fill. Global route's
setup estimate was -0.184 ns (route 12 the same), and the flow's extraction
of the final database reads no setup or hold miss.

The net of ``deinterleave.bank[1]`` ``A_BM[56]`` to ``A_BM[59]`` has eight
inputs and the diode of ``A_BM[59]``: nine as OpenROAD counts them, eight
as sign-off does. ``repair_design`` therefore finds one fanout violation in
each repair round and in revision B's ECO and puts a buffer in front of the
net, and the diode stage then moves a diode back to the pin's net (the
"1 moved" lines). In revision A's final database the net is driven through
``fanout27504`` (its driver in route 12) and then ``fanout28043``,
``fanout28077`` and ``fanout28081`` in series, one from each repair round,
each ``sg13g2_buf_1`` driving only the next; revision B's ECO adds
``fanout28082``, the one cell it adds. Sign-off's electrical check passes
both revisions with the note "antenna diodes count as capacitance, and not
as fanout"; OpenROAD's ``report_check_types`` lists that net and
``clkgatebuf_254``'s clock net (eight leaves and the router's diode
``ANTENNA_10``) at 9 against 8. The buffers in series add delay on a
byte-mask path and do nothing else; they are left as built.

Revision A's sign-off ended in SIGNOFF PASS:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 322 s
           note: antenna diodes count as capacitance, and not as fanout
   SIGNOFF PASS sulawesi_ctr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Revision A, sign-off figures, slow corner unless stated
   :header-rows: 1

   * - figure
     - route 11 (release 1.4)
     - route 12
     - route 13 (release 1.5)
   * - setup WNS
     - +0.057 ns
     - +0.058 ns
     - +0.060 ns
   * - hold, fast corner
     - +0.059 ns
     - +0.063 ns
     - +0.063 ns
   * - ``clk_core`` skew, mean insertion
     - 0.172 ns, 1.356 ns
     - 0.174 ns, 1.353 ns
     - 0.172 ns, 1.355 ns
   * - clock-pin transition, typical corner
     - 106.8 ps
     - 106.9 ps
     - 107.0 ps
   * - power on the workload, typical corner
     - 48.64 mW
     - 48.71 mW
     - 48.72 mW
   * - clock / sequential / combinational / macro
     - 7.50 / 18.79 / 15.77 / 6.57 mW
     - 7.51 / 18.80 / 15.83 / 6.58 mW
     - 7.51 / 18.80 / 15.82 / 6.58 mW
   * - static IR drop
     - 0.10%
     - 0.09% (1.12 mV)
     - 0.09% (1.07 mV)
   * - standard-cell area
     - 842,660 um2
     - 851,008 um2
     - 851,012 um2

Revision B's ECO on route 13's final database added that one buffer and
resized nothing, and its sign-off ended in SIGNOFF PASS:

.. code-block:: text

   pass largest move: 0.00 um (none), limit 5 um
   pass frozen cells: 0 changes to 5917 flops, memories and clock-tree cells
   pass hold buffers: 176 cells, 2874 um2, 0.34% of 851019 um2 of standard cells, limit 8%
   pass cells added and resized: 1 added, 0 resized, 1 in all, limit 1500; 0 removed
   SIGNOFF PASS sulawesi_ctr_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Revision B: setup +0.060 ns, hold +0.043 ns at the fast corner with 60 ps
of uncertainty (shift +0.043 ns), 48.72 mW, IR drop 0.09%.

Both GDS files were read by ``make antenna-check-a`` and ``make
antenna-check-b`` in the same command:

.. code-block:: text

   strict antenna deck: 8 items, 2 gates over 200 on a metal layer
     stands 200.6 on Metal4 at (222.845, 1032.960) fanout26398 (sg13g2_buf_1)
     stands 200.6 on Metal4 at (222.845, 1034.685) fanout26398 (sg13g2_buf_1)
   antenna_gds PASS: 0 failing, 2 standing up to 220

The same lines came for each revision. No memory gate is over 200. The two
standing gates are the inputs of one buffer, not a memory's. The other own
checks passed: scan shift (18 passed), the implementation checks (skew
0.172 ns from 1.282 to 1.454 ns, mean insertion 1.355 ns, at most 9 clock
cells, hold buffers 0.34%, revision B budget 0, loop latencies as stated), the clear paths and the four-state reset check (10 outputs known). The
command ended at 12:42 with exit status 0. The pin order written from
route 13's final database equals ``runs/pin_order.csv``.

``make release`` then ran on that build (12:42 to 13:15):

.. code-block:: text

   SIGNOFF PASS sulawesi_ctr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sulawesi_ctr_revb: 31 passed; not applicable: rebuilt, levels, faults

Route 13 and revb 9 are release 1.5, commit 9db395d.
