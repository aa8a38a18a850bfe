route-rdx_splitter-holdrc
=========================

The splitter's committed flow through its route stage and first ECO round (``make final LEVEL=rdx_splitter
THREADS=8`` in the build folder, commit 7894934, from the global route saved by run route-rdx_splitter-stacks), the
cause of its routed hold misses, and a route stage whose tree-stage repairs time the clock tree on the band's own
routed wire values (``make route LEVEL=rdx_splitter THREADS=8`` in a second worktree and build folder, from the same
placement).

Route stage of the committed flow
---------------------------------

Global route -49.1 ps without overflow, 948 supply stacks put back (as in run route-rdx_splitter-stacks). Detailed
route 44,819 / 15,902 / 14,923 / 2,699 / 933 / 512 / 350 / 251 violations after the first eight iterations and 0
after 22, in 43 min 38 s on 8 threads. Its database is byte for byte the one that the scratch session of run
route-rdx_splitter-stacks routed on 6 threads (same MD5).

Routed, with the flow's extraction (``reports/route_*.summary.txt``): setup -147.5 ps at SS (TNS -29,642.9 ps),
hold -71.6 ps at SS and -93.8 ps at FF.

First ECO round
---------------

::

    eco: pass 1 before repair, setup -147.5 ps, hold -93.8 ps
    launch clock: 317 late registers of 1682 launching setup misses or at the ports, 36 given a tap
    [INFO RSZ-0038] Inserted 637 buffers in 537 nets.
    [INFO RSZ-0046] Found 1566 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1563 hold buffers.
    (setup repair: -41.4 ps on the round's estimate, 23 endpoints)
    eco: pass 1, 5651 nets to route again
    eco: pass 1, wires of 50627 more nets cleared, every net routed again

The whole band routed again: 53,413 / 22,055 violations after the first two iterations, 2,491 after 9, 1,888 after
11, 1,489 after 13, 1,235 after 15 and 1,094 after 16. From the 13th iteration on each took about 18 minutes on
about 1.3 cores of its 8 (DRT-0267: 24 min 28 s of CPU in 18 min 44 s); the route stage's last iterations took a
minute or two. The round had not ended when the session closed.

Cause of the hold misses
------------------------

Scratch sessions on the routed database with the FF corner, clock arrival at each of the 13,660 register clock pins
on the tree stage's wire values (``flow/wire_rc.tcl``: clock 0.0155 kohm/um and 0.163 fF/um) against the flow's
extraction:

- mean arrival 314.5 ps estimated, 395.8 ps extracted; per register the extraction is 81.3 ps later on average,
  with a standard deviation of 28.7 ps; the spread of the arrivals is 15.3 ps estimated and 33.9 ps extracted;
- the west buffer's gated entries 264 to 356 ps estimated, 310 to 492 ps extracted; the distribution copy of group 1
  up to 549 ps; the least affected leaves (ungated port and link registers) 40 ps late, the west buffer's entry
  leaves up to 151 ps late;
- on one path to a west buffer entry every clock net's load is 1.3 to 2.1 times its estimate
  (``clkbuf_0_clk`` 9.5 fF estimated, 20.0 fF extracted; ``delaybuf_29_clk`` 20.7, 38.3 fF);
- the clock nets' routed wire: 66.3 mm for 52.9 mm of pin bounding boxes, 18.0 mm of it on M2 and 12.8 mm on M3
  (the leaf nets are not held to the clock layers M4 to M6), 66,218 vias; the extraction gives them 0.205 fF per
  routed um (0.200 on the leaf nets, 0.222 above them).

So the tree was balanced, and hold repaired, on clock delays that the band's routing does not give: the group's
values, which matched the group's extraction within 2 ps, read the splitter's routed clock late by 40 to 150 ps,
unevenly. Other values on the same routed database (mean and standard deviation of extracted minus estimated):

.. list-table::
   :header-rows: 1

   * - clock wire values (kohm/um, fF/um)
     - mean (ps)
     - deviation (ps)
   * - 0.0155, 0.163 (the group's)
     - +81.3
     - 28.7
   * - 0.0155, 0.256
     - +35.9
     - 24.7
   * - 0.024, 0.256
     - -1.3
     - 20.4
   * - 0.031, 0.20
     - +5.3
     - 20.5
   * - 0.031, 0.256
     - -31.9
     - 18.3
   * - 0.045, 0.20
     - -45.7
     - 18.8

Trial: the tree built on 0.024 and 0.256
----------------------------------------

With the clock tree built on these values as well (``set_wire_rc -clock`` in the level's own file), the tree stage
read -111.2 ps setup at SS, from ``radix_kind[1]_reg`` clocked at 718.0 ps behind the radix clock's gate (its
ICGx1 output at 155.3 ps of slew), and its hold repair found 5,440 endpoints at FF down to -154.2 ps and put in
5,686 hold buffers (+6.4% area). Not kept; the run was stopped at its global route.

Kept: the repairs after the tree on 0.024 and 0.256
---------------------------------------------------

The tree is built on the group's values, and the tree stage's repairs, the global route stage's first estimate, the
stage reports and tree-stage views time it on the level's routed values (``flow/levels/rdx_splitter.wire_rc.tcl``,
``routed_clock_wire_rc`` in ``flow/wire_rc.tcl``), so that hold is repaired before the detailed route, where the
router places its buffers with the rest.

.. list-table::
   :header-rows: 1

   * - stage
     - group's values (committed flow)
     - routed values after the tree
   * - tree stage, hold repair
     - 3,353 endpoints, 3,035 hold buffers (+3.4%)
     - 4,443 endpoints, 4,253 hold buffers (+4.8%)
   * - tree stage, SS / FF
     - -13.6 ps setup, hold +12.8 / -1.9 ps, 52,900 cells, 58.19%
     - -69.3 ps setup, hold +7.9 / -25.1 ps, 54,126 cells, 58.97%
   * - global route
     - -49.1 ps, no overflow, 948 stacks put back
     - -76.3 ps, no overflow, 960 stacks put back
   * - detailed route, violations after iterations 1 to 7
     - 44,819 / 15,902 / 14,923 / 2,699 / 933 / 512 / 350
     - 47,302 / 16,889 / 15,858 / 3,162 / 1,230 / 624 / 395
   * - detailed route
     - 0 after 22 iterations, 43 min 38 s
     - 0 after 30 iterations (3 after 14, then 1 from the 17th to the 29th), 49 min 45 s
   * - routed, SS
     - setup -147.5 ps (TNS -29,642.9 ps), hold -71.6 ps
     - setup -166.2 ps (TNS -24,572.2 ps), hold -36.8 ps, 54,592 cells, 59.48%
   * - routed, FF: hold
     - -93.8 ps; 1,240 endpoints under 0 (TNS -18,687.2 ps), 57 of them under -40 ps
     - -71.2 ps; 424 endpoints under 0 (TNS -4,576.4 ps), 28 of them under -40 ps

Hold at FF counted in a scratch session on each routed database with the stage's FF extraction and the scan enable
free, as the ECO repairs it. The worst hold path is the same in both, the west buffer's entries into group 1's
distribution copy (329.8 ps against 515.2 ps of clock), a leaf whose routed clock stands furthest from the routed
values' estimate (163 ps late on the group's values against 81.3 ps on average).

