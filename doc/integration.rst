Fritzlar-RDX integration notes
==============================

Fritzlar-RDX (``fritzlar_rdx``) is a hard block for ASAP7 that partitions a stream of 128-bit tuples by a hash of their keys. It sits between the die-to-die link adapter that streams tables in on its west edge and the adapter that returns partitioned 64-byte lines on its east edge, and each line holds the tuples of one partition. The block contains a splitter partition, four copies of one group partition, the merge logic and 32 SRAM macros, in an outline of 439.104 x 278.784 um (run make-signoff). What is seen at its ports is specified in Fritzlar-RDX interface, and its implementation in Fritzlar-RDX specification.

Ports
-----

==========  ===================  ====  =====  ===================================================
edge        port                 dir   width  function
==========  ===================  ====  =====  ===================================================
west        ``west_valid``       in    1      a beat is present
west        ``west_config``      in    1      the beat is a configuration packet
west        ``west_lane_valid``  in    4      lanes that hold a tuple
west        ``west_data``        in    512    four tuples, or a configuration packet
west        ``west_credit``      out   1      one west buffer slot freed
west        ``west_ready``       out   1      the west side is out of reset
east        ``east_valid``       out   1      a beat is present
east        ``east_kind``        out   2      full line, partial line, status reply, flush done
east        ``east_partition``   out   10     partition identifier, or flush count
east        ``east_lane_valid``  out   4      lanes that hold a tuple
east        ``east_data``        out   512    line or status contents
east        ``east_credit``      in    1      one downstream buffer slot freed
east        ``east_ready``       out   1      the east side is out of reset
south       ``clk``              in    1      core clock
south       ``rst_n``            in    1      reset request, active low, asynchronous
south       ``scan_en``          in    1      scan shift enable, low in functional mode
south       ``scan_in``          in    12     scan chain inputs
south       ``scan_out``         out   12     scan chain outputs
==========  ===================  ====  =====  ===================================================

The west edge holds 520 pins, the east edge 531 and the south edge 27. The port timing budgets at each edge are given in Fritzlar-RDX specification, Clocking. Each west and east port is driven by or taken into a register next to its pin, and no port path passes through an SRAM.

West port
---------

The sender keeps a credit count, which is zero while ``west_ready`` is low and when it rises. It adds one for each rising edge of ``clk`` at which ``west_credit`` and ``west_ready`` are both high, takes one for each beat, and sends a beat only while the count is above zero. After ``west_ready`` rises the block grants 8 credits, one pulse a cycle, and then returns one for each beat that leaves its west buffer. A beat is taken at an edge at which ``west_valid`` and ``west_ready`` are both high. The packet formats and the order of tuples are in Fritzlar-RDX interface, West port and Configuration packets.

East port
---------

The block sends a beat only while it holds an east credit, with ``east_valid`` high for one cycle. Its count is zero while ``east_ready`` is low and when it rises, and pulses on ``east_credit`` while ``east_ready`` is low are ignored. After ``east_ready`` rises the downstream grants one pulse for each free slot of its buffer, which may hold 1 to 15 slots (8 in the chiplet), and then one for each slot that it frees. The stated throughput assumes that the downstream returns each credit in the cycle after its beat. The beat formats and the order of lines are in Fritzlar-RDX interface, East port, East beats and Order of events that meet.

Reset
-----

``rst_n`` may change at any time, since it is synchronized inside, and it must stay low for at least 8 cycles of a running ``clk``. ``west_ready`` and ``east_ready`` fall and rise together, within the number of cycles given in Fritzlar-RDX interface, Clock and reset. A reset of the block alone is safe in mid-traffic as long as the sender and the downstream follow the ready rules above, and tuples accepted before the reset may be lost. After a scan test the block must be reset before functional use.

Clock
-----

The block has one clock, ``clk``, at the south edge, and no other clock domain. It runs at 1.0 GHz in functional mode and at 100 MHz during scan shift on the same pin. Both link adapters must be clocked from the same clock, since the block has no crossing at its ports. The chip's clock tree balances the adapters against the clock latency from ``clk`` to the port registers, which is 835.6 ps at SS, 627.1 ps at TT and 508.8 ps at FF on average over the port registers (sign-off of run make-signoff). Each hand-off Liberty view gives the mean over all registers of its level in its first line.

