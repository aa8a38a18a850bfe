route-rdx_splitter-pass
=======================

The splitter from synthesis in an empty build folder on a new machine, ``make cts LEVEL=rdx_splitter THREADS=8`` and then ``make final LEVEL=rdx_splitter THREADS=8``, flow of commit 89182d0: the detailed route ends after 11 iterations and the ECO rounds are held (flow/global_route_splitter.tcl), so that the first full pass has the splitter's layout, GDS and sign-off run in one working session.

Synthesis, floorplan, placement and tree came out with the figures of run route-rdx_splitter-gate: 42,240 cells at synthesis, placement -6.1 ps (45,747 cells, 55.1%), tree -25.1 ps at SS and hold +11.3 ps at SS (+1.3 ps with the scan enable free) and -12.1 ps at FF, 48,200 cells. Global route again read -125.2 ps after repair, with 527 of overflow, and the detailed route's first iteration ended at 61,474 violations, as in that run.

Where the band is crowded. A scratch script on the placed database (``3_place.odb``) took the median x of each structure's registers and counted the signal nets whose pins lie on both sides of a vertical cut:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - x, 10th / 50th / 90th percentile (um)
   * - west port
     - 517
     - 1.2 / 4.2 / 36.7
   * - radix (hash output)
     - 551
     - 75.0 / 116.8 / 178.5
   * - west buffer
     - 4,489
     - 92.1 / 146.7 / 216.8
   * - distribution
     - 550
     - 150.9 / 267.2 / 352.7
   * - word queue, groups 0 / 1 / 2 / 3
     - 1,106 each
     - medians 355.9 / 358.8 / 338.2 / 352.8
   * - link registers, groups 0 / 1 / 2 / 3 (anchored under their pins)
     - 273 each
     - medians 47.7 / 146.7 / 245.9 / 344.9

All four word queues sit at the east end, so the head words of groups 0 to 2 run back west to their link registers. Nets across the cuts: 1,241 at x = 60 um, 1,180 at 150, 1,358 at 250, 1,397 at 275, 1,383 at 300, 1,187 at 350; at x = 350 the named head-word nets alone are 123, 86, 67 and 60 for groups 3, 0, 1 and 2. The placement stage's own global route (every layer cut by 0.25) lists 3,749 of overflow in 2,741 cells.

Placements tried beside it, each in its own build folder, judged at placement and not routed:

