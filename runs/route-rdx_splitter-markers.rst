route-rdx_splitter-markers
==========================

The splitter's route stage ended on the unpadded tree of run route-rdx_splitter-unpadded, and its first ECO round
started (``make build/rdx_splitter/5_2_eco.odb LEVEL=rdx_splitter THREADS=8`` on the content of 365488b).

Cause
-----

Three chunks of 32 iterations each had ended at the same 2 markers at the band's west end (run
route-rdx_splitter-unpadded). Under the stage's rule a fourth chunk that brought no gain would fail the stage, which
then leaves no database for the ECO rounds. Those rounds route every net of the band again from a new global route
(``::eco_full_route``), so the route stage's wires serve only the extraction that the first round repairs on.

Trial: mirroring the cells at the markers
-----------------------------------------

A first version of the stage's script mirrored, at a stall, a cell that has a pin of a marker's net at the marker
(``hold19479``, an HB4xp67 abutting ``hold19869`` at the M2 short; R180 for MX, in its own place), destroyed the
wires of the nets at both markers and of the mirrored cell (4 nets), and routed a fourth chunk in a new session on
the saved third chunk. The chunk's ledger key was rewritten for the new scripts by hand, since the first three chunks
had run no retry and the new step came only after them.

- The router stopped twice in its first iteration on a pin without access point, both in group 1's word queue, far
  from the markers (``g_entry[0].word[49]_reg/SE``, then ``g_entry[2].word[256]_reg/D``). The retry of
  ``flow/route_retry.tcl`` destroyed each pin's net and started again.
- Each new attempt began with the markers of the stopped one (8, then 29), so the router keeps them in its own
  state within a session; destroying the database's marker categories between attempts did not change that, and
  that change was taken back.
- The chunk read 67 markers after its first iteration and 29 from the middle of the chunk to its end: 22 different
  ones, mostly around ``net12569`` (the net of the earlier M3 spacing, now with shorts on M4 to M6), the mirrored
  cell's nets and ``net18565`` in group 1.

The chunk was not kept. The second chunk's database, copied to a scratch folder before the third chunk ran (its
markers of iteration 1 read 4, as that chunk's log did), was put back as the saved chunk with a ledger of 2 and 2 under the key of the committed scripts, written by hand:
those scripts run the same first two chunks (``flow/route_retry.tcl`` is as before, and no retry ran in them) and
stop after the second.

Fix
---

- ``flow/route_chunks.tcl``: a level may end its route stage at the first chunk that leaves no fewer markers than
  the chunk before it, with at most ``::route_stall_limit`` markers left (20 for the splitter,
  ``flow/levels/rdx_splitter.route.tcl``). From the saved second chunk the stage ended at once: ``route: 2
  violations left after 2 chunks, no fewer than the chunk before``.
- ``flow/eco.tcl``: one pass a round for the splitter (``::eco_passes 1``), since a full route of the band takes
  three hours and more on 8 threads; the second round starts from the first round's routed database and its
  extraction.
- ``flow/route_markers.tcl``: the mirroring step moved into the ECO round, in the round's own session after its
  route, not in a new session on a saved database: up to 20 markers left after the round's route, 16 iterations at a time, up to
  three times. Its report reader fails on a report whose markers it cannot all read (seen on a garbled report).

Results
-------

Route stage (reports/route_slow and route_fast, extracted): setup -149.4 ps at SS (TNS -30,783.6 ps), +116.1 ps at
FF; hold -46.4 ps at SS and -80.9 ps at FF. These equal the scratch sign-off figures of run
route-rdx_splitter-unpadded on the same database.

First ECO round (one pass), on the route stage's extraction:

- launch clocks: 13 late registers launch setup misses; none got a tap: no tap brings the four
  ``g_group[0].distribution_select`` registers at about 648 ps nearer the mean of 602.1 ps, and the others keep
  their clocks, since their inputs' setup slack (-73.7 to +54.3 ps) does not allow the tap;
- slew: 546 violations, 615 buffers in 526 nets and 224 cells resized; 13 nets over their limit buffered after;
- hold: 786 endpoints, 584 hold buffers, -81.2 ps to +5.0 ps on the round's estimate;
- setup: 834 endpoints, -146.8 ps to -18.9 ps (1 endpoint left, ``link0_data[166]_reg/D``), 445 cells resized (233
  of them to the faster threshold), 15 cloned, 54 pin swaps;
- 3,625 nets changed; every wire of the band destroyed and routed again from a new global route.

The round's detailed route read, by iteration:

.. code-block:: text

   49620 19572 18885 4569 2458 1755 1392 1220 1086 943 493 315 181 142 123 127 118 118 79 44 43 43 19 19 12 12
   12 5 5 5 5 5

The route's first chunk on the same tree had read 96 at its seventeenth iteration and 2 from its thirtieth. The round
was stopped in its 33rd iteration, at 5 violations since its 28th, about 4 h after its start; its database was not
written, so the round starts again from the route stage's database. (This record first gave 29 iterations, from the
log's tail as read at the stop; the full log, read again in the next session, holds 32 finished iterations.)

Where the time goes
-------------------

The router's own times per iteration (DRT-0267) show three phases. Iterations 0 to 3 took 20.9, 21.9, 20.1 and 11.4
min at about 7.5 threads' worth of CPU each (cpu time 2 h 39 min for 20 min 57 s at the first), and iterations 4 to
8 took 3 to 6 min each. From the ninth to the eighteenth, at 943 markers and fewer, each took 7 to 17 min on 1.1 to
2.8 threads' worth (the fifteenth: 19 min 53 s of CPU in 15 min 13 s). From the nineteenth on, at 44 markers and
fewer, each took 5 s to 9 min. The 32 iterations took 3 h 43 min, the first 20 of them 3 h 13 min. In the route stage's first chunk the markers were all within x < 20 um from the fourteenth iteration
on (97 of 99 at the fourteenth, 96 of 96 at the seventeenth, in 20 um bins of its per-iteration reports), so the late
iterations work on the band's west end alone, and more threads would shorten only the early ones.

The west end on the route stage's database (scratch count, cells by their centre in 2 um bins of the 40.1 um band):

.. code-block:: text

   x  2- 4 um:  371 cells, 188 hold buffers, 80% of the area
   x  4- 6 um:  385 cells, 162 hold buffers, 89% of the area
   x  6- 8 um:  387 cells, 149 hold buffers, 90% of the area
   x  8-10 um:  404 cells, 163 hold buffers, 86% of the area
   x 10-12 um:  384 cells, 124 hold buffers, 75% of the area
   x 12-14 um:  405 cells,  86 hold buffers, 72% of the area
   x 20-22 um:  328 cells,   2 hold buffers, 54% of the area
   west edge pin shapes: 520 (M4 297, M6 223)

786 of the band's hold buffers lie in x = 2 to 12 um, where the cells take 75 to 90% of the area, against about 54%
from x = 20 um on.

Stamps: the splitter's tree-stage stamp was rewritten, not rerun, for the change to ``flow/eco_clock.tcl`` at
21f9861, which adds an any-corner limit to ``delay_early``; the tree stage calls only ``advance_late`` from that
file. The group's two ECO stamps were rewritten for 365488b and 21f9861, whose new paths the group takes none of (no
marker left after its ECO routes, two passes a round, no early-port limit).
