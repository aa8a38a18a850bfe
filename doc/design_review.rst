Fritzlar-RDX design review
==========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan.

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
