scan-shift
==========

``python3 tests/scan/run.py --level LEVEL`` on each level's placed database (``3_place.odb``), at commit 9ac44da. The netlist is exported from the database, its cells are modelled from the kit's Liberty functions without delays, and a pseudo-random pattern is shifted at 100 MHz with ``scan_en`` high. Each chain must return the pattern after exactly its recorded length, with the recorded polarity (the scan flip-flops have only an inverted output).

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - length
     - polarity
     - result
     - time (s)
   * - ``rdx_group``
     - 0, 1
     - 2,430, 2,429
     - true, inverted
     - pass, pass
     - 54
   * - ``rdx_splitter``
     - 0, 1
     - 5,852, 5,851
     - true, inverted
     - pass, pass
     - 191
   * - ``fritzlar_rdx``
     - 10, 11
     - 3,443, 3,443
     - inverted, inverted
     - pass, pass
     - 67

At the top only the top logic's chains are simulated, since the partitions are black boxes in its netlist. A copy of the group's database with two SI pins swapped in chain 0 and an inverter put in chain 1 (``tests/scan/fault.py``) failed both chains: "pattern comes out after 2420 cycles non-inverted, record says 2430 non-inverted" and "after 2429 cycles non-inverted, record says 2429 inverted". A copy with one SI left open failed as broken. The simulation is not yet part of CI, because the splitter's build takes about three minutes.
