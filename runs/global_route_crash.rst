Global route: buffer removal inside the incremental route
=========================================================

Placement trial F took trial E's detailed placement (``runs/placement_loop_core.rst``)
through an intermediate version of the new clock tree and the global-route
stage of commit 546a5fd on four threads. That stage repaired setup with
buffering, then took out the rebuffer chains (``remove_buffers``) inside the
incremental global route. The first run crashed with a segmentation fault after the
design repair, its output not kept; the second was run again with its output
kept and crashed at the chain removal:

.. code-block:: text

   removing 58 chained rebuffers
   Signal 11 received
    2# grt::GlobalRouter::removeNet(odb::dbNet*)
    3# odb::dbNet::destroy(odb::dbNet*)
    4# odb::dbNet::mergeNet(odb::dbNet*)
    5# rsz::UnbufferMove::removeBuffer(sta::Instance*)

Trial E had removed 58 chained rebuffers in the same place without a crash,
so the crash depends on which nets are merged away; a net that the repair
created inside the window is not yet held by the router. Since then no
buffer is removed inside an incremental global route (commit 6b7a1c6).
Route 6 later found two more limits of the same kind: removing the chains at
the start of a repair round after routing stopped with GRT-0703, and
rebuffering in the second round stopped with RSZ-0074
(``runs/route_6_signoff.rst``). Before the crash the repair read -0.373 ns
and 25.8 ns of TNS on 393 endpoints; no database of the stage was written.
