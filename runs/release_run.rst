=================
Release 1.0 run
=================

This is the database of record of release 1.0. A clean clone of d347a94 with an empty build
folder ran ``make signoff NUM_CORES=14``, as the README gives it. The first ECO round's detailed
route was killed by the kernel for want of memory while trial runs shared the machine. The clone
was then moved to d073925, whose RTL, constraints and flow files are the same as those of
d347a94, and the same command went on from the stopped round. The build folder recognises
sources by content, so every finished stage was kept and nothing was copied in from another
folder. The release commit differs from d347a94 in records, checks and documents only
(``git diff d347a94 -- rtl flow constraints design.json`` is empty). Times are in ps unless
stated.

Stage times
===========

From the stage logs' ``Elapsed time`` lines, and from the log dates for the ECO, whose own
sessions print none:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Note
   * - synthesis to detailed placement
     - 7 min 42 s
     - global placement 2 min 53 s
   * - clock tree
     - 12 min 8 s
     -
   * - global route
     - 1 h 9 min 52 s
     -
   * - detailed route
     - 1 h 7 min 14 s
     - 0 violations
   * - ECO round 1
     - 1 h 29 min
     - detailed route 1 h 18 min 35 s, with a trial of 6 threads on the machine
   * - ECO round 2
     - 1 h 33 min
     - detailed route 1 h 21 min 17 s, shared the same way
   * - ECO round 3
     - 1 h 16 min
     - detailed route 1 h 5 min 21 s, alone
   * - fill, final report and GDS
     - 6 min
     -
   * - ``signoff run`` and the project checks
     - about 25 min
     - ``signoff run`` 882 s for its slowest group, the checks beside it
   * - total
     - about 7 h 25 min
     - not counting the 5 h stop

The run missed the aim of 5 hours. Three ECO rounds ran, where the database of the flow at
2c198fb needed two, because the second round split 68 long wires for slew and so left work for
a third. Each round routes the whole block again from its guides, and two of the three shared
the machine with a 6-thread trial, which added about 15 min to each.

ECO rounds
==========

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Nets routed again
     - Worst at its end, slow setup and fast hold
     - Left for the next round
   * - 1
     - 177 long wires split, 6 hold buffers taken out and 562 added, 8 cells slowed for hold and 1 sped up
       for setup
     - 43,816
     - see round 2's start
     - 69
   * - 2
     - 68 long wires split, 8 hold buffers taken out and 60 added
     - 45,386
     - +17.6, +1.8
     - 18
   * - 3
     - 18 long wires split, 0 hold buffers taken out and 8 added, 1 cell slowed for hold
     - 45,582
     - +15.5, +1.7 (sign-off)
     - 7, and no fourth round exists

The hold trim took out 6 buffers in round 1, 8 in round 2 and none in round 3. After the first
round few paths under 100 ps of setup carried a hold buffer that their hold could spare, and the
hold repair of each round added more than the trim took out.

Hold buffers
============

``make hold-buffers`` on this run's databases:

.. list-table::
   :header-rows: 1

   * - Database
     - Hold buffers
   * - ``3_place``
     - 0
   * - ``4_cts``
     - 2,910
   * - ``5_1_grt``, ``5_2_route_pre_eco``
     - 4,326
   * - ``5_2_route_eco1``
     - 4,882
   * - ``5_2_route_eco2``
     - 4,934
   * - ``5_2_route`` (round 3), ``6_final``, final netlist
     - 4,942

Sign-off
========

::

    SIGNOFF PASS discovery_scl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check read N/A in the run's own folder, which had no copy of the locked files beside it.
``signoff run signoff/discovery_scl.toml --release`` ran on the same database afterwards, in the
run's folder with the locked files beside it::

    SIGNOFF PASS discovery_scl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Run of 2c198fb
   * - clk_pix setup (SS)
     - +15.5
     - +2.8
   * - hold (FF)
     - +1.7
     - +2.3
   * - clk_mem setup, clk_ahb setup (SS)
     - +167.5, +712.1
     - +161.6, +714.8
   * - IR drop VDD, VSS
     - 1.67%, 1.00%
     - 1.66%, 1.12%
   * - power
     - 59.35 mW
     - 59.38 mW
   * - clock slew (TT)
     - 34.9 ps
     - 31.4 ps
   * - clk_pix port skew, FF
     - 46.1 ps against 46.3 ps
     - 40.8 ps
   * - router violations, DRC
     - 0, 0 (92 of 459 windows)
     - 0, 0
   * - mutants, coverage
     - 30 of 30, 17 of 20; 100% lines, 99.7% branches
     - the same

``runs/worst_paths.txt`` lists the worst path of each clock and of each critical path class on
this database, from ``make worst-paths``. The worst clk_pix setup path is now internal (``u_window.line_write_set[2]`` to
``u_window.band[2].data_b[52]``), and the pixel inputs have 15.5 ps or more. The clk_pix port
skew at the fast corner lies 0.2 ps inside its limit.

Project checks
==============

Every project check passed except the clock report::

    signoff: failed: clock-report

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-final
     - outline 1.608:1, start utilisation 52.0%, 43,775 placed instances against 43,500 within
       10%, SLVT 5.6%
   * - clock-report
     - FAIL: clk_pix register spread 201.6 (slow) and 142.5 (fast) against 60, SRAM leads
       41.4 to 89.8 with 5 of 12 inside 40 to 60; clk_mem columns 0.6 (slow) and 2.0 (fast)
   * - flow-correlation
     - R equal, C within 2.7% on M2 to M7 at both corners
   * - stage-margins
     - PASS with the margins fixed before the run
   * - scan-flush, reset-xcheck, check-floorplan, worst-paths and the checks' own tests
     - pass

