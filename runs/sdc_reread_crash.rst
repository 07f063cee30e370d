Reading the constraints again after parasitics
==============================================

The constraints must be read again once the clock tree is built, with
``::clock_tree_built`` set, so that the port budgets count from the mean
clock arrival. Tried on the placed database, after ``estimate_parasitics
-placement``, OpenROAD stopped inside ``environment.sdc``:

.. code-block:: text

   source flow/constraints/environment.sdc
   Signal 11 received
    2# sta::VertexInEdgeIterator::VertexInEdgeIterator(sta::Vertex*, sta::Graph const*)
    3# sta::Sta::delaysInvalidFromFanin(sta::Vertex*)
    4# sta::Sta::delaysInvalidFromFanin(sta::Port const*)

Each command of the file, run alone after the estimate, isolated it:
``set_load 0.020 [get_ports *]`` crashed, while the same load given
separately to ``[all_outputs]`` and to ``[all_inputs]`` did not.

Fix: the load is set in those two commands. With them, ``func.sdc`` and then
``shift.sdc`` were read a second time in one session after the estimate,
with ``::clock_tree_built`` set to 1, and timing was reported without a
fault.

.. list-table::
   :header-rows: 1

   * - load command
     - second read after parasitics
   * - ``set_load 0.020 [get_ports *]``
     - segmentation fault
   * - ``set_load 0.020 [all_outputs]`` and ``[all_inputs]``
     - passes

Not checked: the same sequence after a real clock tree, which the flow does
not build yet.
