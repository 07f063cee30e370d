Route 5: the repair after routing as an ECO
===========================================

Route 5 ran the rewritten repair after routing (``flow/route_repair.tcl``
with the procedures of ``flow/eco_route.tcl``) on a copy of Route 4's
database from detailed routing, at 4 threads. The stages before it were not
run again. Timing is the flow's own, on ``extract_corners`` (the kit's
nominal rules, capacitance 1.12 and 0.88), which on Route 4's final database
gives sign-off's figures exactly (-0.678 ns, 16.88 ns).

Why the incremental route failed before
---------------------------------------

Three things stood in the way of the first incremental try, whose log shows
the repair, then ``routing 2463 nets again`` and, 50 minutes later,
``[ERROR GRT-0232] Routing congestion too high``:

- ``detailed_placement`` ran with every cell free and moved cells by up to
  103 um (27,833 um in all), so 2,463 nets had moved pins.
- The global router reroutes only the nets whose pins moved after
  ``global_route -start_incremental``. Started after the edits, it finds
  nothing to do (``rerouting 0 nets``), and the detailed router then works
  from stale guides, or none for new nets.
- In a fresh session on a routed database the global router counts the
  detailed wires of every net as used capacity (Metal2 50,335 of 142,104
  left), and the layer adjustments and routing layers are not stored in the
  database. Tracks and guides are stored and were present.

The round now records every cell and net, sets the routing layers and the
adjustments of the global routing stage and starts the incremental global
route before any edit. After the repair it legalizes with every kept cell
locked, takes up the wires of the nets whose pins changed or moved, ends
the incremental route and runs the detailed router, which routes only those
nets and repairs what they disturb. A DRT-1231 stop (a pin without access)
takes up the wires of the nets it names and runs the router again; it did
not occur here. Antennas are then repaired and routed as in the routing
stage.

Round 1
-------

.. code-block:: text

   cells new 127 resized 92 moved 0 kept 66165 removed 0
   569 nets with changed or moved pins routed again
   [INFO GRT-0009] rerouting 348 nets.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0015] Inserted 12 diodes.
   repair 100 s, routing 1355 s

.. list-table:: Round 1 on Route 4's detailed routes
   :header-rows: 1

   * - figure
     - before
     - Route 4 (whole design routed again)
     - Route 5 round 1
   * - setup WNS, slow corner
     - -0.528 ns
     - -0.678 ns
     - -0.374 ns
   * - setup TNS
     - -9.81 ns
     - -16.88 ns
     - -7.94 ns
   * - hold misses, slow / fast
     - 2 / 8
     - 0 / 0
     - 0 / 0
   * - pins over 1.0 ns transition
     - 53
     - 33 (sign-off)
     - 24
   * - signal nets not touched by the repair whose wires changed
     -
     - 28,781 of 65,175
     - 426 of 65,791
   * - wall time at 4 threads
     -
     -
     - 25 min, 4.5 GB

The 426 nets are neighbours that the detailed router moved while it cleared
the 2,440 violations of its first pass. The transitions left over 1.0 ns
are on nets of buffers that the repair inserted: the repair saw their new
nets without wires, and the legalizer moved some new cells by up to 90 um.

Round 2
-------

The second round (stage ``11_route_repair_2``) read round 1's database,
and so the wires of round 1's new nets. It ran at 2 threads, beside a
sign-off run.

.. code-block:: text

   cells new 7 resized 9 moved 0 kept 66387 removed 0
   37 nets with changed or moved pins routed again
   [INFO GRT-0009] rerouting 16 nets.
   [INFO GRT-0015] Inserted 1 diodes.
   repair 133 s, routing 2642 s

.. list-table:: Both rounds
   :header-rows: 1

   * - figure
     - before
     - round 1
     - round 2
   * - setup WNS, slow corner
     - -0.528 ns
     - -0.374 ns
     - -0.023 ns
   * - setup TNS
     - -9.81 ns
     - -7.94 ns
     - -0.023 ns (1 endpoint)
   * - hold misses, slow / fast
     - 2 / 8
     - 0 / 0
     - 0 / 0
   * - pins over 1.0 ns transition
     - 53
     - 24
     - 7 (worst 1.11 ns)
   * - untouched nets whose wires changed
     -
     - 426 of 65,791
     - 245 of 66,330
   * - wall time
     -
     - 25 min at 4 threads
     - 47 min at 2 threads

The final stage now reads the second round. Each antenna repair costs a
whole detailed route again (pin access over the whole die is 3.5 minutes at
4 threads and 10 at 2), and every round so far needed one.

Not run: the stages after the repair (fill, GDS) and sign-off on these
databases, and the DRT-1231 path, which did not occur.