.. list-table::
   :header-rows: 1

   * - placement
     - setup at placement (ps)
     - overflow at placement
     - result
   * - committed: link registers anchored, the rest free
     - -6.1
     - 3,749
     - kept
   * - each group's queue registers anchored under its group with their own dispatch and read cells beside them (the queue half of ``SPLITTER_ANCHORS=slices``)
     - -726.6, from ``port_data[351]_reg`` through the hash on long repeater chains into ``radix_coarse[4]_reg``
     - 41,278 (the report's list ends at 10,000 cells)
     - rejected
   * - the same with ``-routability_use_grt``
     - 
     - 
     - global placement crashed in the resizer's timing-driven repair (``rsz::RepairDesign::repairNet`` under ``gpl::NesterovPlace::runTimingDriven``), not run again
   * - each group's queue registers in a block of columns at x = 175, 220, 262 and 345 um over all rows but the link rows, density 0.62 (scratch floorplan hook)
     - -124.5, ``u_west_buffer.empty_reg`` to ``distribution_data[259]_reg``
     - 85,200 (the list ends at 10,000 cells)
     - rejected: the cuts rose to 1,755 to 1,913 nets at x = 150 to 350 um, as the buffer and distribution registers spread to x = 414 um around the blocks

Anchoring the queues where their head words would be short lengthens what the placer had kept short: the hash and the buffer spread along the band around the anchored registers. The free placement stays.

Route. Global route as in run route-rdx_splitter-gate: 319 of overflow at the first global route, -235.0 ps over 2,045 endpoints before setup repair, -125.2 ps and 527 of overflow after the repairs. The detailed route ended after its 12 iterations (``-droute_end_iter 11`` counts from 0) at 339 violations, in 71 minutes on 8 threads, against about 139 minutes for the same 12 iterations in run route-rdx_splitter-gate on the earlier machine::

    iteration   0      1      2      3     4     5     6     7     8     9    10   11
    violations  61474  22833  22637  6445  3502  2403  1920  1434  1154  918  484  339
    minutes     11.9   11.5   10.3   7.7   4.0   3.3   2.8   2.8   2.6   3.7  5.1  5.9

The 339: 130 end-of-line keep-outs (Lef58EolKeepOut), 82 shorts, 50 metal spacings, 35 rechecks, 31 end-of-line spacings, 9 cut spacings and 2 cut shorts (``reports/route.drc.rpt``).

On the extraction, with both ECO rounds held, the routed splitter misses setup by 224.4 ps at SS (TNS -230,023 ps) and hold by 14.4 ps at SS and 41.4 ps at FF (flow's corner reports, route_slow and route_fast). The worst setup path is the global route's again, from ``distribution_coarse[3]_reg`` to ``g_group[3].u_word_queue.g_entry[0].word[28]_reg``: the slot select of group 3's dispatch, with about 130 loads, is buffered as a chain of four BUFx2 fanout buffers, 23 and 24 loads each, at 155 to 230 ps of slew::

     24   30.8  138.8   67.7  871.8 ^ fanout15220/Y (BUFx3_ASAP7_75t_L)
     23   25.6  169.3   79.6 1106.3 ^ fanout14098/Y (BUFx2_ASAP7_75t_L)
     24   34.4  230.0   88.5 1301.2 ^ fanout13940/Y (BUFx2_ASAP7_75t_L)
     24   33.7  222.9  184.5 1485.7 ^ fanout13939/Y (BUFx2_ASAP7_75t_L)
     24   23.1  154.7  129.3 1615.0 ^ fanout13938/Y (BUFx2_ASAP7_75t_L)
      2    2.2   37.7   75.9 1690.9 ^ _51613_/Y (AO221x1_ASAP7_75t_L)
                            -224.4   slack (VIOLATED)

Each buffer of the chain drives 23 loads and the next buffer, so the last loads wait for four buffers in series. A balanced tree, or the selects registered per group and duplicated, would take most of it.

The ECO rounds held, ``make handoff LEVEL=rdx_splitter THREADS=8`` wrote the final database, GDS, views and hand-off, and ``signoff run signoff/rdx_splitter.toml -j 8`` (10 minutes) and again with ``--record`` (``-j 4``) gave::

    SIGNOFF FAIL rdx_splitter (not signed off): 20 passed; failed: routing, drc, lvs, slack, clocks, electrical;
    not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The first run also failed record, since runs/signoff.csv had no row for the splitter; the second wrote it.

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - setup, func, SS / TT / FF
     - -224.4 / +66.0 / +134.1 ps; 3,190 of 23,438 endpoints miss at SS; ``west_ready`` output -13.0 ps
   * - hold, func, SS / TT / FF
     - -14.4 / -32.4 / -41.4 ps, worst ``g_group[1].u_word_queue.tail[1]_reg`` to ``g_entry[2].word[270]_reg``; 304 endpoints at FF
   * - slew
     - 881 pins over 320 ps at SS, worst ``radix_data[390]_reg/D`` 506 ps
   * - clock-pin slew at TT
     - 179.9 ps at ``link0_valid_reg/CLK``, 28 of 11,703 pins over 60 ps
   * - port skew
     - 46.7 ps at SS (``link3_data[138]_reg``), passes
   * - routing
     - 4 of 28 items pass; 78 shorts
   * - DRC (sign-off deck)
     - 31 markers: M4.AUX.3 14, M4.S.1 10, M4.S.2 4, M5.S.2 2, V4.S.1-2-3 1; 29,361 stock-deck markers
   * - LVS
     - 48 shorts, among them VDD to signal nets
   * - static IR drop
     - 0.38% (2.63 mV), passes
   * - power
     - 32.6 mW
   * - cells placed, utilization
     - 48,826, 58.5%
   * - wire
     - 721,372 um (M2 132,853, M3 145,979, M4 234,488, M5 58,360, M6 149,692)

Bench, coverage, mutants, equivalence, gate-level simulation, crossings, grid and power pass. The own checks on the final database: tests/floorplan 17 passed, 0 failed (starting utilization 50.4%, 58.5% at the end; SLVT 0.0%); tests/scan, both chains shift through (5,852 and 5,851 cycles, 5,916 and 5,917 bits). The layout picture ``runs/rdx_splitter.png`` is drawn from this run's final database.

A scratch ECO round on the routed database, in a build folder of its own with the rounds not held: the repairs buffered 20 more nets and changed 3,306; the incremental global route took 23 minutes, and the detailed route read 96,117 and then 45,231 violations after its first two iterations, when it was stopped. On this band an ECO that reroutes a few thousand nets costs about as much as the whole route.
