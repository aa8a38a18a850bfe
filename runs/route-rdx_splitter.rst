route-rdx_splitter
==================

The splitter band at its committed outline, 427.008 x 36.864 um (50.1% starting utilization), from the floorplan to global routing in four placements, each judged at global routing before any detailed route. Commits 272fcdc to 4af0aa5; 4 threads, the last placement 6.

Each cut below counts the nets whose pins lie on both sides of a vertical line across the band, traced through buffers to the registers they join (a scratch script on the placed database). Overflow is the sum over the global router's congestion report, whose list stops at 10,000 cells. The route stage's layer cuts were M2 0.45, M3 0.30, M4 0.10 and M5-M6 0.15 in the first placement, and M2 0.30, M3 0.30, M4 0.10, M5 0.15, M6 0.05 (flow/global_route_splitter.tcl) in the others.

.. list-table::
   :header-rows: 1

   * - placement
     - busiest cut
     - hold buffers after the tree
     - setup after the tree (ps)
     - global-route overflow
   * - free, routability-driven, link registers fenced, chains by place
     - 1,340 at x = 300 um
     - 9,350
     - -212.0
     - 15,511; 1,138 with the later cuts
   * - west buffer in bit-sliced columns from x = 60 to 222 um, queues free
     - 1,606 at x = 220 um
     - 920
     - -119.7
     - 72,968
   * - link registers north, queues with their dispatch under their groups, buffer slices south
     - 1,510 at x = 150 um
     - 1,032
     - -54.0
     - 36,502
   * - link and west port registers at their pins, the rest free, routability-driven, chains by clock net
     - 1,364 at x = 250 um
     - 1,669
     - -156.6
     - 620

In the free placement the queues of groups 0 and 1 and their dispatch logic sat 100 to 150 um east of their pins, so their head words ran back west across the distribution bus. The column placement kept the buffer compact but left the hash logic east of it (257 key bits crossed the buffer) and the queues of groups 0 and 1 east of it too. In the three-layer placement the dispatch of each group moved under its queue only once its cells were anchored beside the queue's registers (before that, each group's dispatch sat 150 um east of its queue); its busiest cut carried the distribution bus to the four queues (575 nets), the radix registers' input to the buffer slices east of the cut (about 480) and the link words (96). Its overflow lay at x = 80 to 240 um, inside the anchored columns, whose registers and own cells filled about half of each tile.

Scan chains stitched by place alone hopped between the gated entries of the west buffer at every step, each hop a hold path across two clock gates' skew. Walking one clock net at a time (SCAN_ORDER=clock) took the hold buffers from 9,350 to 920. Entering each clock net at the end of its long side nearest the chain took the chains' length from 81 mm and 40 mm to 12 mm and 22 mm.

The last placement is the committed one: only the link registers are anchored (SPLITTER_ANCHORS empty), global placement is routability-driven, and chains walk one clock net at a time. Placement met timing (-0.5 ps, 54.5% utilization). Global routing left 620 of overflow in 526 cells, all horizontal and mostly at x = 240 to 320 um, where the queues of groups 0 and 1 sit behind the buffer; the route stage stops before detailed routing while any remains. After the tree, setup missed by 156.6 ps at the west buffer's clock-gate enables::

    Startpoint: radix_coarse[4]_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_west_buffer.g_entry[5].u_entry_gate.u_cell
                                -156.6   slack (VIOLATED)

The radix registers sit behind their own clock gate and take the clock at 572 ps, while the entry gates take it at 213 ps, at the root of their trees; the enable's logic (the queues' room, the beat leaving, the buffer's tail) takes 725 ps. Not run: detailed routing, ECO, GDS and sign-off of the committed outline.
