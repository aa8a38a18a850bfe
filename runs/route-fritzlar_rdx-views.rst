route-fritzlar_rdx-views
========================

The top rebuilt from synthesis on the splitter's tree-stage views, in the main build folder, ``make final LEVEL=fritzlar_rdx PARTITION_VIEWS=keep THREADS=4``; flow of commits af49baa to d9d726c. The group's views are those of run signoff-rdx_group-fourth (rebuilt in this build folder byte for byte, see below); the splitter's were written by ``make views LEVEL=rdx_splitter VIEW_FROM=4_cts`` from its tree database of run route-rdx_splitter-gate, on the tree stage's wire estimates with the tree's insertion delay in their arcs (430.1 ps at SS). The top's earlier builds read the splitter's placement views, whose arcs have an ideal clock, so its tree balanced the splitter against no insertion delay. The abstract (LEF) of the tree-stage views is the same byte for byte as the placement one.

The chains now walk one clock net at a time (``SCAN_ORDER := clock``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold (ps)
     - cells
   * - place
     - -14.0
     -
     - 15,950
   * - clock tree (placement estimates)
     - -52.2
     - +8.7 SS, +7.9 FF
     - 21,601
   * - global route, after repair
     - -129.0
     -
     -
   * - detailed route, extracted
     - -101.9 (TNS -5,231)
     - -43.2 SS, -32.1 FF
     - 22,140

The tree stage inserted 4,800 hold buffers (6,401 in run route-fritzlar_rdx-trunk, chains stitched by place).

Global route. The route stage stopped first at its -50 ps floor with -129.0 ps on ``west_valid`` into the splitter. The input budget is taken at the top's register nearest the mean clock arrival (``at_mean_arrival``), here ``u_merge.g_queue[0].u_queue.arbitration_data[150]_reg`` at 972.8 ps late-derated at global route, while the splitter's clock pin reads 383.5 ps early-derated at the end of its 16-buffer chain; the view's own setup arc (33.5 ps) holds its 430 ps tree and the input's path inside the band. The tree stage had balanced the splitter's registers to 828.9 ps against the top's 825.3 ps, on nominal arrivals and its own estimates. No repair of the data path (one input buffer) reaches this miss. The top's floor is now -200 ps, so that its layout and sign-off figures exist::

       450.0 1422.8 v input external delay
        2.7 1425.5 v west_valid (in)
       22.3 1447.8 v input5561/Y (BUFx6f_ASAP7_75t_L)
        1.2 1449.0 v u_splitter/west_valid (rdx_splitter)
             1320.0   data required time
             -129.0   slack (VIOLATED)

Global routing then left no overflow and detailed routing no violation. On the extraction the worst setup path is the merge chain again, from ``u_merge.g_queue[0].u_queue.chain_out_valid_reg`` to ``east_data[181]_reg``: the chained select runs through one gate in each queue slice, x1 gates driving 18 to 28 fF of wire at 290 to 356 ps of slew, above the 320 ps limit::

     1   18.1  291.6  207.3 1232.8 ^ u_merge.g_queue[0].u_queue.cell5892/Y (NOR2x1_ASAP7_75t_R)
     1   27.5  355.9  177.6 1410.4 ^ u_merge.g_queue[1].u_queue.cell7795/Y (AO21x1_ASAP7_75t_L)
     1   27.1  350.5  200.4 1610.8 ^ u_merge.g_queue[2].u_queue.cell7794/Y (AO21x1_ASAP7_75t_L)
     1    3.6   39.9  123.0 1733.8 ^ u_merge.g_queue[3].u_queue.cell7800/Y (AO21x2_ASAP7_75t_R)
                            -101.9   slack (VIOLATED)

The worst hold paths run from the groups' outputs into the merge queues' entries (``u_group3`` to ``u_merge.g_queue[3].u_queue.entry1[369]_reg``, -43.2 ps at SS).

ECO. The first round buffered 664 nets over their slew limit (741 buffers, 301 cells resized) and 17 more by its own pass, added 1,487 hold buffers (hold +5.0 ps on the resizer's estimate) and started setup repair at -77.0 ps over 116 endpoints. Its incremental global route then ran over 40 minutes in FastRoute's maze routing on one thread (stack sample), with congestion allowed, and the run was stopped. The top's ECO now routes every net again after each round's repairs, global route included (``::eco_full_route``); the route stage was held as it stood for that run (``-o build/fritzlar_rdx/5_route.odb``), since the flag's line in the top's global-route script is its only changed input and the route stage does not read it. 5,264 nets changed in the round, and all 28,126 were routed again.

ECO round 1 (stage 5_2_eco), both passes routing every net again, 0 violations after each detailed route; the detailed router's iterations took 171 minutes in all on 4 threads over both passes:

.. list-table::
   :header-rows: 1

   * - pass
     - repairs
     - setup SS (ps), extracted
     - hold (ps), extracted
     - pins over slew or capacitance limit
   * - 1
     - 741 + 17 slew buffers, 1,487 hold buffers, setup repair
     - -70.7
     - -1.8
     - 105
   * - 2
     - 181 slew buffers (174 nets), 128 hold buffers, 61 cells resized (26 up, 35 to a faster Vt)
     - -66.3
     - +1.9
     - 14

After the round the worst setup paths are the west inputs into the splitter (``u_splitter/west_valid`` among the two endpoints left at -70.7 ps on the resizer's estimate), which no data-path repair reaches. Round 2 (stage 5_3_eco) changed 222 nets and was routing the whole top again when this record was written; the final database, GDS, IR and sign-off of this build do not exist. The top must be built again on the splitter's final views once the splitter is routed.
