Fritzlar-RDX specification
==========================

Fritzlar-RDX is a two-stage radix partitioning engine built on ASAP7 for a core clock of 1.0 GHz. It takes tuples of 128 bits (a 64-bit key and a 64-bit payload) on its west port, four in each beat, and returns them on its east port packed into 64-byte lines that each hold the tuples of one partition. What is seen at its ports and registers is specified in Fritzlar-RDX interface. This document specifies the implementation behind those ports.

A beat enters the splitter at the west edge of the die. The splitter hashes the key of each lane and takes from the hash a 2-bit coarse radix, which selects one of four groups, and a fine radix, which selects one of ``FINE_PARTITIONS`` fine partitions in that group. It sends each tuple over a link of two tuples a word to its group. Each group queues link words in an ingress FIFO of 64 entries, writes tuples into four single-port banks in which each fine partition owns a few lines, and reads a line from all four banks at once after its fourth tuple is written. The merge at the top collects the lines of the four groups and drives the east port. Transfers on the west port, the four links, the four line buses and the east port are all under credit flow, and no unit drops a tuple.

Levels and instances
--------------------

The engine is built as three levels. The group is hardened once and placed four times, with one outline, one pin order and one constraint set at all four positions.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 46

   * - level
     - module
     - instances
     - contents
   * - ``fritzlar_rdx``
     - ``fritzlar_rdx``
     - top
     - merge, reset synchronizer, top clock tree, repeaters and power grid
   * - ``rdx_splitter``
     - ``rdx_splitter``
     - ``u_splitter``
     - west port, hash, west buffer, distribution, word queues, link registers
   * - ``rdx_group``
     - ``rdx_group``
     - ``u_group0`` to ``u_group3``
     - ingress FIFO, write window, partition state and counts, read scheduler, banks, egress register
   * - top logic
     - ``rdx_merge``
     - ``u_merge``
     - merge entries, arbitration, east port (not hardened)

At the top, port names begin with ``west_``, ``east_`` or ``scan_``. At a group they begin with ``ingress_``, ``egress_`` or ``scan_``, and at the splitter with ``west_``, ``link0_`` to ``link3_`` or ``scan_``. The clock is the port ``clk`` (SDC clock ``clk``) at all levels. At the top ``rst_n`` is the active-low reset request, and at a partition it is the synchronous reset from the top's reset register. The sign-off configurations are ``signoff/fritzlar_rdx.toml``, ``signoff/rdx_splitter.toml`` and ``signoff/rdx_group.toml``.

``FINE_PARTITIONS`` (F below) is a parameter of all three levels. It is planned at 64 and may be 32 or 128 instead. It changes the counts and partition state of the group and the width of the fine fields, and nothing else. Each fine partition owns L = 256 / F lines (4 at 64, 8 at 32, 2 at 128) and holds 4L tuples. The delivered value is 64, which brings the group nearest to its estimate of 22,000 cells. Trial synthesis of the group in run first-synthesis gives 17,119 cells at 32 fine partitions, 22,565 at 64 and 30,356 at 128.

Pipeline
--------

Each unit is a fixed pipeline of registers, and the transfers between units are under credit flow. The tables give the stages in the order in which a tuple passes them.

Splitter
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - stage
     - register or store
     - function
   * - 1
     - west port register
     - takes the beat at the west edge
   * - 2
     - hash and radix register
     - hash of the four keys, coarse and fine radix of each lane, decode of configuration packets
   * - 3
     - west buffer, 8 beats
     - holds a beat with its fine indexes, its lane selects and the words it writes into each queue while a target queue has no room, and is passed through in the same cycle while empty
   * - 4
     - distribution register, one under each group
     - holds the beat and the lane selects of its group next to that group's queue
   * - 5
     - word queue, 4 words of 2 tuples for each group
     - turns a beat into words for each group, with the fine index of each tuple
   * - 6
     - link register, one for each group
     - drives the link while the credit count of that group is above zero

The hash is the product over GF(2) of the key with the fixed 64 x 64 matrix of Fritzlar-RDX interface, Hash and radix. Its rows hold 22 to 48 set bits, so a lane needs 2,035 two-input XOR gates before synthesis shares terms and its deepest parity tree has six levels. The coarse and fine radix are taken by rotating the hash (or the raw key with hashing disabled) right by the configured positions.

A beat leaves the west buffer only when each queue that it targets has room for its words and for the words of the beats already in the distribution register. Its west credit is returned in that cycle. A beat with 1 or 2 tuples for a group becomes one word for that group, and a beat with 3 or 4 becomes two words, the lower lanes first. A flush becomes a marker word in all four queues. A status read becomes a marker word only in the queue of the group that it names, because a group does not know its position and would otherwise answer for its own fine partition of the same index. A set radix packet that changes a position or the hash enable is handled as a flush first, and the new fields apply from the next beat. No line then mixes tuples split by two configurations.

