=====================================
New grid routed, and the routed ECO
=====================================

This record follows *Supply grid, clock leaves and ECO*. It covers the first routed
database on the new supply grid, the sign-off run on it, an ECO that adds cells on the
routed database, and a run of the flow from a clean checkout that was stopped at global
route. Times are in ps unless stated.

Routing attempt D
=================

Attempt D had reached the end of global routing with the flow of 6c9ce94 (placement and
clock tree on the platform's layer RC). Its detailed route was run again from that
database with the head of main at the time (``make final``, 12 threads), and gave 0
router violations after 1 h 33 min with a peak of 25.5 GB. The flow's threshold-voltage ECO
then gave:

::

    Summary 5_2_route_pre_eco: slow clk_pix  setup WNS -24.757 TNS -39.2 failing 4  hold WNS 13.919
    Summary 5_2_route_pre_eco: fast clk_pix  setup WNS 263.740  hold WNS -10.677 TNS -65.5 failing 22
    ECO: hold round 3, 44 paths under 3.0 ps, 0 cells swapped
    ECO: 19 cells slowed for hold, 1 sped up for setup
    Summary 5_2_route_eco: fast clk_pix  setup WNS 263.740  hold WNS -9.276 TNS -44.7 failing 15

The hold paths left were already RVT, the slowest flavour, so swaps could do no more.

Sign-off of attempt D
---------------------

``signoff run`` (without ``--record``) on that database gave SIGNOFF FAIL: 23 checks
passed, ir, drc and record failed, and slack, clocks and electrical were open. ir and drc
failed only on their pending rows, which no longer matched a failure:

::

    PASS  grid         7 of 7 items passed, 532 s
    ir pass drop/VDD 1.6536 % (at most 2), 11.6 mV at clkbuf_1_1__f_clk_pix (169.128, 79.11)
    ir pass drop/VSS 1.8413 % (at most 2), 12.9 mV at hold15220 (115.479, 164.7)
    fail pending/*: nothing fails under the pending row discovery_scl:ir: remove the row
    drc pass deck ran 258 rules; markers in .../drc/violations.txt
    fail pending/*: nothing fails under the pending row discovery_scl:drc: remove the row
    fail setup/func/SS: -0.024757 ns (at least 0), u_window.line_write_set[1]$_DFF_P_/QN to
        u_window.band[0].u_data_a_gate.u_icg/ENA; 3 of 18144 endpoints miss
    fail hold/func/FF: -0.009276 ns (at least 0), u_diag.i_wr_data[53]$_DFF_P_/QN to
        u_window.inter_write_data[53]$_DFF_P_/D; 14 of 18112 endpoints miss
    fail slew/func/SS: 54 pins over; worst wire14137/A 0.4702 ns (at most 0.32)
    fail slew/func/TT: 164.37 ps (at most 60), u_window.band[0].data_a[29]$_DFF_P_/CLK; 275 of 8257 pins over
    fail port_skew/func/SS/clk_pix: 0.076414 ns (at most 0.046295),
        u_window.band[0].capture_b[33]$_DFF_P_/CLK at 0.4607, mean 0.3843; 2 of 142 port registers over

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - First run, after its ECO
     - Attempt D, after the swap ECO
   * - IR drop VDD / VSS
     - 3.84% / 3.99%
     - 1.65% / 1.84%
   * - DRC markers (92 of 459 windows)
     - 146 in M6.W.2 and V7.M7.EN.1
     - 0
   * - clk_pix setup, func SS
     - +3.9
     - -24.8 (3 endpoints)
   * - clk_pix hold, func FF
     - -0.5 (1 endpoint)
     - -9.3 (14 endpoints)
   * - slew over 320 ps (SS)
     - 271 pins
     - 54 pins
   * - clock pins over 60 ps (TT)
     - 278, worst 320
     - 275, worst 164.4
   * - port skew, clk_pix (SS)
     - 71.8 at 6 registers
     - 76.4 at 2 registers
   * - power
     - 59.18 mW
     - 59.26 mW
   * - placed cells
     - 42,412
     - 43,489

The new grid met the IR-drop limit on both rails and cleared both grid DRC rules. The
global-route repair margins cut the slew misses from 271 to 54 pins.

Clock slew
----------

The clock pins over 60 ps are mostly registers of the window's gated branches. On
attempt D's clock-tree database 52 register leaves had their buffer more than 40 um from
the mean of their sinks, for example ``clknet_4_5__leaf_u_window.band[0].data_b_clock``,
whose buffer stood at (115.2, 139.2) and whose ten registers at x 72 to 74 um. The tree
builder had put the buffer across an SRAM from the pin channel, the leaf routed 192 um
long, mostly on M5 and M6, and its registers saw 159 ps of slew with global-route
parasitics. The leaf split of 2a58999 keeps the cluster nearest the buffer on it, so it
did not touch these leaves. The SRAM clock gates had a second cause: one gate was hung on
a tree net driven 190 um away and saw 202 ps.

SRAM clock leads
----------------

On attempt D's global-route database the leads were 35.7 to 147.7 with global-route
parasitics, against 33.5 to 65.4 with the placement estimate on the same database. No
clock wire RC in the placement estimate reproduced that (M5, M3, M2 and three blends gave
30 to 107): the registers' arrival rose by about 90 with the routed leaves, which run on
M2 and M3 through many vias, while the SRAMs' rose by about 10. Choosing the SRAM gates
again on the global-route database, with an incremental route around every change, gave
31.0 to 69.6 after one sweep (8 of 12 inside 40 to 60), in 805 s.

A run from a clean checkout
===========================

``make signoff NUM_CORES=10`` was started on a clean clone of 6e2b890. Synthesis,
floorplan and placement took 20 min and the clock tree 16 min (setup +21.9 slow, hold
+5.0 fast, 3,005 hold buffers). The checkout was then moved to 145d4c9, which only adds the
SRAM gate choice after global routing. That choice ran, but the slew repair after it
stopped the stage:

::

    Summary 5_1_grt_attached: fast clk_pix  setup WNS 147.649  hold WNS -122.646 TNS -9504.3 failing 367
    repair_design -verbose -cap_margin 20 -slew_margin 20
    [ERROR EST-0104] inconsistent parasitics state
    Elapsed time: 36:42.47[h:]min:sec.

The same error came from a scratch script on attempt D's database that moved a single
clock pin between ``global_route -start_incremental`` and ``-end_incremental`` and then
started ``repair_design``. With ``estimate_parasitics -placement`` run once ahead of
``estimate_parasitics -global_routing``, the repair ran (e26349e). The change was withdrawn
for this run (597378f) and global routing started again on the same clock tree.

The second start ran the flow of 6e2b890 from the clock tree on. Its global-route stage took
1 h 53 min, and the make that drove it was stopped by mistake at 03:27 while the stage's
own session ran on to its end:

::

    Took 4469 seconds: repair_timing -setup_margin 15 -hold_margin 10 -repair_tns 100 -verbose
    Total Placement Failures:        160
    Hold after legalisation: -39.5 ps
    Summary 5_1_grt: instances 53421, repair cells hold 7990 rebuffer 0 split 0 clone 0 wire 1786 place 2732
    Summary 5_1_grt: slow clk_pix  setup WNS -2073.319 TNS -49667.6 failing 160  hold WNS -71.194
    Summary 5_1_grt: fast clk_pix  setup WNS -995.918  hold WNS -117.658 TNS -217.5 failing 2

This was the first run with the OpenRCX layer RC from placement on. Its timing repair ran
three times as long as attempt D's (26 min) and ended with 7,990 hold buffers against
4,957. The legaliser then failed on 160 cells in the pin channels, and the second attempt
with an 80 um reach moved them far enough to break 160 setup endpoints by up to 2 ns. The
hold repair after legalisation (6e2b890) ran, but the legaliser moved its buffers too. The
run was not routed. Why the new layer RC took so many more hold buffers was not found.

Routed ECO
==========

The swap ECO cannot add delay or drive, so ``flow/eco_route.tcl`` was written to add and
resize cells on the routed database. It reads the extraction, repairs slew to 10% inside
the limit, setup to 5 ps and hold to 5 ps inside an incremental route, legalises with every
unchanged cell locked, takes the wires off each net whose pins or cells changed, and routes.
The router takes up every net again from its guide, so a round costs a full detailed route.
Both rounds below started from attempt D's routed database and ran from a scratch folder
at 13 and 14 threads. Each was followed by an extraction and the swap ECO.

.. list-table::
   :header-rows: 1

   * - Round
     - Start (slow setup / fast hold)
     - Repair
     - Route
     - After, with the swap ECO
   * - 1 (the script of f8962c4, with fixed database names)
     - -24.8 at 3 / -9.3 at 15
     - 28 slew buffers, 4 resized, 71 hold buffers; 210 nets taken up
     - 46 min, 0 violations, 27.0 GB
     - -106.7 at 3 / +4.0
   * - 2 (29b6e66)
     - -106.7 at 3 / +4.0
     - 17 resized, 7 slew buffers, 2 resized for setup, 2 hold buffers; 49 nets taken up
     - 46 min, 0 violations, 27.3 GB
     - +6.5 / +3.9

Round 1's session had not barred the kit's unwanted cells, which every flow stage does with
``set_dont_use``. Its slew repair put an HB1xp67 on the 131 um net from ``place6542`` to
``u_window.band[2].capture_a[65]``, where it drove 110 um of wire:

::

    wire16125/Y (HB1xp67_ASAP7_75t_R)   fanout 1  cap 30.8  slew 715.3  delay 322.5
    -106.7   slack (VIOLATED)

Round 2 bars them (29b6e66) and resized that buffer.

Sign-off after the routed ECO
=============================

After round 2, the extraction, the swap ECO (no swap needed: setup +6.5 slow, hold +3.9
fast in the flow), fill and the final report, ``signoff run --record`` gave:

::

    SIGNOFF FAIL discovery_scl (not signed off): 23 passed; failed: ir, drc; open: slack, clocks, electrical
    ir pass drop/VDD 1.6556 % (at most 2), 11.6 mV at clkbuf_1_1__f_clk_pix (169.128, 79.11)
    ir pass drop/VSS 1.845 % (at most 2), 12.9 mV at hold15220 (115.479, 164.7)
    drc pass deck ran 258 rules
    fail setup/func/SS: -0.008959 ns (at least 0), pix_data[18] to u_window.skid_main[18]$_DFF_P_/D; 1 of 18144 endpoints miss
    fail slew/func/SS: 4 pins over; worst wire14137/A 0.4568 ns (at most 0.32), _49169_/A 0.3702 ns (at most 0.32)
    fail slew/func/TT: 164.39 ps (at most 60), u_window.band[0].data_a[29]$_DFF_P_/CLK; 276 of 8257 pins over
    fail port_skew/func/SS/clk_pix: 0.075645 ns (at most 0.046295), u_window.band[0].capture_b[33]$_DFF_P_/CLK
        at 0.4603, mean 0.3846; 2 of 142 port registers over

ir and drc fail only because their pending rows no longer match a failure, and the rows
are removed. Hold is met at every corner and mode (+3.9 FF).

The one setup miss is an input path that the ECO read as met. Both ECOs timed the routed
database with the constraints written at global route, whose port budgets count from a
reference register picked by that stage's clock arrivals
(``u_window.stream[3].slot0[39]``); sign-off, on the routed layout, picked
``u_window.frame_words_last[6]``. With the constraints read again after the extraction
(5f8364b), the swap ECO on the same database saw -13.0 on that path and mended it with one
swap (+3.9).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Attempt D, after the swap ECO
     - After two rounds of the routed ECO
   * - clk_pix setup, func SS
     - -24.8 (3 endpoints)
     - -9.0 (1 endpoint)
   * - clk_pix hold, func FF
     - -9.3 (14 endpoints)
     - +3.9
   * - slew over 320 ps (SS)
     - 54 pins
     - 4 pins
   * - clock pins over 60 ps (TT)
     - 275
     - 276
   * - port skew, clk_pix (SS)
     - 76.4 at 2 registers
     - 75.6 at 2 registers
   * - IR drop VDD / VSS
     - 1.65% / 1.84%
     - 1.66% / 1.85%
   * - power
     - 59.26 mW
     - 59.26 mW
   * - placed cells (sign-off's count)
     - 43,489
     - 43,597

The project checks on the same database, run beside the sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-final``
     - fails on placed instances (43,609, against 45,000 to 55,000); outline, start
       utilisation (52.0%) and SLVT share (5.5%) pass
   * - ``make clock-report``
     - fails: clk_pix register spread 166.9 (slow), SRAM leads 42.3 to 148.7 with 7 of 12
       outside 40 to 60, clk_mem columns 15.2 apart
   * - ``make scan-flush``
     - passes: all eight chains flush
   * - ``make flow-correlation``
     - passes: R within 0.1% and C within 2.9% of OpenRCX on M2 to M7 at both corners
   * - ``make stage-margins``
     - fails: with zero margins, place, cts and grt need 833.8, 118.9 and 88.6 to clear the
       endpoints that they list
   * - ``make check-scripts-test``
     - fails (13 passed, 14 failed). This row first said that it passed, which was wrong.
       The recipes of check-final and clock-report gave the flow's make the final database
       on its command line, which overrode the test's own, so ten bad-input cases ran on the
       good database and missed their expected lines. The Makefile is corrected at the head
       of main.
   * - ``make reset-xcheck``, ``make check-floorplan``, ``make worst-paths`` and the other
       four bad-input tests
     - pass

The flow correlation compares the layer RC that the flow now uses with OpenRCX on this
layout. This database was placed and its tree built with the platform's layer RC, so the
check says nothing yet about how a run with the new RC correlates. The stage tables of
place, cts and grt come from attempt D's databases.

Not run or not checked
======================

- No run of the routed ECO has gone through ``make eco``: both rounds ran from scratch
  folders with the same script, and ``make eco`` runs one round.
- The constraint re-read of 5f8364b was checked only by the swap ECO on a copy of the
  final database, not by a new sign-off run.
- The clock changes at the head of main (leaf buffer moves, the bounded SRAM gate choice,
  the SRAM gate choice after global routing) have not been through a full run.
- Why the OpenRCX layer RC led to 7,990 hold buffers and a failed legalisation at global
  route was not found.

Constraints read again, and the sign-off of record
==================================================

The swap ECO of 5f8364b was then run on the database of round 2, extraction included, and
the result was filled and reported again with the flow's ``route`` and ``finish`` targets:

::

    Summary 5_2_route_pre_eco: slow clk_pix  setup WNS -12.958 TNS -13.0 failing 1  hold WNS 14.973
    ECO: setup round 1, 1 paths under 3.0 ps, 1 cells swapped
    Summary 5_2_route_eco: slow clk_pix  setup WNS 3.909 TNS 0.0 failing 0  hold WNS 14.973

``signoff run --record`` on it gave:

::

    SIGNOFF FAIL discovery_scl (not signed off): 23 passed; failed: ir, drc, slack; open: clocks, electrical
    slack fail pending/* nothing fails under the pending row discovery_scl:slack: remove the row
    ir fail pending/* nothing fails under the pending row discovery_scl:ir: remove the row
    drc fail pending/* nothing fails under the pending row discovery_scl:drc: remove the row
    figures: setup_slack_ns 0.006536, hold_slack_ns 0.003892, ir_drop_pct 1.845, drc_violations 0

Setup is +6.5 (``u_window.inter_write_word[9]`` to ``u_window.band[0].data_b[12]``,
func SS) and hold +3.9 (func and shift FF), with no failing endpoint in any mode or corner.
The slack, ir and drc rows of the committed pending list no longer matched a failure and are
removed. Slew at 4 pins, clock slew at 276 clock pins and port skew at 2 registers stay open,
as in the run before. The project checks on this database gave the same results as on the
one before, except the stage margins of cts and grt (105.7 and 88.1). This is the database
of record: ``runs/signoff.csv``, ``runs/worst_paths.txt`` and ``runs/layout.png`` come from
it.
