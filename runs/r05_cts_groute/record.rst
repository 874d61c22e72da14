r05: scan chains, clock trees, global and detailed routing
=========================================================

The first pass beyond placement, on the RTL of commit 69e7a90 (with the
flow stages after placement as they stood in the working tree at 20:50,
committed with this record), 6 OpenROAD threads. Stage reports are in
``build/flow/reports``; the figures below were copied from them.

Scan chains: 16 chains, 0 to 11 on ``core_clk`` with 788 or 789 flops each
and 12 to 15 on ``fab_clk`` with 342 or 343, stitched by placement (17,745
um of chain wire). The reset-synchronizer flops are left out.

The SRAM clock pins were taken off the tree before clock tree synthesis
and hung on a register-tree node chosen so that each macro's clock leads
the registers that drive it. The first tree without that choice gave 8,155
hold buffers; with it the repair needed 3,226 (4,112 after global routing).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - ``core_clk`` SS setup WNS / TNS (ps)
     - Hold WNS SS / FF (ps)
     - ``fab_clk`` SS setup WNS (ps)
     - Overflow
   * - scan chains
     - 62,870
     - -18.7 / -247
     - +19.5 / -0.3
     - +301
     -
   * - clock tree and repair
     - 67,151
     - -10.3 / -48.6
     - +5.0 / +4.8
     - +227
     -
   * - global route (first try)
     - 67,151
     - -359 / -70,642
     - -107 / -
     - +176
     - 364
   * - global route
     - 68,342
     - -55.2 / -449
     - +5.6 / +4.2
     - +196
     - 0

Clock trees after repair at SS: ``core_clk`` insertion 442 to 549 ps (sink
spread 107 ps), ``fab_clk`` 305 to 347 ps (43 ps). The SRAM clock lead over
their driving registers came to 40 to 83 ps, with the worst SRAM input
hold slack at FF 5.2 ps (``u_linebuf.u_rc0``).

The first global route overflowed in the west column, where the first
crossing-bus stage meets the residual chroma pair, and timing with its
parasitics fell to -359 ps. The second, after the flow's changes, routed
with no overflow; the busiest regions are the residual chroma channel
(71% mean usage) and the west column (55%), see ``congestion.png``.

Detailed routing from that global route finished in 41 minutes (peak
memory 13.8 GB at 6 threads) with 0 router violations and 0 antenna
violations (``5_2_detail_route`` log and summary). Its timing with
extracted parasitics was not reported by the stage. Fill, GDS and the whole
sign-off run were not reached in this session.

.. image:: congestion.png
