=====================================
Placement at full size, CURV_TERMS 8
=====================================

The first runs of the whole design through synthesis, scan replacement, the scripted
floorplan, the power grid and placement. They decided ``CURV_TERMS``, the placement
settings and the shape of the bus columns. Figures below come from a clean
``make ci-place`` followed by ``make place`` on the tree of commit 53e4c9b (RTL of
commit 549e25b), at the slow corner with ideal clocks and placement parasitics.

Size and the choice of CURV_TERMS
=================================

The first synthesis, at six terms, gave 31,825 cells and a placed database of 41,902
instances (34,803 standard cells, 7,087 taps and 12 SRAMs). Eight terms add about 720
cells to the two passes, which brings the block nearest to the planned 50,000 placed
instances once the clock tree and hold buffers are in, so ``CURV_TERMS`` is 8.

.. list-table::
   :header-rows: 1

   * - Unit (scratch synthesis per module, ASAP7 SS LVT)
     - Cells at 6 terms
     - Cells at 8 terms
   * - ``scl_window``
     - 10,197
     - 10,197
   * - ``scl_diag``
     - 6,725
     - 6,970
   * - ``scl_axial``
     - 8,126
     - 8,599
   * - ``scl_quad``
     - 359
     - 359

.. list-table:: Whole block, flow synthesis and placement
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesised cells
     - 32,725 (8,257 flops, 76 clock gates, 12 SRAMs)
   * - Synthesised area
     - 21,324.0 um2, of which 4,812.7 um2 standard cells
   * - Core and die
     - 263.520 x 163.890 um and 265.680 x 166.050 um (1.600:1)
   * - Utilisation
     - 52.1% at the floorplan, 52.7% after detailed placement
   * - Placed cells
     - 42,660 with taps, and 12 SRAMs
   * - Bus column density
     - west 25.7% of 996.1 um2, east 30.4% of 842.8 um2 (limit 60%)
   * - Vt mix after detailed placement
     - LVT 35.9%, RVT 57.5%, SLVT 6.6%

.. list-table:: Worst setup slack, slow corner, TNS 0 on every clock
   :header-rows: 1

   * - Clock
     - Global placement
     - Detailed placement
   * - clk_pix
     - +59.7 ps
     - +112.7 ps (``u_quad.advance`` to ``write_word_count``)
   * - clk_mem
     - +63.8 ps (scan_out[5], before repair)
     - +228.4 ps
   * - clk_ahb
     - +785.1 ps
     - +782.1 ps

Hold at the fast corner is not repaired before the clock tree. The worst miss is at the
SRAM address inputs (-14.8 ps against the SRAM's 58 ps hold).

What failed and what changed
============================

Global placement first stopped with::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The bus columns are placement regions, and the placer counted every placement blockage,
hard or soft, against their area, which drove their utilisation below zero. The channel
blockages were removed, and the pin channels are kept free by the SRAMs' 1 um halos
alone.

Holding the port buffers with ``dont_touch`` stopped timing-driven placement with
RSZ-3006, so the flow buffers the ports itself and ``post_global_place.tcl`` moves the
bus port buffers into their columns.

The routability mode lowered the congestion estimate at the SRAM pin channels only from
1.09 to 1.07 in nine rounds and added four minutes, and a density of 0.45 lengthened the
wiring by about 15% without lowering it, so the mode is off and the density is 0.62.

The first scan stitcher ended chain 7 on ``u_regs.u_status_req_sync.stage1`` because it
did not trace through the inverter ahead of it. The floorplan check failed on it, and
the stitcher was fixed.

Not checked here
================

Congestion is judged only by the global route of the clock-tree run. Stage margins are
placeholders at zero. The worst clk_pix slack at global placement moved between +48 and
+251 ps between runs of the same settings while the settings were being changed, so
judge a change by more than one figure.