Kept in the flow (``flow/wire_rc.tcl``, ``flow/cts.tcl``, ``flow/levels/rdx_splitter.wire_rc.tcl``); the build
folder's splitter is this route. Its ECO rounds are next; on the committed route before this change the first round
needed 1,563 hold buffers.

Routed setup on the new route is bound, as before, by ``g_group[0].distribution_select[10]_reg`` into the word
queue's entries (-166.2 ps, then -140.4 ps), through the select's fanout buffers.

Sign-off's checks on the route stage's database
-----------------------------------------------

After fill and stream in a scratch folder (``flow/final.tcl`` and ``flow/stream.py`` on ``5_route.odb``, no ECO),
``signoff run`` with a scratch copy of ``signoff/rdx_splitter.toml`` naming those files, ``--only
placement,grid,routing,antenna,power,ir,drc,lvs,timing``:

::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 1100 pins over; worst _53491_/A 0.4876 ns (at most 0.32), link1_data[11]_reg/D 0.4778 ns (at most 0.32)
    FAIL  slack        22 of 30 items passed
            fail setup/func/SS: -0.16617 ns (at least 0), g_group[0].distribution_select[10]_reg/QN to g_group[0].u_word_queue.g_entry[1].word[72]_reg/D; 812 of 27354 endpoints miss, by 24.54 ns in all
            fail output_setup/func/SS: -0.033193 ns (at least 0), u_west_buffer.entries[2287]_reg/QN to scan_out[1]; 1 of 1096 endpoints miss
            fail hold/func/FF: -0.071151 ns (at least 0), u_west_buffer.entries[3939]_reg/QN to g_group[1].distribution_data[279]_reg/D; 170 of 27354 endpoints miss, by 1.934 ns in all
    PASS  power        3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 43 of the die's 215 windows; --seed draws others
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 0.64286 % (at most 0.6), 4.5 mV at clkbuf_port_2 (9.99, 37.8)
    FAIL  clocks       5 of 10 items passed
            fail port_skew/func/SS/clk: 0.12645 ns (at most 0.05), port_data[256]_reg/CLK at 0.7227, mean 0.5963; 781 of 1620 port registers over
            fail slew/func/TT: 105.03 ps (at most 60), u_west_buffer.g_head_slice[3].head_select_entry_n[4]_reg/CLK; 139 of 13660 pins over
            fail port_skew/func/FF/clk: 0.077864 ns (at most 0.05), port_data[256]_reg/CLK at 0.4456, mean 0.3678; 322 of 1620 port registers over
    figures: die_area_um2=17135 core_area_um2=16058 cell_area_um2=9507.8 wire_length_um=7.6268e+05 power_mw=37.359 period_ns=1 setup_slack_ns=-0.16617 hold_slack_ns=-0.071151

Hold at TT: -58.4 ps, 27 endpoints; at SS: -36.8 ps, 6 endpoints. The routing check now passes (one Corner_Spacing
marker on the route of run route-rdx_splitter-stacks). The IR drop on VSS rose from 0.55% with the tree stage's
4,253 hold buffers (3,035 before), at the west end, where every stack is kept. Slew, clock-pin slew, hold and setup
are what the ECO rounds repair.

Port skew
---------

The tree stage's own port-clock report already read 94.9 ps at SS at ``port_data[256]_reg`` on the group's values
(``reports/cts_port_clock.txt``), and 90.7 ps on the band's routed values after the port-leaf balance. With that
balance itself timed on the routed values (a scratch change that switches the values right after the tree is built,
tree stage only, in the second worktree) it read 89.6 ps at SS and 53.7 ps at FF: the balance delays early port
leaves and leaves late ones, so the late west port leaves are the cause, not the wire values. Not kept.