The lane selects are computed once, from the hash and radix register, and travel with the beat. For each group and each rank r (the r-th tuple of that group, counted from lane 0) a one-hot select names the lane that holds it. A tuple of rank r sits in lane r or above, so 10 of the 16 selects of a group can be set, 40 in all, and a west buffer entry holds 586 bits. Each group's distribution register holds the beat, the group's 10 selects and the group's two write bits, and its queue steers ranks 0 and 1 to the bank of its tail and ranks 2 and 3 to the other bank. No lane match or rank count lies between the distribution register and the queue entries, and the outputs of each distribution register stay under its group. The west buffer's head is selected by registers of its own, one set of 9 one-hot selects for each 64 bits of the entry, loaded from the next state of the head pointer and the empty flag, so that no select drives the whole entry.

Each link has a credit counter beside its link register. It starts at 64, one for each FIFO entry, is decremented for each word sent and incremented for each credit pulse from the group.

Group
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - stage
     - register or store
     - function
   * - 1
     - ingress register
     - takes the link word at the south edge
   * - 2
     - ingress FIFO, 64 entries
     - data in four ``fakeregfile_64x64`` macros (64 bits of the entry each), kind, slot valids and fine indexes in flip-flops beside them
   * - 3
     - write window, 4 tuples and one held tuple
     - gives each tuple its slot and writes it to its bank
   * - 4
     - partition state
     - slot pointers, ready lines and a 24-bit count for each fine partition
   * - 5
     - read scheduler
     - chooses between a line read and tuple writes in each cycle
   * - 6
     - banks
     - four ``fakeram_256x128`` macros, one tuple a word
   * - 7
     - egress register
     - takes the line from the interleave mux at the north edge

Tuple slot k of fine partition p is stored in bank (k + d(p)) mod 4 at address p times L plus (k mod 4L) div 4. The bank offset d(p) is the Gray code of the lowest base-4 digit of p (0, 1, 3, 2 for digits 0 to 3) plus the other base-4 digits of p, modulo 4 (the top digit has one bit at F = 32 and 128). A line therefore lies at one address in all four banks, and lane i of a line of partition p comes from bank (i + d(p)) mod 4. The interleave mux rotates the four bank outputs back by d(p). The fourth slot of every line of a partition lies in bank (3 + d(p)) mod 4, a constant for each partition.

The plan offset the banks by p mod 4. Then keys that step through the partitions with a stride of 4 put every tuple of a round into one bank, and the write window of four tuples finds one write a cycle, which gives about 0.86 tuples a cycle with the reads. With a stride of 1, after partitions 1, 2 and 3 mod 4 have been given 3, 2 and 1 tuples, every round again lands in one bank, at about 0.80 tuples a cycle. The window sees four tuples, so it is not enough that a round spreads over the banks: any four partitions that follow each other in an order should mostly use different banks. The sum of the digits alone spreads the stride of 4, but after the priming above it puts partitions 4m to 4m + 3 into one bank, four tuples in a row (0.83 tuples a cycle). The Gray code of the lowest digit gives four consecutive partitions the banks 0, 1, 3 and 2 plus a constant in a plain stride of 1, and three different banks of four after that priming. No offset can give four different banks in both orders, because the cyclic group of order 4 has no complete mapping.

Any fixed offset still admits an order built against it, which first aligns the next slots of all partitions on one bank and then steps through them. Only a window of about F / 4 + 1 = 17 tuples, choosing one write for each bank, would hold one tuple a cycle for every order. That window would add about 2,000 flip-flops and four 17-input write multiplexers of 128 bits to each group and grow its outline, so it is not built, and the bound for such orders is stated in Fritzlar-RDX interface, Throughput.

The word stage takes one link word a cycle, read cycles included. A tuple is given its slot when it enters the write window, and it may enter only while the slots assigned to its partition minus the slots read are below 4L. It enters the register of its bank, which is written to the bank in the next cycle that is not a read cycle. When that register is taken, the last tuple of a word enters the held tuple register instead, so that the next word can come in, and it goes to its bank register at the next cycle in which that register is free, ahead of every later tuple of its partition. The held register therefore catches both tuples of a link word that need one bank, and a one-tuple word that finds its bank register full in a read cycle. Tuples of one partition are written in order. A word waits while the word ahead of it has a tuple of the same partition that has not yet been given its slot, and for one more cycle until that assignment reaches the partition state. A line read's update of the partition state is forwarded to the lookup of the word that enters at the same edge. A line is ready once its fourth tuple is written. A line read uses all four banks at one address in one cycle and needs a merge credit. Reads go first when a write is stalled on a full partition or when two or more lines are ready, and writes go first otherwise. The count of ready lines that this rule uses lags by one cycle, so a single hot partition gets a line read at most every third cycle.