Flow correlation
================

.. list-table:: Flow estimate against OpenRCX on the final layout, both corners alike
   :header-rows: 1

   * - Layer
     - R, ohm/um
     - C flow, fF/um
     - C OpenRCX, fF/um
     - C difference
   * - M2
     - 29.71
     - 0.1683
     - 0.1670
     - +0.7%
   * - M3
     - 31.29
     - 0.1609
     - 0.1608
     - +0.0%
   * - M4
     - 18.04
     - 0.1880
     - 0.1886
     - -0.3%
   * - M5
     - 18.99
     - 0.1658
     - 0.1695
     - -2.1%
   * - M6
     - 11.88
     - 0.1814
     - 0.1865
     - -2.7%
   * - M7
     - 12.51
     - 0.1735
     - 0.1782
     - -2.6%

Stage margins
=============

The margins of 445 (place), 310 (cts) and 150 ps (grt) were set from the run of 2c198fb and held
fixed. On this run no stage's slack less its margin lies more than 20 ps above the extracted
slack at the 200 worst endpoints of either corner, so the margins are confirmed::

    stage_margins: 3_5_place_dp: place margin 374.1 ps needed, set by slow clk_pix u_window.u_line_write_gate.u_icg/ENA, 447.9 ps at the stage and 53.8 ps extracted
    stage_margins: 4_cts: cts margin 214.4 ps needed, set by slow clk_pix u_window.skid_main[7]$_DFF_P_/D, 330.5 ps at the stage and 96.1 ps extracted
    stage_margins: 5_1_grt: grt margin 71.4 ps needed, set by slow clk_pix u_window.band[2].data_b[34]$_DFF_P_/D, 183.9 ps at the stage and 92.5 ps extracted
    stage_margins: PASS, 3 stages within 20 ps at the 200 worst endpoints of every corner

This run alone would have needed 374.1, 214.4 and 71.4 ps. The placement margin is now set by a
clock gate's enable, whose lead over its registers is lost once the tree is built, and no longer
by a pixel input.

Views
=====

``make views`` wrote the nine views, and ``make views-readback`` read them back::

    PASS: abstract slow pins: LEF 1307, Liberty 1307, 0 in one alone, 0 directions differ
    PASS: abstract slow link: u_block linked, 1307 of 1307 pins on top ports
    PASS: parasitics slow func annotation: every driver with loads annotated, 297 without loads unannotated (21 input ports, 276 fakeram_256x128 rd_out)
    INFO: parasitics slow func setup: worst +15.5 ps at u_window.band[2].data_b[52]$_DFF_P_/D, 0 violating endpoints
    INFO: parasitics fast func hold: worst +1.7 ps at u_window.inter_write_data[34]$_DFF_P_/D, 0 violating endpoints
    VIEWS READBACK PASS

The first two lines are shortened from the report. The hand-off netlist with its SPEF repeats
sign-off's worst setup and hold exactly. The timing models give ``VDD`` and ``VSS`` as plain
input pins without ``pg_pin`` groups, while the abstract gives them as supply pins. The GDS was
checked for existence only.

Rebuild on another machine
==========================

The machine that held this run's build folder was later replaced. A clean clone of c93cc46, whose
RTL, constraints and flow files differ from the release only in a comment of
``flow/tech_setup.tcl``, ran ``make signoff NUM_CORES=14`` there with an empty build folder. It
was stopped once the global route stage had ended, to free the machine for a trial of the held
clock. Its stage tables (``scripts/stage_endpoint_slack.tcl``) and hold buffers against this run:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - This run
     - Rebuild
   * - placement
     - slack at ``u_window.u_line_write_gate.u_icg/ENA`` (slow), hold buffers
     - 447.9, 0
     - 447.9, 0
   * - clock tree
     - slack at ``u_window.skid_main[7]/D`` (slow), hold buffers
     - 330.5, 2,910
     - 330.5, 2,910
   * - global route, start
     - clk_pix setup WNS and TNS, hold WNS and TNS (slow)
     - -229.0, -3,912.4, -63.1, -2,546.5 (record *Clock routing: layers, a wide rule, balance*)
     - -229.0, -3,912.4, -63.1, -2,546.5
   * - global route, end
     - slack at ``u_window.band[2].data_b[34]/D`` (slow), hold buffers
     - 183.9, 4,326
     - 183.9, 4,332

The rebuild repeated the release up to the repair of the global route stage and then parted from
it by 6 hold buffers. The legalisation after the repair does not repeat exactly, as the record
*The routed ECO's detailed route, clock repairs and IR* found at 12 threads, and the rebuild's legaliser at first failed to
place 44 cells there (``DPL-0034``). The release's database is therefore not rebuilt bit for bit
from the checkout. A rebuild makes a database of its own from that point on, which must pass
sign-off in its own right. The rebuild took 16 min 58 s for the clock tree and 1 h 15 min for
global route, beside the trial and a simulation.

Not checked
===========

- The run was not made in one piece. It stopped once for want of memory and went on from the
  stopped ECO round.
- The ECO's third round left 7 items (slew and far port registers) that no round mends, and
  sign-off passed with them.
- The clock report fails, as listed in ``signoff/pending``.
