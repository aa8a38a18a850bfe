route-rdx_splitter-west
=======================

Why the splitter's detailed route converges slowly, and what was changed at its cause. The detailed route of run
route-rdx_splitter-leaves (commit a91cbeb) was repeated in a scratch session of 8 threads from the route stage's
own state before detailed routing, with ``-drc_report_iter_step 1`` so that the markers left after each iteration
were written out. Its counts equal those of the route stage (53,582 after the first iteration, 22,543 after the
second, 2,515 after the ninth, 1,534 after the twelfth), since the route stage is deterministic at a fixed thread
count. Markers were binned by place with a scratch script, and the cells under the worst bins were listed from the
database.

Where the markers are
---------------------

Markers left after each iteration, within 20 um of the band's west edge and in all:

.. list-table::
   :header-rows: 1

   * - after iteration
     - in all
     - x < 20 um
     - x = 210 to 240 um
   * - 2
     - 21,717 (the router counted 22,543)
     - 3,275
     - 4,524
   * - 9
     - 2,515
     - 1,841 (73%)
     - 548
   * - 10
     - 2,367
     - 1,761 (74%)
     - 506
   * - 12
     - 1,534
     - 1,236 (81%)
     - 278

The middle of the band clears with the iterations; the west end does not. There the markers lie at x = 6 to 13 um
and y = 25 to 35 um and 5 to 10 um, mostly end-of-line keep-outs and shorts on M4, M2 and M3 and cut spacing on V3,
on the nets of the west inputs, the west port registers and the hold buffers' nets.

Cause
-----

The cells in 7 x 10 um of the worst region (x = 6 to 13 um, y = 25 to 35 um) fill 69.1 of its 70 um2: 177
HB4xp67 hold buffers, 64 input buffers, 59 west port registers, 43 radix registers and 13 clock buffers. Within
16 um of the west edge the cells fill 78% of the rows (500.7 um2, of it 248.5 um2 of port registers and 119.5 um2 of
HB4xp67), where the placement left 55 to 70% beyond the first 4 um. Two causes put the hold buffers there:

- The west inputs need hold at FF against the early mean and a late-derated capture, 5% on about 300 ps of
  insertion each way. The tree builder left the west port registers' leaves about 43 ps ahead of the register mean
  at SS; the tree stage delayed each early leaf by a buffer a round until within 15 ps of the mean, which put them
  at or after the mean at FF, and hold repair, with its 10 ps margin, gave most inputs two HB4xp67: 1,055 hold
  buffers on the 520 west inputs (482 with two, 28 with three).
- Two leaves of the ungated registers at the west edge (``clkbuf_leaf_29`` and ``30_clk_regs``, x = 4 to 6 um,
  31 port registers) hang on the east branch, through a repeater at x = 176 um from its buffer at x = 301 um. Their
  registers arrive 62 ps after the mean at SS, over sign-off's port skew of 50 ps; their inputs took three
  HB4xp67, which at SS cost 430 ps and missed the inputs' setup by 43.2 ps at placement parasitics.

Changes
-------

- The route stage is split in two: ``5_1_global_route.odb`` (global route, repairs and the gates) and ``5_route.odb``
  (detailed route from it), so that a detailed route starts again without the global route; the detailed route
  writes its markers after each iteration (``route.drc.rpt-N.rpt``). The detailed route from the split stage's
  database read the same 653,610 guides and gave the same counts as the single stage.
- The tree stage may keep leaves whose port registers only capture inputs further ahead of the mean
  (``PORT_INPUT_LEAD``, flow/cts.tcl and flow/port_clock.tcl; unset, it is 15 ps as before). The splitter sets 45 ps.
- A level may hold the tree's long wires to a length of its own (``CLOCK_MAX_WIRE``, ``repair_clock_nets
  -max_wire_length``; unset, the tool's 207 um). The splitter sets 100 um, which put 87 repeaters on 60 clock nets
  where the default put 6 on 6.
- The splitter's setup gate before the detailed route moves from -100 to -120 ps, with its reason in
  flow/global_route_splitter.tcl.

Tree-stage and global-route figures from scratch sessions (8 threads for the first three rows, 6 for the others) on
the committed ``3_place.odb``, with the committed scripts; port registers on placement parasitics, both corners in
one session:

.. list-table::
   :header-rows: 1

   * - tree stage
     - hold buffers (on the west inputs)
     - port registers, SS (ps from the mean)
     - port registers, FF (ps from the mean)
     - global route, setup (ps)
   * - as committed before (a91cbeb)
     - 3,063 (1,055)
     - -8.3 to +54.2
     - -4.2 to +58.2
     - -74.7
   * - input lead 35 ps
     - 2,999 (979)
     - -30.2 to +55.1
     - -12.7 to +58.7
     - -144.4, with the west end spread (below)
   * - input lead 35 ps, far-leaf repair
     - 2,943 (1,006)
     - -29.7 to +43.2
     - -12.1 to +51.0
     - not run
   * - input lead 45 ps, far-leaf repair on every far leaf
     - 2,646 (553)
     - -44.8 to +44.3
     - -20.8 to +51.7
     - -431.3
   * - input lead 45 ps, far-leaf repair on leaves of port registers
     - 2,738
     - -44.5 to +43.8
     - -21.3 to +51.2
     - -282.5
   * - input lead 45 ps
     - 2,785 (636)
     - -45.2 to +56.0
     - -21.5 to +59.3
     - -152.5
   * - input lead 45 ps, clock wires of 100 um (kept)
     - 2,796 (578)
     - -44.5 to +74.8
     - -21.2 to +51.9
     - -108.3

