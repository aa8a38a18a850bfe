place-fritzlar_rdx
==================

``make place LEVEL=fritzlar_rdx``: the top placed against the placed partitions' abstract LEF and SS Liberty views, each view written in a session of its own corner. Commit bec660a.

The die is 435.072 x 278.784 um (1.56 to 1), with the splitter at (4.032, 4.8), four groups R0 at x = 4.032 + i x 99.072 um and y = 53.568 um, channels of 11.904 um, an 11.52 um merge band and a 33.6 um column east of group 3 for the east register.

The floorplan script checks that every link pin of the splitter lies under its group's ingress pin. Its first run found 1,068 of 1,096 link pins off their partners, because the group had placed its clock, reset and scan pins among the ingress pins. The ingress pins now keep the splitter's spacing, and the service pins sit between the control pins in the middle of the south edge, each on a track of its own, so every link pin lines up.

The first stitching of the top's own chains ended chain 10 on a flip-flop far from ``scan_out[10]``, and the functional path to that port missed by 163 ps. Each chain now ends on the flip-flop nearest its output pin, and never on the reset synchronizer's first stage.

Results of this run::

    cells 16024, flops 6886, utilization 81.8% (partitions counted as macros)
    Startpoint: u_merge.g_queue[0].u_queue.arbitration_valid_reg
    Endpoint: east_data[121]_reg
                                  13.8   slack (MET)

Hold at SS with an ideal clock is +17.6 ps. The global-route estimate lists 17,362 overflowing cells. Sorted by place (cells, then overflow)::

    horizontal  merge band               1,734   4,373
    horizontal  north channel            1,843   4,707
    horizontal  over the groups          6,147   8,869
    horizontal  splitter band              276   1,049
    vertical    over the groups          4,289   4,671
    vertical    splitter band and south  3,073   9,882

The horizontal overflow follows from the merge's structure. Each group has its own arbitration register of about 531 bits, and the east register ORs all four, so four buses of 512 data bits run east along the merge band, about 2,100 wires against roughly 740 horizontal tracks on M2, M4 and M6 in a band of 11.52 um. Over the groups the top has only M7, which is vertical, so the overflow spills into the north channel and the groups' north rows. The next run should carry one bus east: the four selects chained group by group toward the east end, so that any cut of the band crosses one 531-bit bus, and the merge band sized from that bus's tracks. The vertical overflow over the splitter band is not yet diagnosed.

Not checked in this run: paths inside the partitions (the views hold only their port timing), the FF corner, the clock tree, routing, IR drop.

.. image:: fritzlar_rdx.png
