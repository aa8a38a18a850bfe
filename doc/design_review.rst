Fritzlar-RDX design review
==========================

The plan was reviewed before design work against the requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - After a reset of the engine alone in mid-traffic, an idle sender keeps its 8 west credits and is granted 8 more, and beats are lost once the groups back up. The engine's east count is cleared while the downstream buffer is empty, no credit pulse comes again, and the engine hangs.
     - serious
     - Outputs ``west_ready`` and ``east_ready`` are low while the logic behind the port is in reset. The sender clears its credits while ``west_ready`` is low, and the downstream grants its free slots again after ``east_ready`` rises.
     - ``+test=reset``
     - covered, passing
   * - R2
     - A partition holds slots 0 to 14 with lines 0 to 2 waiting, and one word brings its 16th and 17th tuple. The 17th takes slot 0 again and is written over tuple 0 before line 0 is read.
     - serious
     - A tuple enters the write window only while the slots assigned to its partition minus the slots read are below 4L, and a line is ready once its fourth tuple is written.
     - ``+test=fine_full``
     - covered, passing
   * - R3
     - With ``FINE_PARTITIONS`` at 128 the address p times 4 reaches 511 on an 8-bit bank address, and partitions 36 and 100 use one line. At 32, slot 16 of partition 0 lands in partition 1.
     - serious
     - Each partition owns L = 256 / ``FINE_PARTITIONS`` lines at address p times L plus the line, with 4L slots.
     - ``tests/param``
     - covered, passing (27 passed)
   * - R4
     - The kit's model of ``fakeram_256x128`` ORs each write into the old word and starts unknown, so the first line read fails and a reused slot returns old OR new.
     - serious
     - The project's own simulation models of both SRAMs are named under ``[[macro]]``.
     - ``+test=fine_full``, ``+test=uniform``
     - covered, passing
   * - R5
     - A splitter band of 16 um cannot hold the splitter. Its 10,900 scan flip-flops take 3,980 um2 against 3,168 um2 at 50%, and its 550-bit beat and 520 west pins need 94% and 89% of the horizontal tracks of a 16 um band.
     - serious
     - The band is about 32 um tall, sized from its flip-flops and tracks, and the die is about 435 x 272 um.
     - first splitter floorplan and placement
     - placed, run place-rdx_splitter
   * - R6
     - The banks cannot face north in a group 90 um wide, since their pins are on one 84 um edge and facing north needs R90 and 4 x 84 um of edge.
     - serious
     - The banks stand upright in two mirrored pairs with their pin edges facing a common channel, flipped to put ``rd_out`` at the north end, in a group about 96 um wide.
     - group placement with the bank read path
     - placed, run place-rdx_group
   * - R7
     - A configuration change in mid-stream puts tuples split by two configurations into one line.
     - moderate
     - A beat that changes a radix position or the hash enable acts as a flush first.
     - ``+test=config``
     - covered, passing
   * - R8
     - With wire stages left to placement, ``u_group0`` or ``u_group3`` can differ by a cycle from the other groups and from the stated latency.
     - moderate
     - Ingress takes 6 cycles and egress 4 for every group, with a distribution register and an arbitration register built in. The queue room check counts the beats in the distribution register.
     - ``tests/latency``
     - covered, passing (8 passed)
   * - R9
     - When one group finishes its flush early, lines written behind the flush overtake the flush done beat, and two flushes can give one beat.
     - moderate
     - A group's flush done word stays at the head of its merge entries, and the group leaves arbitration until all four heads hold one. Each flush gives one beat with a flush count.
     - ``+test=flush``
     - covered, passing
   * - R10
     - A clock-gated bank with a synchronous reset sees no clock edge during reset, so the counts keep their old values after a reset and are unknown from power-up.
     - moderate
     - The gate's enable includes the local reset.
     - ``+test=reset``, ``tests/fourstate``
     - covered, passing
   * - R11
     - The splitter's estimate of 20,000 cells is about 6,000 short by its own structures, and setting ``FINE_PARTITIONS`` from the total would shrink the groups to make up for it.
     - moderate
     - ``FINE_PARTITIONS`` is set from the group's count against 22,000, and a level that is off its estimate has its planned size corrected with the reason.
     - cell counts at first synthesis
     - measured, run first-synthesis
   * - R12
     - A top share of 2.0% of the static drop fails at a 40 um bump pitch under the bank rows (about 2.9 W/mm2), while a partition's drop is nearer 0.2%.
     - moderate
     - The limit is divided as 2.4% at the top and 0.6% in each partition, and each bump is modelled as feed points spread over its pad.
     - first IR run at each level
     - measured, run make-signoff: group 0.40%, splitter 0.38%, top 0.82% VDD and 0.84% VSS with each partition's current along its M6 pins (``tests/ir``); sign-off's own top figure (5.55%) draws each partition's current at one node and stands as a tool row
   * - R13
     - A status read returns four replies, because its marker goes into all four queues with the fine index alone and a group does not know its position. A read of partition 130 is answered for 2, 66, 130 and 194.
     - minor
     - The status marker goes only into the queue of the group that the read names.
     - ``+test=status``
     - covered, passing
   * - R14
     - The engine is reset alone while the downstream buffer holds 8 lines. ``east_ready`` rises after edge T, and a registered downstream first sees it high at T+1. A slot freed during T gets a credit pulse that reaches the engine at T+1 and is counted, and the downstream then grants every free slot again, this one included, so the engine holds two credits for one slot and a line overflows the buffer. On the west side a one-cycle reset lets a beat launched before the sender saw ``west_ready`` fall arrive after it rises and return a ninth credit.
     - serious
     - The engine ignores a pulse at the first edge that samples ``east_ready`` high, and the downstream grants every free slot once from the first edge at which it samples it high. Both ready outputs stay low for at least 8 cycles in every reset.
     - ``+test=credit_race``, and a check in every run that both ready outputs stay low for 8 cycles
     - fixed
   * - R15
     - With hashing disabled and all keys in one group, keys that step through partitions 0, 4, ... 60 put all 16 tuples of a round into one bank, since slot k of partition p sat in bank (k + p) mod 4. The window of four then finds one write a cycle. Priming partitions 1, 2 and 3 mod 4 with 3, 2 and 1 tuples and then stepping through all 64 does the same. Measured on that layout: 856 and 800 tuples per 1,000 cycles in one group, and 3,208 over four groups with the primed order (run function-ordered).
     - serious
     - The bank offset of partition p is the Gray code of its lowest base-4 digit plus its other digits, modulo 4, so four consecutive partitions use four banks in plain orders and three after that priming. An order built against the new offset still brings a group to about 0.8 tuples a cycle. Only a write window of 17 tuples would hold one tuple a cycle for every order, and it is not built because of its size, so the bound for such orders is stated in the interface.
     - ``+test=ordered`` (both orders in one group, the primed order in four groups, and an order built against the offset)
     - fixed for both orders, open for orders built against the layout
   * - R16
     - The merge ORed four valid-masked arbitration registers of about 531 bits at the east register, so four 512-bit buses ran east along the 11.52 um merge band, about 2,100 wires against about 740 horizontal tracks. Global routing of the placed top overflowed 17,362 cells (run place-fritzlar_rdx).
     - serious
     - One slice a group holds its entries and arbitration register and ORs its masked beat into the bus from the west, so any cut of the band crosses one bus of 527 bits. The OR relies on one valid beat at most, which each slice asserts. The slices stay modules through synthesis, and the band lies on the groups' north edges, sized from the chain's tracks. The chain is combinational between the arbitration and east registers, so egress stays 4 cycles.
     - sign-off bench, cycle-identical to the old merge; tests/latency; top placement, global and detailed route
     - fixed, run make-signoff: the top's global route has no overflow, its detailed route ends with no violation and LVS passes

