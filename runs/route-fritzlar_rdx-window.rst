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
