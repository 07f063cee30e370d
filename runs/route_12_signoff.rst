Route 12 and revb 8
===================

Route 12 lays out the RTL of commit 72c8a5f again with antenna diodes at
the memories (commit 81ac6ea). It is not a release: route 13
(``runs/route_13_signoff.rst``) builds the diode stage as mended after it.

Route 11's GDS (release 1.4) was read with the kit's antenna deck changed to
count a driver or diode only from the metal layer that joins it, and one net broke the technology LEF's cumulative ratio of 200 in both
revisions:

.. code-block:: text

   reslice.symbol_store.memory/A_ADDR[5] (net _037905_): 243 on Metal4, against 200

Sign-off's antenna check, which runs ``check_antennas`` on the routed
database, passed route 11 (signoff/pending, row ``antenna_gds``).

Cause
-----

The gates behind an SRAM pin and the memory's own wiring up to the pin lie
inside the macro. The SRAM's LEF states the pin's gate area and its partial
metal on Metal2 (0.20085 um2 and 13.93 um2 for ``A_ADDR[5]`` of the 256x32
memory, a ratio of about 70 before any routing). A net that climbs from its
driver to Metal5 and comes down to the pin can leave the gate joined to its
Metal4 wire and the macro's metal while Metal4 is etched, with no driver
joined below Metal5, and that is what the changed deck counts. The kit's own
deck counts any driver on the net from the first metal and passes such nets.
``check_antennas`` reported nothing on route 11, so ``repair_antennas`` had
no cause to place a diode there. Any new route can move the fault to another
memory net. Route 11's database was not kept on this machine, so its route
of the net was not read.

Mend
----

``flow/memory_diodes.tcl`` places an ``sg13g2_antennanp`` beside every SRAM
input, just outside the 10 um halo in line with its pin, and beside every
input that an SRAM output drives, before global routing: 1,468 diodes (1,244
SRAM inputs and 224 loads of ``A_DOUT``). A fanout repair that buffers a net
can leave a pin's diode on the other side of the new buffer, so the stage
runs again after the last repair at global route, in each repair round after
routing and in the revision B ECO. There each pin claims the nearest free
diode on its net within 60 um, a pin without one takes the diode beside it
from the other net or a new one, a diode that no pin claims is removed, and
no diode takes a net past the fanout limit of 8, counting diodes as loads.

``make antenna-check-a`` and ``make antenna-check-b`` run the changed deck
(written at run time by ``flow/antenna_deck.sh``) on each revision's GDS and
judge its report with ``flow/check_antennas_gds.py``. ``make signoff`` runs
both. On the bad input of ``flow/antenna_bad_gds.py`` (a 256x32 memory with
a 100 um Metal2 strip on ``A_ADDR[5]``) the check fails:

.. code-block:: text

   strict antenna deck: 24 items, 4 gates over 200 on a metal layer
     FAIL 314.2 on Metal2 at (211.890, 59.170) -
   antenna_gds FAIL: 4 failing, 0 standing up to 220

Trials
------

Antenna trial 1 placed the diodes once, at the start of global routing, on
the release 1.4 flow's clock tree stage. Global route's ``repair_design``
then left 22 SRAM inputs (``A_DIN`` and ``A_BM`` of the deinterleaver banks)
without a diode on their net, and some diodes up to 107 um from any pin
(median 21 um), as read in a short OpenROAD session on its database. Antenna trial 2 (commit 9c411b3) added the second pass at
the end of global routing: 26 placed, 25 removed, every pin with a diode on
its net, but one extra diode took ``fanout27504`` to 9 loads against 8, as OpenROAD counts loads.
Commit 81ac6ea matches pins and diodes nearest pair first, moves a stranded
diode back to its pin's net and keeps every net within the fanout limit. A
second call on the same database changes nothing. Neither trial was
routed to the end: trial 2's detailed routing was stopped when the release
run started.

Route 12
--------

``make signoff RECORD=--record`` started at commit 81ac6ea in a clean
checkout with an empty build folder on eight threads at 21:07. The function
checks passed (lock, design, bench, coverage, mutants). The flow's own lines
up to the second repair round:

.. code-block:: text

   memory diodes: 1468 pins, 1468 placed, 0 moved to their pin's net, 0 removed
   memory diodes: 1468 pins, 2 placed, 23 moved to their pin's net, 3 removed
   memory diodes: 1 pins without a diode, their nets at the fanout limit: deinterleave.bank\[1\].memory.memory/A_BM[59]
   [INFO GRT-0015] Inserted 6 diodes.
   memory diodes: 1468 pins, 4 placed, 2 moved to their pin's net, 4 removed
   cells new 45 resized 1888 moved 0 kept 64971 removed 4
   memory diodes: 1468 pins, 0 placed, 0 moved to their pin's net, 0 removed

