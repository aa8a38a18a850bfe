Fritzlar-RDX integration notes
==============================

Fritzlar-RDX (``fritzlar_rdx``) is a hard block for ASAP7 that partitions a stream of 128-bit tuples by a hash of their keys. It sits between the die-to-die link adapter that streams tables in on its west edge and the adapter that returns partitioned 64-byte lines on its east edge, and each line holds the tuples of one partition. The block contains a splitter partition, four copies of one group partition, the merge logic and 32 SRAM macros, in an outline of 435.072 x 278.784 um (run place-fritzlar_rdx). What is seen at its ports is specified in Fritzlar-RDX interface, and its implementation in Fritzlar-RDX specification.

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

The block sends a beat only while it holds an east credit, with ``east_valid`` high for one cycle. Its count is zero while ``east_ready`` is low and when it rises, and pulses on ``east_credit`` while ``east_ready`` is low are ignored. After ``east_ready`` rises the downstream grants one pulse for each free slot of its buffer, 8 in the chiplet, and then one for each slot that it frees. The stated throughput assumes that the downstream returns each credit in the cycle after its beat. The beat formats and the order of lines are in Fritzlar-RDX interface, East port, East beats and Order of events that meet.

Reset
-----

``rst_n`` may change at any time, since it is synchronized inside, and it must stay low for at least 8 cycles of a running ``clk``. ``west_ready`` and ``east_ready`` fall and rise together, within the number of cycles given in Fritzlar-RDX interface, Clock and reset. A reset of the block alone is safe in mid-traffic as long as the sender and the downstream follow the ready rules above, and tuples accepted before the reset may be lost. After a scan test the block must be reset before functional use.

Clock
-----

The block has one clock, ``clk``, at the south edge, and no other clock domain. It runs at 1.0 GHz in functional mode and at 100 MHz during scan shift on the same pin. Both link adapters must be clocked from the same clock, since the block has no crossing at its ports. The chip's clock tree balances the adapters against the clock latency from ``clk`` to the port registers. That latency is measured once the clock tree is built, and no tree has been built yet.

Scan
----

The block has 12 scan chains, stitched inside, on ``scan_in`` and ``scan_out``. Chains 0 and 1 run through the splitter, chains 2 to 9 through the groups (two for each), and chains 10 and 11 through the top logic. ``scan_en`` is held low in functional mode. The longest chain holds 5,852 flip-flops (run place-fritzlar_rdx). The chains have not yet been simulated in shift.

Power
-----

VDD and VSS come from the chiplet's microbumps over the block at a 40 um pitch, alternating between the two nets, and land on the block's M9 straps. The block uses M8 and M9 for power and layers up to M7 for signals, and chip signals cannot be routed over it. The SRAMs draw 88 mW at full load (4 mW for each of the 16 banks and 1.5 mW for each of the 16 FIFO register files). The power of the whole block with the throughput workload is measured once the block is routed, and no power run has been made yet. The static drop inside the block is held within 3% of the supply at the bump pads, and the drop in the package is outside this budget.

Hand-off views
--------------

``make views LEVEL=<level>`` writes the abstract and timing views of a level from its placed database, with placement parasitics, to ``build/<level>/views/``. The level is ``fritzlar_rdx``, ``rdx_splitter`` or ``rdx_group``. The chip uses those of ``fritzlar_rdx``, and the partition views are kept for flat timing. The Liberty views are written in one session for each corner, with the functional constraints less ``set_driving_cell``, because the timing model would otherwise count the driving cell into every arc. GDS, netlist, SPEF and the hand-off SDC are written with routing, and no level has been routed yet.

=======  ==================================  ======================================================  ======================================
view     file                                contents                                                corners or modes
=======  ==================================  ======================================================  ======================================
LEF      ``<level>.lef``                     abstract with pins, blockages and power pins            none
Liberty  ``<level>.<corner>.lib``            timing model of the ports                               SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
GDS      with routing                        layout, partitions and SRAM macros merged               none
netlist  with routing                        Verilog netlist after routing                           none
SPEF     with routing                        extracted parasitics                                    one set, from the kit's RC rules
SDC      with routing                        constraints                                             ``func`` and ``shift``
=======  ==================================  ======================================================  ======================================

The SRAMs have only a typical timing view, so the timing inside the block that passes through them is an estimate. The port arcs of the Liberty views do not pass through an SRAM.

Latency
-------

The downstream join pipeline schedules against the two latencies of Fritzlar-RDX interface, Latency, which are the same for all four groups. Ingress takes 6 cycles from the west port register to the write of a group's ingress FIFO, and egress takes 4 cycles from a line read in a bank to the east register. No stage can be added to either path. The time from a tuple's arrival to its line's departure is not fixed, since a line leaves only when its fourth tuple arrives or at a flush.

Open items
----------

The block is not signed off until one full run gives SIGNOFF PASS at all three levels. The items still open after runs first-synthesis, place-rdx_group, place-rdx_splitter and place-fritzlar_rdx are listed below with their figures.

.. list-table::
   :header-rows: 1
   :widths: 16 20 28 36

   * - level
     - check
     - figure
     - cause
   * - ``rdx_splitter``
     - size
     - 41,348 cells at synthesis against the 40,000 of its locked limit (the size check of sign-off allows 60,000)
     - inverters after its flip-flops, which have only an inverted output in the kit, and the AND-OR read selects of the west buffer and the word queues
   * - ``fritzlar_rdx``
     - congestion at global placement
     - 17,362 global-route cells overflowing
     - mostly horizontal in the north channel and the merge band, where the four line buses converge, and vertical over the splitter band
   * - ``rdx_splitter``
     - congestion at global placement
     - 2,753 horizontal overflow at x = 175 to 300 um
     - horizontal, in the middle of the band, on the nets of the word queues' head words and the west buffer's head beat
   * - all levels
     - clock tree, routing, IR drop, hold at FF, power, DRC, LVS, whole sign-off
     - not run
     - the layouts are placed only
   * - all levels
     - scan shift simulation
     - not run
     - the chains are stitched (longest 5,852 flip-flops) and not yet simulated in shift