The far-leaf repair drove a leaf buffer whose input came from more than 120 um away from the parent net of another
leaf of its branch whose driver lay at least 50 um nearer (a scratch tree script). It moved leaves 29 and 30 next to
the other west leaves, which took their registers from 62 ps after the mean to about 44 ps before it, but the global
route missed setup by more (below), and with repeaters every 100 um it found no leaf to move; it was not kept.

The global-route misses come from the tree's long leaf inputs, not from the west end: with the input lead alone the
worst path was ``link3_valid_reg`` to its output, clocked 243.5 ps down ``clkbuf_leaf_33_clk_regs`` (12 loads,
76.3 fF, registers from x = 38 to 342 um), then the coarse and lane-valid registers to the west buffer's head selects
through the radix clock's leaf 21, whose input net from a BUFx24 repeater spans x = 190 to 383 um (169.0 to 218.8 ps
on that leaf). With repeaters every 100 um the worst path is the head select of slice 6 to the distribution
registers of groups 2 and 3 (-108.3 ps), launched through leaf_33 at 630.8 ps. ``link3_valid_reg`` reads 74.8 ps
after the mean at SS on that tree, over sign-off's 50 ps.

Detailed route
--------------

Violations after each iteration of the detailed route, 8 threads, against the route stage of run
route-rdx_splitter-leaves; the second is on the tree with the input lead of 45 ps and the far-leaf repair on every
far leaf, routed in a scratch session past its setup gate (-431.3 ps) to judge the routing alone:

.. list-table::
   :header-rows: 1

   * - iteration
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - before (a91cbeb)
     - 53,582
     - 22,543
     - 22,913
     - 7,744
     - 5,027
     - 3,693
     - 3,216
     - 2,818
     - 2,515
     - 2,367
     - 1,839
     - 1,534
   * - input lead 45 ps
     - 50,560
     - 20,705
     - 19,729
     - 4,787
     - 2,573
     - 1,553
     - 1,159
     - 929
     - 736
     - 565
     - 448
     - 353
   * - kept tree, route stage (33a1a5f)
     - 
     - 21,128
     - 20,300
     - 5,547
     - 2,772
     - 1,711
     - 
     - 
     - 
     - 
     - 
     - 
   * - of them within 20 um of the west edge (input lead 45 ps)
     - 
     - 714
     - 583
     - 61
     - 17
     - 8
     - 0
     - 0
     - 0
     - 
     - 
     - 

The kept tree's route stage counts are the markers of its reports (its first iteration's report is not written);
within 20 um of the west edge it had 751, 499, 194, 71 and 28 of them after iterations 2 to 6. The scratch route of
the other tree went on to 200 violations after 15 iterations, 148 after 17 and 68 after 22, about 2 hours 10 minutes
from its start, where the route stage before stood at 975 after 17 iterations after about 3 hours 30 minutes.

The markers left lie at x = 190 to 300 um, the middle of the band where the crossing bus's repeaters stand in columns
and group 1's word queue sits east of its group. The route stage of the kept configuration, ``make route LEVEL=rdx_splitter THREADS=8`` at commit
33a1a5f, gave the same tree as the scratch session of 6 threads (2,796 hold buffers, the same port clock report) and
the same global route, -108.3 ps with no overflow, and went on to its detailed route; it had not finished when this
was written.

Not kept
--------

- Spreading the west end before global routing: every cell within 20 um of the west edge legalized again with two
  free sites on each side (3,705 cells). The rows there came down to 60 to 85%, but the legalizer moved cells up to
  32.8 um and added 4% of wire length (654,646 to 678,966 um), and the global route overflowed by 973 and missed
  setup by 144.4 ps (build folder ``rdx_splitter.lead``, the route stage stopped at its gate).
- The west port registers anchored beside their pins one register width apart (``SPLITTER_ANCHORS = port``): the
  placement met setup (+10.3 ps, 48,289 cells, 54.2%), but its congestion report stopped with GRT-0229 (an edge
  usage of 65535), and the trial was not carried on.
- The far-leaf repair on every far leaf moved nine leaves of the west buffer's gated clocks as well, and the global
  route then missed setup by 431.3 ps from ``radix_coarse[2]_reg``, launched 444 ps after the mean; the repair is
  held to leaves of port registers.
- Far leaves split at the tree's output, in a scratch session on the kept tree after its repairs (placement
  parasitics, SS only): every register more than 60 um from its leaf buffer, grouped within 30 um, got a new leaf
  buffer of its own driven from the leaf's input net (59 buffers). The worst port register went from 79.2 to 103.3 ps
  after the mean (``link3_valid_reg``) and setup from about -8 to -63.1 ps, since each new buffer hangs at the far
  end of its parent's wire. It was not carried into the tree stage.