The FIFO reads an entry no earlier than the cycle after its write, which keeps the two ports of a register file off one address in one cycle. A FIFO entry that leaves returns one credit to the splitter.

At a flush marker the group finishes the tuples ahead of it, sends all ready lines, then sends one partial line for each partition with 1 to 3 tuples in its open line, clears the fill state and sends a flush done word. Tuples behind the marker wait. A status read is answered with the count of the requested fine partition after every tuple ahead of it has been counted. The counts are cleared only by reset and wrap at 2^24.

Merge
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - stage
     - register or store
     - function
   * - 1
     - merge entries, two for each group
     - take the line bus of the group below them, granted to the group as credits
   * - 2
     - arbitration register, one for each group
     - takes the head entry of its group when the round robin over the groups that hold a line grants it an east credit, and ORs it, masked by its valid, into the chained bus toward the east end
   * - 3
     - east register
     - drives the east port from the east end of the merge band

Each group's entries and arbitration register form a slice (``rdx_merge_queue``) that lies over its group in the merge band. The slices are chained from ``u_group0`` to ``u_group3``: each ORs its masked beat of 527 bits (valid, kind, partition, lane valids and data) into the bus from the west, and the east register takes the bus at the east end. At most one beat is valid in a cycle, which each slice asserts, so the OR is a select. Any cut of the merge band is crossed by one bus, where an OR of four registers at the east end would draw four buses of 512 data bits along it. The slices are kept as modules through synthesis, so that the chain keeps one gate a bit in each slice. The masks of a slice's 512 data bits take their valid from 32 copies of the arbitration valid register (``rdx_merge_valid_copy``), 16 bits a copy, which are kept as modules too so that synthesis does not merge them: from one register the valid reached the masks through two levels of fanout buffers, 207 ps of the chain's cycle on the routed top (run route-fritzlar_rdx-merge). The chain is combinational between the arbitration register and the east register, so the egress path keeps its 4 cycles.

The merge places the group number above the fine index to form ``east_partition``. A flush done word stays at the head of the entries of its group, and that group leaves arbitration until all four heads hold one. The four are then removed together and one flush done beat is sent with the flush count. No line from behind a flush can pass its flush done beat, and two flushes give two beats.

Latency
-------

Both latencies are counted in rising edges of ``clk`` without contention and are the same for every group, since the join pipeline downstream schedules against one number for each path. The distribution register and the arbitration register are built in for that reason, so that the far group (``u_group3`` on the ingress path, ``u_group0`` on the egress path) needs no extra stage. The two totals are stated in Fritzlar-RDX interface, Latency, and the tables below give the register at each edge.

Ingress path, from the west port register to the FIFO write:

====  =============================================================  ====================================================
edge  register                                                       place
====  =============================================================  ====================================================
0     west port register                                             west end of the splitter band
1     hash and radix register, west buffer passed through behind it  west end of the splitter band
2     distribution register of the group                             splitter band, under the group
3     word queue of the group                                        splitter band, under the group
4     link register                                                  north edge of the splitter, under the group
5     ingress register                                               south edge of the group
6     FIFO macro write                                               FIFO macros near the south edge of the group
====  =============================================================  ====================================================

Egress path, from a line read in a bank to the east register:

====  =====================================  ================================================
edge  register                               place
====  =====================================  ================================================
0     bank read, address taken by the macro  bank row of the group
1     egress register                        north edge of the group
2     merge entry                            merge band above the group
3     arbitration register of the group      merge band, between the entries and the east end
4     east register                          east end of the merge band
====  =====================================  ================================================

Credits
-------

Each credit loop is sized against its round trip, the cycles from a transfer to the return of its credit to the sender's count.

.. list-table::
   :header-rows: 1
   :widths: 16 12 22 50

   * - loop
     - credits
     - round trip
     - result
   * - west port
     - 8
     - about 5 cycles
     - full rate with 3 credits to spare. At most 8 beats are between the sender and the exit of the west buffer, so the buffer never overflows.
   * - link, one for each group
     - 64
     - about 6 cycles
     - all 64 FIFO entries are usable, and a link stalls only when its FIFO is full
   * - line bus, one for each group
     - 2
     - about 5 cycles
     - 0.4 lines a cycle for each group
   * - east port
     - 8
     - about 5 cycles
     - one beat a cycle while lines wait

