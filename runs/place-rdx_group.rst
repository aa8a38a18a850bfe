place-rdx_group
===============

``make place LEVEL=rdx_group``: floorplan of 97.152 x 201.792 um at 52.9%, global placement, scan swap and stitching into two chains, repair and legal placement, with 8 threads. Commit bec660a.

The first placement (before commit d0aafbb) missed by 142 ps::

    Startpoint: issue_fine[2]_reg
    Endpoint: u_state.base[215]_reg
                                -142.1   slack (VIOLATED)

The path selected one of 64 partitions' 24-bit tuple bases, added the slots in use and fanned out to all 64 entries, with Yosys's ripple-carry adders. Two changes followed. Synthesis maps adders to parallel-prefix carries (Yosys's Kogge-Stone choice map), and the group's partition state and status count were restructured so that the base sum is written one edge after the line-read update, and the 24-bit status count is added as two halves of 12 bits with a registered carry.

.. list-table::
   :header-rows: 1

   * - figure
     - first
     - this run
   * - WNS (ps)
     - -142.1
     - +11.8
   * - TNS (ps)
     - -162,761
     - 0
   * - cells placed
     - 20,371
     - 22,977
   * - utilization (cells, taps and macros over the core)
     - 53.1%
     - 53.1%

The bank read path (design review R6) was measured on this run's database in a separate OpenSTA session::

    gen_bank[2].u_ram.u_macro/rd_out[21] (fakeram_256x128)   239.8 ps
    egress_data[21]_reg                                   arrival 510.7 ps
                                                            427.2   slack (MET)

Hold at SS with an ideal clock is +17.3 ps. The global-route estimate lists 2 overflowing cells. tests/floorplan passes 19 items on this level's scan database (banks R180 and MX with rd_out at the north end, bank channels of 14.06 um, pins on their edges, chains of 2,430 and 2,429 flip-flops).

Not checked in this run: the FF corner, the clock tree, routing, IR drop.

.. image:: rdx_group.png
