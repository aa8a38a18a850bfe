route-fritzlar_rdx-pass
=======================

The top from synthesis in an empty build folder on a new machine, first on the splitter's tree-stage views of run route-rdx_splitter-pass (``make views LEVEL=rdx_splitter VIEW_FROM=4_cts``, then ``make final LEVEL=fritzlar_rdx PARTITION_VIEWS=keep THREADS=4``), and its ECO and sign-off again once the splitter's final views existed; flow of commits 89182d0 to 9e8269b. The group's views and GDS are those of run signoff-rdx_group-fourth, rebuilt on this machine with the same figures.

First build, on the splitter's tree-stage views:

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold (ps)
     - cells
   * - floorplan
     - +78.5
     -
     - 14,267
   * - place
     - -14.0
     -
     - 15,950
   * - clock tree (placement estimates), 4,800 hold buffers
     - -52.2
     - +8.7 SS, +7.9 FF
     - 21,601
   * - global route, after repair (0 overflow)
     - -128.2, ``west_valid`` into the splitter
     -
     -
   * - detailed route (0 violations), extracted
     - -101.4 (TNS -4,095)
     - -53.5 SS, -41.1 FF
     - 22,157
   * - ECO round 1, 6 threads, both passes routing every net again (35 minutes in all)
     - -81.5 after pass 1, -76.1 after pass 2
     - -14.2, then +0.3
     -
   * - ECO round 2
     - -59.7 after pass 1, -67.3 after pass 2
     - +1.1, then +3.5
     -

Round 1 inserted 739 slew buffers in 659 nets and 1,918 hold buffers in its first pass, 169 and 104 in its second; 103 and then 40 pins stayed over their slew or capacitance limit. Round 2 left 5 and then 8. On the routed database the worst setup path was the merge chain into the east register, from ``u_merge.g_queue[1].u_queue.arbitration_valid_reg`` to ``east_data[109]_reg``, through x1 AO21 gates driving 25 to 28 fF of wire between the queue slices at 322 to 357 ps of slew::

     1   27.9  356.5  171.7 1394.3 ^ u_merge.g_queue[1].u_queue.cell7947/Y (AO21x1_ASAP7_75t_L)
     1   24.8  322.4  185.9 1580.3 ^ u_merge.g_queue[2].u_queue.cell7947/Y (AO21x1_ASAP7_75t_L)
     1   26.2  220.3  169.0 1749.2 ^ u_merge.g_queue[3].u_queue.cell7951/Y (AO21x2_ASAP7_75t_R)
                            -101.4   slack (VIOLATED)

GDS. The top's first stream stopped with no layout for ``rdx_group`` and ``rdx_splitter``: the stream read the kit's cell layouts only. It now reads each partition's final GDS into the partition's cell (one GDS for the four groups), and names every LEF by its full path, since the reader took the partitions' LEFs, named from the build folder, as missing (commit 8d1d335).

