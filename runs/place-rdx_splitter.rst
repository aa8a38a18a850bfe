place-rdx_splitter
==================

``make place LEVEL=rdx_splitter``: band of 427.008 x 36.864 um at 50.1%, global placement, scan, repair and legal placement, with 4 threads. Commit bec660a.

The first placement (before commit d0aafbb) missed by 830 ps, on the scan enable::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: g_group[2].u_word_queue.g_entry[3].word[211]_reg
                                -830.0   slack (VIOLATED)

Timing-driven placement had strung the scan enable of 11,703 flip-flops into one chain of 40 buffers. In functional mode the scan enable is held low, as in sign-off, so the flow now keeps its case analysis, removes the buffers that placement leaves, and builds the enable's tree by repair with a fanout limit of 24. The second placement then missed by 51.5 ps on the link outputs, whose scan flip-flops the resizer was barred from. Allowing the resizer to upsize scan flip-flops closed it.

.. list-table::
   :header-rows: 1

   * - figure
     - first
     - second
     - this run
   * - WNS (ps)
     - -830.0
     - -51.5
     - +0.1
   * - TNS (ps)
     - -5,362,285
     - -5,559
     - 0
   * - cells placed
     - 40,566
     - 44,021
     - 44,012

Worst paths of this run are the link outputs (``link3_data[26]``, +0.1 ps against the 650 ps output budget) and the hash stage (``port_data[355]_reg`` to ``radix_fine[17]_reg``, +0.4 ps). Hold at SS with an ideal clock is +17.3 ps.

The band is 36.864 um tall, not the plan's 32 um, once the first synthesis gave its real cell area at 50% (design review R5). The global-route estimate lists 2,104 overflowing cells, horizontal, between x = 175 and 300 um, where the 550-bit beat is carried east from the hash logic to the queues. This is open; routability-driven placement and a taller band have not been tried.

Not checked in this run: the FF corner, the clock tree, routing, IR drop.

.. image:: rdx_splitter.png
