===========================================
Clock routing: layers, a wide rule, balance
===========================================

The clk_pix registers of the database of record spread over 209.4 ps at the slow corner against
the project's 60 ps (*Routed ECO from the guides*). This record reads the layers on which the
clock nets were routed, gives the clock nets a wide and spaced rule, moves the hold repair to
the global route stage, and tries the gated branch balance on routed clock wires. All times are
in ps at the slow corner unless the fast one is named. Each probe ran in a scratch folder with
the scripts named beside it.

Layers of the routed clock
==========================

Read on the final database of record, wire by wire (1,236 clock nets), in um of routed wire:

.. list-table:: Clock wire per layer, final database of record
   :header-rows: 1

   * - Nets
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - leaves (nets that drive registers)
     - 6,024
     - 5,774
     - 2,133
     - 2,109
     - 2,163
     - 243
   * - other clock nets
     - 115
     - 292
     - 2,619
     - 3,472
     - 1,422
     - 509

The floorplan database already holds a clock layer range of M4 to M7, and the global router
applies it only to clock nets that drive no register. The guides at global route show it: the
37 nets that drive clock gates and the 215 trunk nets lie on M4 to M7 but for their pin access,
while the 917 leaves run mostly on M2 and M3. That is why giving the clock nets M4 to M7 at
global route changed no arrival by more than 0.1 ps (*Clock targets: where the misses come
from*): the range was in force already, and it never reaches the leaves.

A wide rule for the clock nets
==============================

The global route stage now gives every clock net a non-default rule of twice the width and
spacing on M4 to M7 (``clock_double``, 48 nm on M4 and M5, 64 nm on M6 and M7). The lower
layers keep the default rule, where the register pins are reached. Global route alone, without
repair, on the clock tree database of the flow at 2c198fb:

.. list-table:: clk_pix register arrivals at global route, before repair
   :header-rows: 1

   * - Clock nets
     - slow, min to max
     - spread, slow
     - spread, fast
   * - default rule
     - 344.1 to 545.5
     - 201.5
     - 147.1
   * - ``clock_double``
     - 311.8 to 481.1
     - 169.4
     - 107.7

The wide wires carry the trunks with less delay, and the latest register comes 64 ps earlier.
The rule was tried through the whole global route stage (below) and is not in the flow.

The rule costs the detailed router. A detailed route of the global route of the new clock tree
with the rule (the clock tree of the run that left hold to global route, before any repair, on
10 threads) ended its first iteration with 31,442 violations after 37 minutes, against 17,928
in the detailed route of the database of record. It had not ended when this record was written,
so whether it converges, and how far the extracted clock arrivals lie from the global route's,
is not known yet.

Hold repaired once, at global route (not kept)
==============================================

The clock tree stage repaired setup alone in one run, and hold was left to the global route stage,
to be repaired once on the routed tree. The clock tree stage then took 13.8 min instead of
24.7 min and placed no hold buffer (2,910 in the run of 2c198fb), and it ended with clk_pix hold
at -114.9 ps slow and -76.2 ps fast (159 and 306 endpoints).

At global route, with the wide rule and no balance, the repair met 2,006 hold endpoints. It ran
for about 55 minutes and had brought the worst hold slack to -46.7 ps (TNS -401.7) after 2,570
iterations, with its rate down to a few iterations a minute, when it was stopped. The worst
endpoint stayed the scan input of ``u_window.band[0].enable2`` throughout. Read on the clock
tree database, its launch register ``band[0].address_a[0]`` is clocked at 305.1 ps behind the
``band[0].u_address_a_gate`` branch and the capture register at 473.2 ps behind ungated leaf 4,
which hangs on the repair buffer ``wire9261`` (a BUFx16f that the clock tree stage's clock net
repair put on the clock net). The 168 ps between them is what the repair had to make up on that
shift path, whose setup slack is 862.6 ps. Why the repair did not place that delay was not
traced. Hold repaired once makes sense only on a tree whose branches are balanced, so the flow
still repairs hold at the clock tree and again at global route.

Balance of the gated branches on routed clock wires
===================================================

The balance hangs each clock gate, and each leaf buffer of ungated registers, on the tree net
that brings its registers nearest the mean arrival, or puts a BUFx4 in front of an early one. Each
sweep is routed and measured before the next, a move that gained nothing is taken back, and the
sweep with the least spread is kept. On the clock tree of the run that left hold to global
route, with the wide rule, the full global route gave 148.1 (311.7 to 459.9, 1% to 99% 320.1 to
450.3).