The west loop runs from the sender's register through the west port register and the hash and radix register to the cycle in which the beat leaves the west buffer, and back through the ``west_credit`` register and the sender's count. The link loop runs through the link register, the ingress register, the FIFO write and read, and the credit's return across the channel. Because its counter sits under its group, the credit of ``u_group3`` crosses only the channel, as that of ``u_group0`` does, and no entry has to be held back for words in flight. The line bus loop runs through the read, the egress register, the merge entry and its release by the arbitration, and the credit back to the scheduler. The east loop assumes a downstream that returns each credit in the cycle after its beat.

Throughput
----------

With keys spread evenly, each beat sends Binomial(4, 1/4) tuples to a group. The probability of no tuple is 0.316, of 1 or 2 tuples 0.633, and of 3 or 4 tuples 0.051, so a link carries 0.633 + 2 x 0.051 = 0.74 words a cycle against its capacity of one. A group at one tuple a cycle needs 0.25 read cycles and 1 / 0.75 = 1.33 bank writes in each other cycle, against four banks. The east port carries 0.95 lines a cycle at 3.8 tuples a cycle. It is the resource that binds, since the full west rate of 4 tuples would need 1.0 lines a cycle. Its 8 credits keep it busy in each cycle in which a line waits, and the 2 merge entries of each group carry up to 0.4 lines a cycle against the 0.25 that a group produces. Queue models of this pipeline give about 4.0 tuples a cycle, which meets the minimum of 3,800 tuples per 1,000 cycles in Fritzlar-RDX interface, Throughput.

With all keys in one group, the link gives that group 2 tuples a cycle and the FIFO passes one entry of 2 tuples a cycle to the window. The banks then set the rate. At 1.4 tuples a cycle, 0.35 of the cycles are reads and the remaining 0.65 must hold 1.4 / 0.65 = 2.15 writes each, which the window reaches when the tuples spread over several fine partitions. Queue models give 1.15 to 1.5 tuples a cycle, depending on how the keys spread over the fine partitions, against the minimum of 1,000 tuples per 1,000 cycles. The group then produces at most 0.375 lines a cycle, within the 0.4 that its merge entries carry.

The testbench measures both cases and prints ``FIGURE uniform_tuples_per_kilocycle N`` and ``FIGURE skewed_tuples_per_kilocycle N``. In run function-top the sign-off testbench at the top measures 3,976 tuples per 1,000 cycles with keys spread evenly and 1,160 with all keys in one group.

Memories
--------

=====================  ================  =======  ======  ==========  ==================================================
macro                  wrapper           a group  in all  size (um)   use
=====================  ================  =======  ======  ==========  ==================================================
``fakeregfile_64x64``  ``rdx_fifo_ram``  4        16      8.36 x 28   ingress FIFO data, two clock pins, both on ``clk``
``fakeram_256x128``    ``rdx_bank_ram``  4        16      16.72 x 84  tuple banks, single port
=====================  ================  =======  ======  ==========  ==================================================

All signal pins of both macros are on one long edge, on M4. A bank has its read data in the 37 um at one end of that edge, its write data in the middle and its address and controls at the other end. Because the macros have only a typical timing view (0.7 V, 25 C), all timing arcs of a macro are derated by 10% (late by 1.10, early by 0.90) at all corners, and all SRAM timing figures in this document are estimates. The bank clock-to-output of 218 ps becomes 240 ps. Both macros need about 50 ps of hold at all corners, which the flow meets with hold buffers on the 1,120 macro inputs of a group (552 of the banks, 568 of the register files).

The kit's simulation model of ``fakeregfile_64x64`` has the wrong ports, and its model of ``fakeram_256x128`` ORs each write into the old word and starts unknown. The project therefore writes its own simulation model of each macro and names it under ``[[macro]]`` in the sign-off configurations of ``rdx_group`` and ``fritzlar_rdx``. The FIFO writes with all mask bits set.

Clocking
--------

The engine has one clock, ``clk``, entering at the south edge, and no asynchronous domain. Both clock pins of each register file are on ``clk``. The only asynchronous input is ``rst_n``, which is synchronized as described under Reset.

=========  ======  ============================================  =================================
mode       period  ``scan_en`` in the constraints                use
=========  ======  ============================================  =================================
``func``   1.0 ns  0 by case analysis                            functional operation at 1.0 GHz
``shift``  10 ns   an input with 5,000 ps input delay, not held  scan shift at 100 MHz on ``clk``
=========  ======  ============================================  =================================

