route-rdx_splitter-kept
=======================

The route stage of the splitter's kept tree (input lead 45 ps, clock wires held to 100 um), ``make route
LEVEL=rdx_splitter THREADS=8`` at commit 0beb52a, from its global route (-108.3 ps, no overflow, run
route-rdx_splitter-west), and what was found and changed from it. Scratch sessions read the stage's databases with
the stage's environment; they are named as such below.

Detailed route
--------------

Violations after each iteration (``route.drc.rpt-N.rpt``), 8 threads:

.. list-table::
   :header-rows: 1

   * - after iteration
     - 1
     - 2
     - 4
     - 6
     - 10
     - 12
     - 17
     - 20
     - 25
     - 30
     - 35
     - 40
     - 41 to 43
   * - violations
     - 51,713
     - 21,128
     - 5,547
     - 1,711
     - 819
     - 455
     - 97
     - 67
     - 54
     - 24
     - 22
     - 19
     - 8

The 41st iteration ended about 3 hours 20 minutes into the run. The iterations after it took over 30 minutes
each, and the 44th had reached 70% after 36 minutes with 6 violations when the run was stopped, 4 hours 20 minutes
in; no routed database was written. The 8 violations left after iterations 41 to 43 are shorts and spacing on M2,
M3 and M4 between signal wires and the supply's via stacks (VDD and VSS) at x = 222.7 to 223.0, 233.5 to 233.7 and
239.0 to 239.1 um, y = 17.5 to 26.3 um. After the 28th iteration 45 of the 49 lay at x = 220 to 240 um. The area
x = 220 to 245 um, y = 19 to 28 um holds 145.1 um2 of cells in 225 um2 (64%): 90 BUFx6f repeaters of the stage's
repairs, 80 word queue registers, 55 distribution registers, 47 west buffer entry registers and 46 HB4xp67 hold
buffers.

Global route
------------

On the stage's global-route database, setup reads -108.3 ps with global-route parasitics and +30.6 ps with
placement parasitics (scratch). The guides of the worst path's nets show why: the net from ``wire15410`` to
``wire15409``, 51.8 um of half-perimeter, has 233 guides over 319.8 um, 129 of them on M2; the clock net of
``clkbuf_2_3__f_clk_regs``, which feeds the late leaf_33, has 212.0 um of guides for 92.7 um. The reading taken
from this: the global router detours the crossing bus's nets and the clock around the columns of repeaters that the
stage's repairs placed abutting; the trial below supports it.

A scratch global route of the same tree with every repeater (BUFx2 to BUFx12f) kept one site from its neighbours
at each legalization of the stage (``set_placement_padding -left 1 -right 1``; first legalization moved cells up to
22.4 um, 1% more wire) read -9.9 ps with no overflow, worst path ``radix_coarse[2]_reg`` into the west buffer's head
selects. Committed in 4100ab6, with the splitter's setup floor of -120 ps removed, so that its route stage holds
the standard -50 ps gate. The route stage from the committed flow (``make route LEVEL=rdx_splitter THREADS=8`` at
6348787) gave the same global route (-9.9 ps, no overflow), and its detailed route read 51,874 / 21,335 / 20,512 /
5,405 / 3,024 / 2,018 violations after iterations 1 to 6 and 921 after 10 (819 on the tree before); it was still
running when this record was written.

Tree trials, not kept
---------------------

All from the stage's placement, tree stage then global route in scratch sessions:

.. list-table::
   :header-rows: 1

   * - tree
     - port skew at the tree stage, SS (ps)
     - setup at global route (ps)
     - worst path
   * - kept tree (for comparison)
     - 74.8 (``link3_valid_reg``)
     - -108.3
     - head selects launched through leaf_33 at 638.4 ps
   * - 152 registers more than 30 ps after the mean moved to a leaf of their clock within 60 um at the mean
     - 75.1
     - -110.9
     - the same, leaf_33's own registers (536 ps at the tree stage, 634.6 ps at global route)
   * - tree builder's ``-clustering_unbalance_ratio 0.8`` (0.6 by default)
     - 47.5
     - -150.9
     - ``radix_data[38]_reg`` launched at 667.0 ps into the head selects
   * - ``-clustering_unbalance_ratio 0.95``
     - 48.2
     - -329.7
     - ``radix_data[38]_reg`` into the head selects through a net of 535.7 ps

With the default ratio the tree builder splits each domain's registers nearly evenly between branches, so the
ungated registers, most of them at the west end, reach the west end's leaves 29 and 30 through the east branch
(``clkbuf_2_3__f_clk_regs`` at x = 301 um, back west through three repeaters).

ECO clock taps
--------------

``flow/eco_clock.tcl`` (commits baf920f, c561ed5): in the first ECO round a register that launches a setup miss more
than ``::eco_launch_limit`` after the register mean (sign-off's measure, midway between early and late), or a port
register more than ``::eco_port_limit`` after it, gets a clock buffer beside it fed from the net on its own branch,
or on the chain above its domain's tree, whose arrival brings it nearest the mean, with repeaters every 100 um, if
its own inputs keep 10 ps of setup slack and the tap promises at least 60 ps. Tried on the global route's database
with placement parasitics (scratch, port limit 40 ps, launch limit 20 ps on paths under 60 ps of slack):
``radix_lane_valid[3]_reg`` 633.3 to 501.1 ps, ``link3_valid_reg`` 587.1 to 498.9 ps, 9 taps in all; the estimate
read up to 28 ps early, so taps promising less than 60 ps are left out. Not yet run in an ECO stage on a routed
database.

The group, rebuilt on the current flow
--------------------------------------

The tree stage and the ECO scripts changed since the group's sign-off (run signoff-rdx_group-fourth). ``make final
LEVEL=rdx_group THREADS=4`` redid its stages from the tree stage on: its final database came out identical to the
signed-off one (the GDS stage found its inputs unchanged), and every stage report read the same (setup +29.8 ps,
hold +5.3 ps by the ECO's timing).
