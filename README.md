# Fritzlar-RDX

Fritzlar-RDX is a two-stage radix partitioning engine for ASAP7 at 1.0 GHz. It takes 128-bit tuples (64-bit key, 64-bit payload) on a credit-based 512-bit west port, four a beat, hashes each key, and sends each tuple through a splitter to one of four groups by its coarse radix. Each group collects the tuples of its 64 fine partitions into 64-byte lines in four SRAM banks, and a merge at the top returns full lines, and partial lines on a flush, on a credit-based 512-bit east port with a 10-bit partition identifier. The engine is built as three levels: the splitter partition `rdx_splitter`, one group partition `rdx_group` placed four times, and the top `fritzlar_rdx` with the merge, 32 SRAM macros in all.

![placed top level](runs/fritzlar_rdx.png)

The design is **not signed off**. Every level is synthesized at full size. The group is routed to GDS and its whole `signoff` run gives SIGNOFF PASS (28 checks, run signoff-rdx_group-fourth); rebuilt with the current flow it comes out equal byte for byte. The splitter has no routed layout on its committed outline yet: after the entry-gate change it misses setup by 25.1 ps after its tree and by 125.2 ps at global route with 527 of overflow, and its detailed route, at 139 violations after 15 iterations, had not ended at this record (run route-rdx_splitter-gate). The top, built on the splitter's tree-stage views, routes with no violation and misses setup by 66.3 ps after its first ECO round (run route-fritzlar_rdx-views); its second ECO round, GDS and whole `signoff` run are not finished, so the top, the flat timing and the whole engine are not signed off. Every open item stands in signoff/pending with its figure.

RTL freeze: `rtl/` as of commit 461b758. From then on an RTL change needs a reason from a report, a review or a failing test, stated in its commit message. Changes since: 7130bda, the west buffer's entry gates enabled by the hash register's valid and the tail pointer (the tree stage's setup report of run route-rdx_splitter, -156.6 ps at those gates' enables).

## Targets and results

Timing is at the SS corner with 5% OCV and 10% on the SRAMs, whose typical-only views make every SRAM figure an estimate. Routed figures use extracted parasitics; placed figures use placement parasitics and an ideal clock. Run records are in [runs/](runs/runs.rst).

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock, setup | 1.0 GHz, 30 ps setup uncertainty | group routed +29.8 ps; splitter -25.1 ps after its clock tree, -125.2 ps at global route; top routed -110.7 ps | signoff-rdx_group-fourth, route-rdx_splitter-gate, route-fritzlar_rdx-trunk |
| hold | 8 ps uncertainty, SS and FF | group +5.3 ps at FF; splitter -12.1 ps at FF after its clock tree; top -49.8 ps at FF routed | signoff-rdx_group-fourth, route-rdx_splitter-gate, route-fritzlar_rdx-trunk |
| throughput, keys spread evenly | at least 3,800 tuples per 1,000 cycles | 3,982; 3,988 with a regular primed order | function-ordered, function-sweep |
| throughput, all keys in one group | at least 1,000 tuples per 1,000 cycles | 1,160 random; 1,488 and 1,088 for regular orders; 800 for an order built against the bank layout (open) | function-ordered |
| ingress latency, every group | at most 7 cycles (6 specified) | 6 | function-top (tests/latency) |
| egress latency, every group | at most 6 cycles (4 specified) | 4 | function-top (tests/latency), again after the merge chain |
| `FINE_PARTITIONS` | 32 to 128, group nearest 22,000 cells | 64 | first-synthesis |
| cells at synthesis | group 22,000, splitter 20,000, top 11,000 (planned) | 22,646, 42,240, 14,267 | signoff-rdx_group-fourth, route-rdx_splitter-gate, place-fritzlar_rdx-chain |
| starting utilization | group 52%, splitter 50% | 52.9%, 50.1% | place-rdx_group, route-rdx_splitter |
| channels between partitions | at most 12 um | 11.904 um | route-fritzlar_rdx-trunk |
| top outline | about 1.6 to 1 | 439.104 x 278.784 um, 1.58 to 1 | route-fritzlar_rdx-trunk |
| SLVT share | at most 25% of cells | 0% in the placed group and splitter | tests/floorplan at a63376b |
| port skew | 50 ps | group 47.8 ps (sign-off's worst corner); top after its tree 39.7 ps SS, 22.4 ps FF | signoff-rdx_group-fourth, route-fritzlar_rdx-trunk |
| routing layers | partitions M1 to M6, top to M7, M8 and M9 for power | group routed on M2 to M6 | signoff-rdx_group-fourth |
| static IR drop | 0.6% in each partition, 2.4% at the top | group 0.40% (2.80 mV) | signoff-rdx_group-fourth |
| DRC, LVS | no error beyond a stock block's | group: 0 DRC, LVS passes | signoff-rdx_group-fourth |
| coverage, mutants | 90% lines and branches; mutant bars | 100% and 100% at each level; splitter 29 of 30 and 19 of 20 (again after the entry-gate change), group 30 of 30 and 20 of 20, top 29 of 30 and 20 of 20 | function-sweep, route-rdx_splitter-gate |

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d), which is its sign-off, together with OpenROAD, Yosys (with `read_slang` built in), Verilator, Icarus Verilog, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, which is read in place. `.ci/run` installs the Debian packages it calls.