In ``shift`` the timer sees both values of ``scan_en``. It clocks every register, the gated ones included, and times the paths from ``scan_en`` to the scan enable of every scan flip-flop and to the test enable of every clock gate. A test enable held at 1 would pass no clock edge through the gates in the timer.

Setup is checked at the SS corner (0.63 V, 100 C) and hold at SS and at FF (0.77 V, 0 C), with 30 ps setup and 8 ps hold uncertainty, 5% on-chip variation on cells and nets, and the 10% macro derate above. The TT corner (0.70 V, 25 C) is not used for timing sign-off and serves the hand-off views.

Register banks with one load enable and 16 or more bits are clock gated through ``rdx_clock_gate``, which wraps the kit's ICG cell and connects ``scan_en`` to its test enable (SE). All gates are therefore open during shift. Wherever a gated bank has a reset value, the gate's enable includes the local reset, because a gated bank with a synchronous reset would otherwise see no clock edge during reset. The splitter's west port register loads every cycle without a gate. A gate there would take its enable straight from ``west_valid``, late in the cycle, and its clock pin early in the tree, and every use of the register's fields is qualified by its valid bit. Each partition builds its own clock tree from its ``clk`` pin, and the top balances its tree to the partitions' ``clk`` pins against their insertion delay, so that the registers at both ends of a channel see one clock. The SRAM clock pins are balanced with the registers that drive and capture them. Clock insertion delay is measured once the clock trees are built, and no tree has been built yet.

Every signal that crosses a partition edge is launched by a register next to its pin and crosses one channel, or enters the merge band. The cycle is divided between the levels as below, and the partition constraints hold each side to its part.

===============================================================================  ===  ===================
part of the cycle at a partition edge                                            ps   constraint
===============================================================================  ===  ===================
driving level, from its clock to its output pin                                  350  output delay 650 ps
wire between the two pins, across a channel of 12 um                             50
receiving level, from its input pin to its register, with setup and uncertainty  600  input delay 400 ps
===============================================================================  ===  ===================

At the top, the west inputs arrive 450 ps after the clock and the west outputs have 450 ps outside the block, because the link adapter abuts the west edge. The east outputs have 500 ps outside, for the longer route to their adapter. The splitter's west ports have 475 ps of input and output delay, which is the die's 450 ps plus 25 ps to cross the 4 um die margin.

The delays of the partition ports follow from this division, with those of ``shift`` against its 10 ns period.

===========================================  ===================  ====================  ==========
partition ports                              input delay, func    output delay, func    ``shift``
===========================================  ===================  ====================  ==========
``ingress_*`` and ``egress_*`` of the group  400 ps               650 ps                5,000 ps
``link0_`` to ``link3_`` of the splitter     400 ps               650 ps                5,000 ps
``west_*`` of the splitter                   475 ps               475 ps                5,000 ps
``rst_n``, ``scan_en``                       500 ps                                     5,000 ps
``scan_in``                                  500 ps                                     5,500 ps
``scan_out``                                                      650 ps                5,500 ps
===========================================  ===================  ====================  ==========

The bank read cycle holds the macro's output, the wire across the bank row, the interleave mux and the egress register. The budget below is at SS. The placed slack on this path is measured in run place-rdx_group, and its figure is in the run record.

===========================================================================  =====
bank read cycle                                                              ps
===========================================================================  =====
macro clock to ``rd_out``, 218 ps derated by 10%                             240
wire from ``rd_out`` across the bank row, up to about 120 um with repeaters  150
interleave mux, two levels of 2-to-1 selection                               80
egress register setup                                                        30
clock skew between macro and register, and setup uncertainty                 60
margin                                                                       440
period                                                                       1,000
===========================================================================  =====

The hash stage holds the fan-out of each key bit to its rows (24 to 42 of them), the parity tree and the rotation. Its worst placed path, from a west port register to a fine radix register, has a slack of +0.4 ps in run place-rdx_splitter.

===========================================================  ===
hash stage                                                   ps
===========================================================  ===
west port register clock to output                           50
fan-out of a key bit, two buffer levels                      70
parity tree, six levels of XOR2                              250
rotation by the configured position, 64 to 1 in six levels   210
wire and setup at the hash and radix register                60
path in all                                                  640
setup uncertainty                                            30
margin                                                       330
===========================================================  ===

Placed timing is checked at SS with placement parasitics, an ideal clock, 5% on-chip variation and the 10% derate on the SRAMs. Hold at FF is checked once the clock trees are built and has not been run yet.

================  ====================  =================  ===================
level             run                   worst setup slack  total negative slack
================  ====================  =================  ===================
``rdx_group``     place-rdx_group       +11.8 ps           0
``rdx_splitter``  place-rdx_splitter    +0.1 ps            0
``fritzlar_rdx``  place-fritzlar_rdx    +13.8 ps           0
================  ====================  =================  ===================