The review also recomputed the ingress and egress cycle counts, the bank read cycle, the hash stage, the port budgets, the 12 um channels, the pins on the group edges, the layer rules, the 64 usable FIFO entries, the two merge entries of each group and the 8 east credits, and found them to hold. The runs ``+test=uniform``, ``+test=skewed``, ``+test=fifo_full`` and ``+test=random`` and the placed timing of each level cover these.

Review of the splitter distribution change
------------------------------------------

The splitter's worst setup class ran from its one distribution register through the lane match and rank count of each group's dispatch and long select fanouts into the word queues, and its four queues drew together at the east end of the band. The change computes the lane selects once in the west buffer, places a distribution register under each group, drives ``west_ready`` and ``west_credit`` from registers of their own, and loads the west port register without a clock gate (Fritzlar-RDX specification, Pipeline and Reset). It was reviewed before the RTL against the specification, the interface and the RTL before the change, in the same way as the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - D1
     - Four distribution registers and the wider west buffer entries bring the splitter to about 13,600 flip-flops, and the band of 427.008 x 36.864 um then starts at 54.6%, outside the floorplan check's 50% +- 3.
     - serious
     - The band is sized at 50% from the new synthesis, 40.128 um tall, and the groups, the merge band and the die move north by 3.264 um (die 439.104 x 282.048 um).
     - ``tests/floorplan`` utilization on a floorplan of the new netlist: 50.2%
     - fixed at the floorplan; the top's floorplan, pins and grid are not yet rebuilt
   * - D2
     - The ready register and the local reset register both load ``rst_n``, so synthesis merges them and ``west_ready`` is again driven by the register of the whole reset tree. A keep attribute on the ready register alone keeps it and removes the reset register instead.
     - serious
     - A keep attribute on both procedures. The floorplan check holds ``west_ready`` and ``west_credit`` each to a flip-flop whose output has no other functional load.
     - ``tests/floorplan`` port registers: fails on the netlist before the change (18 loads on the ``west_ready`` net, ``west_credit`` from a NOR2), passes on the new one (one inverter after each register)
     - fixed
   * - D3
     - The head path from the west buffer already missed setup (-178.7 ps over 251 endpoints in run route-rdx_splitter-pins), mostly in the fanout of the head selects to every bit of the entry, and the change widens the entry, gives each head bit four loads along the band and puts the rank logic in series on the pass-through path.
     - serious
     - The head mux takes one-hot selects from registers of their own, one set of 9 for each 64 bits of the entry (90 flip-flops), loaded from the next head pointer and empty flag, so the ports do not change.
     - ``tests/splitter_trace``; placement and global route of the new RTL (run route-rdx_splitter-copies)
     - fixed in the RTL; at global route the worst path ends at the head selects' own inputs (-195.4 ps from ``radix_coarse``, launched 380 ps late by the radix registers' clock leaf), open
   * - D4
     - Nothing holds each distribution register under its group, and the placer may draw all four together as it drew the queues, so the head words run back west again.
     - moderate
     - Each copy is found by its instance name (``g_group[k].u_distribution``) and may be anchored under its group at the floorplan, if a placement of the new RTL needs it.
     - placement of the new RTL with each copy's median x and the cut counts (run route-rdx_splitter-copies)
     - measured: each copy lies with its own queue (medians x = 195, 283, 331 and 355 um against 197, 283, 345 and 368), not drawn together, but groups 0 and 1 lie 100 to 190 um east of their link registers; anchoring the copies raised the placer's overflow estimate from about 280 to 1,315; open with the band's congestion
   * - D5
     - The room loop (radix fields, room, ``beat_leaves``, write bits) already missed setup, now ends in four registers along the band, and the registered head selects add 90 loads to the next-state logic of ``beat_leaves``.
     - moderate
     - None in the RTL. The loop is read in the placement of the new RTL.
     - placement and global route of the new RTL (run route-rdx_splitter-copies)
     - the shared control gathered at the band's east end (x = 400 to 420 um); anchored in the middle it gave a worse tree-stage slack (-103.5 ps against -35.0 ps) and was not kept; open
   * - D6
     - Placed freely, the new ``west_credit`` register is drawn toward the credit counter, as the credit pulse register was, about 230 um east of its pin in run route-rdx_splitter-pass.
     - moderate
     - The floorplan places the ``west_ready`` and ``west_credit`` registers beside their pins.
     - floorplan of the new netlist; sign-off output slack and port skew
     - placed at the floorplan; on the tree both registers are clocked 0.8 ps before the mean at SS and 10.5 ps after it at FF (run route-rdx_splitter-copies); sign-off not run
   * - D7
     - The change adds about 1,800 cells to a splitter already above the locked 40,000 (44,036 against 42,240 in run route-rdx_splitter-gate).
     - minor
     - The specification's Size section gives the new count and its reason. Sign-off's size check allows 1.5 times the limit.
     - synthesis: 44,036 cells, 13,660 flip-flops, 34 clock gates
     - open, as before the change
   * - D8
     - While a head waits, all four distribution registers load it every cycle, about 2,200 flip-flops in place of 550.
     - minor
     - None. Their gate stays on ``head_valid`` to keep the room loop out of the clock gate's enable.
     - sign-off power of the uniform workload
     - open, not run
   * - D9
     - Of the 64 lane selects 24 are constant, so an entry holds 586 bits and a distribution register 10 selects, not 610 and 16. Each select of a slot still drives 134 loads in its group.
     - minor
     - The RTL sets the constant selects to zero, and the documents give the widths that synthesis keeps. A copy of each select register for each bank is left to placement.
     - synthesis: 4,688 entry and 2,200 distribution flip-flops
     - fixed for the widths, open for the select fanout
   * - D10
     - A lost reset of the write bits of one distribution register changes only ``link_fine`` and ``link_data`` while ``link_valid`` is low during reset, so the bench passes it. The scan chains grow to about 6,830 flip-flops each.
     - minor
     - The port trace compares those fields at every cycle.
     - ``tests/splitter_trace`` fails on that fault in the reset and both random runs; sign-off mutants catch 30 of 30 and 19 of 20
     - covered; crossings not run
   * - D11
     - One distribution register for each pair of groups fits the band of 36.864 um (51.6%) with the same port behaviour.
     - minor
     - Not taken. One register under each group keeps every output under its group, and the band grows instead (D1).
     - none
     - not taken

