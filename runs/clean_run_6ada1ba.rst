=====================
Clean run of 6ada1ba
=====================

``make signoff NUM_CORES=14`` ran from a fresh clone of 6ada1ba in a folder of its own. Its
first part, from 04:38 on the first day, reached the first ECO round's detailed route and is
recorded in *Clean run of f923478* (global route in 2 h 37 min at +18.7 ps of clk_pix setup,
detailed route in 1 h 38 min with 0 violations). The run was stopped there, and the same
command was started again in the same folder at 09:35 the next day. The flow's stages up to
detailed route were up to date and did not run again. The ECO is a phony target, so its rounds
started again from the first. Times are in ps unless stated.

First ECO round
===============

The round read the detailed route's extraction (clk_pix setup -30.6 at 5 endpoints, slow; hold
-13.0 at 28 endpoints, fast), then moved two port registers and the clock gates of the two skid
branches and of ``band[0].u_capture_b`` nearer the mean, repeated 67 clock leaves at their
registers, centred three clock chain buffers and split 160 long wires for slew before its repair::

    Port clock: clk_pix mean register arrival 351.3 ps (slow), 212.9 ps (fast)
    Port clock: u_pix_reset.stage1$_DFF_P_/CLK at +83.4 ps has no leaf within 30 um inside the limit
    Port clock: gate u_window.u_skid_main_gate.u_icg on clknet_leaf_3_clk_pix, its 22 registers 10.3 ps off the target
    Clock leaf: 67 leaves repeated at their registers

Its detailed route stopped twice with DRT-1231, each time on a pin of a register that the ECO
had not touched, and the Makefile's retry routed that net again from its guide:

.. list-table:: Detailed route attempts of the first round
   :header-rows: 1

   * - Attempt
     - Time
     - End
   * - 1
     - 55 min
     - ``[ERROR DRT-1231] Pin u_window.inter_write_data\[39\]$_DFF_P_/SE does not have access point``
   * - 2
     - 65 min
     - ``[ERROR DRT-1231] Pin u_window.line_column\[0\].head\[80\]$_DFF_P_/D does not have access point``
   * - 3
     - 83 min
     - routed, 0 violations (peak 26.2 GB)

The round's detailed route thus took 3 h 23 min, against about 45 min for a round that routes at
the first attempt. The first iteration of each attempt started from about 6,900 violations,
since the ECO's legalisation moved many cells. The retry works, but each stop costs a whole
attempt, and the fourth stop would end the run.

On the routed round's extraction, clk_pix setup read -148.0 at 4 endpoints (slow), all on the
skid registers' pixel inputs, and hold +5.9 (slow) and -7.4 (fast, 9 endpoints). The threshold
trim at the end of the round took setup to -54.8, and left two items for the second round::

    ECO open: setup slow -54.8 ps at u_window.skid_main[6]$_DFF_P_/D
    ECO open: hold fast -7.4 ps at u_window.band[2].data_a[119]$_DFF_P_/SI

The round ended with 50,530 instances (4,730 hold cells, 1,908 wire repeaters).

Second ECO round
================

The second round started at 13:09 on the first round's database. It moved no port register,
moved the skid main branch's gate again (14.7 ps off its target before and after), inserted 37
hold buffers and repaired 17 slew violations. The legaliser's first attempt failed (DPL-0036)
and the second, with a reach of 80 um, placed the new cells, and 150 nets were routed again.
The detailed route's first attempt stopped after 52 min, again on an untouched register pin::

    [ERROR DRT-1231] Pin u_window.band\[2\].data_a\[37\]$_DFF_P_/SI does not have access point

The second attempt started at 14:05 with that net routed from its guide. It had reached the
third iteration (81 violations) when the run was stopped at 15:00.
The Makefile of 40f2f99 keeps a round's placed database and its list of nets to route from
their guides, so the same command, started again in the folder at 15:15 on that commit, took up
the second attempt without repeating the ECO or the first attempt::

    eco: round 1 kept, since it has run on its input with these scripts
    eco: round 2 keeps its placed database, and its detailed route goes on from attempt 2

The second attempt routed with 0 violations in 46 min (peak 26.0 GB). On the round's
extraction the threshold trim left nothing open, so the third round was passed over::

    Summary 5_2_route_eco2: slow clk_pix  setup WNS 7.418 TNS 0.0 failing 0  hold WNS 21.897
    Summary 5_2_route_eco2: fast clk_pix  setup WNS 246.881 TNS 0.0 failing 0  hold WNS 3.975
    eco: round 3 passed over, since round 2 left nothing to mend

