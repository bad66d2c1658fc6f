=========================================
Clock tree and global route, first pass
=========================================

The placed database of *Placement at full size* (RTL of commit 549e25b) was taken
through the clock tree and global routing with ``flow/cts.mk`` and its hooks
(``pre_cts.tcl``, ``post_cts.tcl``, ``sram_clock.tcl``, ``pre_global_route.tcl``,
``post_global_route.tcl``), eight threads. It is the first look at the clock plan and
at the floorplan's routing (the global route of the SRAM row, its channels and the bus).
Detailed routing was not started, because hold after global routing was far from met. Figures are from the flow's logs at the slow corner unless a fast one is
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
     - 89.6 ps, of which 54 ps inside one column; column means 259.6 and 254.9 ps
   * - clk_ahb
     - 29
     - 4
     - 119
     - 61.6 ps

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

The post-route repair in ``post_global_route.tcl`` then ran ``repair_design`` (1,248
buffers for 684 slew violations, 834 s) and took setup from -106.0 ps to +1.0 ps. Hold
repair started at 2,383 failing endpoints (WNS -136.8 ps, TNS -65,909 ps) and after 150
iterations stood at -104.4 ps and -57,716 ps. At that pace it needed about another hour,
so the run was stopped, and no global-route database was written.

With global-route parasitics the clock tree itself is the problem. Its skew grows to
279.2 ps on clk_pix, 124.7 ps on clk_mem and 101.9 ps on clk_ahb, because the 48 delay
buffers, 676 dummy loads and long leaf wires add about 100 ps to the late branches. The
worst setup path runs from a gated branch behind two delay buffers to
``u_window.band[0].data_b[11]``, and two SRAMs (``u_line0_band0``, ``u_line1_band0``)
end up clocked after the registers that drive them.

What stays open
===============

- The clock tree: leaf wire length (cluster size and diameter), its latency balancing
  and the M5 clock wire estimate, judged against the global-route parasitics. This comes
  before any further hold repair.
- Hold after global routing, 2,383 endpoints.
- clk_mem skew inside each column (54 ps with placement parasitics). The two column
  means are balanced within 4.7 ps, as the plan asks.
- SRAM clock leads outside 40 to 60 ps on several SRAMs.
- 7,542 hold buffers after the tree, 17% of the block, which the clock plan meant to
  avoid. Legalisation in the bus columns needed an 80 um reach and moved cells up to
  37.8 um.
- Detailed routing, antennas, fill, GDS and the sign-off run.