.. list-table:: Balance attempts on the new clock tree, spread at the slow corner
   :header-rows: 1

   * - Attempt
     - after the balance
     - after every net is routed again
   * - sweeps on the full route, each routed incrementally, in the global route stage
     - 196.6 (148.1 before)
     - not routed again
   * - the same sweeps on the same route, read in a session of its own (probe)
     - 71.4 (1% to 99% 369.1 to 414.9)
     - 104.7 (1% to 99% 379.9 to 453.9)
   * - clock nets routed alone with the signals held back, then the sweeps
       (``make clock-balance-probe``)
     - 144.2 (161.8 before, 1% to 99% 357.2 to 396.4)
     - 176.7 (1% to 99% 363.9 to 439.0)
   * - as the last, with the leaf buffers behind each gate as units too (not kept)
     - 101.9
     - 168.5 (1% to 99% 356.5 to 495.8)

In the global route stage, 16 of the sweeps' incremental routes ended with congestion
(GRT-0115), since the full route needed 15 extra iterations to clear its overflow and the wide
rule takes two tracks. The moved gates' nets detoured, and the latest registers came up to
667 ps. Read from the saved route in a session of its own, the same sweeps routed without
congestion and reached 71.4. The global router then apparently sees less of the signals'
demand, and the balance it gives is not one that the full route keeps.

Every balance came apart when the nets were routed again: the middle 98% of the registers
closed from 130 to 74 or 75 ps, but the extremes reached 474.6 to 516.3 ps. After the clock-first
attempt, 29 gated branches lay more than 12 ps off the mean on the full route, most of them late
(``band[0].u_address_b_gate`` +50.2, ``stream[1].u_slot2_gate`` +46.4, ``band[0].u_data_a_gate``
+43.5). Of the 19 late ones, 15 hang on ``delaynet`` trunk nets. A balance holds only on
the route that the chip keeps, and the global router routes every net again from scratch, with
no way to keep the clock nets' routes. None of the attempts is in the flow. ``make
clock-balance-probe`` repeats the clock-first attempt on the clock tree database. Run at
48e9ec7, whose probe script adds the wide rule itself, it gave the same figures (144.2 ps on the
clock route, 176.7 ps slow and 105.1 ps fast after the full route).

The next structure to try is to route the clock nets in detail before the signals, with the
signal nets held back, and to keep those wires through the signals' global and detailed route,
as the ECO keeps untouched wires (*ECO detailed route of the changed nets*). The balance would
then be measured on the wires that the chip keeps.

The wide rule through the global route stage
============================================

The flow of 2c198fb with the wide rule added before global route ran its global route stage on
the clock tree database of the run of 2c198fb (14 threads, with the detailed route above sharing
the machine). It is compared with the same stage of the clean run of 6ada1ba, which the database
of record took over. The spreads were read on each stage's database with its global-route
parasitics.

.. list-table:: End of the global route stage, slow corner unless named
   :header-rows: 1

   * - Figure
     - default rule (6ada1ba)
     - wide rule
   * - clk_pix spread
     - 170.3 (316.8 to 487.0)
     - 184.1 (290.3 to 474.4)
   * - clk_pix spread, fast
     - 131.7
     - 109.8
   * - clk_pix registers 1% to 99%
     - 339.1 to 478.8
     - 303.1 to 438.9
   * - SRAM leads within 40 to 60 ps
     - 6 of 12 (24.7 to 80.8)
     - 3 of 12 (-14.4 to 137.5)
   * - clk_pix setup, hold (fast hold)
     - +18.7, +29.7 (+10.0)
     - +16.6, +10.1 (+10.0)
   * - hold cells
     - 4,328
     - 3,524
   * - overflow
     - 0
     - 0
   * - stage time, global route in it
     - 1 h 56 min, 11.4 min
     - 1 h 30 min, 16.0 min

With the rule the whole tree comes earlier, but the earliest registers gain more than the
latest, so the spread at the slow corner is 13.8 ps wider at the stage's end, and the SRAM gates
chosen on the routed tree landed further from their leads. Together with the detailed router's
extra violations, that gave no case for the rule, and it was taken out of the flow again. The
800 fewer hold buffers and the shorter stage are worth a second look once the clock is balanced.

