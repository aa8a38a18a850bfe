route-rdx_splitter-leads
========================

The splitter's port skew at the tree stage, and its route stage with late port leaves brought forward (``make route
LEVEL=rdx_splitter THREADS=8`` in a second worktree and build folder at 84a1809 and 3f908b6, from an empty build
folder).

Cause
-----

Sign-off read 126.5 ps of port skew at SS on the route of run route-rdx_splitter-holdrc, 781 of 1,620 port
registers over 50 ps. A scratch session on that tree stage's database (the same database as this run's tree stage
input, since the flow repeats exactly), timed on the band's own clock wire values (0.024 kohm/um, 0.256 fF/um), gave
the port registers by group, against a register mean of 606.6 ps at SS:

.. list-table::
   :header-rows: 1

   * - port registers
     - count
     - offset from the mean (ps)
     - over 50 ps
   * - west port (``port_data``), x = 1 to 91 um
     - 511
     - -73.0 to +89.9
     - 498
   * - link 1, x = 100 to 194 um
     - 272
     - +66.1 to +73.3
     - 272
   * - link 2
     - 272
     - +19.3 to +28.0
     - 0
   * - link 0 and link 3
     - 544
     - -15.5 to +9.7
     - 0

The link 1 registers sit behind their link gate, whose clock pin the tree reaches 41 ps after link 2's through a
longer branch; the tree builder balances each gate's domain on its own and left the whole domain late. Three leaves
of the west port registers (``clkbuf_leaf_31_clk_regs``, ``clkbuf_leaf_32_clk_regs`` and ``wire18909``) arrive 61
to 91 ps after the mean at the end of long leaf wires. The tree stage delayed early port leaves only, and it did so on
the group's clock wire values, on which whole leaves of the west port registers within the 45 ps input lead read
72 ps ahead of the mean on the band's values.

Fix
---

The tree stage now balances its port leaves on the level's own clock wire values where it has them, and a leaf
whose port registers average more than ``PORT_LATE_LIMIT`` (30 ps for the splitter) after the mean takes its clock
from a net above its buffer, through a buffer beside that net's driver, repeaters every 100 um and delay buffers
where the tap comes out early; a clock gate whose registers are all port registers on late leaves is moved once, at
its clock pin (``flow/eco_clock.tcl``, ``advance_late``)::

    late port leaf: g_group\[1\].u_link_port.u_link_gate.u_cell at 535.4 ps, its port registers 72.2 ps after the mean, from delaynet_11_clk through 3 buffers for about 478.4 ps
    late port leaf: clkbuf_leaf_32_clk_regs at 632.6 ps, its port registers 62.9 ps after the mean, from clknet_1_1_0_clk_regs through 5 buffers for about 562.7 ps
    late port leaf: clkbuf_leaf_31_clk_regs at 632.6 ps, its port registers 62.4 ps after the mean, from clknet_1_1_0_clk_regs through 5 buffers for about 562.4 ps
    late port leaf: wire18909 at 650.4 ps, its port registers 90.9 ps after the mean, from clknet_1_1_1_clk_regs through 4 buffers for about 562.6 ps
    late port leaf: 20 late leaves, 4 taps

Tree stage and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - tree stage
     - port skew SS / FF (band's values)
     - hold buffers
     - setup SS
     - global route
   * - before (run route-rdx_splitter-holdrc)
     - 90.7 ps / -
     - 4,253
     - -69.3 ps
     - -76.3 ps, no overflow
   * - late leaves, input lead 30 ps
     - 30.1 / 27.7 ps
     - 4,518
     - -88.9 ps
     - -63.6 ps, overflow 29 (one track in 29 cells at x = 6.8 to 9.7 um, among the west inputs' buffers); the stage stops
   * - late leaves, input lead 45 ps (kept)
     - 40.3 / 27.2 ps
     - 4,568
     - -87.7 ps
     - -43.8 ps, no overflow

The lead of 30 ps was taken back after its overflow, although the lead of 45 ps gave 50 more hold buffers, not
fewer: the overflow of one track in the west margin is not shown to come from the lead, and the kept lead is the one
that had routed before. The worst port register at the tree stage with 45 ps is
``g_group[0].u_link_port.credit_returned_reg``, an input-only register 40.3 ps ahead of the mean.

Detailed route
--------------

The detailed route of the kept tree (8 threads, beside the top's ECO rounds on 8 more) read 48,910 / 19,069 /
18,825 / 5,037 / 3,042 / 2,434 / 2,156 / 2,065 violations after iterations 1 to 8 (the route before: 47,302 /
16,889 / 15,858 / 3,162 / 1,230 / 624 / 395 after 1 to 7). It was stopped as not converging. Of the 2,065 markers
after iteration 8, 1,874 lie at x = 0 to 20 um, the band's west end with the west port registers, their input
buffers and their hold buffers (887 end-of-line keep-out, 563 shorts, on M2 to M4); the rest lie at x = 200 to
280 um, the band's busiest crossing.

So the west end, not the band's crossing, now limits the route, as the 30 ps lead's global route showed first. The
tree stage's own hold report (``cts_slow.hold.txt``) times the west inputs from a reference clock at 489.4 ps at
SS, with the register mean at 608.6 ps on the band's values; a scratch session that read the constraints in the tree
stage's order took a reference register at 567.5 ps early arrival, near the mean. Which reference the tree stage's
hold repair used, and how many of the west inputs' hold buffers it accounts for, was not traced in the run; it is the
next work, before the lead or the balance are changed again.

Not run: the ECO rounds, the final stage and sign-off on this tree.
