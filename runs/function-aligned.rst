function-aligned
================

Steady rate of the key order built against the bank layout (Fritzlar-RDX interface, Throughput), RTL of commit
5466a4c. The main bench's ``ordered`` test was built with Verilator at F = 64 and at F = 128 from a scratch copy in
which the ``aligned`` row measures 30,000 cycles after 1,500 cycles of warm-up instead of 500 cycles after 150, and
prints the tuple count of its window. Set-up as in the bench: coarse position 0, fine position 2, hashing off, a
sender that fills every beat, 8 downstream slots, each credit returned in the cycle after its beat. The scratch copy
is not committed.

.. code-block:: text

   F = 64:  aligned: 24384 tuples at the east port in 30000 cycles
   F = 128: aligned: 24188 tuples at the east port in 30000 cycles

.. list-table::
   :header-rows: 1

   * - F
     - bench window (500 cycles after 150)
     - steady rate (30,000 cycles after 1,500)
   * - 64
     - 816
     - 812.8
   * - 128
     - not run
     - 806.3

The bench's short window reads 816, 3 above the steady rate. The steady rate, 813 at F = 64 and 806 at F = 128, is
the figure given in the interface, the README and the ``aligned_order_throughput`` row of signoff/pending.

Also seen: the ``ordered`` test is written for F = 64 and runs there in sign-off's bench. Built at F = 128, its
``primed_spread`` row (200 cycles of warm-up, 1,000 measured) read 3,584 and failed; the cause was not traced. The
primed orders at F = 128 are measured by tests/orders with 6,000 cycles of warm-up, where they read 4,000 (run
function-window).
