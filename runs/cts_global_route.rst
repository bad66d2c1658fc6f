=========================================
Clock tree and global route, first pass
=========================================

The placed database of *Placement at full size* (RTL of commit 549e25b) was taken
through the clock tree and global routing with ``flow/cts.mk`` and its hooks
(``pre_cts.tcl``, ``post_cts.tcl``, ``sram_clock.tcl``, ``pre_global_route.tcl``,
``post_global_route.tcl``), eight threads. It is the first look at the clock plan and
at the floorplan's routing (the global route of the SRAM row, its channels and the bus).
Detailed routing was not started, because setup and hold after global routing were not
close enough. Figures are from the flow's logs at the slow corner unless a fast one is
named.

Clock tree
==========

The twelve SRAM clock gates are taken off ``clk_pix`` before the tree is built and hung
on the built tree afterwards, on the net that clocks each SRAM closest to 50 ps ahead of
the registers that drive it::

    SRAM clock: u_window.u_inter_band0.u_macro on clknet_leaf_2_clk_pix, registers (130) at 360.1 ps, SRAM at 293.8 ps, lead 66.3 ps
    SRAM clock: u_window.u_line0_band1.u_macro on clknet_leaf_3_clk_pix, registers (130) at 365.1 ps, SRAM at 338.6 ps, lead 26.5 ps

After repair and legalisation the leads were 17.5 to 46.3 ps, so several SRAMs sit below
the 40 to 60 ps that the plan asks for.

.. list-table::
   :header-rows: 1

   * - Clock
     - Tree buffers
     - Clock gates
     - Sinks
     - Skew read after the tree
   * - clk_pix
     - 1,807
     - 72
     - 7,062
     - 199.8 ps rising, from an SRAM clock pin (274 ps) to a capture register (474 ps)
   * - clk_mem
     - 187
     - 0
     - 1,088
     - 124.7 ps between the two bus columns (plan: 10 ps)
   * - clk_ahb
     - 29
     - 4
     - 119
     - 101.9 ps

.. list-table:: Worst slack after the tree and its repair, TNS 0 for setup
   :header-rows: 1

   * - Clock
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - clk_pix
     - +48.1 ps
     - +11.3 ps
     - +7.6 ps
   * - clk_mem
     - +169.0 ps
     - +40.8 ps
     - +10.1 ps
   * - clk_ahb
     - +743.0 ps
     - +27.4 ps
     - +7.4 ps

Before that repair, hold missed by up to 94 ps on clk_pix and 55 ps on clk_mem, and the
repair needed 7,542 hold buffers, which took the block from 44,695 to 52,237 instances.

Global route
============

The first global routes overflowed on M6 and M4 (9,716 overflows, 6,738 of them on M6),
because each bus register's output inverter had been placed in the nearest SRAM pin
channel, so every bit crossed the end SRAM twice on M6, the only horizontal layer over
the SRAMs. ``pre_global_route.tcl`` now moves those inverters into their bus column.
With that, global routing ended with no overflow after its extra iterations::

    M4              731540        178164           24.35%             0 /  0 /  0
    M6              799807        236429           29.56%             0 /  0 /  0
    Total          4876826       1114029           22.84%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 754422 um

So the SRAM row, its pin channels and the bus route at the planned outline. The global
route took about 13 minutes, most of it in the extra iterations.

With global-route parasitics, before the post-route repair, timing was well off::

    slow clk_pix  setup WNS -213.2 TNS -2918.3 failing 43  hold WNS -94.7 TNS -6044.3 failing 402
    fast clk_pix  hold WNS -102.4 TNS -26476.6 failing 1006
    fast clk_mem  hold WNS -20.8 TNS -362.3 failing 90

What stays open
===============

- Setup and hold after global routing, which the post-route repair in
  ``post_global_route.tcl`` has not yet been seen to close.
- clk_mem skew of 124.7 ps between the columns, against 10 ps in the plan. The tree
  builder balanced the two columns as one tree from the clock pin, not from a root
  between them.
- SRAM clock leads below 40 ps on several SRAMs after repair.
- 7,542 hold buffers, 17% of the block, which the clock plan meant to avoid.
- Detailed routing, antennas, fill, GDS and the sign-off run.