The round ended with 50,572 instances (4,767 hold cells, 1,912 wire repeaters).

Empty supply wires
==================

Fill, GDS and sign-off followed at 16:10. Sign-off failed only in its GDS comparison, which
both the drc and the lvs group make::

    fail gds/wires: 4386 wires, vias or pins of the database are missing from the GDS: on V5 at
    233.446 163.936 um, on V5 at 237.852 163.936 um, ... and 4381 more

The missing shapes are the V5 to V7 via stacks and M6 pads of the VSS strap along the core's
top edge, which the power grid stage adds. ``supply_top_strap``, which each ECO round calls to
add what the strap lacks, creates a special wire before it knows whether anything is missing.
The strap was complete, so each round left an empty wire, and the DEF carried two bare
``+ ROUTED`` statements ahead of the strap's own wire. The GDS stream dropped that wire (318
shapes in the database, 4,386 with the cuts of the via arrays), while the database, and with it
routing, IR drop and timing, had it. A new flow step after the last round removes empty special
wires before fill (``flow/supply_wires.tcl``, ef61d59). A round now counts only the scripts
that its sessions read as its sources, so that step did not rerun the rounds. Started again on
ef61d59 at 16:39, the run kept all three rounds and the step removed the two wires::

    Supply: 2 empty special wires removed

Fill, GDS and sign-off then ran again, and ``signoff run --record`` gave::

    SIGNOFF PASS discovery_scl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a folder without the lock beside it, as for every run
outside the checkout.

Result
======

All times are in ps. Slack figures are sign-off's, on the extracted final layout with 5% OCV.

.. list-table:: Sign-off figures of the clean run, on ef61d59
   :header-rows: 1

   * - Figure
     - Value
   * - clk_pix setup, func SS
     - +5.8 (``pix_data[5]`` to ``u_window.skid_main[5]``), TNS 0
   * - clk_mem setup, func SS
     - +163.8
   * - clk_ahb setup, func SS
     - +713.9
   * - hold, func and shift
     - +4.0 (FF), +21.9 (SS), +11.7 (TT)
   * - shift setup, SS
     - +6,088.9
   * - router violations, DRC
     - 0 and 0 (the deck on 92 of 459 windows, 42,906 markers in rules that stock blocks break)
   * - IR drop
     - VDD 1.67%, VSS 1.13%
   * - power, workload
     - 59.38 mW (34.04 mW of it in the SRAMs, an estimate)
   * - clock pin slew
     - 31.4 worst of 8,257 pins (TT)
   * - port skew, clk_pix
     - 42.7 against 46.3 (FF)
   * - placed cells
     - 43,466 (sign-off), 43,478 without fill, decap and taps (project check), and 12 SRAMs
   * - wire length
     - 613,444 um, 531,023 vias

The pixel input's worst path carries eight hold buffers (``hold14127`` to ``hold14139``). The
skid registers are clocked 43 ps after the clk_pix mean at the fast corner, where the input's
hold binds, but 3 ps before it at the slow corner, where the buffers cost setup.

Of the project's own checks, these passed on the final database:

.. list-table:: Project checks that passed
   :header-rows: 1

   * - Check
     - Figure
   * - outline and starting utilisation
     - core 263.520 x 163.890 um (1.608:1), die 265.680 x 166.050 um, 52.0%
   * - SLVT share
     - 5.6% (LVT 33.4%, RVT 61.0%) of 43,466 cells
   * - scan flush
     - all eight chains (8,257 scan flops) on the final netlist
   * - four-state reset simulation
     - pass
   * - flow correlation
     - R equal, C within 2.5% (M7) on M2 to M7 at both corners
   * - coverage and mutants (sign-off)
     - 100% lines, 99.7% branches, 30 of 30 mutants and 17 of 20 in control caught
   * - check scripts on bad inputs
     - 27 passed, 0 failed

The remaining three failed:

.. list-table:: Project checks that failed
   :header-rows: 1

   * - Check
     - Figure
   * - clock report
     - clk_pix register spread 206.9 (slow) and 143.9 (fast) against 60. SRAM clock leads 44.6
       to 87.2 at the slow corner, 7 of 12 within 40 to 60. The clk_mem columns passed, 2.9
       (slow) and 1.0 (fast) apart.
   * - final check
     - 43,478 placed instances against 45,000 to 55,000
   * - stage margins
     - with zero margins, place, cts and grt would need 869.0, 302.8 and 106.2

