===============================
Routing, GDS and the full sign-off
===============================

The block was taken from its committed detailed placement through the clock tree,
global and detailed routing, fill, the final report and GDS with ``make final`` (RTL of
commit 549e25b, flow of cdc9d59 and af74f50, eight threads), and then through the whole
``signoff run signoff/discovery_scl.toml`` with ``--record``. It is the first full run.
It gave SIGNOFF FAIL. Most of the failed checks passed every item of their own and failed
only because signoff/pending still listed them from before the layout existed. Those rows
are now gone, so the open items are the ones below. Times are in ps unless stated.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Clock tree and repair
     - 2 min 49 s
     - 3,331 hold buffers, every clock met (*Clock tree, second pass*)
   * - Global route and repair
     - 54 min
     - 0 overflow, 1,306 slew buffers and 1,172 hold buffers, every clock met
   * - Detailed route
     - 116 min
     - 0 violations after 8 iterations, 614,670 um of wire, 513,057 vias
   * - Fill, final report, GDS
     - 6 min
     - 49,506 instances, 7,094 of them taps
   * - ``signoff run``
     - 19 min (``-j 8``)
     - SIGNOFF FAIL, see below

Detailed routing converged slowly in its first iterations (18,024, 2,566, 1,657, 126, 5,
1, 1 and 0 violations), and the first two iterations took about 27 and 35 minutes at 20 to
22 GB. With the extracted parasitics the routed block missed setup by 8.1 ps at one
endpoint and fast-corner hold by 3.7 ps at eight, and sign-off read the same figures.

Sign-off
========

These checks passed in full: lock, design, bench, coverage, mutants, size, structure,
equiv, rtl, crossings, gatesim, placement, macros, grid, routing, antenna, power, lvs,
corners, parasitics, sdc and goals. These failed::

    OPEN  slack        31 of 36 items passed
        fail setup/func/SS: -0.008084 ns, u_window.phase[1]$_SDFF_PP0_/QN to u_window.band[0].address_a[0]$_DFF_P_/D; 1 of 18144 endpoints miss
        fail hold/func/FF: -0.00367 ns, u_window.status_frames[14]$_SDFFE_PP0P_/QN to u_regs.u_status_tx.status_word[13]$_DFF_P_/SI; 8 of 18112 endpoints miss
        fail hold/shift/SS: -0.11333 ns, rst_pix_n to u_pix_reset.stage1$_DFF_P_/D; 1 of 18093 endpoints miss
    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 271 pins over; worst u_window.line_column[1].head[38]$_DFF_P_/SI 0.456 ns (at most 0.32)
    OPEN  clocks       17 of 22 items passed
        fail port_skew/func/SS/clk_pix: 0.071832 ns (at most 0.046295), u_window.band[2].enable2$_SDFF_PP0_/CLK at 0.4187, mean 0.3469; 6 of 142 port registers over
        fail slew/func/TT: 319.87 ps (at most 60), u_window.band[2].data_a[59]$_DFF_P_/CLK; 278 of 8257 pins over
    OPEN  ir           0 of 2 items passed
        fail drop/VDD: 3.8407 % (at most 2), 26.9 mV at wire13751 (12.204, 103.95)
        fail drop/VSS: 3.9877 % (at most 2), 27.9 mV at wire12807 (93.096, 79.92)
    OPEN  drc          3 of 5 items passed
        fail rule/M6.W.2: 128 of 'Max. vertical width of M6 : 640nm' at (93.66, 67.88) ... and 125 more
        fail rule/V7.M7.EN.1: 18 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
        note: the deck ran on 92 of the die's 459 windows
    FAIL  exceptions   1 of 3 items passed
    FAIL  constrained  18 of 19 items passed
        fail port_hold: 1 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): rst_pix_n

The exceptions and constrained items come from the shift constraints. In shift,
``rst_pix_n`` was given the 30% budget of every other port, and its hold to the pixel
synchroniser then failed by 113 ps. The shift mode now treats it as the function mode
does (a bound on the wire, no hold relation), and the four crossing exceptions of the
shift mode each have a comment right above them. A run of the timing group with these
constraints is recorded in *After the run* below.

