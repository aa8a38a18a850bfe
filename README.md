# Fritzlar-RDX

Fritzlar-RDX is a two-stage radix partitioning engine for ASAP7 at 1.0 GHz. It takes 128-bit tuples (64-bit key, 64-bit payload) on a credit-based 512-bit west port, four a beat, hashes each key, and sends each tuple through a splitter to one of four groups by its coarse radix. Each group collects the tuples of its 64 fine partitions into 64-byte lines in four SRAM banks, and a merge at the top returns full lines, and partial lines on a flush, on a credit-based 512-bit east port with a 10-bit partition identifier. The engine is built as three levels: the splitter partition `rdx_splitter`, one group partition `rdx_group` placed four times, and the top `fritzlar_rdx` with the merge, 32 SRAM macros in all.

![placed top level](runs/fritzlar_rdx.png)

The design is **not signed off**. Every level is synthesized at full size and placed on its designed floorplan. The group also has a clock tree, routing and a GDS, with no routing violations but hold missed by 41.9 ps at FF (run route-rdx_group); the splitter and the top are placed only. The first whole `signoff` run of the group passes 21 checks, DRC and LVS among them, and fails structure, gate simulation, slack, clocks, electrical rules, IR drop and record (run signoff-rdx_group); each stands in signoff/pending with its figure. The splitter and the top have had the RTL checks and the early constraint checks only.

## Targets and results

Placed timing is at the SS corner with placement parasitics, an ideal clock, 5% OCV and 10% on the SRAMs, whose typical-only views make every SRAM figure an estimate. Run records are in [runs/](runs/runs.rst); all figures below come from commit `bec660a` or later.

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock | 1.0 GHz, 30 ps setup and 8 ps hold uncertainty | placed WNS +11.8 ps group, +0.1 ps splitter, +13.8 ps top; TNS 0 | place-rdx_group, place-rdx_splitter, place-fritzlar_rdx |
| throughput, keys spread evenly | at least 3,800 tuples per 1,000 cycles | 3,976 | function-top |
| throughput, all keys in one group | at least 1,000 tuples per 1,000 cycles | 1,160 | function-top |
| ingress latency, every group | at most 7 cycles (6 specified) | 6 | function-top (tests/latency) |
| egress latency, every group | at most 6 cycles (4 specified) | 4 | function-top (tests/latency) |
| `FINE_PARTITIONS` | 32 to 128, group nearest 22,000 cells | 64 (22,565 cells; 17,119 at 32, 30,356 at 128) | first-synthesis |
| cells at synthesis | group 22,000, splitter 20,000, top 11,000 (planned) | 22,557, 41,348, 12,638 | first-synthesis |
| starting utilization | group 52%, splitter 50% | 52.9%, 50.1% | place-fritzlar_rdx |
| channels between partitions | at most 12 um | 11.904 um | place-fritzlar_rdx |
| top outline | about 1.6 to 1 | 435.072 x 278.784 um, 1.56 to 1 | place-fritzlar_rdx |
| SLVT share | at most 25% of cells | 0% | place-fritzlar_rdx |
| scan chains | two a partition instance, two for the top logic | 12 chains; shift simulation passes on every chain of the placed netlists (tests/scan) | scan-shift |
| routing layers | partitions M1 to M6, top to M7, M8 and M9 for power | set in the flow; not routed yet | |
| hold at FF | 8 ps uncertainty | group -41.9 ps after routing, on SRAM inputs | route-rdx_group |
| static IR drop | 0.6% in each partition, 2.4% at the top | group 1.44% VDD, 1.50% VSS | signoff-rdx_group |
| DRC, LVS | no error beyond a stock block's | group passes both | signoff-rdx_group |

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

A level is built with `make place LEVEL=rdx_group` (or `rdx_splitter`, `fritzlar_rdx`; the top builds its partitions' views first). Stages land in `build/<level>/` as `1_synth.v`, `2_floorplan.odb`, `3_1_global_place.odb`, `3_2_scan.odb` and `3_place.odb`, with reports in `build/<level>/reports/`, and each stage is redone when the content of its inputs changes. `make views LEVEL=...` writes a partition's abstract LEF and one Liberty view for each of SS, TT and FF from its placed database. For the group, `make cts`, `make route` and `make final LEVEL=rdx_group` continue to `4_cts.odb`, `5_route.odb`, `6_final.odb` and `6_final.gds`. `make pictures` draws `runs/<level>.png`.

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

- Only the group is routed, and it misses hold at FF by 41.9 ps; the splitter and the top have no clock tree or routing, and no hand-off netlist, SPEF or SDC is written yet, so power, IR drop, DRC, LVS and flat timing have not been run.
- `rdx_splitter` synthesizes to 41,348 cells against the 40,000 planned in its locked limits (sign-off's size check allows 1.5 times that).
- Global placement of the top overflows 17,362 global-route cells, mostly because the merge's four arbitration registers send four 512-bit buses east along an 11.52 um merge band; the next floorplan carries one bus east (run place-fritzlar_rdx). The splitter band overflows 2,104 cells at x = 175 to 300 um (run place-rdx_splitter).
- RTL freeze has not been declared.