The review also worked through queue room across the four registers, flush and status markers, a set radix that changes the configuration, a reset in mid-traffic and the first cycles after it, full queues with no link credit, a beat passed straight through the empty buffer, and beats to one group with the queue's tail odd and even, and found the port behaviour unchanged in each. The credit register's equation equals the AND of the reset register and the pulse register in every cycle, including the first edge of a reset. ``tests/splitter_trace`` covers these cases: it runs every bench test of the splitter twice, with the splitter RTL before the change and with the current RTL, and compares every splitter port at every cycle, 10 of 10 runs equal. The west port register without a clock gate is covered by the same check, since its fields are read only with ``port_valid``. ``tests/latency`` gives ingress 6 and egress 4 for every group, and ``tests/fourstate`` finds no unknown control output after reset.

Review of the write window change
---------------------------------

The held tuple register and the forwarded line-read update of the group's write window (Fritzlar-RDX specification, Group) were reviewed against the specification, the interface and the RTL before the change, in the same way as the plan. No fault was found.

The review drove ``rdx_group`` alone with a random testbench of its own, which is not committed: one to eight partitions chosen to share bank offsets, words of one and two tuples and of one partition twice, flush and status markers, slow and stalled east credits and resets in mid-traffic. It checked every lane of every line against the order of arrival, every status count, the flush order, that every tuple drains, that no 5,000-cycle gap without an ingress credit occurs, and at every edge that each partition's bank writes are a prefix of its order of arrival. 900 runs of 20,000 cycles passed, in three modes: plain, with a third merge credit injected, and with resets timed while a tuple is held. They held a tuple in a read cycle 113,765 times, behind a held tuple 43,686 times, on a bank clash 348,996 times, with a flush marker in the stage for 4,637 cycles and a status marker for 6,772, and let a word enter on a forwarded update 325,510 times. The testbench was seen to fail on three planted faults: the held tuple's same-partition block removed (partition 45 wrote tuple 979 before 977), a 17th slot allowed (stale line data), and the forwarding without ``update_valid`` (no ingress credit for 5,000 cycles).

The same-partition block of a held tuple is reached only with a third merge credit: with two credits at most two line reads follow each other, and a held tuple waits at most two cycles. The partial line's block of the entering word cannot fire, since a partial line is read only during a flush and no word enters until two cycles after its update. A bounded proof of the write order reached 13 cycles after reset, too few for a line read, and proves nothing. The new paths into the take decision were not timed in the review; the group's layout covers them.
