signoff-rdx_group-fourth
========================

The group rebuilt in the main build folder with ``make final LEVEL=rdx_group THREADS=4`` and ``make handoff LEVEL=rdx_group THREADS=4``, then ``signoff run signoff/rdx_group.toml -j 4 --out build/signoff/rdx_group`` whole, lock compared. The flow was that of commit 7130bda; the setup floor of the route stage added in a6d6f55 does not act on the group, whose global route has no overflow and +10.2 ps of setup. The rebuild was needed because the group's earlier database came from another build folder, whose global placement differed from this folder's (the floorplans matched byte for byte, the scan databases did not), and because the ECO now reads each partition's fast view at the fast corner.

Synthesis was unchanged (22,646 cells). Stage figures from the flow's own sessions, in ps; the tree's figures are on the platform's M5 wire values, the later ones on extraction:

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold FF
     - cells
   * - place, ideal clock
     - +10.1
     -
     - 23,117
   * - clock tree
     - -16.4
     - +6.9
     - 27,433
   * - global route
     - +10.2
     -
     -
   * - detailed route (0 violations)
     - +29.9
     - -20.5
     - 27,471
   * - ECO round 1 (2 nets buffered, 95 nets routed again, 0 violations)
     - +29.8
     - +5.3
     - 27,508
   * - final
     - +29.8
     - +5.3
     -

Sign-off: ``SIGNOFF PASS rdx_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults`` (1,121 s on 4 jobs). Its figures (build/signoff/rdx_group/report.json):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func, SS / TT / FF
     - +29.8 / +120.4 / +164.4 ps
   * - hold, func, SS / TT / FF
     - +20.4 / +10.8 / +5.3 ps
   * - setup, shift, SS
     - +4,229.9 ps
   * - port skew (worst corner)
     - 47.8 ps, against 50 ps
   * - clock skew, latency, slew
     - 88.0 ps, 341.4 ps, 46.9 ps
   * - static IR drop
     - 0.40% (2.80 mV)
   * - power
     - 63.1 mW, 55.8 mW of it in the SRAM models
   * - DRC / stock deck markers
     - 0 / 18,913
   * - cells placed, utilization
     - 27,508, 56.1%
   * - wire
     - 241,432 um

Port skew rose from 19.7 ps SS in run signoff-rdx_group-third to 47.8 ps here, within 2.2 ps of its limit; the flow's own port-clock report of this final layout was not run, so which registers set it is not known yet.

The layout picture ``runs/rdx_group.png`` is drawn from this run's final database.

Rebuilt with the flow of commit d9d726c (``make final LEVEL=rdx_group THREADS=4``, then ``make views LEVEL=rdx_group``): the route stage, run again after its script's setup-floor change, gave 5_route.odb equal byte for byte to this run's; both ECO rounds ran again and gave the same databases, so the final database, GDS and the four views are equal byte for byte to those signed off here (``cmp``). The sign-off run itself was not repeated.

Rebuilt again in an empty build folder on a new machine (flow of commit f8888e7, ``make final views LEVEL=rdx_group THREADS=4``, 70 minutes) and signed off whole (``signoff run signoff/rdx_group.toml -j 3``, about 15 minutes): SIGNOFF PASS, 28 passed, with every figure of the table above unchanged. The GDS was then streamed again by the stream script of commit 8d1d335, which names each LEF by its full path; KLayout's LayoutDiff finds its content identical to the signed one, while the bytes differ in the file's dates, so the whole run was repeated on it: SIGNOFF PASS, 28 passed, same figures. The flow's own port-clock report of this final layout (``make port-clock LEVEL=rdx_group``, with the final database and its extraction held as they stood by ``-o``, since the route script had changed in the meantime) puts the port skew on ``egress_data[483]_reg``: 251.5 ps at FF against a 203.7 ps mean of all registers (skew 47.8 ps), 385.3 against 341.4 ps at SS (43.9 ps).

