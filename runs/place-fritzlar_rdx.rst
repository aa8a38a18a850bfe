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

Hold at SS with an ideal clock is +17.6 ps. The global-route estimate lists 17,362 overflowing cells: horizontal in the north channel and the merge band, and over the north rows of the groups, where the four line buses of about 525 bits meet the merge, and vertical across the splitter band. Over the partitions the top has only M7, which is vertical. This is open, and decides the next floorplan change: merge queue placed above its own group, and the merge band's height checked against its tracks.

Not checked in this run: paths inside the partitions (the views hold only their port timing), the FF corner, the clock tree, routing, IR drop.

.. image:: fritzlar_rdx.png
