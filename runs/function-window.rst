function-window
===============

Throughput of the regular key orders of Fritzlar-RDX interface, Throughput, before and after the write window's
held tuple register (RTL of cce556c against the RTL of this run's commit). The orders come from
``tests/orders/run.py`` (the main bench built at F = 64 and at F = 128, tests ``stride_order``, ``spread_order`` and
``primed_order``), with coarse position 0, fine position 2 and hashing off, a sender that fills every beat, 8
downstream slots and each credit returned in the cycle after its beat. Figures are tuples per 1,000 cycles at the
east port over 5,000 cycles after 1,500 cycles of warm-up (6,000 for the primed order), and repeat exactly from run
to run.

Cause
-----

The word stage takes one link word a cycle and wrote both of its tuples in one cycle only when they needed
different banks. In a fixed-stride order every partition of a round stands at the same slot, so a word pairs two
partitions whose bank offsets are often equal: at F = 64 every word at strides 18, 40 and 52 and three words in four
at 6 and 30. Such a word took two write cycles, and a line read a third. In the orders over four groups every link
word carries one tuple, so each group must take 0.95 words a cycle. In a read cycle a word entered only an empty bank
register, which still held the last word's tuple whenever the two were on one bank, and a word whose partition was
updated by a line read at that edge waited a cycle.

Fix
---

A held tuple register behind the four bank registers takes the last tuple of a word whose bank register is taken,
so that the next word can enter, and writes it to its bank register at the next cycle in which that register is
free, ahead of every later tuple of its partition (Fritzlar-RDX specification, Group). A line read waits for the held
register as it waits for the bank registers, unless reads go first, and a flush drains it. A full line read's update
is forwarded into the lookup of the word that enters at the same edge; a partial line's still holds the word back,
since it moves the slot pointer. No stage is added to either latency. The group synthesizes to 23,754 cells
(22,646 before) and places at 54.0% utilization with +9.2 ps of setup (``make final LEVEL=rdx_group THREADS=4``,
this run's commit).

Results
-------

.. list-table::
   :header-rows: 1

   * - order
     - F
     - before
     - after
     - required
   * - one group, stride 40 / 18 / 52 / 6 / 30
     - 64
     - 841 / 859 / 891 / 896 / 955
     - 1,332 / 1,216 / 1,000 / 1,035 / 1,362
     - 1,000
   * - one group, stride 6 / 116 / 18
     - 128
     - 875 / 932 / 932
     - 1,035 / 1,121 / 1,216
     - 1,000
   * - four groups, key i times 43 / 5
     - 64
     - 3,624 / 3,692
     - 3,992 / 3,996
     - 3,800
   * - four groups, key i times 45 / 43 / 51
     - 128
     - 3,672 / 3,646 / 3,686
     - 4,000 / 4,000 / 4,000
     - 3,800
   * - four groups, primed, priming keys repeated / groups in turn
     - 64
     - 3,752 / 3,656
     - 4,000 / 4,000
     - 3,800
   * - four groups, primed, priming keys repeated / groups in turn
     - 128
     - 3,762 / 3,654
     - 4,000 / 4,000
     - 3,800

The sign-off bench at F = 64 (``+test=ordered`` and the other runs of ``design.json``) before and after: uniform
3,960 and 3,964, skewed 1,120 and 1,288, stride 4 1,488 and 1,600, primed in one group 1,088 and 1,384, primed over
four groups 4,000 and 4,000, the order built against the bank offsets 800 and 816. The fill tests hold 100 beats
(FIFO) and 189 tuples (one partition) before and after, so the capacity is unchanged.

Other orders, from a copy of the bench with a generator for any stride and step, which is not committed:

- every stride from 1 to F - 1 in one group at F = 64 and F = 128: at least 1,000 wherever the stride reaches at
  least four fine partitions, exactly 1,000 at strides 12, 52 and 58 at F = 64, where two words in a row put all four
  of their tuples on one bank; 667 at stride F/2, which reaches two;
- keys of one fine partition 667 before and after, two fine partitions (stride 32 at F = 64) 615 before and 667
  after, since a word of the partition just given a slot still waits two cycles;
- every odd step from 1 to 255 over four groups: at least 3,989 at F = 64 and 3,996 at F = 128.

The same copy, with 16 tuples for each of partitions 0 to n - 1 of group 0 first, then one full line of partition
63 and then continuing traffic to partitions 0 to n - 1, shows that a full line can wait as long as the traffic to
lower-numbered partitions goes on, since the scheduler reads the lowest-numbered full line first:

.. list-table::
   :header-rows: 1

   * - n, cycles with a credit
     - partition 63's line left at cycle
   * - 4, 5%
     - 6,478, after the traffic ended at about 5,100
   * - 4, 20%
     - 98
   * - 8, 5%
     - 6,579, after the traffic ended
   * - 8, 20%
     - 5,436, after the traffic ended
   * - 8, 40%
     - 136

Not run: the orders on a netlist (the sign-off bench's netlist runs come with the level's sign-off).
