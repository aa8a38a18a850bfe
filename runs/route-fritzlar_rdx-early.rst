route-fritzlar_rdx-early
========================

The top's ECO stages with the early port-leaf delay (``::eco_early_port_limit 25``, commit 91793b9) and slew repair
at 25% of margin (commit c6fef08), on the splitter's tree-stage views of run route-fritzlar_rdx-spans, as in run
route-fritzlar_rdx-leaves (so these figures judge the top's flow, not its sign-off): ``make final LEVEL=fritzlar_rdx
PARTITION_VIEWS=keep THREADS=4`` in the build folder from its routed database (stamps current up to ``5_route``),
then ``signoff run signoff/fritzlar_rdx.toml --only timing,electrical,clocks`` on the final database in a scratch
folder.

First ECO round (5_2_eco)
-------------------------

::

    eco: pass 1 before repair, setup -124.1 ps, hold -34.8 ps
    launch clock: 3 late registers of 3 launching setup misses or at the ports, 3 given a tap
    early port leaf: clknet_free_0 at -75.7 ps from the mean, 3 registers, a buffer ahead of them
    early port leaf: 4 buffers in 3 rounds
    [INFO RSZ-0038] Inserted 806 buffers in 584 nets.
    [INFO RSZ-0032] Inserted 2335 hold buffers.
    eco: pass 1 after routing, setup -98.0 ps, hold 2.5 ps, 10 pins over their slew or capacitance limit
    eco: pass 2 after routing, setup -98.2 ps, hold 10.5 ps, 1 pins over their slew or capacitance limit

Run route-fritzlar_rdx-leaves read -44.7 ps after the first pass's routing and -26.3 ps after the second, with 574
repair buffers in the first pass. The setup repair of the second pass ended at +13.7 ps on its own estimate.

The worst path after the round (scratch report on ``5_2_eco.odb`` with its extraction, SS):

::

    clkbuf_free_5/Y                                  659.3 ^   (launch, 4 head buffers clkbuf_free_5_head_1..4)
    u_merge.g_queue[2].u_queue.arbitration_valid_reg/QN    731.0 v
    fanout8287/Y (BUFx2, 22 loads)            105.3   938.6 ^
    fanout8286/Y (BUFx2, 24 loads)             93.0  1031.6 ^
    wire15295/Y (BUFx2)                        69.3  1184.4 ^
    wire18133/Y (BUFx2, 35.3 fF, slew 235.2)   98.1  1425.7 ^
    wire7448/Y (BUFx12)                       159.5  1585.2 ^
    east_data[35]_reg/D                              1664.2 ^   (capture clock 583.6 ps)
    slack -98.2 ps

``wire18133``, ``wire15295`` and ``wire15069`` are not in the routed database before the ECO (``5_route.odb``) and
are in ``5_2_eco.odb``: the round's slew repair put them on the merge chain's routed wires, sized as BUFx2 and BUFx3
since the repair judges the nets that it splits without their wires (EST-0027). Cause: weak repeaters from the ECO's
slew repair on long routed nets, not the early port-leaf delay.

Second ECO round (5_3_eco)
--------------------------

The second round stopped at its first tap:

::

    Error: eco.tcl, 278 invalid command name "NULL"

Traced in a scratch session (the round's script with the tap call caught): ``$buffer setLocation`` in
``eco_clock::repair``, since ``odb::dbInst_create`` returns no instance for ``clkbuf_launch_0_0``, a name that the
first round had already used. Each tap and early-leaf buffer now takes the first free number (commit 9abca54); a
first round names its buffers as before, so the first round's stamp was written again for the changed script
without running it again (the stamp's digest computed by ``flow/stamp.py`` from the same inputs). With the fix:

::

    launch clock: 2 late registers of 4 launching setup misses or at the ports, 1 given a tap
    early port leaf: 0 buffers in 0 rounds
    eco: pass 1 after routing, setup -87.4 ps, hold 12.3 ps, 1 pins over their slew or capacitance limit
    eco: pass 2 after routing, setup -75.1 ps, hold 13.2 ps, 2 pins over their slew or capacitance limit

Final: setup -75.1 ps at SS, hold +35.8 ps at SS and +13.2 ps at FF (``reports/final_*.summary.txt``).

Sign-off's timing, electrical and clock checks on the final database
--------------------------------------------------------------------

::

    FAIL  slack        29 of 31 items passed
            fail pending/output_setup/func/SS: nothing fails under the pending row fritzlar_rdx:slack:output_setup/func/SS: remove the row
            fail setup/func/SS: -0.075084 ns (at least 0), u_merge.g_queue[0].u_queue.arbitration_data[22]_reg/QN to east_data[22]_reg/D; 7 of 15416 endpoints miss
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst wire7409/A 0.3551 ns (at most 0.32), wire7361/A 0.3479 ns (at most 0.32)
    FAIL  clocks       10 of 11 items passed
            fail pending/port_skew/*: nothing fails under the pending row fritzlar_rdx:clocks:port_skew/*: remove the row
    figures: period_ns=1 setup_slack_ns=-0.075084 hold_slack_ns=0.013185 timed_endpoints=31920

Port skew now passes at every corner: the reset synchronizer, 74.3 ps ahead of the mean in run
route-fritzlar_rdx-leaves, is delayed by four buffers. Output setup passes. The two slew pins are inputs of BUFx12
repeaters of the global route stage (``wire7409``, ``wire7361``) on the merge chain.

Fix
---

The top's slew repair in its ECO rounds no longer uses BUFx2 and BUFx3 (commit 87f6ef2,
``flow/levels/fritzlar_rdx.eco.tcl``). Rerun from the same routed database (``make final LEVEL=fritzlar_rdx
PARTITION_VIEWS=keep THREADS=4``):

::

    [INFO RSZ-0038] Inserted 598 buffers in 484 nets.
    eco: pass 1 after routing, setup -33.4 ps, hold 3.2 ps, 6 pins over their slew or capacitance limit
    eco: pass 2 after routing, setup -24.6 ps, hold 9.5 ps, 0 pins over their slew or capacitance limit
    launch clock: 2 late registers of 4 launching setup misses or at the ports, 1 given a tap
    eco: pass 1 after routing, setup -36.8 ps, hold 9.8 ps, 1 pins over their slew or capacitance limit
    eco: pass 2 after routing, setup -38.1 ps, hold 7.4 ps, 0 pins over their slew or capacitance limit
    final_slow: wns -38.1 ps, tns -46.9 ps
    final_fast: worst hold 7.4 ps

The first stage's routed setup moved from -98.2 to -24.6 ps; the second stage did not improve it (-38.1 ps). The
worst path is the merge chain from ``u_merge.g_queue[0].u_queue.arbitration_data[22]_reg`` (clocked at 636.3 ps)
through the AO21 cells of queues 1, 2 and 3 into ``east_data[22]_reg``: 891 ps of data, of which
``u_merge.g_queue[2].u_queue.cell8129`` (AO21x2) driving 23.9 fF takes 132.7 ps and ``wire7409`` (BUFx12) after a
BUFx4f driving 35.3 fF takes 152.3 ps. The GDS stage stopped, since the splitter's final GDS, which the top's GDS
holds, is no longer in the build folder (the splitter's build now holds its new route stage, run
route-rdx_splitter-holdrc); the final database and its reports stand.

Sign-off's timing, electrical and clock checks on this final database (scratch folder):

::

    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row fritzlar_rdx:electrical:slew/*: remove the row
    FAIL  slack        29 of 31 items passed
            fail pending/output_setup/func/SS: nothing fails under the pending row fritzlar_rdx:slack:output_setup/func/SS: remove the row
            fail setup/func/SS: -0.038109 ns (at least 0), u_merge.g_queue[0].u_queue.arbitration_data[22]_reg/QN to east_data[22]_reg/D; 2 of 15416 endpoints miss, by 0.04686 ns in all
    OPEN  clocks       7 of 10 items passed
            fail port_skew/func/SS/clk: 0.051815 ns (at most 0.05), east_ready_reg/CLK at 0.6845, mean 0.6327; 1 of 536 port registers over
            fail port_skew/func/TT/clk: 0.052718 ns (at most 0.05), east_ready_reg/CLK at 0.5437, mean 0.4909; 1 of 536 port registers over
            fail port_skew/func/FF/clk: 0.052354 ns (at most 0.05), east_ready_reg/CLK at 0.4622, mean 0.4099; 1 of 536 port registers over
    figures: period_ns=1 setup_slack_ns=-0.038109 hold_slack_ns=0.007366 timed_endpoints=31920

No slew pin is left. Port skew misses by 1.8 to 2.7 ps at one register, ``east_ready_reg``, clocked after the mean;
the reset synchronizer passes. The routed results of the top's ECO rounds moved by 30 ps or more between runs of
the same flow on the same views (-5.7 ps in run route-fritzlar_rdx-leaves, -38.1 ps here); the merge chain, about
900 ps of data across the four merge queues, has no margin for it.
