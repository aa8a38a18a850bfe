signoff-rdx_group
=================

The first whole ``signoff run signoff/rdx_group.toml`` on the routed group of run route-rdx_group (commit 9ac44da, 6 cores, 18 minutes)::

    PASS  lock, size, design, crossings, grid, lvs, placement, routing, equiv, coverage, power,
          parasitics, corners, macros, exceptions, constrained, sdc, bench, rtl, mutants, drc
    FAIL  structure    fail unread_input: ingress_slot_valid[0]
    FAIL  electrical   slew/func/SS: 46 pins over; worst fanout4120/A 0.3517 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.014267 ns, issue_fine[0]_reg/QN to u_scheduler.status_base[1]_reg/D
                       hold/func/FF: -0.016754 ns, landing_fine[2]_reg/QN to egress_fine[2]_reg/D
    FAIL  ir           drop/VDD: 1.4393 % (at most 0.6), 10.1 mV at u_fifo.gen_ram[0].u_ram.u_macro
    FAIL  clocks       port_skew/func/SS/clk: 0.085483 ns (at most 0.05), egress_data[508]_reg/CLK
    FAIL  gatesim      0 of 20: rdx_merge_queue.sv:131: Assertion failed (from seed 2 and all ones)
    ERROR record       no runs/signoff.csv
    SIGNOFF FAIL rdx_group (not signed off): 21 passed

DRC, LVS, routing, equivalence with the synthesized netlist and the RTL, and the mutants pass. Sign-off's own extraction gives a hold miss of 16.8 ps at FF, against 41.9 ps in the flow's report, and a setup miss of 14.3 ps at SS, where the flow read +174.7 ps; the flow's extraction is the next thing to bring in line.

Causes, as far as read:

- structure: slot 0 of a link word holds a tuple exactly when the word carries tuples, so the group never reads ``ingress_slot_valid[0]``. The configuration now lists it under ``[[allow]]`` with that reason; not yet run again.
- gatesim: the group's netlist is simulated inside the RTL of the rest of the engine. The merge queue's immediate assertions are guarded only by its registered reset, which starts at random, so they fire before the reset has acted. The assertions' guard needs correcting; the netlist itself was not reached.
- ir: the group's grid is fed only at its 37 M6 pin shapes, and the FIFO macros near the south edge sit furthest from them. The share of 0.6% needs straps over the FIFO row, or more M6 pins along the south edge.
- clocks and slack: the tree was balanced on placement estimates (run route-rdx_group); the egress registers at the north edge are clocked early against the mean.
- electrical: the scan enable's buffer tree, built by repair at placement, has 46 pins over the slew limit.