The first whole sign-off run of this build (``signoff run signoff/fritzlar_rdx.toml -j 10``, 1,126 s to its last check) stopped in every check that reads the final netlist with Yosys: ``Cannot add cell `\eco_slew13597' because a signal with the same name was already created``. The ECO's slew buffers and their nets took the same prefix, and the resizer numbers the two kinds apart, so a buffer and a net came to share a name. They now take prefixes of their own (commit 9e8269b), and both ECO rounds ran again, this time on the splitter's final views. From that first run, on the splitter's final views: routing passed (6 of 6), LVS passed, DRC failed on 8 markers of M4.AUX.3 and M4.S.1 at x = 312 to 317 um, y = 12 to 20 um, inside the splitter's cell (its own markers at 309.3, 14.3 um and nearby); setup -34.2 ps on the merge chain into ``east_data[2]_reg`` and -92.1 ps on ``west_ready`` from the splitter's pin to its port; hold -45.6 ps at FF on ``west_data[393]`` into the splitter (447 endpoints), since the top's ECO had read the splitter's tree-stage views; port skew 88.7 ps at ``east_data[160]_reg`` (117 of 536 port registers over 50 ps); the check levels failed, since neither partition's own run had passed on the GDS that the top read.

Second build of the ECO, on the splitter's final views (``make build/fritzlar_rdx/5_3_eco.odb LEVEL=fritzlar_rdx PARTITION_VIEWS=keep THREADS=8 -o build/fritzlar_rdx/5_route.odb``, then ``make final`` the same way), from the same routed database; the route stage was held as it stood, since its only changed input is the ECO lines of the top's global-route script, which the route stage does not read:

.. list-table::
   :header-rows: 1

   * - ECO pass (flow's figures, both corners)
     - repairs
     - setup (ps)
     - hold (ps)
     - pins over slew limit
   * - round 1, pass 1
     - 739 slew buffers in 659 nets, 17 more by the ECO's own pass, 2,338 hold buffers, setup repair
     - -75.6
     - -17.5
     - 102
   * - round 1, pass 2
     - 167 slew buffers in 155 nets, 169 hold buffers
     - -104.8
     - +1.5
     - 32
   * - round 2, pass 1
     - 
     - -75.6
     - -19.2
     - 15
   * - round 2, pass 2
     - 
     - -66.6
     - -1.0
     - 10

Every detailed route of the ECO ended with 0 violations. The final database then read -73.4 ps at SS (TNS -346.2 ps) and hold +13.9 ps at SS and -1.0 ps at FF, 25,853 cells, 81.8% (flow's final corner reports).

Sign-off, ``signoff run signoff/fritzlar_rdx.toml -j 10 --record`` (20 minutes)::

    SIGNOFF FAIL fritzlar_rdx (not signed off): 22 passed; failed: routing, ir, drc, slack, clocks, electrical,
    levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - setup, func, SS / TT / FF
     - -73.4 / +25.8 / +83.1 ps; at SS ``u_splitter/west_ready`` to the ``west_ready`` port -73.4 ps (4 of 544 outputs), and the merge chain from ``u_merge.g_queue[1].u_queue.arbitration_valid_reg`` into ``east_partition[1]_reg`` -32.8 ps (17 of 15,416 endpoints)
   * - hold, func, SS / TT / FF
     - +13.9 / +6.3 / -1.0 ps; at FF one scan path, ``east_data[34]_reg`` to ``east_data[37]_reg/SI``
   * - port skew
     - 69.6 ps at SS against 50 ps, ``east_data[22]_reg`` at 910.1 ps against a mean of 840.5 ps; 69 of 536 port registers over (80 at TT, 81 at FF)
   * - slew
     - 5 pins over 320 ps at SS, worst ``u_merge.g_queue[0].u_queue.cell6027/A`` 345.5 ps
   * - routing
     - 5 of 6: one M4 spacing between ``u_splitter`` and ``net5313`` at 8.0, 34.5 um
   * - DRC
     - 8 markers, M4.AUX.3 4 and M4.S.1 4, at x = 312 to 317 um, y = 12 to 20 um, inside the splitter's cell; 171,395 stock-deck markers
   * - LVS
     - passes
   * - static IR drop
     - 5.55% on VDD (38.9 mV) and 4.48% on VSS against 2.4%, worst at 221.6, 23.0 um inside ``u_splitter`` (its own run: 0.38%); the cause was not looked into
   * - levels
     - rdx_group passes (its own run passed on the same GDS); rdx_splitter fails, since its own run fails
   * - power
     - 299.4 mW
   * - cells
     - 137,655 logic cells over all levels; the top's own 25,853 placed, 81.8%
   * - wire
     - 410,374 um (M2 70,128, M3 100,733, M4 120,669, M5 43,593, M6 70,476, M7 4,775)

The scan output ``scan_out[11]``, which missed by 66.9 ps at placement in run route-fritzlar_rdx-trunk, has +346.6 ps of output setup here. Bench, coverage, mutants, equivalence, gate-level simulation, crossings, LVS, grid and power pass. The own checks on the final database: tests/floorplan 17 passed, 0 failed (channels at most 11.904 um, 439.104 x 278.784 um, 1.575 to 1); tests/scan, both top chains shift through (chain 11: 3,444 cycles, 3,508 bits). The layout picture ``runs/fritzlar_rdx.png`` is drawn from this final database.

Flat timing, ``python3 tests/flat/run.py --threads 8`` (sta with each level's final netlist and extracted parasitics from its sign-off run, the top linked, each partition's SPEF read with -path for each instance): 28 passed, 8 failed.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - u_splitter flat / own (ps)
     - u_group0 to 3 flat / own (ps)
     - top flat / own (ps)
   * - func, SS, setup
     - -224.4 / -224.4
     - +30.6 / +29.8
     - -61.2 (``west_credit``) / -73.4
   * - func, SS, hold
     - -13.8 / -14.4
     - +20.4 / +20.4
     - -20.0 (``u_merge.g_queue[3].u_queue.entry0[433]_reg``) / +13.9
   * - func, FF, hold
     - -40.7 / -41.4
     - +5.8 / +5.3
     - -5.4 / -1.0
   * - shift, SS, setup / hold
     - passes
     - passes
     - passes
   * - shift, FF, hold
     - -16.5 / -41.4
     - passes
     - -8.8 / -1.0

Flat, the top's merge entries that take the groups' line buses read 34 ps less hold at SS than the top's own run on the groups' views; the groups themselves time within 1 ps of their own runs. The script had never run on a whole design before this run: openroad's link_design stopped on a netlist-only session (ORD-2010, no technology), so it now runs in sta, and its endpoint sets are the registers' data pins under each instance (the hierarchical pin match had found none).

