function-top
============

``make ci`` in a clean clone with an empty HOME, commit 365d126: 12 passed, 0 failed, in about 7 minutes on 15 cores.

``signoff run signoff/fritzlar_rdx.toml --only lock,design,bench,coverage,mutants``::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 10 (all): rtl/rdx_merge_queue.sv:97: u_merge.g_queue[0].u_queue.rst_n stuck at 1
    figures: bench_uniform_tuples_per_kilocycle=3976 bench_skewed_tuples_per_kilocycle=1160
             bench_held_tuples=189 bench_held_beats=100

Coverage is 100% of lines and branches. Mutants: 29 of 30 caught over all modules and 20 of 20 in control logic. The survivor removes the reset of the merge's credit pulse register for one group. During a reset of two cycles or more the register's inputs are already zero, and the engine's reset lasts at least 8 cycles, so no test at the ports can show it. It is listed, not answered.

Own tests of the same run: tests/latency measured 6 cycles of ingress and 4 of egress for each of the four groups (8 passed). tests/param passed all 27 runs (nine cases at 32, 64 and 128 fine partitions, model against RTL). tests/fourstate passed in Icarus with no unknown control output after reset. The early sign-off of the placed group, the synthesized splitter and the synthesized top each passed lock, constrained, exceptions and sdc.

The immediate assertions in ``rdx_merge_queue`` are guarded by the merge's registered reset, so an RTL simulation that starts from random register values can fire them before the reset has acted. Signoff's RTL runs start from zero and netlists carry no assertions, so no check fails on this.

Each own check was seen to fail once on a bad input, on scratch copies that are not kept:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - outcome
   * - tests/latency
     - the probe on the FIFO's read enable in place of its write enable; a probe path that does not exist; a time-out of 3 s
     - ingress 8, 4 passed and 4 failed; build failed; build timed out
   * - tests/param
     - one bit flipped in one expected line; bank address p times 4 plus the line in a copy of the RTL
     - both fail with the differing lane shown; neighbours fails at 32 and 128
   * - tests/fourstate
     - ``east_kind`` forced to X for 2 ns
     - fails
   * - tests/floorplan
     - bank turned R0, FIFO macro moved 40 um north, ``ingress_valid`` on the north edge, one SI pin on ``scan_en`` (``tests/floorplan/bad_input.py``)
     - 4 of 4 fail as expected
   * - make ci-place
     - a misspelled port and unconstrained egress outputs in the SDC; a bank moved and a cell's VDD disconnected
     - STA-0366 and 525 unconstrained endpoints; unfixed macro, overlap, off-track pins and a supply on no net