Scan
----

The block has 12 scan chains, stitched inside, on ``scan_in`` and ``scan_out``. Chains 0 and 1 run through the splitter, chains 2 to 9 through the groups (two for each), and chains 10 and 11 through the top logic. ``scan_en`` is held low in functional mode. The longest chain holds 5,852 flip-flops, in the splitter. Every chain shifts its pattern through in simulation at each level (run scan-shift on the placed databases, run make-signoff on the final ones).

Power
-----

VDD and VSS come from the chiplet's microbumps over the block at a 40 um pitch, alternating between the two nets, and land on the block's M9 straps. The block uses M8 and M9 for power and layers up to M7 for signals, and chip signals cannot be routed over it. The SRAMs draw 88 mW at full load (4 mW for each of the 16 banks and 1.5 mW for each of the 16 FIFO register files). Sign-off puts the block at 299.1 mW with the uniform workload of the testbench, 285.2 mW of it in the partitions and SRAMs (run make-signoff). The static drop inside the block must stay within 3% of the supply at the bump pads, and the drop in the package is outside this budget. The top's own share is 2.4%, which sign-off's IR check misses with 5.55% because it draws each partition's current at one node. Drawn along the partitions' M6 supply pins the drop is 0.82% on VDD and 0.84% on VSS (run make-signoff).

Hand-off views
--------------