Reset
-----

``rst_n`` passes through a two-stage synchronizer (``rdx_reset_sync``) at the top. The synchronized reset is registered once at the top and once more at each partition edge and in the merge, so that the flip-flops of all levels leave reset in the same cycle. All functional flip-flops use a synchronous reset, since the ASAP7 scan flip-flops have no asynchronous one. The fan-out of each local reset register is timed as an ordinary path at 1.0 GHz. In the splitter, ``west_ready`` and ``west_credit`` come from registers of their own that drive nothing else. The ready register loads ``rst_n`` as the local reset register does, and both carry a keep attribute, because synthesis would otherwise merge them and put the port back on the reset tree. The credit register loads the next credit pulse ANDed with ``rst_n`` and clears in reset, which gives the port the same cycle as an AND of the reset register and a pulse register. The floorplan check holds both ports to a flip-flop whose output has no other functional load. The path from ``rst_n`` to the first synchronizer stage is constrained as an asynchronous input with a written reason. ``west_ready`` and ``east_ready`` and the timing of reset at the ports are specified in Fritzlar-RDX interface, Clock and reset.

Scan
----

Scan flip-flops are swapped in after synthesis and stitched by location, two chains in each partition instance and two in the top logic, 12 in all. Chains 0 and 1 belong to the splitter, chains 2i+2 and 2i+3 to ``u_group<i>``, and chains 10 and 11 to the top logic. A chain never ends on the first stage of the reset synchronizer. The SRAMs are not in any chain. The four group instances have identical chains, since they are one layout.

======  ==========================  ============================  ==================================
chains  level                       flip-flops a chain, estimate  flip-flops, run place-fritzlar_rdx
======  ==========================  ============================  ==================================
0, 1    ``rdx_splitter``            6,830                         5,852 and 5,851
2 to 9  ``rdx_group``, two a copy   2,300                         2,430 and 2,429
10, 11  ``fritzlar_rdx`` top logic  2,700                         3,443 and 3,443
======  ==========================  ============================  ==================================

The run's splitter chains predate the distribution register under each group, and the splitter's estimate follows the 13,660 flip-flops that synthesis now gives. At 100 MHz the longest chain loads in about 69 us. The chains have not yet been simulated in shift.

Floorplan
---------

::

             west                                                   east
      +---------------------------------------------------------------+
      |  merge band (top logic), east register at the east end        |-> east port
      +--------+ +--------+ +--------+ +--------+                     |
      |u_group0| |u_group1| |u_group2| |u_group3|  egress pins north  |
      |   R0   | |   R0   | |   R0   | |   R0   |  ingress pins south |
      +--------+ +--------+ +--------+ +--------+                     |
      |  channel, 12 um                                               |
   -> |  u_splitter band under all four groups                        |
      +---------------------------------------------------------------+
                     south edge: clk, rst_n, scan

The four groups stand in one row, all in orientation R0 at one pitch, and one outline, pin order and constraint set serves all four. Each group's ingress pins face the splitter across a horizontal channel of 12 um, and its egress pins face the merge band. Links and line buses cross straight on M5 and M7. Plain channels between partitions are at most 12 um wide, and the gap between neighbouring groups carries no bus. The top outline is about 1.6 times as wide as tall. The outlines derived below are first estimates, and the placed outlines follow them.

The group outline follows from its macros and cells at 52% utilization, which counts macro area with cell area. The macros take 4 x 16.72 x 84 + 4 x 8.36 x 28 = 6,554 um2. The cells take about 3,420 um2, which is 4,600 scan flip-flops at 0.365 um2 (1,680 um2) and about 17,400 other cells at an average of 0.1 um2. Together they need (6,554 + 3,420) / 0.52 = 19,180 um2, or about 96 x 200 um. The width is set by the bank row. The banks stand upright along the north edge in two mirrored pairs, each pair's pin edges facing a common channel of logic, in orientations R180 and MX so that ``rd_out`` lies at the north end next to the egress pins. The row is 4 x 16.72 + 2 x 14 = 94.9 um wide with channels of about 14 um for the hold buffers and the write and read wiring, and the group is about 96 um wide with its core margin. Facing the banks north would need R90 and 4 x 84 um of edge. The FIFO macros sit near the south edge in two mirrored pairs under the bank channels, write pins toward the ingress register.

