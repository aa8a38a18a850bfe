signoff-rdx_group-third
=======================

``make final LEVEL=rdx_group THREADS=4`` from the floorplan (synthesis unchanged at 22,646 cells), ``make handoff LEVEL=rdx_group``, then ``signoff run signoff/rdx_group.toml -j 4`` whole, at commit f4367d8. The run answers the two misses of run signoff-rdx_group-second, static drop and slew and capacitance at SS.

The drop came from the rows between the banks. Those rows stop 2 um short of each bank, and the regular M5 straps left the west end of both bank channels without a rail via for 3.3 um (channel 1) and 4.4 um (channel 2). The clock buffers of the bank clock pins sit exactly there, so their current ran along the 18 nm M1 and M2 rails to the next strap. The group's grid script now finds every row end beside a bank and puts a strap pair just inside each end that lies more than a quarter pitch (1.35 um) from the regular straps, which leaves such an end no worse than a rail between two straps. Only the two west ends qualified. On the database of run signoff-rdx_group-second, with its grid rebuilt and sign-off's own drop script, VDD fell from 4.87 to 2.80 mV before any rebuild, and the worst point moved to a FIFO macro pin.

The slew and capacitance misses were two nets of the line bus, each an AOI21x1 of the interleave mux in channel 2 driving about 52 um over the banks to its egress register in channel 1. The extraction gave them 25 fF of wire against about 9 fF in the resizer's estimate, so repair_design in both ECO rounds reported them and then left them as repaired. An ECO round now buffers every net that the extraction still finds over its limit after repair_design, next to its driver, and checks the routed result on a new extraction in a session of its own. Nets still over get a second pass. On the round-2 input of the earlier run the pass buffered exactly those two nets, and after routing the new extraction found no pin over, with setup at +11.3 ps, hold at +5.1 ps and no routing violation. In this rebuild repair_design cleared all 24 slew misses of round 1, the pass found nothing left, and both rounds ended with no pin over on the flow's extraction.

Detailed routing in an ECO round now also recovers from DRT-1231, which stopped the splitter's ECO at a pin of a net that the round had not touched. The message names the pins, and their nets' wires are destroyed and routed again from their guides, up to four attempts. The group did not meet it in this run, so the recovery was exercised only with a router stand-in that raises the same error: two failures were recovered, and nine stopped the stage with an error after four attempts.

Global routing left no overflow, and detailed routing went from 7,556 violations to 0 in 28 minutes on 4 threads. Stage figures, in ps, from the flow's own sessions on the extraction:

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold FF
     - port skew SS / FF
     - slew misses SS
     - DRC
     - cells
   * - place, ideal clock
     - +10.1
     -
     -
     -
     -
     - 23,117
   * - cts
     - +10.4
     - +6.9
     - 14.1 / 14.3
     -
     -
     - 27,432
   * - global route
     - +10.7
     -
     -
     -
     -
     -
   * - route, extracted
     - +13.2
     - -0.5
     -
     - 24
     - 0
     - 27,505
   * - ECO round 1, extracted
     - +12.2
     - +4.5
     -
     - 0
     - 0
     -
   * - ECO final
     - +12.2
     - +5.2
     - 19.7 / 21.8
     - 0
     - 0
     - 27,535

Sign-off lines::

    PASS  electrical   slew/func/SS: 0 pins over; worst _21063_/A1 0.2861 ns (at most 0.32)
    PASS  electrical   capacitance/func/SS: 0 pins over; worst _26474_/Y 18.12 fF (at most 23.04)
    PASS  ir           drop/VDD: 0.40014 % (at most 0.6), 2.8 mV at u_fifo.gen_ram[1].u_ram.u_macro (31.018, 22.68)
    PASS  ir           drop/VSS: 0.39071 % (at most 0.6), 2.73 mV at u_fifo.gen_ram[1].u_ram.u_macro (31.018, 22.68)
    SIGNOFF PASS rdx_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The first whole run of this build failed only the two pending rows of these checks, which had nothing left under them; with the rows removed, the whole run above (``--out build/signoff/rdx_group``, lock compared) gives SIGNOFF PASS. Its figures equal the first run's, simulation time aside.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-rdx_group-second
     - signoff-rdx_group-third
   * - setup SS
     - +10.3 ps
     - +12.2 ps
   * - hold FF / TT
     - +5.1 / +12.5 ps
     - +5.2 / +12.0 ps
   * - port skew SS / TT / FF
     - 20.2 / 22.4 / 25.1 ps
     - 19.7 / 19.0 / 21.8 ps
   * - slew misses at SS
     - 3, worst 354.8 ps
     - 0, worst 286.1 ps
   * - capacitance misses
     - 2, worst 25.6 fF
     - 0, worst 18.1 fF
   * - IR VDD / VSS
     - 0.70 / 0.66%
     - 0.40 / 0.39%
   * - DRC / LVS
     - 0 / pass
     - 0 / pass
   * - stock deck markers
     - 17,038
     - 19,364
   * - power
     - 63.1 mW
     - 63.1 mW

The stock markers grew with the extra via stacks of the new straps (V4.M5.AUX.2, V5.M6.AUX.2, V2.M3.AUX.2 and M4.S.5 give most of it), all of classes that the stock grid already has.

Drop map of the bank rows on VDD, worst mV in each 8 x 7 um cell, bank pins left out (dots lie inside the banks)::

      y\x     0    8   16   24   32   40   48   56   64   72   80   88   96
     199.0 0.44 0.46 0.48 0.61 0.60 0.68 0.66 0.54 0.52 0.53 0.41 0.38 0.33
     192.0 0.44 0.49 0.47 0.53 0.52 0.70 0.70 0.65 0.45 0.53 0.42 0.20 0.15
     171.0    .    . 0.34 0.51    .    .    .    . 0.33 0.31    .    .    .
     150.0    .    . 0.19 0.25    .    .    .    . 0.54 0.33    .    .    .
     129.0    .    . 0.26 0.33    .    .    .    . 0.64 0.45    .    .    .
     122.0    .    . 0.31 0.87    .    .    .    . 1.03 0.43    .    .    .
     108.0    .    . 0.65 1.07    .    .    .    . 0.67 0.11    .    .    .

The cell at (64, 122) held 4.87 mV before. Not checked here: the splitter's ECO with the new recovery, which needs a routed splitter, and the port-clock report of the final layout, which was not rebuilt.