``make handoff LEVEL=<level>`` writes the hand-off views of a level to ``build/<level>/handoff/``, where the level is ``fritzlar_rdx``, ``rdx_splitter`` or ``rdx_group``. The chip uses those of ``fritzlar_rdx``, and the partitions' views serve flat timing and the merge of the layouts. Every view is written from the level's final database (``6_final.odb``, with ``6_final.gds`` of the same stage), which ``make final`` builds after the ECO rounds and the fill. ``make handoff-all`` writes all three levels, and ``make signoff`` runs it as one step.

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - file
     - contents
     - written by
     - from
   * - ``<level>.gds``
     - layout, at the top with both partitions' layouts
     - ``flow/stream.py`` (KLayout) in ``make final``, copied by ``make handoff``
     - final stage, ``6_final.def``
   * - ``<level>.lef``
     - abstract with pins, blockages and power pins
     - ``write_abstract_lef`` in ``flow/views.tcl``, in the SS session
     - ``6_final.odb``
   * - ``<level>.SS.lib``, ``.TT.lib``, ``.FF.lib``
     - timing model of the ports at each corner
     - ``write_timing_model`` in ``flow/views.tcl``, a session for each corner
     - ``6_final.odb`` with its extraction
   * - ``<level>.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - extracted parasitics, one extraction for all three corners
     - ``flow/extract.tcl`` (OpenRCX with the kit's rules)
     - ``6_final.odb``
   * - ``<level>.v``
     - netlist without fill and tap cells
     - ``write_verilog`` in ``flow/handoff.tcl``
     - ``6_final.odb``
   * - ``<level>.func.sdc``, ``.shift.sdc``
     - constraints of each mode as the timer resolves them
     - ``write_sdc`` in ``flow/handoff.tcl``, a session for each mode
     - ``6_final.odb`` with its extraction and ``constraints/<level>.<mode>.sdc``
   * - ``<level>.pins.txt``
     - pin order of every edge
     - ``flow/pin_order.py``
     - ``6_final.odb``, and at the top the partitions' ``6_final.odb``
   * - ``logs/``
     - a log for each session and the result of the check
     - ``make handoff``
     -

The top's GDS contains the final layouts of both partitions. The stream reads the group's layout once, as the cell ``rdx_group``, which the top places at all four positions. The SRAM macros have no layout in the kit, so their cells are referenced by name and stay empty, and the chip's SRAM layouts must be merged in by name.

Each Liberty view is written in an OpenROAD session of its own, with only that corner's cell libraries loaded, because with several corners loaded the fast view would take the slow corner's clock-to-output. The view is timed on the level's extraction with its propagated clock tree and its functional constraints, less ``set_driving_cell`` and ``set_load``. The timing model would otherwise count the driving cell into every arc, and an output's load into its arrival on top of the load that the arc's table adds. The top's views are written with the partitions' views of the same corner. The SRAMs have only a typical timing view, so the timing inside the block that passes through them is an estimate. The port arcs of the Liberty views do not pass through an SRAM.

The kit has one set of extraction rules, and no RC corners. The SPEF of each corner is therefore one and the same extraction, written once and linked under the three names, and sign-off reads the same wire capacitance at every corner (74.29 pF at the top, run make-signoff). The extraction uses the kit's via resistances, as sign-off does.

The hand-off SDC is the constraint file of each mode as the timer reads it on the final layout. Port delays count from the clock pin of the register nearest the mean clock arrival of the level's own tree, which the SDC names as its reference pin.

==================  ==========================================================  ================================================
level               reference register, ``func``                                reference register, ``shift``
==================  ==========================================================  ================================================
``fritzlar_rdx``    ``u_merge.g_queue[3].u_queue.entry0[349]_reg``              ``u_merge.g_queue[1].u_queue.egress_credit_reg``
``rdx_splitter``    ``distribution_lane_valid[3]_reg``                          ``g_group[1].u_link_port.credits[1]_reg``
``rdx_group``       ``egress_data[449]_reg``                                    ``assign_fine[1]_reg``
==================  ==========================================================  ================================================

``make handoff`` ends with ``flow/check_handoff.py``, which fails when a view is missing or empty, or is not the level's own. It reads the cell, the nominal voltage and the clock-to-output arcs of each Liberty view and requires the arcs to be faster from SS to TT to FF. It also reads the design name and nets of each SPEF, the clock period and port delays of each SDC, the module in the netlist and the pins of the abstract against the pin order. In the top's GDS every cell of each partition's own final layout must be present unchanged, and the partition must be placed once for each of its instances in the netlist. The check failed on a copy of the group's views with an empty TT view, no ``shift`` SDC and an SS view renamed as the FF view (20 passed, 3 failed), and on the top's GDS compared with the splitter's layout as the group's. ``HANDOFF_SOURCE=keep`` takes the final databases and the partitions' views as they stand, and ``HANDOFF=<folder>`` writes the views elsewhere.

The views were last written by ``make handoff HANDOFF_SOURCE=keep`` for each level into a separate folder, from the final databases of runs make-signoff (group and top) and route-rdx_splitter-pass (splitter). Each level passed its check (25 checks at each partition, 27 at the top).

================  ========  ===========  =========  ========  ========  =================================
level             GDS (MB)  SPEF (MB)    LEF (kB)   SDC (kB)  netlist   register clock mean, SS, TT, FF
================  ========  ===========  =========  ========  ========  =================================
``fritzlar_rdx``  250.6     57.8         173        474       4.8 MB    809.6, 611.1, 498.4 ps
``rdx_splitter``  118.0     148.1        258        653       6.7 MB    498.4, 390.4, 327.8 ps
``rdx_group``     52.9      49.3         135        315       3.4 MB    315.1, 237.7, 193.6 ps
================  ========  ===========  =========  ========  ========  =================================

Port budgets
------------

Each partition is constrained by its own budgets, derived from the top's in Fritzlar-RDX specification, Clocking. A signal across a partition edge is launched by a register next to its pin and crosses one channel of at most 12 um. Of the 1,000 ps cycle, the driving level takes 350 ps from its clock to its output pin, the wire between the two pins 50 ps, and the receiving level 600 ps from its input pin to its register, with setup and uncertainty. An output therefore has 650 ps outside the partition and an input arrives 400 ps after the clock. At the top the west inputs arrive 450 ps after the clock and the west outputs have 450 ps outside, because the link adapter abuts the west edge. The splitter's west ports add 25 ps for the crossing of the die margin to the top's 450 ps, which gives 475 ps. The east outputs have 500 ps outside the top, for the longer route to their adapter. They are driven by the merge, which is top logic, so no partition budget follows from them. Reset, scan enable and scan input take 500 ps, as at the top's south edge. In ``shift`` every port has half of the 10 ns period on each side, and the scan chains 5,500 ps.

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF, in the SDC and in sign-off's port budgets (``[[timing.port]]`` in the partitions' sign-off configurations). The east outputs of the top drive 10 fF. Every minimum delay is 0 ps. Delays are in ps against the reference register above.