The figures that ``--record`` wrote to runs/signoff.csv include 59.18 mW of power on the
workload, 614,671 um of wire, 6,612 um2 of cell area and 32,713 synthesised cells.

Causes
======

- Slack and electrical. Detailed routing made some nets longer than global routing had
  them, and nothing repairs after detailed routing, since the ECO stage below is not yet
  part of the flow.
- Clock slew and port skew. The clock tree's leaf nets in the SRAM pin channels reach
  over 300 ps of slew once routed, as the clock-tree probes already showed with
  global-route parasitics. The port registers of band 2 sit on such a leaf.
- IR drop. The M8 and M9 mesh has a 21.6 um pitch, and VDD enters only at its 12 pin
  shapes on M9. The worst drop lies in the west bus column and under the SRAM row.
- DRC. The grid's M5 to M8 via stacks give their M6 and M7 landing pads the height of
  the 1.6 um M8 strap, which breaks the M6 maximum width and the V7 enclosure.

The routed-database ECO
=======================

``flow/eco.tcl`` extracts the routed database, repairs setup and hold, legalises the new
cells, and routes the changed nets again. Its first run marked every locked cell (the
7,094 taps and the 12 SRAMs) as new, and so rerouted 2,867 nets. Its detailed route
stood at 820,436 violations after 7 minutes and was stopped. With that fixed it changed
209 cells (one swapped to a lower Vt for setup, 173 hold buffers) and 418 nets, but the
detailed route again stood at 883,423 violations after 12 minutes, so the fault lies in
how the incremental route is set up, not in the number of nets. It was stopped too.

Both runs had extracted the parasitics in the same session, and ``extract_parasitics``
drops the router's patches, so the detailed route started from a database that had lost
them. The extraction now runs in a session of its own (``flow/extract.tcl``) and the ECO
reads its SPEF. On the same routed database that version changed the same 209 cells and
418 nets, and its detailed route ended its first iteration at 776 violations after 27
minutes, against 18,024 for the whole block's first iteration. It was stopped at 50% of
its second iteration, still at 712 violations, so whether it converges, and what slack it
leaves, is not known yet. The flow still only saves the routed database for the ECO, ``make eco``
runs it on its own, and the final database of this run is the routed one without an ECO.

Project checks
==============

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-final``
     - outline 263.520 x 163.890 um (1.608:1), starting utilisation 52.0%, SLVT 5.6%
       (LVT 32.9%, RVT 61.5%), all met; placed instances 42,412 against 45,000 to
       55,000, missed
   * - ``make scan-flush``
     - all eight chains flush on the final netlist (1,410 flops on each of chains 0 to 4,
       544 on 5 and 6, 119 on 7), no flop off a chain
   * - ``make clock-report``
     - clk_mem columns 5.0 ps apart (slow), met; clk_pix register spread 160.3 ps (slow)
       and 122.7 ps (fast) against 60 ps, and 8 of 12 SRAM clock leads outside 40 to
       60 ps (13.3 to 95.9 ps), missed
   * - ``make worst-paths``
     - written for both modes; runs/worst_paths.txt holds the worst path of each clock,
       mode, corner and check from sign-off's own reports

After the run
=============

With the shift constraints changed as above, ``signoff run --only
exceptions,constrained,slack,sdc`` on the same final database passed exceptions (3 of 3),
constrained (19 of 19) and sdc (22 of 22). Slack kept only the misses that the function
mode already had::

    OPEN  slack        33 of 36 items passed
        fail setup/func/SS: -0.008084 ns ... 1 of 18144 endpoints miss
        fail hold/func/FF: -0.00367 ns ... 8 of 18112 endpoints miss
        fail hold/shift/FF: -0.00367 ns ... 8 of 18092 endpoints miss

What was not run
================

``make signoff`` has not been run from a clean checkout in one go. The stages above ran
one after another in one build folder, from a detailed placement that ``make`` found up to
date, so their times add up to about three hours after placement.
