route-fritzlar_rdx-leaves
=========================

The top with its tree stage's far-leaf rule (``flow/clock_leaves.tcl``, commit 1529638) taken through its ECO rounds
and the final stage, on the splitter's tree-stage views of run route-fritzlar_rdx-spans (so these figures judge the
top's flow, not its sign-off): ``make final LEVEL=fritzlar_rdx PARTITION_VIEWS=keep THREADS=6`` in the build folder,
then ``signoff run signoff/fritzlar_rdx.toml --only timing`` on its final database in a scratch folder.

Route stage
-----------

As in run route-fritzlar_rdx-spans after the leaf rule: tree stage -0.5 ps setup at SS, hold +29.2 ps at SS and
+9.2 ps at FF; global route -3.8 ps, no overflow; routed -124.1 ps (TNS -7,135.3 ps), hold -10.2 ps at SS and -34.8
ps at FF, no router violation. The detailed route was run again since its database had gone from the build folder;
its figures repeat those of that run.

ECO rounds
----------

The first round's detailed route stopped at once (commit 1529638):

::

    [ERROR DRT-0222] Pin clkbuf_free_2/Y is not visited by any guide

The first round's launch taps had moved the one register of the free cluster ``clknet_free_2``
(``u_merge.g_queue[0].u_queue.flush_waiting_reg``, slack -7.6 ps) to a tap on ``clknet_branch_84``, which left
``clkbuf_free_2`` driving a net without loads, so the global router gave that net no guide. ``flow/eco_clock.tcl``
now removes such a buffer and each buffer above it that is then left without loads (commit 9cd7a23): 6 buffers, the
cluster's chain, in this run.

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS (ps)
     - hold (ps)
     - slew or capacitance pins
   * - first ECO stage, before repair
     - -124.1
     - -34.8
     - 
   * - first ECO stage, round 1 routed (2 router violations left, routed again in round 2)
     - -44.7
     - -1.7
     - 57
   * - first ECO stage, round 2 routed (2 router violations)
     - -26.3
     - +10.6
     - 17
   * - second ECO stage, routed (0 router violations)
     - -5.7
     - +12.0 at FF, +35.1 at SS
     - 3
   * - final
     - -5.7 (TNS -8.7)
     - +12.0 at FF, +35.1 at SS
     - 

Sign-off's timing checks on the final database
----------------------------------------------

``signoff run --only timing`` (scratch folder): parasitics, corners, exceptions, constrained and sdc pass.

- slack: setup -5.7 ps at SS, 2 of 15,416 endpoints, from the tapped ``u_merge.g_queue[0].u_queue.chain_out_valid_reg``
  (clocked at 544.5 ps) over the merge chain into ``east_data[67]_reg``; hold passes (+12.0 ps). The pending row
  for output setup reads "nothing fails" (east outputs pass).
- clocks: clock-pin slew now passes (204.3 ps at TT on the east-gate leaf in run route-fritzlar_rdx-spans). Port
  skew fails at the reset synchronizer only: ``top_rst_n_reg``, ``sync_rst_n_reg`` and
  ``u_reset_sync.metastable_n_reg`` at 551.7 ps against a mean of 626.0 ps at SS (74.3 ps), 73.4 ps at TT and 70.6
  ps at FF. At the tree stage their cluster's chain of 14 buffers read 620.9 ps against 615.8 ps on placement
  parasitics; routed, the stacked chain is 69 ps faster.
- electrical: 3 slew pins over 320 ps at SS on the merge chain, worst ``u_merge.g_queue[2].u_queue.cell7246/B`` at
  341.5 ps.

Fix for the port skew (commit 91793b9): the top's ECO now gives a port leaf more than 25 ps ahead of the
register mean a buffer ahead of its registers, a round at a time (``eco_clock::delay_early``,
``::eco_early_port_limit`` in flow/levels/fritzlar_rdx.eco.tcl). In a scratch session on this final database with
sign-off's SS extraction, three rounds gave the synchronizer's leaf three buffers: 616.9 ps against 626.0 ps at SS
(9.1 ps ahead), 372.6 ps against 404.3 ps at FF (31.7 ps). It has not yet run in an ECO stage.
