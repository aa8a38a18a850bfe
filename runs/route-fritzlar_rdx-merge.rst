route-fritzlar_rdx-merge
========================

The top's setup miss along the merge chain, and the top built again from its place stage with the scan enable's port
buffer and a lead for the west merge slice (``make build/fritzlar_rdx/6_final.odb LEVEL=fritzlar_rdx THREADS=6
PARTITION_VIEWS=keep`` at 202987d, on the group's final views and the splitter's tree-stage views of run
route-rdx_splitter-leads; a trial at 6 threads, while the splitter routed on 8).

Cause
-----

The final database of run route-fritzlar_rdx-window missed setup by 47.2 ps at SS on 8 endpoints. Scratch sessions
on it, with its extraction at both corners, gave the split of each path into clock and data:

.. list-table::
   :header-rows: 1

   * - endpoint (launch)
     - slack
     - clock (derates, skew)
     - data with ideal clocks
   * - ``east_data[14]`` (``g_queue[0]`` ``arbitration_data[14]``)
     - -47.2 ps
     - -28.2 ps (-41.1, +12.9)
     - -19.0 ps
   * - ``east_data[4]``, ``[41]``, ``[13]`` (``g_queue[0]`` arbitration registers)
     - -4.4 to -0.6 ps
     - -27.5 to -28.8 ps
     - +23.1 to +28.1 ps
   * - ``east_data[52]``, ``[18]``, ``[67]``, ``[97]`` (``g_queue[0]`` ``chain_out_valid_reg``)
     - -18.2 to -4.4 ps
     - +82.0 to +100.0 ps (the ECO's tap)
     - -93.5 to -104.4 ps

The west slice's arbitration registers start the longest run of the chain. The worst one, at (15.3, 266.4) um,
drives the slice's first chain gate 98.4 um east on an unbuffered wire (21.1 of its 22.5 fF, 163.4 ps at a 199 ps
slew), and its path runs 618 um (Manhattan) to ``east_data[14]_reg`` at (437.2, 69.8) um, the last 326 um of it in
363 ps of repeated wire down the east register column. Launch and capture part at the fourth trunk buffer, and the 5%
derates on about 405 and 418 ps of unshared clock take 41 ps. The arbitration registers' own inputs kept 128.5 ps
of setup slack. The ECO's setup repair had read +5.8 ps on its estimate (EST-0027, changed nets timed without wires)
and -47.2 ps after routing.

Trials on that final database, each a clock edit in a scratch session (delay buffers taken out and their pins joined
to the buffer's input net):

.. list-table::
   :header-rows: 1

   * - change
     - setup at SS
     - hold at FF
   * - none
     - -47.2 ps (TNS -106.8 ps)
     - +12.7 ps
   * - three buffers out of the west slice's arbitration branch
     - -18.2 ps (the valid register's paths)
     - +12.7 ps
   * - and two out of ``chain_out_valid_reg``'s tap
     - +3.1 ps (TNS 0)
     - +12.5 ps
   * - three buffers out of every slice's arbitration branch
     - -18.2 ps
     - -20.6 ps, ``g_queue[3]`` ``arbitration_data[384]`` into ``east_data[384]``
   * - the six launching arbitration registers as SDFHx4
     - -18.2 ps (TNS -52.2 ps)
     - +12.7 ps

Fix
---

The tree stage gives the westmost arbitration gate an 80 ps lead on the other branches (``flow/cts_top.tcl``), and
the ECO's launch taps may bring a register to 140 ps ahead of the mean (``flow/levels/fritzlar_rdx.eco.tcl``). The
place stage gives every input that reaches anything but buffers a port buffer, which at the top is ``scan_en``
(``flow/place.tcl``). The route stage propagates the clock before its first estimate (``PROPAGATE_FIRST``, run
route-rdx_splitter-trim).

Results
-------

Tree stage: the west slice's registers at 532.7 ps at SS against 601.6, 604.8 and 587.9 ps for the other three, and
a register mean of 691.1 ps. Global route before ``PROPAGATE_FIRST`` read -26.7 ps, from ``west_data[445]`` into the
splitter against ``east_ready_reg`` as the reference pin at 850.9 ps; with it, +10.1 ps and no overflow.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold, worst of SS and FF
   * - routed before ECO, run route-fritzlar_rdx-window
     - -139.1 ps
     - -33.7 ps at FF
   * - routed before ECO, this run
     - -124.2 ps
     - -33.3 ps
   * - first ECO stage, first pass routed, run route-fritzlar_rdx-window
     - -37.5 ps
     - -28.9 ps
   * - first ECO stage, first pass routed, this run
     - -29.3 ps
     - -23.1 ps
   * - final, run route-fritzlar_rdx-window
     - -47.2 ps
     - +12.7 ps at FF

Routed before ECO the worst path starts at ``g_queue[1].u_queue.arbitration_valid_reg`` and runs through two BUFx2
fanout buffers of 16 and 24 loads (178 and 120 ps slews) and the chain's AO21 gates driving 25 to 41 fF between
slices (a 333 ps slew out of ``g_queue[1]``'s AO21x1). The place and tree stages size these gates on placement
estimates. The first pass found no net over its slew limit before its routing and left 8 pins over after it, as in run
route-fritzlar_rdx-window. There its second pass, which repaired hold, took setup from -37.5 to -47.1 ps.

The first ECO stage's second pass was running at landing, so the final, sign-off's timing checks on it (the port
buffer on ``scan_en`` among them) and the hold paths after the first pass were not read.
