route-rdx_splitter-gate
=======================

The splitter from synthesis on its committed outline (427.008 x 36.864 um) after the west buffer's entry-gate change of commit 7130bda, in the main build folder, ``make handoff LEVEL=rdx_splitter THREADS=8``; flow of commits 7130bda and a6d6f55.

The change. In run route-rdx_splitter the tree stage's worst setup path ran from ``radix_coarse[4]_reg`` through the buffer's room check (the need-one and need-two words of the beat in the hash register against the queues' room) into the enable of ``u_west_buffer.g_entry[5].u_entry_gate``, -156.6 ps at SS, and all eight entry gates' enables failed (-18 to -96 ps on the calibrated placement estimate). An entry gate sits near the root of the tree, about 300 ps ahead of the registers it clocks, so its enable has that much less of the cycle. The tail entry is always free, so it may take every valid beat, also one that passes straight through an empty buffer and is never pushed; the enable is now ``radix_valid & tail[entry]``. The splitter's bench, coverage and mutants pass on the change: mutants 29 of 30 and 19 of 20 (``signoff run signoff/rdx_splitter.toml --only lock,design,bench,coverage,mutants``, out build/signoff-fn/rdx_splitter).

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold FF (ps)
     - cells
     - utilization
   * - synthesis
     -
     -
     - 42,240 (41,348 before the change)
     -
   * - floorplan
     - +222.0
     -
     - 42,240
     - 50.4%
   * - place
     - -6.1
     -
     - 45,747
     - 55.1%
   * - clock tree, platform M5 wire values
     - -90.4
     -
     - 48,200
     - 57.7%
   * - clock tree, calibrated wire values
     - -25.1
     - -12.1
     - 48,200
     - 57.7%
   * - global route, after repair
     - -125.2
     -
     -
     -

The flow's placement reports used the platform's M5 values on the clock, while the tree and the repairs use the values matched to extraction (flow/wire_rc.tcl). On this tree the two differed by 65 ps: the M5 values gave ``west_ready_reg`` a 258 ps clock slew at the end of a 140 um leaf wire. The reports now take the calibrated values.

Global routing. The first global route left 319 of overflow (sum of the congestion report's counts, 279 cells; 620 in run route-rdx_splitter). repair_design at global route buffered 316 nets (609 buffers), and setup repair started at -235.0 ps over 2,045 endpoints. The incremental global route after the first of these repairs ran for 55 minutes on one thread without ending (a stack sample showed FastRoute's maze routing inside GlobalRouter::updateDirtyRoutes), and the same happened in the top's ECO; the level scripts now let incremental routing leave congestion (-allow_congestion). The stage then ended at -125.2 ps, below its -50 ps floor. Its worst path, from ``distribution_coarse[3]_reg`` to ``g_group[3].u_word_queue.g_entry[0].word[28]_reg``, goes through three BUFx2 fanout buffers of 24 loads each, at 150 to 208 ps of slew (1,606.6 ps arrival against 1,481 ps required)::

     24   31.1  207.7   84.0 1249.8 ^ fanout13940/Y (BUFx2_ASAP7_75t_L)
     24   29.2  194.2  159.0 1408.8 ^ fanout13939/Y (BUFx2_ASAP7_75t_L)
     24   22.4  150.4  122.7 1531.6 ^ fanout13938/Y (BUFx2_ASAP7_75t_L)
      2    1.9   34.0   74.7 1606.3 ^ _51613_/Y (AO221x1_ASAP7_75t_L)

The route stage now lets the splitter's detailed route run down to -200 ps of setup and up to 1,000 of overflow at global route, so that this first full pass gives the layout and its sign-off figures. Run again so, global route ended at -125.2 ps with 527 of overflow after the repairs (319 before them), and the detailed route started with about 22,800 violations; its second iteration was still at 22,648 when this record was written, so the route, ECO, GDS and sign-off of this run are not recorded.

Mutants after the change: the first survivor drawn, ``g_group[0].u_dispatch.slot_valid[2]`` stuck at 1, is the even-bank word's slot 0 valid bit. Slot 0 holds the first tuple of every tuple word, so only marker words change (00 to 01), and the group's ingress register keeps only bit 1 of slot_valid (rdx_ingress_fifo; a Yosys pass over rdx_group finds no load on ingress_slot_valid[0]). The bench shows no error on it at any case (mutants/runs/6.log).

Second route of the same database (``make handoff LEVEL=rdx_splitter THREADS=8``, flow of a6d6f55 for this stage). Global route gave the same figures (-125.2 ps, 527 of overflow after the repairs). The overflow is all horizontal and lies at x = 200 to 320 um (96, 156 and 261 in the 40 um bins from x = 200), over the head words of the queues of groups 0 to 2. The detailed router's violations by iteration, and the iteration's time on 8 threads::

    iteration   0      1      2     3     4     5     6     7     8    9   10   11   12   13   14
    violations  61474  22833  22637 6445  3502  2403  1920  1434  1154 918 484  339  250  186  139
    minutes     20.3   20.2   17.1  12.9  7.8   6.8   5.9   5.8   5.9  7.5 13.6 14.7 15.5 14.9 14.7

From iteration 10 on, each iteration took about 15 minutes with most threads waiting on the last workers (stack sample), and the count fell by about a quarter an iteration. The run was still in detailed routing at this record, about 4 hours 10 minutes after its start; the detailed route alone of the committed outline takes longer than a working session can hold with the ECO, GDS and sign-off after it.