Clock routed in detail first and held fixed
===========================================

``make clock-fixed-probe`` (``scripts/clock_fixed_probe.tcl``) runs on the clock tree database
of the flow at 2c198fb (the same database as the clean run of 6ada1ba; a clean clone of d347a94
repeated its global-route start figures exactly at 14 threads). It routes the clock nets alone
with the signal nets held back, balances them on that global route, routes them in detail and
extracts them, then copies each clock net's wire into special wires, which both routers treat as
fixed shapes, and routes the signal nets globally around them. Figures at the slow corner in ps,
8 threads, run in a scratch folder:

.. list-table:: Clock routed first, held fixed
   :header-rows: 1

   * - Step
     - clk_pix register spread (slow, fast)
   * - clock nets alone, global route
     - 157.9, 95.3
   * - after the balance on that route (6 sweeps, 102 s)
     - 57.1, 49.6
   * - clock nets routed in detail (22 min; 2,428 violations after the first
       iteration, 0 after the fifth) and extracted
     - 54.0 (287.8 to 341.8), 35.3
   * - signals routed globally around the held clock, no overflow
     - 54.0, 35.3 (the held wires do not move)

Timing with the signals' global-route estimate and the clock's extraction, against the start of
the global route stage of the clean run of 6ada1ba (same clock tree database, same constraints,
before any repair):

.. list-table:: Start of the global route stage
   :header-rows: 1

   * - Figure
     - clock held fixed
     - 6ada1ba
   * - clk_pix setup WNS, TNS (slow)
     - +118.4, 0
     - -229.0, -3,912.4
   * - clk_pix hold WNS, TNS, endpoints (slow)
     - -53.9, -775.3, 67
     - -63.1, -2,546.5, 228
   * - clk_pix hold WNS, TNS, endpoints (fast)
     - -34.6, -4,346.4, 598
     - -86.6, -21,367.4, 611

Part of the setup gain is the estimate itself: the global route's estimate puts the clock leaves
30 to 70 ps later than their extraction. Things met on the way:

- ``pin_access`` stops with a segmentation fault in ``dbITerm::setAccessPoint`` when the clock
  nets are special nets with wires; it runs clean with the clock nets as ordinary routed nets, and
  the wires are held after it.
- The balance and the SRAM gate choices made on the clock's global route move once the clock is
  extracted. Chosen on the estimate, the SRAM leads came to 22.4 to 69.8 ps after extraction.
  Balanced again on the extraction, with the changed nets estimated and routed in detail again
  (42 nets, about as long as the first detailed route of the clock), the spread came to 53.6 ps
  slow and 46.9 ps fast in a trial of the whole global route stage; done in the other order (SRAM
  gates first, then the balance) it came to 67.2 to 74.0 ps, and the SRAM leads drifted.
- In that trial the flow's placement check after the antenna step failed (DPL-0033, blocked
  layers at 7,402 and then 7,416 cells). A check on the probe's database found the cause: with
  only the held M3 shapes the check fails the same 7,414 cells, and with every other layer held
  and M3 left out it fails none.

Trials of the whole global route stage
--------------------------------------

Four trials, the one above among them, ran the global route stage (``make do-5_1_grt`` through
the flow) on a line of the flow that main keeps in its history but not in its files (commits
6788177, 8d577eb, 743b2d7, 7e57595 and 09911a9, in ``flow/clock_route.tcl`` and the route
hooks). The first three ran at 6 threads from the clock tree database of 2c198fb, and the fourth
at 4 threads from the clock tree database of the rebuild in the record *Release 1.0 run*, which
equals the release's at the endpoints checked there. Each stopped at a new fault, listed here
with its fix in the next trial:

