route-fritzlar_rdx-trunk
========================

The top on the committed floorplan (die 439.104 x 278.784 um, splitter band 36.864 um, merge band 23.424 um), against the group's routed views and the splitter's placement views of its committed outline. THREADS=4. The run reached detailed routing, which was ended twice from outside (status -15); a third route finished (below). There is no GDS or sign-off run of the top.

Placement
---------

The partitions' views give their input pins no slew limit, so a 350 um net from ``scan_in[8]`` into ``u_group3`` stayed unbuffered with a 902 ps slew. Both top constraints now set the kit's 320 ps on the whole design. Each group's chains also enter the die under that group and cross the splitter band on M7, since from the west margin they still missed setup by 157 ps after the tree::

    Startpoint: scan_in[8] (input port clocked by clk)
    Endpoint: u_group3 (rising edge-triggered flip-flop clocked by clk)
                                -157.5   slack (VIOLATED)

Placement then gave -66.9 ps at SS on ``scan_out[11]``, whose chain ends in the middle of the merge band, 500 um from its pin.

Clock tree
----------

The tree builder's own trunk ran from the port in the south-west corner to the merge band with long unbuffered wires. Balanced at SS within 20 ps, the clock gates' branches lay 516 to 577 ps apart at FF, because the branches near the port were made of delay buffers and the far ones of wire. Hold repair then found 9,908 endpoints and stopped at its buffer limit. The trunk is now a chain of 17 buffers, 40 um apart, up the west margin and east along the merge band, and each clock gate takes it from the nearest stage. The tree builder builds only the trees behind the gates (``-clk_nets``). The 71 registers that no gate drives are hung in clusters on nearby clock nets (the trunk in the merge band, the splitter's chain for the reset synchronizer) instead of the root. Every delay is measured after legalization, since the stacked buffers read 100 ps early before it.

.. list-table::
   :header-rows: 1

   * - figure
     - place-fritzlar_rdx-chain (older die)
     - stock trunk on this die
     - own trunk
   * - top's registers, mean at SS / FF (ps)
     - 702.0 / 436.5
     - 837.5 / 543.2
     - 814.4 / 486.0
   * - port-register skew at SS / FF (ps)
     - 111.0 / 92.2
     - 16.0 / 46.3
     - 39.7 / 22.4
   * - hold buffers
     - 6,607 (limit)
     - limit
     - 6,401
   * - hold at FF after the tree (ps)
     - -228.5
     - -76.9
     - -55.9

Of the 6,401 hold buffers, 4,742 lie on nets into scan inputs, which hold repair sees with the scan enable free, 505 in front of data inputs and 1,153 before other logic. The worst hold, -55.9 ps on ``scan_in[9]`` into ``u_group3``, is read against the group's SS view, since the flow's FF reports take the partitions' SS views. The groups' registers lie 30 ps after the top's at SS, one step of the chain growth.

Global route
------------

With the stage's cut of 0.25 on M4 and 0.15 on M6 the chain's nets left those layers for M2 and M3 over a third of their length, and the chained select into the east register read -287.0 ps after the repairs. The top now keeps 0.10 on M4 and M6, for which the merge band was sized::

    global_route: wns -27.9 ps

    Startpoint: east_data[57]_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: east_data[57] (output port clocked by clk)
                                 -27.9   slack (VIOLATED)

Global routing overflows nowhere. The east register's leaf buffer takes 97.6 ps, so its registers arrive 80 ps after the reference register at global-route parasitics, against 40 ps in the tree's estimate.

Detailed route
--------------

The router refuses ``-top_routing_layer`` (DRT-0510), so the top's hook now sets the routing layers before it. Violations fell from 8,113 after the first pass to 1,047 after the second and 644 during the third, when the process was ended from outside.

A third route of the same database (``make final LEVEL=fritzlar_rdx PARTITION_VIEWS=keep THREADS=4`` at commit f4367d8, 46 minutes from global route to the routed database) ended with no violation. On the extraction the routed top misses setup by 110.7 ps at SS on the merge chain into the east register, and hold by 30.6 ps at SS and 49.8 ps at FF, the fast figure again against the partitions' slow views::

    route: 0 violations after detailed route
    route_slow: wns -110.7 ps, tns -2774.5 ps, 23671 cells, 81.7% utilization
    route_fast: worst hold -49.8 ps, -49.8 ps with the scan enable free

    Startpoint: u_merge.g_queue[0].u_queue.chain_out_valid_reg
    Endpoint: east_data[41]_reg (rising edge-triggered flip-flop clocked by clk)
                                -110.7   slack (VIOLATED)

Its first ECO round buffered 14 nets over their slew or capacitance limits and routed 6,209 nets again; the ECO rounds, fill and GDS had not ended when this record was written.

Not run: the whole sign-off run and IR. The floorplan, placement and tree constraints passed ``signoff run --early`` on the tree's database (lock, placement taps, sdc, constrained, exceptions).

ECO on this routed database, ``make final LEVEL=fritzlar_rdx PARTITION_VIEWS=keep THREADS=4`` with the route stage held as it stood (``-o build/fritzlar_rdx/5_route.odb``, since the RTL change of 7130bda makes the top's synthesis out of date), the partitions' fast views read at the fast corner, and the group's views of run signoff-rdx_group-fourth. Round 1 found setup -110.7 ps and hold -49.8 ps at FF before repair (2,961 hold endpoints, worst ``east_data[38]_reg/SI``), buffered 14 nets over their limits, added 2,573 hold buffers, and brought setup to +5.3 ps on the resizer's estimate (93 cells resized, 60 of them to a faster Vt). Its incremental global route then ran for 80 minutes on one thread without ending; run again with congestion allowed, it passed at once, and 6,340 nets went to the detailed router, which stood at 195 violations after about two and a half hours on 4 threads when this record was written. No GDS, IR or sign-off of the top exists yet.