## Building and testing

The test command is `make ci`. It runs, in two streams:

- `signoff run signoff/fritzlar_rdx.toml --only lock,design,bench,coverage,mutants`
- the four-state simulation (`tests/fourstate`), the latency test (`tests/latency`), the parameter test at 32, 64 and 128 fine partitions (`tests/param`) and the model's own test
- `make ci-place`: `rdx_group` through global placement and scan stitching, failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply
- the floorplan and scan target check (`tests/floorplan`) on the placed group
- `signoff run --early` on every level: the placed group, and the synthesized splitter and top

and ends with one line `N passed, N failed`.

A level is built with `make place LEVEL=rdx_group` (or `rdx_splitter`, `fritzlar_rdx`; the top builds its partitions' views first). Stages land in `build/<level>/` as `1_synth.v`, `2_floorplan.odb`, `3_1_global_place.odb`, `3_2_scan.odb` and `3_place.odb`, with reports in `build/<level>/reports/`, and each stage is redone when the content of its inputs changes. `make views LEVEL=...` writes a partition's abstract LEF and one Liberty view for each of SS, TT and FF from its placed database. `make cts`, `make route`, `make eco` and `make final` continue to `4_cts.odb`, `5_route.odb`, the ECO databases on the routed database's extraction, `6_final.odb` and `6_final.gds`, and `make handoff` writes a partition's GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC to `build/<level>/handoff/`. For the group and the splitter, views come from the final database; `make views LEVEL=rdx_splitter VIEW_FROM=4_cts` writes them from the splitter's clock tree instead, with the tree's insertion delay in their arcs, so that the top can be built while the splitter routes. The top's ECO routes every net again after each round's repairs. The splitter's placement anchors its link registers under their pins (`flow/splitter_regions.py`), and its scan chains walk one clock net at a time. `make pictures` draws `runs/<level>.png`.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the whole `signoff` at every level, the flat timing across the levels (`tests/flat`), the scan shift and floorplan checks on the final databases and the RTL tests, and fails unless every level gives SIGNOFF PASS and every check passes. It takes hours and runs outside CI. It has not yet been run to the end, since the splitter is not routed on its committed outline.

The incremental global routes after each repair may leave congestion at the splitter and the top (their `flow/global_route_*.tcl`): with congestion not allowed, one such call ran for over an hour on one thread. The splitter's route stage goes on to the detailed route with up to 1,000 of overflow and down to -200 ps of setup at global route, so that the first full pass gives its layout and sign-off figures; the group's stops at any overflow or below -50 ps.

## Contents

| path | contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review table |
| `rtl/` | SystemVerilog, one module per file; `rtl/rdx_hash_pkg.sv` is generated by `model/hash_rows.py` |
| `tb/` | top-level testbench and the project's SRAM and clock-gate simulation models |
| `model/` | transaction-level reference model and checker |
| `tests/` | own tests and the CI driver; test inputs in `tests/cases/` |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | synthesis, floorplan, pin, power grid, scan and placement scripts |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | run table, run records, layout pictures |

## Open items

- The splitter's band at its 50% starting utilization (427.008 x 36.864 um): the beat crosses the band twice, as the radix registers' input to the west buffer and as the distribution bus to the four queues. After the entry-gate change its first global route leaves 319 of overflow (527 after repair, all horizontal at x = 200 to 320 um over the queues' head words), and setup reads -25.1 ps after the tree but -125.2 ps at global route after repair, on the detours. Its detailed route fell from 61,474 violations to 139 in 15 iterations, the last ones about 15 minutes each on 8 threads (run route-rdx_splitter-gate): at this overflow the detailed route alone outlasts a working session, so the congestion is the first thing to cut. Its GDS and whole `signoff` run do not exist; `build/rdx_splitter/6_final.gds` is still the 46.656 um trial's.
- The top routes with no violation, at -101.9 ps setup on the merge chain into the east register after detailed routing and -66.3 ps after its first ECO round, worst on the west inputs into the splitter, whose budget is taken at a top register about 150 ps later in the clock than the splitter's clock pin chain allows for (run route-fritzlar_rdx-views). It was built on the splitter's tree-stage views, so it must be built again on the routed splitter; its second ECO round, GDS, IR and whole `signoff` run are not finished.
- Flat timing (`tests/flat`) has not run, since the splitter and the top have no sign-off runs.
- The group's port skew is 47.8 ps against the 50 ps limit in its latest run (run signoff-rdx_group-fourth), from 19.7 ps in the build before; the registers that set it were not looked up.
- `rdx_splitter` synthesizes to 42,240 cells against the 40,000 planned in its locked limits (41,348 before the entry-gate change; sign-off's size check allows 1.5 times that; run route-rdx_splitter-gate).
- A key order built against the bank layout brings a group to 800 tuples per 1,000 cycles; only a 17-tuple write window would hold every order.
- Two splitter mutants survive, both invisible at the engine's ports (runs function-sweep, route-rdx_splitter-gate): bit 0 of slot_valid on a link word is 1 in every tuple word and is never read by a group, so a mutant there changes only marker words from 00 to 01. The interface's link table still asks for 00 on markers while a group reads only bit 1; only a check on the link words would catch such a mutant.
