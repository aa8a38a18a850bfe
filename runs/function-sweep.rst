function-sweep
==============

``signoff run signoff/<level>.toml --only design,bench,coverage,mutants -j 2`` at each level, after the config run was extended to sweep every coarse and fine position (commit 18f00fc). After its earlier steps the config run now sends 64 set radix packets with hashing on (coarse position p, fine position p + 21 mod 64) and 64 with hashing off (coarse position p + 42, fine position p), each followed by a full beat with all four lanes in the last partition (every radix bit set), one in partition 0 (none set) and one of random keys. Every lane thus sees both values of every hash or key bit that a position selects, whatever the seed. Lines, flush done beats and the status sweep are checked against the reference model. The run grew from 913 to 2,355 cycles.

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all draw
     - mutants, control draw
     - coverage, lines / branches
     - bench time, all runs
   * - rdx_splitter
     - 29 of 30 (25 before)
     - 19 of 20
     - 100% / 100%
     - 2.15 s
   * - rdx_group
     - 30 of 30
     - 20 of 20
     - 100% / 100%
     - 2.14 s
   * - fritzlar_rdx
     - 29 of 30
     - 20 of 20
     - pass
     - 3.22 s

The four splitter survivors that the sweep catches (a hash bit, a coarse window bit and two fine window bits stuck at 0) were each planted by hand in a copy of the RTL and built with Verilator: each fails the config run (for instance ``BENCH FAIL cycle 871: unexpected line kind 1 for partition 18``), again with seeds 3, 7 and 11, while the bench before the sweep passed all ten runs with all four planted at once.

Two splitter mutants survive and are not caught by any run at the engine's ports: a marker word's slot_valid bit 0 stuck at 1 (a group reads only bit 1), and the link registers' clock enable in reset stuck off, which leaves kind and slot_valid uncleared while valid is cleared (a group ignores them while valid is low). The interface now states both rules. The top's one survivor is the merge queue's credit pulse register without its reset, the survivor of run function-top. Figures are unchanged: uniform 3,982, skewed 1,160 tuples per 1,000 cycles.
