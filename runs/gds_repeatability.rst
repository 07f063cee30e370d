Repeatable GDS stream
=====================

The release run at b210158 rebuilt route 8 with every timing report and the
netlist identical byte for byte, but its ``final.gds`` differed from route
8's in 2,496 of 67,441,236 bytes. Both files were read with a one-off reader
of GDSII record headers, which was not kept. They hold the same 7,296,318
records at the same offsets, and every differing byte lies in a date field:

.. list-table::
   :header-rows: 1

   * - record
     - records that differ
     - bytes that differ
     - fields
   * - BGNLIB
     - 1 of 1
     - 8
     - day, hour, minute and second of creation and modification
   * - BGNSTR
     - 311 of 311
     - 2,488
     - the same
   * - any other record
     - 0
     - 0
     -

KLayout writes the time of writing as the creation and modification date of
the library and of every structure, so each stream carries the moment it was
written (23:29:55 for route 8, 01:36:43 on the next day for the release run).
The geometry is the same. ``strmcmp`` printed nothing and returned 0, and
KLayout's ``LayoutDiff`` found no difference in 311 cells on 34 layers. Both
comparisons were tried once on a copy of the release GDS with one Metal1
``VDD`` path moved by 5 database units, and both reported it:

.. code-block:: text

   ERROR: Paths differ for layer 8/0 in cell sulawesi_ctr
   Not in b but in a:
     (20165,1001700;1687685,1001700) w=440 bx=0 ex=0 r=false

Fix: the ``stream`` macro of ``flow/flow.mk`` runs ``flow/gds_timestamps.py``
on the file that ``def2stream.py`` wrote. It writes the layout again with
KLayout's ``gds2_write_timestamps`` option off, which sets every date field
to zero, and the script is one of the GDS stage's sources. The file keeps its
size and content, but its structures come in a different order. The rewrite
takes about 2 s.

The release DEF was streamed twice into two build folders with the macro's
commands, once without and once with the rewrite:

.. list-table::
   :header-rows: 1

   * - two streams of release 1.1's ``final.def``
     - bytes that differ
     - MD5 of the two files
   * - without the rewrite, written 8 s apart
     - 624 (BGNLIB 2, BGNSTR 622, seconds only)
     - ``30e88377...``, ``bbfd46ca...``
   * - with the rewrite
     - 0
     - ``64eed21b...`` for both

The new stream against the release GDS gave no difference in ``strmcmp`` or
``LayoutDiff``. The release run's and route 8's GDS, each written again by
the script, also give ``64eed21b...``, so the two older files differ in
their dates alone.

Not run: ``make gds`` and ``make handoff`` as a whole, revision B's stream,
and sign-off's DRC and LVS on a rewritten file. Readers other than KLayout
and ``strmcmp`` were not tried on the zero dates.