.. list-table::
   :header-rows: 1

   * - Trial
     - Stopped at
     - Cause and fix
   * - 1
     - the placement check after the antenna step (DPL-0033)
     - held M3 shapes read as blocking the cells under them. The placement check and the
       legaliser now run with the clock wires put back as routed wires, and the wires are held
       again after them. The clock cells stay locked meanwhile.
   * - 2
     - the first slew and capacitance repair, 1 h 42 min into the stage (RSZ-3006)
     - the held clock's cells were set dont_touch, and repair cannot buffer the input of a
       dont_touch cell (a register's D pin, then a clock gate's SE pin). The cells are now only
       locked.
   * - 3
     - the legaliser after that repair (DPL-0033, 10 overlaps), resumed from trial 2's clock
       database with the hook's clock steps left out
     - the repair upsized 10 locked registers (SDFHx1 to SDFHx2 and SDFHx4), which then
       overlapped their neighbours and tap cells. The larger scan flops (SDFHx2 to SDFHx4) are now
       set dont_use for the stage's repair.
   * - 4
     - the start of the detailed route stage: a crash in ``grt::GlobalRouter::mergeSegments``,
       then ``DRT-0218`` on every clock net
     - finished the global route stage, the first trial to do so (3 h 22 min at 4 threads: 1 h
       59 min for the clock's own routes, 8 min for the signals' global route, 1 h 5 min of
       repair). The flow's check of the global routes crashed with the clock already held, and the
       router then read the held nets' guides as unconnected. The clock is now held when the
       detailed route starts, and the held nets' guides are dropped.
   * - 4, detailed route
     - stopped by hand after 7 iterations and 51 min at 14 threads, with 72 violations left
     - the router ran with the clock held (12,400 violations after the first iteration, then
       2,928, 2,536, 296, 102, 79, 72 and 72) and its memory rose to 44.6 GB of the machine's
       47 GB, against about 26 GB in the flow. Of the 79 violations in its report after the fifth
       iteration, 74 involve a held clock net: 70 shorts, 69 of them on M2, between a signal net
       and a clock leaf net. The signals cannot reach their pins past held M2 clock wires, which
       the clock's own route laid down before the repair placed and moved cells. Not fixed.

Figures of trial 2 up to its stop, slow and fast corner in ps:

.. list-table::
   :header-rows: 1

   * - Step
     - clk_pix register spread
   * - clock nets alone, global route
     - 157.9, 95.3
   * - balanced on that route
     - 74.8, 61.3
   * - routed in detail and extracted
     - 66.2, 42.9
   * - balanced again on the extraction, SRAM gates hung, 17 loadless buffers removed and the
       49 changed nets routed in detail again
     - 63.5, 46.9
   * - signals routed globally around the held clock (0 overflow, 7 min 22 s)
     - 63.5, 46.9

At that point the SRAM leads were 12.7 to 54.7 ps with 8 of 12 inside 40 to 60 ps, and the
timing before repair was clk_pix setup +112.3 ps (slow), hold -47.9 ps at 116 endpoints (slow)
and -29.2 ps at 796 endpoints (fast). The balance on the extraction measures each changed net on
the global route's estimate, which runs 30 to 70 ps late at the leaves, so its sweeps moved the
spread both ways (62.8 to 92.7 ps) before the changed nets were routed in detail again.

Trial 4 repeated trial 2's clock figures step by step, and its stage ended as follows, against
the end of the same stage in the rebuild (normal flow, same clock tree database), ps:

.. list-table:: End of the global route stage
   :header-rows: 1

   * - Figure
     - clock held fixed (trial 4)
     - normal flow (rebuild)
   * - clk_pix register spread, slow and fast
     - 63.5, 46.9
     - not measured at this stage
   * - SRAM clock leads
     - 12.7 to 54.7, 8 of 12 inside 40 to 60
     - not measured at this stage
   * - clk_pix setup WNS (slow)
     - +89.6
     - +18.7
   * - clk_pix hold WNS (slow, fast)
     - -24.2 at 7 endpoints, -18.2 at 113 (``RSZ-0064``)
     - +29.7, +10.0
   * - hold buffers
     - 4,408
     - 4,332
   * - overflow
     - 0
     - 0

The held clock keeps its balance through the stage, and setup gains 71 ps, but hold repair
left 120 endpoints short. Keeping the registers out of upsizing had a side effect:
the repair sized 19 registers that placement had made SDFHx2 down to SDFHx1
(``Clock route: 19 cells on clock nets changed master``). Their clock pins lie partly apart
in the two cells, so their held clock wires may end off the pin.

This is the only structure that has held the balance near 60 ps on routed, extracted clock wires
with every signal routed around them. It is not in the flow. Its detailed route does not close:
the held M2 leaf wires block signal pins (74 of 79 violations), so the clock's leaves would have
to be routed again with the signals, or held only above M2, which loses part of the balance that
holding them keeps. The ECO with the clock held is untried.
