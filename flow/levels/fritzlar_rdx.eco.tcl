# the top's ECO settings (flow/eco.tcl)

# launch clocks as useful skew (flow/eco_clock.tcl). on the splitter's tree-stage views, after a first ECO round
# without taps, the top's setup misses all started at three free registers of the merge queues
# (u_merge.g_queue[0].u_queue.chain_out_valid_reg, g_queue[1].u_queue.arbitration_valid_reg,
# g_queue[0].u_queue.arbitration_data[35]_reg) and ran the merge chain into the east port registers: 43 endpoints,
# -56.1 ps at worst. launch and capture clocks part at the fifth trunk buffer, and the 5% derates on their unshared
# 390 ps or so take about 40 ps. the three registers sat 15 to 26 ps ahead of the register mean, and their own inputs
# kept 195 to 242 ps of setup slack (run route-fritzlar_rdx-spans).
# a register that launches a setup miss and is clocked later than 140 ps ahead of the mean gets a tap that brings it
# there, if its inputs keep 10 ps of setup slack after it; hold repair follows in the same round. with 90 ps the
# tapped chain_out_valid_reg stood 80 ps ahead of the mean after both rounds and still launched the three worst
# misses (-8.6 ps at SS), its inputs at 163 ps of setup slack (run route-fritzlar_rdx-spans).
# on the final database of run route-fritzlar_rdx-window, three buffers taken out of the west merge slice's
# arbitration branch and two out of chain_out_valid_reg's tap met the eight worst endpoints (+3.1 ps at SS), with hold
# at FF from that register at 14.1 ps; the register then stood about 139 ps ahead of the mean (scratch session, run
# route-fritzlar_rdx-merge). the tree stage now gives that branch its lead (flow/cts_top.tcl)
set ::eco_launch_limit -140.0

# hold to 15 ps: each round routes the whole top again (::eco_full_route), and the second round's repairs to 5 ps came
# out at -5.9 ps at FF after its routing, from u_group3's egress into the merge entries of queue 3 (run
# route-fritzlar_rdx-spans)
set ::eco_hold_margin 15.0

# with the group's held tuple register, u_group3's egress reached the merge entries of queue 3 33.7 ps inside their
# hold at FF, routed before ECO, and the repair to 15 ps stopped at the 10% cap on hold buffers (RSZ-0060, 2,852
# inserted) with the merge entries of every group still under it (run route-fritzlar_rdx-window)
set ::eco_hold_buffer_percent 20

# port leaves more than 25 ps ahead of the register mean get a buffer ahead of their registers, a round at a time
# (flow/eco_clock.tcl, about 28 ps a buffer): the reset synchronizer's three registers came out of the routed tree
# 74.3 ps ahead of the mean at SS, 73.4 at TT and 70.6 at FF, over sign-off's 50 ps port skew (run
# route-fritzlar_rdx-leaves).
set ::eco_early_port_limit 25.0

# and leaves more than 40 ps ahead of the mean at any corner: on the final database of run route-fritzlar_rdx-copies
# the reset synchronizer's three registers stood 29.7 ps ahead of the mean at SS, 44.0 ps at TT and 50.6 ps at FF
# (sign-off's timing checks in scratch), over sign-off's 50 ps port skew at FF. the round's rule reads the slowest
# corner, where the leaf's lead is smallest.
set ::eco_early_port_limit_any 40.0

# slew repair with 25% of margin. each round routes the whole top again, so that a net's routed slew after the last
# round is not the one its repair saw: after both ECO stages three pins on the merge chain read 328.5 to 341.5 ps
# against 320 ps at SS, among them u_merge.chain_data[1465], an AO21x1 driving 94 um of wire (25.6 fF) from queue 1
# to queue 2 (run route-fritzlar_rdx-leaves).
set ::eco_slew_margin 25

# with that margin the repair put BUFx2 and BUFx3 repeaters on the merge chain's routed wires: wire18133, a BUFx2
# driving 35.3 fF, took 98.1 ps with a 235 ps slew and the BUFx12 after it 159.5 ps, so that setup read +27.6 ps on
# the repair's estimate and -98.0 ps after routing, from u_merge.g_queue[2].u_queue.arbitration_valid_reg into
# east_data[35]_reg (run route-fritzlar_rdx-early). its repeaters are BUFx4f and larger.
set ::eco_weak_repeaters {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R}

# setup to 40 ps: the repair times the nets that it changes without their wires, and each round routes the whole
# top again. with the merge slices' valid copies, the first round's repairs read no setup miss at 5 ps and came out at
# -18.3 ps and -25.3 ps at SS after routing its two passes, along the merge chain (run route-fritzlar_rdx-copies);
# on the window run the repair read +5.8 ps and its routing -47.2 ps
set ::eco_setup_margin 40.0
