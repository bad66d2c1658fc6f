===============================
The flow from a clean checkout
===============================

This record follows *New grid routed, and the routed ECO*. It covers the runs of
``make signoff`` from a clean checkout in this round, what stopped the first of them at the
clock tree, the SRAM clock gate placement that followed, and the sign-off of the run that
reached the end. Times are in ps unless stated.

The first start, at the clock tree
==================================

The head of main then carried the OpenRCX layer RC, the leaf buffer move in the leaf split
and an SRAM gate choice limited to tree nets driven within 60 um of the gate. The run was
started from a clean clone (``make signoff``, 12 threads), beside a second clone that took
the platform's layer RC, to judge the layer RC at global route. Both reached the clock tree
with the same result:

::

    Clock leaves: 41 copies of leaf buffers take 80 sinks more than 25.0 um from their leaf
    Clock leaves: 67 leaf buffers more than 25.0 um from their registers are moved to them
    SRAM clock: sweep 2, u_window.u_line0_band0.u_macro on clknet_leaf_4_clk_pix_regs_split1,
        registers (130) at 318.1 ps, SRAM at 515.1 ps, lead -197.0 ps
    Summary 4_1_cts_tree: slow clk_pix  setup WNS -2.130  hold WNS -207.007 TNS -51369.9 failing 429
    [INFO RSZ-0032] Inserted 4763 hold buffers.
    [INFO DPL-0034] Detailed placement failed on the following 79 instances:
    Summary 4_1_cts: slow clk_pix  setup WNS -403.995 TNS -4899.7 failing 18  hold WNS 19.700

The gates of line0_band0 and line1_band0 sat at the north edge of the die, at
(32.8, 163.9) and (35.0, 163.9) um. Within 60 um of them the tree had only register leaves,
and the best of those clocked the two SRAMs 197 ps after the registers that drive them, so
every write path missed hold by up to 207 ps. Both runs were stopped. The platform's layer
RC made no difference at this stage, since placement and the tree are estimated with the
same wire RC in both.

SRAM clock gates beside their SRAMs
===================================

On the database of record all twelve SRAM clock gates were at the north edge, 85 to 102 um
from the SRAM clock pins, where global placement had drawn them to their enables. Those
wires gave 117 to 122 ps of clock slew at every SRAM clock pin at the slow corner, and an
SRAM arrival that moved with each routing estimate, which is where the leads' drift after
global routing came from.

The following changes were made before the next start:

- ``flow/pre_cts.tcl`` places each gate beside its SRAM's clock pin and legalises it
  (4062e76). On attempt D's placed database the gates landed 1.2 to 2.3 um from the pins.
- The SRAM gate choice takes every tree net again and keeps the best net measured, and the
  leaf buffer move is withdrawn (1c2e434). On attempt D's tree the choice over the whole
  tree gave leads of 33 to 54 ps.
- The routed ECO brings clk_pix port registers near the clock's mean arrival (a4f1d58).

The second start, at the clock tree
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure after the clock tree (slow corner unless noted)
     - Attempt D
     - First start
     - Second start
   * - SRAM clock leads
     - 34 to 67
     - -198.6 to 60.4
     - 37.9 to 60.4
   * - clk_pix hold before repair
     - -149.1, TNS -4,212
     - -207.0, TNS -51,370
     - -114.9, TNS -4,352
   * - hold buffers
     - 3,252
     - 4,763
     - 2,910
   * - cells the legaliser could not place
     - 33
     - 79
     - 33
   * - clk_pix setup after repair
     - +34.7
     - -404.0
     - +30.9
   * - clk_pix hold after repair, fast corner
     - -3.7
     - +3.5
     - +3.9

Clock leaves on the routed database
===================================

On the database of record the clock slew over the limit sits on 41 register leaves whose
buffer lies 37 to 103 um from its registers (data_a and data_b branches of the bands, the
line write branch and two status branches), up to 168 ps at the slow corner. Moving those
buffers to their registers was tried in the routed ECO on a copy of that database, without
its detailed route. The legaliser placed them once each buffer went to the register nearest
its registers' centroid (a centroid can fall on an SRAM, and the first try stopped with
DPL-0036). With placement parasitics before and after, the move shifted 131 registers by
-20 to +12 ps. The ECO's repair reads the extraction, in which a moved buffer's nets keep
their old wires, so it would not see those shifts, and the swap ECO after it can only change
threshold flavours. The move was therefore left out of the ECO, and belongs after global
routing, where the repair sees it.