The splitter band height follows from its flip-flops and from its horizontal tracks, whichever is larger, over a band of about 420 um. Its 11,000 scan flip-flops take 11,000 x 0.365 = 4,010 um2, and with about 8,100 XOR2 at 0.131 um2 and 7,000 selection cells its cells take about 5,800 um2, which needs 11,600 um2 at 50%, or a band of 28 um. The horizontal layers of a partition are M2 (36 nm pitch), M4 (48 nm) and M6 (64 nm), of which M2 is left to the cells, so a band of height h um offers h / 0.048 + h / 0.064 = 36.5 h tracks. The beat of about 550 bits (512 data bits, 4 lane valids, a coarse and a fine field for each lane, and the beat kind) runs the length of the band, and the 520 west pins stand on its west edge. A band of 16 um offers 583 tracks, of which the beat would take 94% and the pins 89%. The band is therefore 32 um tall, where 1,166 tracks leave the beat at 47% and the pins at 45%.

The die height is the splitter band (32 um), the channel (12 um), the group (200 um) and the merge band with its margins (about 28 um), which is 272 um. The merge band is sized by the tracks of its 530-bit path to the east end, which takes 52% of the 1,022 tracks of 28 um, and not by its cells, whose 5,300 flip-flops take only 1,930 um2. The die width is 1.6 x 272 = 435 um. The row of groups takes at most 4 x 96 + 3 x 12 = 420 um, and the remainder at the east end holds the east port pins and their drivers.

The outlines are set in ``flow/geometry.py`` from the cell area of synthesis, with each flip-flop counted as its scan twin. The group's are those of run place-fritzlar_rdx, and the splitter's follows its synthesis with a distribution register under each group. Utilization at the floorplan counts cells, taps and macros over the core.

================  ===================  ============  ===================================================
level             outline (um)         utilization   origin in the die (um)
================  ===================  ============  ===================================================
``rdx_group``     97.152 x 201.792     52.9%         x = 4.032 + i x 99.072, y = 56.832 for ``u_group<i>``
``rdx_splitter``  427.008 x 40.128     50.2%         x = 4.032, y = 4.8
``fritzlar_rdx``  439.104 x 282.048
================  ===================  ============  ===================================================

The splitter band is 40.128 um tall, because its synthesized cells need more than the 32 um that its tracks ask for. It was 36.864 um until the distribution register was placed under each group, which added about 1,950 flip-flops, and at that height the band would start at 54.6%, outside the floorplan check's 50% +- 3. At 50% the synthesized area of 7,019.0 um2 with 13,660 flip-flops needs 40.128 um, and a floorplan of that netlist starts at 50.2% (run synth-rdx_splitter-copies). The groups and the merge band therefore lie 3.264 um further north, and the die is 439.104 x 282.048 um (123,848 um2). The channels are 11.904 um and the merge band 11.52 um, and a column east of ``u_group3`` holds the east register. The die is 1.56 times as wide as tall. Global routing at placement overflows in the north channel and the merge band, where the four line buses converge, and this is open.

The splitter's registers are placed freely, apart from the link registers under their pins and the ``west_ready`` and ``west_credit`` registers beside theirs. The west buffer then takes the west half of the band by its area: the queues of groups 0 and 1 lie 100 to 190 um east of their link registers, and the busiest cut carries 1,395 signal nets at placement. The band's global route gives M4 and M6, which carry the crossing, their full capacity and takes a quarter of M2 and a fifth of M3 for pin access, and with 30 rounds of rerouting it leaves no overflow. Anchoring the queues, the distribution registers, the west buffer or the shared control was worse at placement or at the tree stage (run route-rdx_splitter-copies).

In the group the banks stand at y = 110.232 um and x = 1.08, 31.86, 48.58 and 79.352 um, in orientations R180, MX, R180 and MX, which leaves bank channels of 14.06 um. A strip of rows 6.48 um tall above the banks holds the egress register and gives the line bus the M2 and M4 tracks that the banks block. The FIFO macros stand in R180 and MX pairs under the bank channels at y = 8.6 um.

================  =====  ==================================================================================
level             edge   pins
================  =====  ==================================================================================
``fritzlar_rdx``  west   ``west_*``, at the heights of the splitter's west pins
``fritzlar_rdx``  east   ``east_*``
``fritzlar_rdx``  south  ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
``rdx_splitter``  west   ``west_*``, alternating between M4 and M6 in the ratio of their tracks
``rdx_splitter``  north  ``link0_`` to ``link3_`` on M5, each under its group in the order of its ingress pins
``rdx_splitter``  south  ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
``rdx_group``     south  ``ingress_*`` on M5, data bits under their FIFO macro, controls, clock, reset and scan between the pairs
``rdx_group``     north  ``egress_*`` on M5
================  =====  ==================================================================================

