=================================
Supply grid, clock leaves and ECO
=================================

This record follows *Routing, GDS and the full sign-off*. It covers the causes of that
run's IR-drop and grid DRC failures, the changes made to the grid, the clock tree and the
routed-database ECO, four attempts to route the block again with them, and a sign-off run
of the first routed database after the new ECO. No new routed database came out of the
attempts, so the IR, DRC and clock-slew figures below are still those of the first run.
Times are in ps unless stated.

Causes in the first run
=======================

The static drop was not spread over the block. The average drop was 2.56 mV, and the worst
points sat in three places, read from the sign-off's ``VDD.voltage.csv`` and
``VSS.voltage.csv``:

.. list-table::
   :header-rows: 1

   * - Place
     - Worst drop
     - Cause
   * - West bus column (x 1 to 13 um, above the core rows)
     - VDD 26.9 mV at (12.204, 103.95)
     - the column's rows reach only the regular strap pair at x 3.9 um, up to 9 um away
   * - Top row under the SRAMs (y 79.92 um)
     - VSS 27.9 mV at (93.096, 79.92)
     - the core VSS straps stop at y 79.403 um behind the 1 um grid halo, so the top rail
       is fed only along M1 and M2 from the pin channels
   * - Logic area
     - VDD 10.2 mV, VSS 11.8 mV
     - mainly along the 0.12 um M5 straps between M8 feeds 21.6 um apart

The two DRC rules came from the M5 to M8 via stacks. Each stack had 20 or 21 rows of cuts
across the 1.6 um M8 strap, so its M6 pad was 1.514 um tall against the 0.64 um limit of
M6.W.2. The M8-M7 via rule gives M7 no enclosure, so the end cuts of V7 sat on the edge of
their M7 pad, and where the M6-M7 via's pad was shorter, V7.M7.EN.1 fired.

Sign-off read the clock slew of 320 ps at ``u_window.band[2].data_a[59]``, whose leaf net
``clknet_4_3__leaf_u_window.band[2].data_a_clock`` held four registers between x 113 and
192 um. On the clock tree database 35 leaf nets had sinks more than 40 um apart.

Changes
=======

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
   * - M5 strap pair every 3 um across each bus column, M8 every 10.8 um, grid halo 0.5 um
       below the SRAMs, seven cut rows in the M5 to M8 stacks
     - 3b1e0ec
   * - Register leaves with sinks more than 25 um from their cluster get a copy of their
       leaf buffer on the same parent net (41 copies, 80 sinks on the last tree)
     - 3b1e0ec, 2a58999
   * - SRAM clock gates chosen with a measured wire rate and gate delay, three passes and two
       sweeps, parasitics estimated after every change
     - 3b1e0ec
   * - Global-route repair to 20% inside the slew and capacitance limits and to 15 ps of
       setup; incremental routes allow congestion
     - 3b1e0ec, 6c9ce94
   * - Routed-database ECO by threshold-voltage swaps only, in ``make final``
     - e71c701
   * - Flow correlation and stage margin checks in ``make signoff``
     - c4c4994
   * - Layer RC of M2 to M7 from the extraction rules and OpenRCX
     - f8a6852

With the new grid on the floorplan database, ``pdngen`` gave M6 pads of 0.500 um and
V7 cuts of ±0.250 um inside M7 of ±0.261 um, the VSS core straps reached y 79.943 um, and
the west column had VDD straps at x 1.7, 3.9, 7.7 and 10.7 um.

Attempts to route again
=======================

Every attempt started from the same synthesis and a new placement on the new grid.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Flow
     - Reached
     - Outcome
   * - A
     - 3b1e0ec
     - global route, 22 min
     - the second SRAM gate choice after global routing left the repair with EST-0104
       (inconsistent parasitics state); that choice was dropped (a1cab35)
   * - B
     - a1cab35
     - global route done, stopped in detailed route
     - setup -673.4 at 18 endpoints and hold -41.4 (fast) at 20 after 6,192 hold buffers
   * - C
     - 2a58999
     - global route, 41 min
     - GRT-0116: an overflow of one track in two gcells at (108, 81) after 1,900 slew
       buffers
   * - D
     - 6c9ce94
     - global route done (58 min); detailed route started and not finished
     - setup +6.2 (slow), hold -11.1 (fast) at 12 endpoints, 0 overflow after the last
       repair

In attempt B the leaf split had also split leaves of the macro tree, whose sinks are clock
gates. The copy ``clkbuf_leaf_4_clk_pix_split2`` put 57 ps of wire ahead of the line-write
gate, and the skid registers' branch moved in the same way. Global routing then found
1,273 hold endpoints, the repair's 2,300 buffers did not fit the pin channels, and the
second legalisation, with its 80 um reach, moved some of them far enough that the input
path ``pix_data[7]`` to ``u_window.skid_main[7]`` ran through ten BUFx2 at up to 154 ps
each. Commit 2a58999 splits register leaves only.

