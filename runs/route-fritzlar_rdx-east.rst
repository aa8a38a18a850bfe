route-fritzlar_rdx-east
=======================

The top's tree rebuilt three times on one placement, then routed, to settle the east port registers' column and the
balance of the partitions' chains (``make cts LEVEL=fritzlar_rdx PARTITION_VIEWS=keep THREADS=6``, then ``make
route``; the tree script as committed in cb5ff42 for the third). The splitter's views came from its tree stage
(``make views LEVEL=rdx_splitter VIEW_FROM=4_cts``, the netlist with the distribution copies, run
route-rdx_splitter-copies, register mean 475.4 ps at SS); the groups' from their final layout (315.1 ps). The
splitter's views change when it is routed, so these figures judge the tree script, not the top's sign-off.

Placement: the floorplan hook put the 530 east port registers in one column beside their pins, from x = 403.4 um
(flow/top_regions.py). Setup -11.8 ps at placement, 16,302 cells, 81.2%. The trunk has 18 buffers to 13 clock
gates.

.. list-table::
   :header-rows: 1

   * - tree script
     - port leaves
     - partitions' registers against the top's mean, SS (ps)
     - port skew SS / FF (ps)
     - tree stage setup / hold at SS (ps)
   * - port leaves balanced against the latest leaf of any gate, chains grown from below to the mean - 10 ps
     - 35 leaves from 655.0 to 836.0 ps, 59 buffers
     - splitter +2.6, groups +20.0 to +29.7
     - 174.4 / 103.7, at ``u_merge.g_queue[2].u_queue.entry0[80]_reg`` (1,024.1 ps against 849.7)
     - -17.2 / +9.9
   * - leaves balanced within their own gate; chains stopped within half a buffer of the mean
     - east gate: 33 leaves from 814.0 to 836.0 ps; 43 buffers
     - groups +19.4 to +29.6, the chains as long as before
     - 
     - 
   * - and chains trimmed after the free registers' buffers (committed)
     - as above
     - splitter +2.0, groups -2.7 to +7.5 (4 rounds of trimming)
     - 30.8 at ``east_data[177]_reg`` / 21.5 at ``east_data[511]_reg``
     - -19.8 / +10.7

The first form delayed the one port leaf of a merge entry gate by 8 buffers toward the east gate's latest leaf, and
then its gate by 11 more when the gates were balanced. The chains' overshoot did not come from their growth: it
stayed when they were stopped within half a buffer. It came after, when the free registers' buffers (14 for the
reset synchronizer's cluster) were legalized beside the chains' heads at the clock port and pushed them apart;
taking a chain's head buffer off while it is more than 12 ps late put every partition within 7.5 ps.

Routing of the third tree: global route without overflow, -83.6 ps after its repairs; the detailed route ended
with 0 violations. Before the ECO rounds the routed database reads -157.8 ps at SS, from
``u_merge.g_queue[1].u_queue.arbitration_valid_reg`` to ``east_data[36]_reg``: the merge chain's AO21x1 cells drive
30.5 and 27.4 fF with 393 and 354 ps of slew, which the ECO's slew repair takes up. Hold -37.7 ps at SS and -28.6
ps at FF, before the ECO's hold repair.

ECO rounds (``make eco``, 6 threads), the ECO's own timing on the extraction of each pass (flow/eco.tcl), both
corners in one session:

.. list-table::
   :header-rows: 1

   * - round, pass
     - setup at SS (ps)
     - hold (ps)
     - pins over slew or capacitance
     - router violations
   * - first, after routing
     - -90.2
     - -10.1
     - 54
     - 
   * - first, second pass after routing
     - -65.5
     - +2.7
     - 19
     - 0
   * - second, first pass after routing
     - -39.8
     - -1.2
     - 3
     - 0
   * - second, second pass after routing
     - -39.2
     - +3.4
     - 0
     - 0

The final stage, its corner reports and sign-off were not run on this trial.
