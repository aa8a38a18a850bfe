route-rdx_splitter-stacks
=========================

The splitter's route stage with its supply via stacks thinned in the band's middle, ``make final LEVEL=rdx_splitter
THREADS=8`` from the floorplan (commit 0270786), in the build folder.

Cause
-----

The markers that the detailed router left in run route-rdx_splitter-chunks lay at x = 210 to 270 um, where the
band's crossing is busiest, but the cells there were no denser than elsewhere (52%). Scratch scripts on the global
route's database (``5_1_global_route.odb`` of that run) and on the router's reports gave:

- Signal nets whose pins span a vertical cut: 1,406 at x = 210 um, 1,449 at 230, 1,454 at 270, 1,362 at 300, 1,130
  at 350. Nets with guides across the cut on M2 / M4 / M6: 504 / 754 / 517 at x = 220 um, 566 / 760 / 516 at 270,
  against 836 M4 and about 540 free M6 tracks across the band's 40.128 um.
- The supply grid: M5 strap pairs every 5.4 um, and at each pair a stack of V2, V3 and V4 with M3 and M4 pads and an
  M3 patch down to every rail of its net, so that at each pair an M4 pad (0.104 x 0.024 um) stands on every 0.27
  um of the band's height, one M4 track in 5.6.
- The markers' place against the pairs (x from the nearest pair, VSS strap at 222.72 + 5.4 k um): after the 9th
  iteration 834 of 1,040 lay within 0.5 um of a pair, after the 17th 101 of 193 on a pair itself, and
  after the 18th 628 of 1,152. A pair covers 0.31 um of each 5.4.

So the route was bound at the strap columns: each column takes about a fifth of M4 where M4 is 90% used, and the
crossing nets jog to M2 or M6 beside the stacks, where the vias' cut spacing and the pads' end-of-line rules meet.

Fix
---

