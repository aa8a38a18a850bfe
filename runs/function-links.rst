function-links
==============

``signoff run signoff/LEVEL.toml --only bench,coverage,mutants -j 4`` at each level on the RTL of 6f6ab98 with the bench of b264441, which runs a second splitter on the engine's accepted beats and checks its four links word by word against the interface's link table.

.. list-table::
   :header-rows: 1

   * - level
     - mutants killed
     - control mutants killed
     - survivor
   * - rdx_splitter
     - 30 of 30 (29 before)
     - 19 of 20
     - the link register's clock enable in reset stuck off: kind and slot_valid stay uncleared while valid is low, where the interface gives them no meaning
   * - rdx_group
     - 30 of 30
     - 20 of 20
     - 
   * - fritzlar_rdx
     - 29 of 30
     - 20 of 20
     - the merge queue's reset of egress_credit, seen only by groups that are in reset at the same time

Coverage stayed at 100% of lines and branches at each level. With slot 0 of the odd-bank word forced to 1 in a scratch copy of the dispatch, every run fails, for example ``BENCH FAIL cycle 64: link 0: got word kind 1 slots 01 ...`` on ``+test=flush``; the bench before this change passed all 10 runs on it. Bench figures moved with the random streams: uniform 3,960 (was 3,982), skewed 1,120 (was 1,160).
