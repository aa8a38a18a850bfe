route-rdx_group
===============

``make cts route final LEVEL=rdx_group THREADS=8`` from the placed group of run place-rdx_group: clock tree, global and detailed routing, fill and GDS. The tree is built on the registers alone with BUFx12 and the clock wire's RC of M5. Each of the eight SRAMs then gets its own BUFx12 at its clock pin, fed from the nearest leaf of the ungated register tree, so that it sits level with the leaf buffers. Hold repair uses the kit's delay cells only during that step. Timing after routing is on parasitics extracted with the platform's rules, one corner a session.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - worst hold at FF (ps)
     - parasitics
     - cells
   * - place
     - +11.8 / 0
     - 
     - placement
     - 22,977
   * - cts
     - +7.8 / 0
     - +4.2 (SS +20.7)
     - placement
     - 27,883
   * - global route
     - -33.0
     - 
     - global route
     - 27,883
   * - route and final
     - +174.7 / 0
     - -41.9 (SS -48.4)
     - extracted
     - 27,883 and fill

Global routing left no overflow. Detailed routing went from 7,022 violations through 1,189, 728 and 22 to 0 in 11.5 minutes. The GDS holds the kit's cells; both SRAM masters are empty abstracts.

Hold fails after routing. The tree was balanced on the placement estimate, which overstates wire delay, so with extraction a buffer stage takes 13 to 15 ps in place of about 25 ps. The ungated branch that now clocks the SRAMs carries seven balancing buffers and reaches them at about 172 ps at FF, while the gated bank registers that drive their inputs are clocked at about 120 ps. With the SRAMs' hold time of about 50 ps this gives::

    Endpoint: gen_bank[3].u_ram.u_macro/addr_in[5]
                                 -41.9   slack (VIOLATED)

The next run should scale the wire RC used before routing to the extraction (setup moved from -33 ps at global route to +175 ps once extracted), take each bank SRAM's clock from a tap next to its gated drivers, and repair hold on the routed database with extracted parasitics as a scripted ECO stage.

Not run: sign-off, views from the routed database, decap cells, IR drop.