``flow/splitter_regions.py`` (``thin_supply_stacks``, the splitter's floorplan hook, after pdngen): between x = 60
and 380 um each strap pair keeps its stacks at every other rail of its net and the next pair at the others, so
each rail is fed every 10.8 um and each column has half the pads: 4,230 of 11,139 stacks removed with their M3
patches. The west end, where the band's worst IR drop lies at the clock port's buffers (run route-rdx_splitter-pins),
and the east end, crossed by fewer than 900 nets, keep every stack.

The first form removed the vias but left pdngen's M3 patch of each stack, which the place stage's grid check
found as 4,230 unconnected VDD and VSS shapes (PSM-0038, then PSM-0069); the patches now go with their stacks, and
the check passes.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - before (run route-rdx_splitter-chunks and earlier)
     - stacks thinned
   * - global placement, routability estimate (GPL-0041, last rounds)
     - 274 to 283
     - 188 to 215
   * - placement
     - 
     - +8.3 ps, 48,309 cells, 54.2%
   * - tree stage, SS / FF
     - 
     - -13.6 ps setup, +12.8 ps hold at SS, -1.9 ps hold at FF, 52,900 cells
   * - global route
     - -9.9 ps, no overflow
     - -64.3 ps, no overflow; radix_coarse[1]_reg, clocked at 672.0 ps at the end of the radix clock's branch, to
       the west buffer's head selects
   * - detailed route, violations after each iteration
     - 51,874, 21,335, 20,512, ... 1,040 after 9, 921 after 10, 193 after 17, 1,152 after 18
     - 42,452, 14,844, 14,385, 2,072, 564, 257, 155, 93, 63, 48, 19, 18, 18, 9, 2, 2, 0 after 17
   * - detailed route, time on 8 threads
     - 2 h 30 min to the 18th iteration, not converged
     - 39 min 30 s
   * - routed, extracted
     - 
     - -157.7 ps setup at SS (TNS -25,660.7 ps), hold -50.1 ps at SS and -72.2 ps at FF, 53,330 cells

The global route's setup floor for the splitter is -100 ps (``flow/global_route_splitter.tcl``): its worst path
starts at a late launching register, which the ECO rounds give a tap nearer the register mean. The routed worst
path runs from ``g_group[0].distribution_select[10]_reg``, clocked at 668.8 ps, through three BUFx2 fanout buffers
of 15 to 24 loads at 164 to 264 ps of slew and a hold buffer on the data pin (175.5 ps) into
``g_group[0].u_word_queue.g_entry[1].word[72]_reg``.

Sign-off's layout checks on the routed band
-------------------------------------------

The routed database taken through the final stage's fill and stream in a scratch folder (``flow/final.tcl`` and
``flow/stream.py`` on ``5_route.odb`` as the ECO's output, no ECO round), then ``signoff run --only
placement,grid,routing,antenna,power,ir,drc,lvs`` on a copy of ``signoff/rdx_splitter.toml`` naming those files:

- placement, grid, routing (6 of 6), LVS (7 of 7), power and DRC (3 of 3; the deck ran on 43 of the die's 215
  windows) pass; antenna is not applicable on this kit. Power 37.1 mW, wire 755,640 um.
- ir fails: 0.69% on VDD (4.83 mV at ``clkbuf_leaf_20_u_hash_stage.radix_clock``, 337.5, 20.25 um) and 0.83% on VSS
  (5.80 mV at ``delaybuf_18_clk``, 226.9, 19.98 um) against 0.6%, where the band with every stack read 0.38% (run
  route-rdx_splitter-pass). 55 pins on VSS and 64 on VDD lie over 0.6%, all about those two spots, in the middle of
  a 10.8 um rail span; each stack there carries the current of twice the rail length through its 3, 2 and 2 cuts
  (17.2, 17.2 and 11.8 ohm a cut in sign-off's table).

The rails' drop had been estimated by hand at about 0.7 mV for 10.8 um (an even 1.7 uA/um); the clock buffers'
rows draw several times that.

Stacks put back by the drop
---------------------------

``flow/supply_stacks.tcl`` (from the splitter's global-route stage, before its repairs): each net's grid is solved
with the placement's power (``analyze_power_grid``, the kit's via resistances), and each pin over a target gets
back the missing stacks on its rail at the nearest strap on each side, a round at a time.

On the routed database of this run (scratch, target 0.40%): the flow's solve read 0.84% on VDD and 0.67% on VSS
(47.7 mW, against sign-off's 37.1 mW from its workload; the spots differ from sign-off's), restored 328 stacks, 10
to 40 in each 20 um of the band, and left 0.43% and 0.41%.

On the tree-stage database, as the stage runs it (scratch global route and detailed route at 6 threads): the solve
read 0.91% on VDD and 1.03% on VSS before any repair, restored 948 of the 4,230 stacks in three rounds and left
0.50% and 0.62% at pins whose neighbouring stacks are all in place. The global route then read -49.1 ps without
overflow (21 registers moved to a nearer clock leaf), and the detailed route 44,819, 15,902 and 14,923 violations
after its first three iterations (42,452, 14,844 and 14,385 without the restored stacks).

That route (scratch, 6 threads) read 2,699, 933, 512, 350, 251, 207, 172, 137, 34, 8, 7, 7, 5, 5, 5, 2, 2, 2 after
the 4th to 21st iterations and 0 after the 22nd (52 min 31 s). Sign-off's layout checks on it, taken through fill
and stream as above: placement, grid, LVS, power (37.1 mW) and DRC (43 of 215 windows) pass; ir passes at 0.58% on
VDD (4.07 mV at 191.1, 12.15 um) and 0.55% on VSS (3.88 mV at 8.7, 37.8 um, the west end, which keeps every stack);
routing fails on one marker that the detailed router had not counted, Corner_Spacing on M3 between net16127 and
net18200 at (36.0, 36.5) um. The drop keeps 0.02% of margin, and the stage's own solve is not calibrated to sign-off's
workload power (its spots and figures differ); the ECO rounds' hold buffers are still to come on top of it.

ECO rounds
----------

On the route with every other stack (not the one with stacks put back), ``make final``:

- Routed incrementally (the first form): the first round tapped 33 of 322 late launching registers, removed 3 clock
  buffers left without loads, buffered 17 nets over their slew or capacitance limit and put 1,440 hold buffers in
  (+1.5% area; the routed hold miss of -72.2 ps at FF comes from the west buffer's entries, clocked at 312 ps at FF,
  into the distribution copies behind their gate at 483 ps); its estimate after repair was -52.2 ps (TNS -1,812.5
  ps). Its detailed route of the 5,395 changed nets read 100,594 violations at the first iteration and 22,276 after
  the sixth, falling by about 500 an iteration; it was stopped.
- Routed whole after each round (``::eco_full_route``, with the band's 30 rounds of global rerouting, commit
  11963e0): the first round's detailed route read 51,547, 20,688, 19,762, 5,622, 3,766, 2,941, 2,487, 2,304, 1,944,
  1,831, 1,483, 1,262, 976 and 816 after its first 14 iterations, slower than the route stage's own (2,072 after 4),
  and was stopped at the session's end. No ECO round of the splitter has finished on the current netlist.