.. list-table:: ``rdx_splitter``
   :header-rows: 1
   :widths: 44 8 16 16 16

   * - ports
     - dir
     - ``func`` max
     - ``shift`` max
     - sign-off budget, ``func``
   * - ``west_valid``, ``west_config``, ``west_lane_valid``, ``west_data``
     - in
     - 475
     - 5,000
     - ``west_*``, 0 to 475
   * - ``west_credit``, ``west_ready``
     - out
     - 475
     - 5,000
     - ``west_*``, 0 to 475
   * - ``link<i>_valid``, ``_kind``, ``_slot_valid``, ``_fine``, ``_data``
     - out
     - 650
     - 5,000
     - ``link*``, 0 to 650
   * - ``link<i>_credit``
     - in
     - 400
     - 5,000
     - ``link*``, 0 to 400
   * - ``rst_n``, ``scan_en``
     - in
     - 500
     - 5,000
     - ``*``, 0 to 500
   * - ``scan_in``
     - in
     - 500
     - 5,500
     - ``*``, 0 to 500
   * - ``scan_out``
     - out
     - 650
     - 5,500
     - ``*``, 0 to 650

.. list-table:: ``rdx_group``
   :header-rows: 1
   :widths: 44 8 16 16 16

   * - ports
     - dir
     - ``func`` max
     - ``shift`` max
     - sign-off budget, ``func``
   * - ``ingress_valid``, ``ingress_kind``, ``ingress_slot_valid``, ``ingress_fine``, ``ingress_data``
     - in
     - 400
     - 5,000
     - ``ingress_*``, 0 to 400
   * - ``ingress_credit``
     - out
     - 650
     - 5,000
     - ``ingress_*``, 0 to 650
   * - ``egress_valid``, ``egress_kind``, ``egress_lane_valid``, ``egress_fine``, ``egress_data``
     - out
     - 650
     - 5,000
     - ``egress_*``, 0 to 650
   * - ``egress_credit``
     - in
     - 400
     - 5,000
     - ``egress_*``, 0 to 400
   * - ``rst_n``, ``scan_en``
     - in
     - 500
     - 5,000
     - ``*``, 0 to 500
   * - ``scan_in``
     - in
     - 500
     - 5,500
     - ``*``, 0 to 500
   * - ``scan_out``
     - out
     - 650
     - 5,500
     - ``*``, 0 to 650

Sign-off's budget in ``shift`` is 0 to 5,000 ps at every port of both partitions, and the SDC holds the scan chains to 5,500 ps, which leaves them 500 ps less inside the partition. The splitter's west budget counts a die margin of 4 um, while the splitter stands 8.064 um from the die's west edge in run make-signoff.

Pin order
---------

``make pins`` writes the pin order of each level from its final database to ``doc/pins/<level>.txt``, and ``make handoff`` writes the same file with the views. Each file lists every signal pin with its direction, side, layer, position along its edge and pitch to the previous pin on the same edge and layer, after a summary for each group of ports. The files in ``doc/pins/`` were written from the final databases of runs make-signoff (group and top) and route-rdx_splitter-pass (splitter). Positions are pin centres in um from the west or south end of the edge, and the pitch given is the most common one.

