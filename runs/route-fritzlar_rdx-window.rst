route-fritzlar_rdx-window
=========================

The top rebuilt from an empty build folder with ``make final LEVEL=fritzlar_rdx PARTITION_VIEWS=keep THREADS=8``
(flow of 3f908b6 and 491aa0c) on the group's final views of run signoff-rdx_group-fifth and on the splitter's
tree-stage views (``make views LEVEL=rdx_splitter VIEW_FROM=4_cts``) from the tree stage with the late port leaves
and a 30 ps input lead of run route-rdx_splitter-leads; the kept splitter tree uses a 45 ps lead, whose views differ
at the west port registers only.

Stage figures from the flow's own sessions, in ps:

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS / FF
     - cells
   * - floorplan
     - +250.2
     -
     - 14,267
   * - place
     - -16.1
     -
     - 16,269
   * - clock tree
     - -8.3
     - +23.8 / -10.8
     - 22,215
   * - global route
     - -11.4, no overflow
     -
     -
   * - detailed route (0 violations)
     - -139.1 (TNS -9,234.7)
     - -29.5 / -33.7
     - 22,666

Routed before the ECO the worst setup path runs from ``u_merge.g_queue[1].u_queue.arbitration_valid_reg`` along the
merge chain into ``east_data[132]_reg``, as in the runs before. The worst hold paths at FF run from ``u_group3``'s
egress into the merge entries of queue 3: the group's pin at 217.2 ps, its clock-to-output arc 260.2 ps, the entry's
clock at 498.5 ps, -33.7 ps.

First ECO stage, first attempt::

    early port leaf: 3 buffers in 3 rounds
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 2852 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The top repairs hold to 15 ps, and the cap of 10% of the cells on hold buffers stopped the repair with the merge
entries of every group under that margin. The cap is now a level setting, and the top takes 20% (491aa0c).

Second attempt, the same routed database, 20% cap (``make final LEVEL=fritzlar_rdx PARTITION_VIEWS=keep THREADS=8``
at 491aa0c; the route stage's stamps up to date):

.. list-table::
   :header-rows: 1

   * - ECO pass
     - changes
     - after its routing, setup SS / hold
   * - stage 1, pass 1
     - 2 launch taps, 3 early port-leaf buffers, 555 slew buffers, 2,988 hold buffers; 8,263 nets changed, every
       net routed again, 0 violations
     - -37.5 / -28.9 ps, 8 slew or capacitance pins over
   * - stage 1, pass 2
     - 112 slew buffers, 500 hold buffers; 1,325 nets changed, 0 violations
     - -47.1 / +10.1 ps, 1 pin over
   * - stage 2
     - 1 launch tap, 1 early port-leaf buffer, 67 slew buffers, 182 hold buffers; 540 nets changed, 0 violations
     - -47.2 / +12.7 ps, no pin over

Final (flow's sessions): setup -47.2 ps at SS (TNS -106.8 ps), hold +28.7 ps at SS and +12.7 ps at FF, 27,080
cells, 82.2% utilization. The GDS stage stopped on the splitter's missing final GDS (``missing input:
build/rdx_splitter/6_final.gds``).

Sign-off's timing checks on the final database (``signoff run signoff/fritzlar_rdx.toml --only timing --out
<scratch> -j 8``, on the partitions' views above, so these judge the flow and not the level)::

    FAIL  electrical   12 of 14 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  slack        29 of 31 items passed
            fail setup/func/SS: -0.047221 ns (at least 0), u_merge.g_queue[0].u_queue.arbitration_data[14]_reg/QN to east_data[14]_reg/D; 8 of 15416 endpoints miss, by 0.1068 ns in all [open: ...]
    PASS  corners, exceptions, constrained, sdc, parasitics
    FAIL  clocks       10 of 11 items passed
    figures: period_ns=1 setup_slack_ns=-0.047221 hold_slack_ns=0.012683 timed_endpoints=38820

Hold passes at every corner in both modes, and setup and hold pass in shift, now timed with ``scan_en`` free. Port
skew, signal slew and output setup pass; the pending rows for them read "nothing fails" and were removed. The port
buffer check finds ``scan_en`` without a buffer, which the case analysis had hidden before; it stands as a pending
row. Not run on this database: the layout and deck checks (no splitter GDS), tests/ir, tests/flat.