Attempt C reached the end of the clock-tree stage with 3,252 hold buffers, setup +34.7 and
hold +12.1 (slow) and -3.7 (fast, one endpoint), against 3,331 buffers, setup +28.8 and
hold +17.8 (slow) and +7.4 (fast) in the first run.

Attempt D ran the flow of 6c9ce94, with the platform's layer RC, on the placement that
all four attempts shared. Its global-route stage inserted 1,900 slew buffers and then 1,314
hold buffers, 4,957 hold buffers in all, and left 50,595 instances (43,501 without taps).
Its first incremental route after repair ended with congestion (GRT-0115), and the second
without. Its detailed route was in its first iteration when this record was written, and
the run was stopped there, so it gave no routed database.

The SRAM clock leads after the tree were 22.3 to 66.5 in attempt C, and on global routing
they spread again (11.7 to 143.9 in attempt B), because the registers' gated branches
gain more delay from their routed wires than the SRAM branches do.

ECO on the first routed database
================================

The ECO's procedures (``flow/eco_vt.tcl``) were applied by a scratch script to the first
run's final database, with sign-off's extracted parasitics of that run, and the final
report and GDS were made again from the result with the flow's ``do-6_report`` and
``do-gds``. The whole ``signoff run`` was then run on it with ``--record``:

::

    ECO: hold round 1, 13 paths under 3.0 ps, 9 cells swapped
    ECO: hold round 2, 4 paths under 3.0 ps, 0 cells swapped
    ECO: setup round 1, 1 paths under 3.0 ps, 1 cells swapped
    SIGNOFF OPEN discovery_scl (not signed off): 23 passed; open: ir, drc, slack, clocks, electrical
    fail hold/func/FF: -0.000488 ns (at least 0), u_diag.i_wr_data[57]$_DFF_P_/QN to
        u_window.inter_write_data[57]$_DFF_P_/D; 1 of 18112 endpoints miss

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - First run
     - After the ECO
   * - clk_pix setup, func SS
     - -8.1 (1 endpoint)
     - +3.9
   * - clk_pix hold, func FF
     - -3.7 (8 endpoints)
     - -0.5 (1 endpoint)
   * - hold, shift SS
     - -113.3 at ``rst_pix_n``
     - +21.1
   * - power
     - 59.18 mW
     - 59.18 mW
   * - IR drop, clock slew, port skew, slew, DRC
     - see *Routing, GDS and the full sign-off*
     - unchanged

On the path to the hold endpoint left, the hold buffers and the inverter are already RVT,
and the launch register and the last buffer, still LVT, keep less than the 30 ps of setup
that the ECO guards. Of the capture register's flavours, the RVT one that it has gives the
best hold (LVT -1.5, SLVT -3.0).
The shift figure changed because the shift constraints were corrected after the first
run, not because of the ECO.

On that database ``make check-final`` gave 42,412 placed cells (45,000 to 55,000 wanted)
and SLVT 5.6%, ``make clock-report`` failed as before (clk_pix register spread 160.3 slow,
SRAM leads 13.3 to 95.9), and ``make scan-flush`` passed. The start utilisation item
failed there only because the scratch folder held no synthesised database.

Flow correlation
================

``make flow-correlation`` on the same database:

.. list-table::
   :header-rows: 1

   * - Layer
     - R flow (ohm/um)
     - R OpenRCX
     - C flow (fF/um)
     - C OpenRCX
   * - M2
     - 46.23
     - 29.71 (+55.6%)
     - 0.1845
     - 0.1683 (+9.7%)
   * - M3
     - 36.33
     - 31.29 (+16.1%)
     - 0.1540
     - 0.1609
   * - M4
     - 20.31
     - 18.04 (+12.6%)
     - 0.1894
     - 0.1880
   * - M5
     - 19.30
     - 18.99
     - 0.1716
     - 0.1658
   * - M6
     - 11.86
     - 11.88
     - 0.1762
     - 0.1814
   * - M7
     - 12.53
     - 12.51
     - 0.1470
     - 0.1735 (-15.3%)

OpenRCX's resistance equals the extraction rules' value at minimum width. The technology
set-up now takes these figures, so the next run's estimates start from them. The stage
margins could not be measured on this database, because its global-route database was
not kept.

Not done
========

- No routed database has been made with the new grid, so its IR drop and DRC are not
  known, nor the clock slew after the leaf split. Attempt D's hold miss of 11.1 ps at
  global route is more than the ECO's swaps can mend if routing keeps it.
- ``make signoff`` has not been run from a clean checkout.
- The SRAM clock leads still drift between the tree and routing.