==================  =====================  ======  ======  ====  ==================  =====  ========
level               ports                  side    layer   pins  span (um)           pitch  smallest
==================  =====================  ======  ======  ====  ==================  =====  ========
``rdx_group``       ``ingress_*``          south   M5      274   1.980 to 95.148     0.336  0.336
``rdx_group``       ``scan_*``             south   M5      5     47.868 to 49.260    0.384  0.288
``rdx_group``       ``rst_n``, ``clk``     south   M5      2     49.644, 49.932
``rdx_group``       ``egress_*``           north   M5      526   1.980 to 95.148     0.192  0.144
``rdx_splitter``    ``west_*``             west    M4, M6  520   1.980 to 34.860     0.096  0.096
``rdx_splitter``    ``scan_*``             south   M5      5     9.996 to 16.668     1.680  1.632
``rdx_splitter``    ``rst_n``, ``clk``     south   M5      2     18.348, 19.980
``rdx_splitter``    ``link0_*``            north   M5      274   1.980 to 95.148     0.336  0.336
``rdx_splitter``    ``link1_*``            north   M5      274   101.052 to 194.220  0.336  0.336
``rdx_splitter``    ``link2_*``            north   M5      274   200.124 to 293.292  0.336  0.336
``rdx_splitter``    ``link3_*``            north   M5      274   299.196 to 392.364  0.336  0.336
``fritzlar_rdx``    ``west_*``             west    M4, M6  520   6.780 to 39.660     0.096  0.096
``fritzlar_rdx``    ``scan_*``             south   M5      25    1.500 to 355.356    1.008  0.480
``fritzlar_rdx``    ``rst_n``, ``clk``     south   M5      2     4.044, 4.524
``fritzlar_rdx``    ``east_*``             east    M4      531   53.580 to 276.780   0.432  0.384
==================  =====================  ======  ======  ====  ==================  =====  ========

The pitch on the splitter's and the top's west edge is that of each layer, M4 and M6 alternating. At the top, ``pin_order.py`` also checks the partitions' placement, and fails if any check fails. The 807 signal pins of the group's abstract in the top, and the splitter's 1,623, equal the pins of their own final databases. All four group instances stand in orientation R0 at y = 53.568 um and x = 8.064 + i x 99.072 um, and at each of them every group of ports keeps its own side and order. Each link crosses its channel straight, with no crossing and no offset along the channel between the 274 pins of ``link<i>_`` and those of ``u_group<i>``'s ingress, and the top's 520 west pins stand at the heights of the splitter's. The check failed on a copy of the top's database with ``u_group2`` mirrored (orientation MY), with its ingress, egress and scan pins out of order and 37,401 crossings between its ingress pins and ``link2_``.

Latency
-------

The downstream join pipeline schedules against the two latencies of Fritzlar-RDX interface, Latency, which are the same for all four groups. Ingress takes 6 cycles from the west port register to the write of a group's ingress FIFO, and egress takes 4 cycles from a line read in a bank to the east register. No stage can be added to either path. The time from a tuple's arrival to its line's departure is not fixed, since a line leaves only when its fourth tuple arrives or at a flush.

Open items
----------

The block is not signed off until one full run gives SIGNOFF PASS at all three levels. In run make-signoff the group passes and the splitter and the top fail. The items below are those that reach the integration, with their figures.

.. list-table::
   :header-rows: 1
   :widths: 16 20 28 36

   * - level
     - check
     - figure
     - cause
   * - ``rdx_splitter``
     - routing, DRC, LVS
     - 339 router violations, 31 DRC markers, 48 LVS shorts (run route-rdx_splitter-pass)
     - the detailed route was ended after 12 iterations, from 527 of global-route overflow
   * - ``rdx_splitter``
     - setup and hold
     - -224.4 ps setup at SS, -41.4 ps hold at FF (run route-rdx_splitter-pass)
     - the dispatch slot selects, and the ECO rounds held
   * - ``fritzlar_rdx``
     - setup
     - -103.0 ps on ``west_valid`` into the splitter, -31.6 ps at ``east_data[57]`` (run make-signoff)
     - the west inputs count from a reference register clocked 64.8 ps after the top's mean
   * - ``fritzlar_rdx``
     - port skew
     - 73.2 ps at SS against 50 ps at the east registers (run make-signoff)
     - the top's tree balances on the placement's estimates
   * - ``fritzlar_rdx``
     - IR drop
     - 5.55% in sign-off, 0.82% with the partitions' current along their pins (run make-signoff)
     - sign-off draws each partition's current at one node
   * - all levels
     - flat timing
     - -224.4 ps setup in the splitter, -24.3 ps hold at SS at the merge entries from ``u_group0`` (run make-signoff)
     - the splitter's own misses, and the merge entries' hold seen across the levels
