route-rdx_splitter-leaves
=========================

The splitter with the distribution copies, freely placed (run route-rdx_splitter-copies), given a repair of its
clock leaves at the start of the route stage (``move_far_registers`` in flow/global_route_splitter.tcl, commits
1e23c79 and a91cbeb). Trials were run on a copy of the committed ``4_cts.odb`` with the route stage's script up to
its setup gate (4 to 6 threads); the route stage itself ran with ``make route LEVEL=rdx_splitter THREADS=8``.

Cause
-----

The route stage's global route missed setup by 195.4 ps, from ``radix_coarse[2]_reg`` to the west buffer's head
selects. The launch came 380 ps late, 272 ps of it on one leaf::

    16   50.2   72.1  272.4  864.1 ^ clkbuf_leaf_21_u_hash_stage.radix_clock/Y (BUFx12_ASAP7_75t_L)
                100.0   22.2  886.2 ^ radix_coarse[2]_reg/CLK (SDFHx4_ASAP7_75t_L)

A scratch listing of the tree's leaves (sinks, span of their x, driver place) showed 236 leaves whose registers
span more than 50 um, up to 304 um (``clknet_leaf_33_clk_regs``, 14 registers from x = 38.0 to 342.2 um). The tree
builder's clusters are kept to 30 um, but where a gated clock's registers lie scattered along the band it leaves a
few outlying registers on a leaf whose others sit elsewhere. Leaf 21 of the radix registers' gated clock held the
coarse index and kind registers at x = 363 to 409 um with ``radix_data[479]_reg`` at 235.6 um and
``radix_fine[12]_reg`` at 326.7 um; leaf 20 held six radix data registers between 141.6 and 258.3 um and
``radix_lane_valid[3]_reg`` at 409.2 um.

Fix
---

Before the global route, a register more than a set distance from its leaf buffer moves to the leaf of the same
branch (leaves under the same clock buffer net, up to the first cell that is not a tree buffer) whose buffer is
nearest, if that buffer is at most half as far and its leaf has fewer than 20 registers. The ECO rounds source the
same file on the routed tree and skip the repair.

.. list-table::
   :header-rows: 1

   * - distance
     - registers moved
     - setup before repair (ps)
     - setup at global route (ps)
     - overflow
   * - none (run route-rdx_splitter-copies)
     - 0
     - -307.2
     - -195.4
     - 0
   * - 30 um
     - 456
     - -273.0
     - -276.2
     - 0
   * - 60 um (kept)
     - 106
     - -185.3
     - -74.7
     - 0

With 30 um the moves loaded some leaves with registers from well outside their cluster, and the worst path became
a word queue register of group 0 at x = 403 um to ``link0_data[170]_reg``, launched through a leaf of 319 ps. The
route stage with the kept setting gave the same figures at 8 threads as the trial at 6: -74.7 ps and no overflow.
The remaining worst path is the same one, now launched 199 ps down leaf 21, whose coarse index registers stay at
the band's east end. The route stage's setup floor is raised from -200 to -100 ps for it.

Port skew
---------

The repair costs port skew. Measured with both corners loaded on placement parasitics (scratch script with the
flow's ``port_clock`` procedures):

.. list-table::
   :header-rows: 1

   * - database
     - register mean, SS (ps)
     - worst port register, SS / FF (ps after the mean)
     - west port data registers, SS (ps after the mean)
   * - tree stage (``4_cts.odb``)
     - 504.9
     - link3_valid_reg +53.6 / +57.5
     - up to +29.9
   * - after the repair (``5_1_global_route.odb``)
     - 506.4
     - link3_valid_reg +75.4 / +78.6
     - up to +61.4

Moving link3_valid_reg to the nearest leaf of the ungated registers that arrives ahead of the mean, and delaying
that leaf's port registers a buffer a round as the tree stage does for early leaves, took it to within 50.2 ps; the
west port data registers had no leaf of their branch within 60 um that arrives ahead of the mean, and the worst
port register was then link0_valid_reg at +62.6 ps. The ungated registers' leaves themselves arrive from 119.4 ps
before to 58.2 ps after the mean. This repair was not kept: the skew is the tree builder's, and its fix belongs in
the tree stage.

A tree built with smaller clusters (``-sink_clustering_size 10 -sink_clustering_max_diameter 20
-distance_between_buffers 60`` in place of 16 and 30 um, a scratch copy of flow/cts.tcl) had a register mean of
442.7 ps at SS against 504.9 ps, and its port registers within 45.9 ps at SS and 35.9 ps at FF at the tree stage.
Its global route, with the leaf repair (83 registers moved), missed setup by 153.9 ps on the same path: the coarse
index registers still sit at the band's east end, here 161.4 ps down their leaf, and the capturing head select
was clocked 30 ps ahead of the mean. It was not kept.

Two more trials were judged at global route in scratch sessions of 6 threads and not kept:

- Placement padding of one site on each side of every cell in the detailed placements of the placement, tree and
  route stages, where only the global placement had it, to ease the router's pin access on M2: placement +4.8 ps at
  54.3%, tree-stage port skew 64.5 ps at SS, and a global route with 273 of overflow and -153.2 ps.
- Useful skew, moving the registers that launch the worst paths after the first global route one level up their
  tree where their leaf took more than 100 ps: it picked three registers on ``clknet_leaf_33_clk_regs`` (two word
  queue head pointers of group 0 and ``link2_valid_reg``), not the coarse index registers, and the following repair
  stopped with EST-0104 on the incremental route's parasitics. It was not judged further.

Detailed route
--------------

The route stage's detailed route (no iteration cap) after the repair, violations after each iteration:

.. list-table::
   :header-rows: 1

   * - iterations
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
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
   * - violations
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
     - 1,301
     - 1,216
     - 1,141
     - 1,071
     - 975
     - 4,764

After 14 iterations (1,216)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0     48      0     43      0      6      0
    EOL                  0     40      0     27      0     26      0      8      0      2
    Metal Spacing        3     30      0     68      0     15      0      2      0      2
    Short                0    150     14     59      2    109      3     21      1      7
    eolKeepOut           0    144      0     97      0    202      0     54      0      9

The iterations took 4 to 12 minutes up to the 12th and 12 to 20 minutes from then on, on under 4 of the run's 8
threads; the 18th ripped up more and rose to 4,764. The route had not finished when this record was written, so the
ECO rounds, the final stage and sign-off of this netlist have not run.

Not run
-------

The leaf repair was not judged ahead of the tree stage's own repairs in a routed run. A trial with the same repair
inside the tree stage, ahead of its port-leaf and hold repairs, gave port skew 76.8 ps at SS and 79.5 ps at FF on
link3_valid_reg, and was not routed.