The first two lines are global route (its WNS estimate -0.184 ns, route 11
-0.147 ns), the fourth the antenna repair after detailed routing, the others
the first and second repair rounds. After detailed routing the flow's
extraction reads -0.134 ns of setup and after the first round -0.077 ns.
The repair rounds then took about 55 minutes for the first and longer than
route 11's for the second, each with several antenna repairs and detailed
routes of their own.

The antenna repair after detailed routing put ``ANTENNA_10`` on the clock
net of ``clkgatebuf_254``, which already drove eight leaves, so that net now
has 9 loads against the fanout limit of 8:

.. code-block:: text

   clkgatebuf_254/X                          8      9        (VIOLATED)

OpenROAD's ``report_check_types`` counts the diode as a load. Sign-off's
electrical check does not, and passed route 12 with this note:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 441 s
           note: antenna diodes count as capacitance, and not as fanout

The memory diode stage counts diodes as loads, as OpenROAD does, and so left
``A_BM[59]`` without a diode of its own although sign-off would have
accepted one. Counting loads as sign-off does would give that pin its diode;
that change is not made or built.

Before sign-off's note was read, a jumper in place of that diode was tried on a copy of route 12's
detailed-route database: ``ANTENNA_10`` removed, ``repair_antennas
sg13g2_antennanp -iterations 1 -jumper_only``, then ``detailed_route``. The
violation stayed (``check_antennas`` still finds 1 net), so a jumper does
not mend that net. The same holds for ``A_BM[59]``, which the memory diode stage
leaves without a diode of its own because its net is at the limit.

Revision A's sign-off in the same run ended in SIGNOFF PASS (29 passed),
and revision B's ECO on it added and resized no cell:

.. code-block:: text

   SIGNOFF PASS sulawesi_ctr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   cells new 0 resized 0 moved 0 kept 66935 removed 0

.. list-table:: Revision A, sign-off figures, slow corner unless stated
   :header-rows: 1

   * - figure
     - route 11 (release 1.4)
     - route 12
   * - setup WNS
     - +0.057 ns
     - +0.058 ns
   * - hold, fast corner
     - +0.059 ns
     - +0.063 ns
   * - ``clk_core`` skew, mean insertion
     - 0.172 ns, 1.356 ns
     - 0.174 ns, 1.353 ns
   * - clock-pin transition, typical corner
     - 106.8 ps
     - 106.9 ps
   * - power on the workload, typical corner
     - 48.64 mW
     - 48.71 mW
   * - clock / sequential / combinational / macro
     - 7.50 / 18.79 / 15.77 / 6.57 mW
     - 7.51 / 18.80 / 15.83 / 6.58 mW
   * - static IR drop
     - 0.10%
     - 0.09% (1.12 mV)
   * - standard-cell area
     - 842,660 um2
     - 851,008 um2

Route 12's revision A GDS was read with the changed deck (the command of
``make antenna-check-a``, on a copy of the GDS, four threads, 01:13 to
01:37, beside the sign-off run) and judged by
``flow/check_antennas_gds.py``:

.. code-block:: text

   strict antenna deck: 10 items, 2 gates over 200 on a metal layer
     stands 200.0 on Metal3 at (1076.285, 195.525) fanout25084 (sg13g2_buf_1)
     stands 200.0 on Metal3 at (1076.285, 193.800) fanout25084 (sg13g2_buf_1)
   antenna_gds PASS: 0 failing, 2 standing up to 220

No memory gate is over 200, so route 11's fault on the net to
``reslice.symbol_store.memory/A_ADDR[5]`` is gone from revision A's GDS.
The two standing gates are the inputs of one buffer, not a memory's. In the
run itself ``make antenna-check-a`` and ``make antenna-check-b`` gave the
same lines for each revision's GDS, ``antenna_gds PASS: 0 failing, 2
standing up to 220``. The other own checks passed: scan shift (18 passed),
the implementation checks (skew 0.174 ns, mean insertion 1.353 ns, at most
9 clock cells, hold buffers 0.34%, revision B budget 0), the clear paths and
the four-state reset check.

When this record was written, revision B's sign-off had passed 28 checks
and was still running, and ``make release`` had not been run, so route 12
and revb 8 are not a release. Revision A's recorded row is in
``runs/signoff.csv``.
