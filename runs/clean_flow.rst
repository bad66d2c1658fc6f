===============================
The flow from a clean checkout
===============================

This record follows *New grid routed, and the routed ECO*. It covers the runs of
``make signoff`` from a clean checkout in this round, what stopped the first of them at the
clock tree, the SRAM clock gate placement that followed, and the sign-off of the run that
reached the end. Times are in ps unless stated.

The first start, at the clock tree
==================================

The head of main then (04ad558) carried the OpenRCX layer RC, the leaf buffer move in the leaf split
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

Global routing
==============

The second start reached the end of global routing in 1 h 19 min, with 0 overflow. Once the
clock wires were routed, the registers' clock came 60 to 75 ps later than with the placement
estimate, and two SRAMs 150 and 183 ps later, since their gates hung on tree nets far from
the gate. The gate choice after global routing brought ten of the twelve leads inside 40 to
72 ps, but the later choices moved the registers of line0_band1 and line2_band1, which ended
at -39.5 and 27.9 ps.

::

    Summary 5_1_grt_routed: slow clk_pix  setup WNS -202.663 TNS -3126.5 failing 48  hold WNS -155.496 TNS -6134.3 failing 245
    Summary 5_1_grt_attached: slow clk_pix  setup WNS -180.292 TNS -2765.8 failing 48  hold WNS -155.496 TNS -2078.4 failing 120
    [INFO RSZ-0038] Inserted 1688 buffers in 891 nets.
    [INFO RSZ-0032] Inserted 1119 hold buffers.
    [INFO DPL-0034] Detailed placement failed on the following 41 instances:
    Hold after legalisation: -10.3 ps
    [INFO RSZ-0032] Inserted 19 hold buffers.
    Summary 5_1_grt: slow clk_pix  setup WNS -30.991 TNS -55.9 failing 2  hold WNS 10.244
    Summary 5_1_grt: fast clk_pix  setup WNS 254.459  hold WNS 9.326

.. list-table::
   :header-rows: 1

   * - Figure at the end of global routing
     - Attempt D
     - Clean run of 6e2b890
     - Second start
   * - clk_pix setup (slow)
     - +6.2
     - -2,073.3
     - -31.0 (2 endpoints)
   * - clk_pix hold (slow / fast)
     - +8.6 / -11.1
     - -71.2 / -117.7
     - +10.2 / +9.3
   * - hold buffers in all
     - 4,957
     - 7,990
     - 4,738
   * - instances
     - 50,595
     - 53,421
     - 50,166

The run of 6e2b890 (previous round) had SRAM leads of 12.7 to 176.8 ps after routing and
no gate choice after it, and its hold repair at global route took about 4,800 buffers. Its
cause was not traced further than that.
The platform's layer RC, in the clone beside it, gave clk_pix setup -308.0 ps (TNS
-12,615.8) once the clock wires were routed, against -202.7 ps (TNS -3,126.5) with the
OpenRCX layer RC, so that clone was stopped and the OpenRCX layer RC stays.

Detailed route and the routed ECO
=================================

Detailed routing took 1 h 23 min at 12 threads, with a peak of 25.7 GB, and ended with 0
violations. On its extraction the routed ECO began at clk_pix setup -91.7 ps (6 endpoints,
TNS -251.2, all ``skid_main`` input registers), hold +21.7 ps (slow) and +2.3 ps (fast).
The port register step then moved three registers to other leaves and hung band 0's
``capture_b`` gate on ``delaynet_8_clk_pix``:

::

    Port clock: clk_pix mean register arrival 351.6 ps
    Port clock: u_window.skid_main_valid$_SDFF_PP0_/CLK at 402.4 ps moved from clknet_leaf_1_clk_pix_regs to clknet_leaf_22_clk_pix_regs, now 365.4 ps
    Port clock: gate u_window.band\[0\].u_capture_b_gate.u_icg on delaynet_8_clk_pix, its 120 registers -3.1 ps off the target, before 73.6 ps
    Summary 5_2_route_eco_port: fast clk_pix  setup WNS 251.354  hold WNS -57.458 TNS -2515.8 failing 105
    [INFO RSZ-0038] Inserted 53 buffers in 59 nets.
    [INFO RSZ-0051] Resized 15 instances: 0 up, 0 up match, 0 down, 15 VT
    [INFO RSZ-0032] Inserted 362 hold buffers.
    ECO: 784 nets to route again
    [ERROR DRT-1231] Pin u_window.history1\[34\]$_DFF_P_/SE does not have access point

The detailed route of the ECO stopped 16 minutes in, on a pin that the ECO had not touched.
The ECO now also takes the wires off the nets of every cell within a micron of a new, moved
or resized cell (7091aa6), and ``make signoff`` was started again in the same folder at that
commit. Every stage up to detailed routing was up to date, so the second invocation began at
the ECO's extraction. A start at 1c2e434 before the second start was stopped in synthesis,
once the SRAM gate positions were found, and is not counted.

The ECO started twice more at the extraction. With the neighbours' nets taken off too
(4,187 nets in all) it stopped with the same error on the same pin after 16 minutes, and
with the new and resized cells padded by a site on each side (e4063da, 4,113 nets) it
stopped a third time, again on ``u_window.history1[34]/SE``. That pin is on ``net8941``, a
52-pin scan enable net. The ECO's slew repair inserted 53 buffers in 59 nets, and whether
this net was one of them was not checked, so the cause of the lost access point is open.
The third attempt was stopped at that point, to leave time for a sign-off run in this
round, and both changes were withdrawn (0e94ee7), so ``make eco`` at the head stops the same
way until the cause is found.

Threshold-voltage ECO alone
===========================

A copy of the run's folder was taken from the routed database before the ECO, and only the
swap ECO, fill and the final stage were run on it (``flow/eco_stage.tcl`` on
``5_2_route_pre_eco.odb`` with its own extraction, then the flow's ``route`` and ``finish``
targets). The swap ECO sped up 17 cells and left setup 9.9 ps short at two endpoints:

::

    Summary 5_2_route_pre_eco: slow clk_pix  setup WNS -91.669 TNS -251.2 failing 6  hold WNS 21.742
    Summary 5_2_route_pre_eco: fast clk_pix  setup WNS 251.354  hold WNS 2.332
    ECO: 0 cells slowed for hold, 17 sped up for setup
    Summary 5_2_route_eco: slow clk_pix  setup WNS -9.854 TNS -18.1 failing 2  hold WNS 21.742
    Summary 5_2_route_eco: fast clk_pix  setup WNS 251.354  hold WNS 2.332

This database has no routed ECO, so neither the port register step nor the slew and hold
repair on the routed database is in it. ``make signoff-run`` was then run on it.

Sign-off of the swap-only database
----------------------------------

``signoff run --record`` (6 jobs) on it, in its own folder, gave SIGNOFF FAIL: 23 checks
passed, ir and slack failed, and clocks and electrical were open. DRC and LVS passed, with
0 router violations and 0 opens:

::

    fail setup/func/SS: -0.009925 ns (at least 0), pix_data[4] to u_window.skid_main[4]$_DFF_P_/D; 2 of 18144 endpoints miss
    slack hold/func/FF | 0.002332 ns (at least 0), u_window.band[0].data_b[26]$_DFF_P_/QN to u_window.band[0].capture_a[95]$_DFF_P_/SI
    ir drop/VDD | 1.5303 % (at most 2), 10.7 mV at hold11387 (168.777, 79.65)
    fail drop/VSS: 2.0584 % (at most 2), 14.4 mV at delaybuf_32_clk_pix (115.452, 164.16)
    fail slew/func/TT: 203.71 ps (at most 60), u_window.band[0].data_a[31]$_DFF_P_/CLK; 192 of 8257 pins over
    fail port_skew/func/SS/clk_pix: 0.10971 ns (at most 0.046295), u_window.band[2].write_enable_b$_SDFF_PP0_/CLK at 0.4614, mean 0.3516; 8 of 142 port registers over
    fail slew/func/SS: 141 pins over; worst _49297_/A 0.386 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Database of record (attempt D, routed ECO)
     - Clean run, swap ECO only
   * - clk_pix setup, func SS
     - +6.5
     - -9.9 (2 endpoints, ``pix_data`` to ``skid_main``)
   * - hold, FF
     - +3.9
     - +2.3
   * - IR drop VDD / VSS
     - 1.66% / 1.85%
     - 1.53% / 2.06%
   * - clock pins over 60 ps (TT)
     - 276, worst 164.4
     - 192, worst 203.7
   * - clk_pix port registers off the mean
     - 2 of 142, 75.6
     - 8 of 142, 109.7
   * - pins over the 320 ps slew limit (SS)
     - 4
     - 141
   * - power
     - 59.26 mW
     - 59.11 mW
   * - placed cells without fill, decap and taps
     - 43,609
     - 43,072

The project's clock report puts the worst clk_pix slew of this database at an SRAM gate's
own clock pin (231.9 ps at ``u_window.u_line1_band2.u_gate.u_icg/CLK``, slow corner): with
the gate beside its SRAM, the long wire now runs from the tree net that the gate choice took
to the gate, since that choice takes every tree net on the die. The slew, port and setup misses are what the routed ECO repairs, and it did not run
here. The VSS drop rose past its limit at a clock buffer at the north edge, which was not
analysed further. The database of record therefore stays attempt D's.

The flow correlation ran on this database, the first that was placed, clock-tree built and
routed with the OpenRCX layer RC, and passed: each layer's resistance equals OpenRCX's and
its capacitance is within 2.6% (M7, 0.1735 against 0.1781 fF/um) at both corners.

::

    flow_correlation: slow M2: 146910 segments, 89327 um, R 29.71 flow 29.71 OpenRCX ohm/um, C 0.1683 flow 0.1677 OpenRCX fF/um
    flow_correlation: slow M7: 6013 segments, 46292 um, R 12.51 flow 12.51 OpenRCX ohm/um, C 0.1735 flow 0.1781 OpenRCX fF/um
    flow_correlation: PASS, 6 layers within 5% at 2 corners

The project checks of ``make signoff-run`` on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the swap-only database
   * - ``make check-final``
     - fails on instances: 43,072 placed cells against 45,000 to 55,000; outline,
       utilisation and SLVT share (5.5%) pass
   * - ``make clock-report``
     - fails (26 items): clk_pix register spread 184.0 ps; clk_mem columns 28.8 ps apart;
       SRAM leads -6.2 to 95.4 ps, 3 of 12 within 40 to 60 ps
   * - ``make scan-flush``
     - passes: all eight chains flush
   * - ``make flow-correlation``
     - passes, as above
   * - ``make stage-margins``
     - fails: with zero margins, place, cts and grt need 837.7, 116.7 and 54.2 ps
   * - ``make check-scripts-test``
     - failed in ``make signoff-run`` (13 passed, 14 failed), since the recipes overrode the
       test's database; with the Makefile corrected (0872bab) it was run again on
       the same database and passed, 27 of 27, each bad input failing with its expected line
   * - ``make scan-flush-test``, ``make reset-xcheck-test``, ``make check-floorplan-test``,
       ``make flow-checks-test``
     - pass (7 of 7, 11 of 11 and 45 of 45 for the last three)

The SRAM leads that the gate choice set after global routing (ten of twelve within 40 to
72 ps) did not survive detailed routing: the registers' clock and the gate wires moved again
once routed. The routed ECO makes no gate choice of its own yet, measured on the extraction,
and that is the next step for the leads.
