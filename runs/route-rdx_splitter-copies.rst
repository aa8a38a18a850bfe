route-rdx_splitter-copies
=========================

The splitter with the distribution copies under each group (commit 2fb34ad, run synth-rdx_splitter-copies) taken
from its floorplan to global route, ``make route LEVEL=rdx_splitter THREADS=8`` in the build folder, with the west
port's two output registers beside their pins (flow/splitter_regions.py, ``place_west_outputs``). Five anchorings of
the band's registers were judged at global placement or global route against the freely placed band, and the global
router's layer cuts were judged on the free band's clock tree in scratch sessions of 4 threads
(``global_route -congestion_iterations 30 -verbose`` on a copy of ``4_cts.odb``). The detailed route, the ECO
rounds and sign-off of the chosen placement are at the end.

Freely placed band
------------------

Floorplan at 50.2% (44,036 cells at synthesis). Placement +11.1 ps (48,394 cells, 54.3%), tree -35.0 ps at SS and
+150.2 ps at FF, hold +4.1 ps at FF (52,991 cells, 58.3%).

Where the registers went, from a scratch script on ``3_2_scan.odb`` (x of each class's registers, 10th / 50th /
90th percentile, um; group k spans x = 99.072 k to 99.072 k + 97.152 um, its link registers under their pins):

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - x (um)
   * - west buffer entries
     - 4,688
     - 100.9 / 176.3 / 411.4
   * - word queue entries, groups 0 / 1 / 2 / 3
     - 1,092 each
     - medians 197.2 / 282.7 / 345.0 / 367.5
   * - distribution copies' data, groups 0 / 1 / 2 / 3
     - 512 each
     - medians 195.2 / 282.9 / 330.6 / 354.9
   * - west buffer pointers, head selects (90), radix coarse index
     - 16, 90, 8
     - medians 406.1, 183.8 (90th 409.3), 403.4

Signal nets across vertical cuts: 1,122 at x = 50 um, 1,079 at 100, 1,256 at 150, 1,340 at 200, 1,395 at 250, 1,344
at 300, 1,068 at 350, 449 at 400. The west buffer takes the west half of the band by its area, so each group's
queue lies 100 to 190 um east of its link registers, and the band's shared control sits at the east end beyond
group 3.

Anchorings tried
----------------

Each from the same netlist, registers placed FIRM by the floorplan hook (``SPLITTER_ANCHORS``), judged by the global
placer's routability estimate (GPL-0041, last three rounds; the free band read 274 to 283) and the cut counts:

.. list-table::
   :header-rows: 1

   * - anchored
     - GPL-0041 overflow
     - busiest cut (nets)
     - further
   * - queues and copies under their groups, middle rows (``queues copies``)
     - 1,101 to 1,159
     - 1,675 at x = 150
     - the hash and radix registers spread east (west port nets across x = 200)
   * - copies under their groups (``copies``)
     - 1,315 to 1,515
     - 1,573 at x = 150
     - 
   * - queues, west buffer slices in the south rows from x = 24 to 394 um, copies in the south rows
       (``queues buffer copies``)
     - 1,228 to 2,544
     - 
     - stopped in global placement
   * - queues and west buffer as above (``queues buffer``)
     - 1,300 to 1,724
     - 
     - stopped in global placement
   * - shared control in the middle (x = 200 um) and each group's queue pointers and link credits under its link
       credit pin (``control``, first form)
     - 
     - 1,316 at x = 250
     - placement -8.3 ps; tree -68.3 ps; global route 28 of overflow after repair and -119.5 ps, the tail pointer of
       group 1 at x = 150 um selecting entries at x = 235 to 291 um (an AND2x6 of 242 ps on the wire)
   * - shared control in the middle only (``control``)
     - 
     - 
     - placement -195.4 ps (group 3's head pointer to link3_data, a D slew of 490 ps), group 0's queue at x = 212
       um; tree -103.5 ps at SS and hold -8.6 ps at FF; stopped

None was kept: the band stays freely placed (flow/levels/rdx_splitter.mk).

Layer cuts
----------

On the free band's tree (scratch, before any repair):

.. list-table::
   :header-rows: 1

   * - M2 / M3 / M4 / M5 / M6
     - overflow
     - WNS before repair (ps)
   * - 0.30 / 0.30 / 0.10 / 0.15 / 0.05 (the committed cuts), 10 rounds in the route stage
     - 800 after repair_design
     - 
   * - the same, 30 rounds
     - still overflowing after 21 rounds (stopped)
     - 
   * - 0.20 / 0.30 / 0 / 0.15 / 0
     - 0 after 6 rounds
     - -40.3
   * - 0.25 / 0.20 / 0.05 / 0.10 / 0 (kept)
     - 0 after 11 rounds; M2 71%, M3 45%, M4 71%, M5 11%, M6 70% used
     - -66.7
   * - 0.30 / 0.20 / 0.05 / 0.10 / 0
     - 0 after 16 rounds
     - -95.7

The kept cuts leave M2 a quarter for pin access and take the rest from the vertical layers, which the band barely
uses; the route stage's first global route takes 30 rounds for the splitter (flow/global_route_splitter.tcl).

Global route of the free band
-----------------------------

With the kept cuts: no overflow after repair (route stage, build folder). Setup -307.2 ps before repair_timing
(link0_data[170], group 0's head word) and -195.4 ps after, from ``radix_coarse[2]_reg`` to
``u_west_buffer.g_head_slice[2].head_select_entry_n[1]_reg``. The launch is the cause: the radix registers' gated
clock reaches the coarse index registers at the east end through one leaf, ``clkbuf_leaf_21_u_hash_stage.radix_clock``,
whose 16 sinks lie from x = 235.6 to 409.4 um (272.4 ps, 50.2 fF), so ``radix_coarse[2]_reg`` is clocked at 886.2
ps against a register mean of about 505 ps. The data path itself is 790 ps, 226 ps of it in wire buffers.

Port registers on the tree (scratch, both corners, placement parasitics): each register against the mean of all
registers, SS / FF: link0 data -4.8 to +1.0 / -5.0 to -0.9 ps, link3 data +28.3 to +34.4 / +9.7 to +13.4 ps,
link3_valid +53.6 / +57.5 ps, link2_valid +36.9 / +41.5 ps, west port data -4.0 to +31.8 / +5.4 to +37.9 ps,
west_ready and west_credit -0.8 / +10.5 ps. The tree stage delays early port leaves only (flow/cts.tcl).

The tree stage's worst setup path (-35.0 ps) is the input ``west_data[467]`` into its port register through three
HB4xp67 hold buffers (411 ps at SS): the register is clocked up to 38 ps after the mean at FF, where the input's
minimum delay counts from the mean.

Detailed route
--------------

The route stage of the free band, to convergence (no iteration cap), in a build folder of its own from the same
tree database (byte for byte that of the build folder, rebuilt there with the committed flow at THREADS=8). The
router's count after each iteration: 55,428, 23,983, 23,407, 7,921, 5,031, 4,184, 3,620, 3,268, 2,919, 2,612, 2,277,
1,841 and 1,319 after the 13th. The first iterations took about 11 minutes each on 8 threads and the later ones 4 to
8. After the 6th, the 3,620 violations were mostly end-of-line keep-outs (636 on M2, 517 on M4, 260 on M3) and
shorts (498 on M2, 309 on M4, 178 on M3). The run was stopped there, with the session; the ECO rounds, the final
stage and sign-off were not run.
