first-synthesis
===============

Synthesis of every level at full size, with the flow's Yosys script (``make synth LEVEL=...``), and a trial of the group at three values of ``FINE_PARTITIONS`` (``flow/fine_partitions_trial.py``, which writes ``build/trial/``). Commit d0aafbb.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flip-flops
     - clock gates
     - estimate
     - planned size in the limits
   * - ``rdx_group``
     - 22,557 and 8 macros
     - 4,859
     - 141
     - 22,000
     - 44,000
   * - ``rdx_splitter``
     - 41,348
     - 11,703
     - 32
     - 20,000
     - 40,000
   * - ``fritzlar_rdx`` own logic
     - 12,638 and 5 partition instances
     - 6,886
     - 13
     - 11,000
     - 22,000

Group trial, from ``build/trial.log``::

    fine_partitions cells flip_flops area_um2
    32 17119 3698 8709.8
    64 22565 4859 9443.8
    128 30356 6852 10593.8

``FINE_PARTITIONS`` stays at 64, the value nearest the group's estimate of 22,000 cells. The splitter is above both its estimate and the 40,000 of its limits. Every flip-flop of the kit has only an inverted output, so about 5,800 inverters follow the 11,703 flip-flops, and the one-hot AND-OR selects of the west buffer and the word queues take about 13,600 AO21 cells. An earlier form of the splitter RTL with binary pointers and input muxes on each queue entry gave 48,570 cells. The top's own logic is above its estimate because the merge keeps an arbitration register for each group. The specification corrects both planned sizes, and the splitter's excess over its limit stays open in signoff/pending.
