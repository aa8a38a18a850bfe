route-rdx_splitter-unpadded
===========================

The splitter's tree built again with the hold trim in a fresh session and without the west padding of run
route-rdx_splitter-trim, through global and detailed route (``make build/rdx_splitter/5_route.odb
LEVEL=rdx_splitter THREADS=8`` on the content of 5466a4c).

Cause
-----

On the padded tree the global route left 23 gcells one horizontal track over at x = 10 to 20 um, and its detailed
route read 5,345 of its markers in the west 20 um after two iterations, against 3,310 on a tree without padding.
The padding spread the west cells into the gcells that the global route had filled.

Fix
---

``WEST_PADDING`` is no longer set for the splitter, and the route stage allows no overflow again. The trim in a
fresh session after the tree stage stays (``HOLD_TRIM``).

Results
-------

The tree stage's hold repair inserted 4,568 hold buffers. The trim found 452 in excess on the hold paths within
210 ps and took out 333, and the repair after it inserted 132 (``hold trim: worst hold 10.0 ps after``), 4,367 in all; the global route's database holds 4,355 cells named as hold buffers, the count in the table below.

.. list-table::
   :header-rows: 1

   * - tree
     - hold buffers
     - in the west 20 um
     - cell area, x = 4 to 12 um (4 um bins)
     - global route
   * - trimmed in its own session (run route-rdx_splitter-trim)
     - 4,462
     - 1,294
     - 90 to 104%
     - -86.1 ps, no overflow
   * - trimmed in a fresh session, west 24 um padded (run route-rdx_splitter-trim)
     - 4,195
     - 843
     - 62 to 91%
     - -39.7 ps, overflow 23
   * - trimmed in a fresh session, no padding (this run)
     - 4,355
     - 1,080
     - 84 to 99%
     - -18.9 ps, no overflow

Tree-stage reports: setup -65.8 ps at SS, hold +11.8 ps at SS and +8.6 ps at FF.

The detailed route (chunks of 32 iterations, ``flow/route_chunks.tcl``) went faster down than on either earlier tree:

.. code-block:: text

   chunk 1: 47495 18246 18089 3808 1867 1272 1048 874 747 578 302 209 158 114 99 96 96 96 42 12 9 9 5 5 5 5 5 3 3 2 2 2
   chunk 2: 4 4 4 3 ... 2

The first chunk took 2 h 47 min from the stage's start. Both chunks ended at 2 violations at the band's west end:

.. code-block:: text

   violation type: Short
       srcs: net:_02752_ net:net19867
       bbox = (10.1470, 30.6540) - (10.1930, 30.6720) on Layer M2
   violation type: Metal Spacing
       srcs: net:net12569 net:VSS
       bbox = (12.2250, 31.3360) - (12.2400, 31.3370) on Layer M3

The third chunk ended at the same 2, and the fourth was stopped. In the short, two HB4xp67 abut (hold19869 at
x = 9.774 um and hold19479 at 10.152 um, row y = 30.51 um): the A pin of hold19479 (net ``_02752_``) and the output
net of hold19869 (``net19867``) meet on M2. A scratch session on the chunk's database gave those two cells a site of
padding, legalized (11 cells moved, none more than 1.4 um), took the wires off the nets of the moved cells and of
``net12569``, and routed again. The router stopped twice on a pin without access point (DRT-1231) elsewhere in the
band and was started again each time by the retry of ``flow/route_retry.tcl``. Its third start read 269 violations
after the first iteration and 171 after the ninth, and was stopped. Why the rerun of 11 cells' nets brought
hundreds of markers, where each chunk restarted on the whole database read about 4, was not traced.

Sign-off's timing checks on the chunk's database, with its 2 markers (scratch, ``signoff run --only timing``):

.. list-table::
   :header-rows: 1

   * - item
     - this tree, before ECO
     - run route-rdx_splitter-holdrc, before ECO
   * - setup, func, SS
     - -149.4 ps, 882 of 27,354 endpoints
     - -166.2 ps, 812
   * - setup, shift, every corner
     - passes (+3,579.0 ps at SS, ``scan_en`` to ``u_hash_stage.u_radix_gate``)
     - not timed in shift
   * - hold, func and shift
     - -46.4 ps at SS (11), -66.4 ps at TT (53), -80.9 ps at FF (377)
     - -36.8, -58.4, -71.2 ps
   * - output setup
     - -8.1 ps at ``scan_out[1]``
     - -33.2 ps
   * - port skew
     - 79.6 ps at SS (311 of 1,620), 60.4 ps at TT (14), FF passes
     - 126.5 ps at SS
   * - clock-pin slew at TT
     - 115.2 ps (148 pins over 60 ps)
     - 105.0 ps (139)
   * - slew
     - 1,144 pins at SS, worst 550.7 ps at ``link1_data[11]_reg/D``
     - 1,100 pins

The worst hold path, ``u_west_buffer.entries[3939]_reg`` into ``g_group[1].distribution_data[279]_reg``, is the same
as on the earlier tree. The port registers that break port skew stand early: ``port_data[266]_reg`` at 522.5 ps
against a mean of 602.1 ps at SS, by its 45 ps input lead and the routed tree's spread.

Not done in this run: the ECO rounds, the final stage, the views and full sign-off. Each ECO round routes the whole
band again from its global route (``::eco_full_route``), which on this tree would take about as long as the first
chunk.