===================================  ==============  ================================
level                                signal layers   power layers
===================================  ==============  ================================
``rdx_splitter``, ``rdx_group``      M1 to M6        pins on M6
``fritzlar_rdx``                     M1 to M7        M7 to M9, M8 and M9 for power only
===================================  ==============  ================================

M7 runs vertically, so the top crosses a partition only from north to south.

Power
-----

Power enters from the chiplet's microbumps over the engine at a 40 um pitch, with VDD and VSS alternating. The pitch is that of generation 2 in the microbump scaling table of the chiplet interface study of ESD protection and signaling (Section II, Table II). Each bump is modelled as feed points spread over its pad on the M9 straps under it, not as one point, which would crowd its current into one via stack. The top grid runs M9 straps of both nets under each bump column, spreads the current on M8 and M7, and reaches each partition's M6 power pins.

The static drop limit of 3% per rail is divided between the levels, because the drop of the top grid and that of a partition add along one path. The top carries the lateral path of up to 40 um from the nearest bump of its net, while a partition only carries the current from its M6 pins down to its rails, which is about 0.2% by estimate.

================  ==========
level             drop limit
================  ==========
``fritzlar_rdx``  2.4%
``rdx_splitter``  0.6%
``rdx_group``     0.6%
================  ==========

The static drop of each level is measured by an IR drop run, and none has been made yet.

The drop is computed with 4 mW for each ``fakeram_256x128`` and 1.5 mW for each ``fakeregfile_64x64`` at full load, which gives a group 22 mW of macro power. The bank row of a group draws 4 x 4 mW over 4 x 16.72 x 84 = 5,618 um2 of macros, about 2.9 W/mm2. At 0.63 V that is 4.5 A/mm2, and a bump over the bank row, which feeds an area of 2 x 40 x 40 = 3,200 um2 for its net, carries about 15 mA. This is about twice the sustained core power density of 1.4 W/mm2 that Heterogeneous Integration Roadmap, Chapter 22: Interconnects for 2D and 3D Architectures (Section 5.3, Table 9) gives for 2026, and the drop map of the first grid run of the group is read there first.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 12 16

   * - level
     - main structures
     - planned cells
     - locked limit
     - first synthesis, run first-synthesis
   * - ``rdx_group``
     - 4,600 flip-flops (counts 1,536, FIFO side array 1,024, window, ingress and egress registers), 8,000 gates, hold buffers on 1,120 macro inputs
     - 22,000
     - 44,000
     - 22,557 and 8 macros, with 4,859 flip-flops and 141 clock gates
   * - ``rdx_splitter``
     - 13,660 flip-flops (west buffer 4,795, queues 4,400, distribution registers 2,200), the XOR trees of the hash, the one-hot read selects, 8,500 inverters, repeaters
     - about 44,000
     - 40,000
     - 41,348, with 11,703 flip-flops and 32 clock gates
   * - ``fritzlar_rdx`` top logic
     - 4,200 flip-flops in the merge entries, 2,700 in the four arbitration registers and the east register, reset and repeaters
     - about 12,600
     - 22,000
     - 12,638, with 6,886 flip-flops and 13 clock gates

The engine holds about 144,000 cells at first synthesis and 32 SRAM macros. ``FINE_PARTITIONS`` is set from the group's own count against 22,000 and not from the total, and the group stays at its estimate. Where the splitter or the top is off its estimate, its planned size is corrected here with the reason, and the groups do not make up the difference. SLVT cells make up at most 25% of the cells of each level, and LVT cells are unrestricted.

The splitter is planned at about 44,000 cells, against an estimate of 20,000 and about 26,000 by its structures. Synthesis of the current RTL gives 44,036 cells, 13,660 flip-flops and 34 clock gates (7,019.0 um2, run synth-rdx_splitter-copies), where the first synthesis gave 41,348 and run route-rdx_splitter-gate 42,240. The distribution register under each group adds 1,650 flip-flops over a single one, and the lane selects add 28 bits to each west buffer entry, while the lane match and rank count leave the four dispatch blocks. The kit's flip-flops have only an inverted output, so inverters follow most flip-flops. The one-hot AND-OR read selects of the west buffer and the word queues make up most of the remaining logic, and the cells that ABC maps them to vary by about 5% with equivalent forms of the RTL (44,008 to 46,330 cells, the higher with high-active head selects). This is above the splitter's locked limit of 40,000 cells and is an open item. The size check of sign-off allows 1.5 times that limit (60,000).

The top logic is planned at about 14,300 cells, against an estimate of 11,000. The merge keeps one arbitration register for each group, four of about 531 bits, so that the arbitration needs no wide select in front of that register, and each slice adds its link of the chain, 524 AO21 cells, to the bus.
