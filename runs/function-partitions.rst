function-partitions
===================

Throughput of one group by key order, on the RTL of 6f6ab98 and in the cycle model ``model/rdx_cycle.py``, a transcription of the group's units, the splitter's buffer, queue room and link credits, and the merge's entries and round robin. The model checks every east line against the tuples sent to its partition. The RTL figures come from a copy of the bench with extra orders (hashing disabled, all keys in one group), which is not committed; the committed bench does not yet run these orders.

RTL and model on the current design, tuples per 1,000 cycles in one group:

.. list-table::
   :header-rows: 1

   * - order
     - RTL
     - model
   * - built against the bank offsets (``+test=ordered`` (d))
     - 800
     - 800
   * - stride 4 (``+test=ordered`` (a))
     - 1,488
     - 1,488
   * - primed
     - 1,088
     - 1,072
   * - one partition
     - 664
     - 667
   * - two partitions (stride 32)
     - 608
     - 616
   * - eight hot partitions, two seeds
     - 840, 912
     - 872 to 952
   * - stride 1, 2, 8, 16
     - 1,576, 1,368, 1,528, 1,184
     - 
   * - uniform, four groups
     - 3,982
     - 3,954 to 3,978

Two limits bind. In the built order both tuples of every link word want one bank, so the write window writes one tuple a write cycle and each line read takes all four banks for a cycle: 4 write cycles and 1 read cycle for 4 tuples, 0.80 (401 line reads and 1,599 single-tuple writes in 2,000 cycles, traced in the RTL). In orders of one or a few partitions the window holds back a word of the partition that was just updated, so that its lookup needs no forwarding, and a word of the same partition waits two cycles: one word every three cycles, about 0.67. The second limit is new; the interface's statement that fixed-stride orders hold 1,000 is wrong for strides of 32 and 64.

Candidates in the model (minimum over 4 seeds of the bench window):

.. list-table::
   :header-rows: 1

   * - candidate
     - built
     - skewed
     - stride 4
     - primed
     - one / two partitions
     - order built against it
   * - A, a line's first bank chosen free at its first write, kept with the line for its read
     - 1,424 to 1,456
     - 1,200 to 1,232
     - 1,456 to 1,488
     - 1,408 to 1,600
     - 667 / 616
     - 896 to 916
   * - B, write window of 17 tuples
     - 992
     - 1,584
     - 1,600
     - 1,600
     - 664 / 616
     - 
   * - C, the next word's slot claim forwarded instead of held back
     - 800
     - 1,136
     - 1,600
     - 1,080
     - 1,334 / 1,600
     - 
   * - A with a pseudo-random choice, and C
     - 1,429
     - 1,280
     - 1,584
     - 1,400
     - 1,334 / 1,336
     - at least 1,224 against the rules tried

Uniform stays between 3,962 and 3,974 and the primed order in four groups between 3,972 and 4,000 in every variant. A costs about 2,700 cells (512 flip-flops of first-bank records, lookups and the read rotation), C about 300, B about 12,000; the group would rise from 22,646 to about 25,700 cells with A and C, against its ceiling of 44,000, and its starting utilization from 52.9% to about 55%, so its outline would grow by about 8 um. Neither changes a latency. An order built against the pseudo-random choice with exact timing was not tried, and an argument over pairs of tuples puts any fixed rule back near 8/9.

Not built: A and C reopen the group (RTL, bench orders for one and two partitions, review, outline and a rebuild of the group and the top), and the review of A and C before RTL did not finish. Both stay open in signoff/pending.