Hand-off views
==============

``make views NUM_CORES=1`` wrote the hand-off views of this database in 6 min:

.. list-table:: Hand-off views of the clean run
   :header-rows: 1

   * - View
     - Size (bytes)
   * - ``discovery_scl.gds``
     - 74,902,884
   * - ``discovery_scl.lef`` (abstract, every used layer blocked over the outline)
     - 201,819
   * - ``discovery_scl.v`` (without fill, decap and tap cells)
     - 5,431,638
   * - ``discovery_scl_slow.spef`` and ``discovery_scl_fast.spef`` (one RC corner)
     - 86,869,772 each
   * - ``discovery_scl_func.sdc`` and ``discovery_scl_shift.sdc``
     - 548,098 and 550,093
   * - ``discovery_scl_slow.lib`` and ``discovery_scl_fast.lib`` (func mode)
     - 1,080,620 and 1,077,941

The slow model gives ``quad_valid`` 438.0 ps of clock to output at 1.44 fF, and the fast model
254.0 ps. Each model was written in a session with its own corner alone.

Run time
========

The command ran in four parts in one folder. The first three were stopped from outside or by
the supply fault, and each following part was started with the same command:

.. list-table:: Parts of the run
   :header-rows: 1

   * - Part
     - Commit
     - Time
     - Stages
   * - 1
     - 6ada1ba
     - 04:38 to 08:51 (4 h 13 min)
     - synthesis to detailed route, with global route in 2 h 37 min and detailed route in 1 h 38 min
   * - 2
     - 6ada1ba
     - 09:35 to 15:00 (5 h 25 min)
     - the first ECO round (3 h 34 min) and the second round up to its second detailed-route attempt
   * - 3
     - 40f2f99
     - 15:15 to 16:38 (1 h 23 min)
     - the second round's second attempt, fill, GDS and sign-off (gds/wires failed)
   * - 4
     - ef61d59
     - 16:39 to 17:09 (30 min)
     - the supply wire step, fill, GDS, sign-off and the project checks

The commits between 6ada1ba and ef61d59 changed the Makefile's ECO recipe and the records, and
added scripts that run after the ECO, so each restart found the earlier stages up to date by
content and kept them. The run took 11 h 31 min of work in all, of which the three stopped
detailed-route attempts took 2 h 52 min and the second attempt of round two, which was stopped
at its third iteration, another 55 min.

First round routed from the guides
==================================

The ECO of 4b9f55c routes the whole block from its guides in each round. It was tried on this
run's routed database: a clone of 99d9065 took a copy of the folder up to the routed database
and ran ``make signoff NUM_CORES=14`` from 19:25. The first round's ECO repeated this run's
exactly (160 long wires split, 1,433 nets to route again), and its detailed route cleared the
wires of all 43,860 signal nets::

    [INFO DRT-0199]   Number of violations = 19046.    (0th iteration, 13 min 37 s)
    [INFO DRT-0199]   Number of violations = 2843.     (1st iteration, 17 min 5 s)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 10:39:47, elapsed time = 00:54:15, memory = 21092.96 (MB), peak = 25709.34 (MB)

.. list-table:: First ECO round, clk_pix, in ps
   :header-rows: 1

   * - Detailed route
     - Attempts, time
     - setup slow, routed
     - setup slow, after the trim
     - hold fast, after the trim
   * - untouched nets kept (this run)
     - 3, 3 h 23 min
     - -148.0
     - -54.8
     - -7.4
   * - whole block from the guides
     - 1, 54 min
     - -160.1
     - -73.8
     - -7.0

Setup came out 12 to 19 ps worse, on the same skid pixel inputs, and the round left two slew
items beside the setup and hold items for the second round. The second round was running when
this was recorded, so the new ECO has not yet reached sign-off.

What follows
============

Three of the five detailed-route attempts stopped with DRT-1231 on register pins of nets that
the ECO did not change, after 52 to 65 minutes each. The ECO now routes the whole block from its
guides, which routed the first round in one attempt of 54 min, and the rest of that run is to
come. ``supply_top_strap`` should create its wire only when it adds a shape. The flow step
that removes empty wires covers it until then. The clock report, the placed instances and the
stage margins stay open in ``signoff/pending``.
