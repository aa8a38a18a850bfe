route-fritzlar_rdx-kept
=======================

The top routed again on the splitter's views from the tree stage of its kept tree (input lead 45 ps, clock wires
held to 100 um; ``make views LEVEL=rdx_splitter VIEW_FROM=4_cts THREADS=4``, register mean 492.6 ps at SS in the
view's first line) and the groups' final views (315.1 ps), with the top's flow as committed in 0beb52a (``make
final LEVEL=fritzlar_rdx PARTITION_VIEWS=keep THREADS=6``). The splitter's views change once it is routed, so these
figures judge the top's flow, not its sign-off.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold (ps)
     - other
   * - tree stage (placement parasitics)
     - -10.8
     - +10.7
     - port skew 30.8 ps at SS (``east_data[177]_reg``), 21.5 ps at FF; partitions within 7.3 ps of the top's
       register mean of 849.4 ps (splitter -5.8, groups -2.7 to +7.3)
   * - global route, after its repairs
     - +7.9
     -
     - no overflow
   * - detailed route (extracted)
     - -155.3
     - -47.5 at SS, -36.4 at FF
     - 0 violations after 6 iterations
   * - first ECO stage, after its second round
     - -64.0
     - +2.2
     - the ECO's own timing, both corners in one session
   * - second ECO stage, after its second round
     - -42.8
     - +2.9
     - 1 pin over its slew or capacitance limit; 0 router violations
   * - final (extracted, one corner a session)
     - -42.8 at SS, +194.3 at FF
     - +5.9 at SS, +2.9 at FF
     -

These figures repeat those of run route-fritzlar_rdx-east (-157.8 ps before the ECO rounds, -39.2 ps after) within
4 ps: the splitter's tree change moved nothing at the top.

Worst path after the ECO rounds: ``u_merge.g_queue[1].u_queue.arbitration_valid_reg`` through the merge chain (three
AO21x2 hops from slice to slice, 90.6, 120.9 and 89.9 ps) and four repeaters to ``east_data[24]_reg``. The launch
clock reaches the merge register at 917.7 ps on the late path (its free branch has four head buffers), the capture
clock reaches the east register at 788.5 ps on the early path, and reconvergence pessimism gives back 51.1 ps: the two
clock paths part after the tenth trunk buffer (``clkbuf_trunk_9``, 341.7 ps on the late path), and the 5% derates act
on the rest of each: 19 buffers after the trunk to the merge register, 8 more trunk buffers, the east gate and
its tree to the east register.

Measured as sign-off measures port skew (each latency midway between early and late), the same registers sit close
to the mean. An ECO step that delays the clock of capturing registers more than 30 ps ahead of the mean, and one
that gives a tap to launching registers more than 30 ps after it, were tried on this database in the first ECO
stage: against a register mean of 861.8 ps at SS the 260 capturing registers of setup misses included none more than
30 ps ahead, and the 4 launching registers none more than 30 ps after. Neither changed anything, so the capture step
was not kept (the launch step is kept for the splitter, flow/eco_clock.tcl). The top's miss is the derate on the
unshared parts of two clock paths of about 900 ps each, not an offset of either from the mean: its cause lies in the
tree's structure, where the top's own registers are delayed by long chains after the trunk to meet the partitions' insertion (the
splitter's 492.6 ps), and the east gate's branch parts from the merge registers' branch a third of the way down.
