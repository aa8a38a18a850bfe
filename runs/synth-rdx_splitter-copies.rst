synth-rdx_splitter-copies
=========================

Synthesis of the splitter with a distribution register under each group, the lane selects carried in the west buffer, port registers for ``west_ready`` and ``west_credit`` and an ungated west port register (``make synth LEVEL=rdx_splitter`` in a scratch build folder, then ``signoff run signoff/rdx_splitter.toml --early`` on its netlist), with a floorplan of that netlist by ``flow/floorplan.py``.

.. list-table::
   :header-rows: 1

   * - figure
     - before (route-rdx_splitter-gate)
     - after
   * - cells
     - 42,240
     - 44,036
   * - flip-flops
     - 11,703
     - 13,660
   * - clock gates
     - 32
     - 34
   * - cell area (um2)
     - 6,512.8
     - 7,019.0
   * - band, starting utilization
     - 427.008 x 36.864 um, 50.1%
     - 427.008 x 40.128 um, 50.2% (54.6% at the old height)

The early sign-off passes lock, exceptions, constrained and sdc (29,576 endpoints). ``tests/splitter_trace/run.py`` finds every splitter port equal, cycle by cycle, to the RTL of 6f6ab98 in all 10 bench runs (763 to 5,649 cycles each); it fails with ``--bad 500`` at cycle 500 on ``west_credit``, on a copy without the ``& rst_n`` term of the credit register, and on a copy whose distribution copy loses its write bits' reset, which the bench alone passes. Bench and coverage pass at the splitter (214 of 214 lines, 71 of 71 branches) and the top (551 of 551, 245 of 245); mutants 30 of 30 and 19 of 20 (the survivor is the link register's reset enable, unchanged); tests/latency gives 6 and 4 cycles for every group; tests/fourstate passes. The floorplan check's new port-register item fails on the committed splitter's placement (18 loads on the ``west_ready`` net, ``west_credit`` from a NOR2) and passes on the new floorplan.

Not run: placement, global route and timing of the new netlist, so the head path from the west buffer to the four copies, where the placer puts the copies, the room loop and the port registers' slack and skew are open; gate-level simulation, equivalence and crossings; the top's floorplan at the new die height.
