==============================================
Run of the ECO routed from its guides (2c198fb)
==============================================

This is the database of record of the flow at 2c198fb. The stages up to the detailed route are
those of the clean run of 6ada1ba (*Clean run of 6ada1ba*), whose scripts up to that point are
the same at 2c198fb. Their results were copied into a folder of their own, and
``make signoff NUM_CORES=14`` ran the ECO, fill, GDS and sign-off there, first on 99d9065 and
then on 1e2c724, which differs from 99d9065 only in records. Each ECO round now routes the
whole block from its guides. Times are in ps unless stated.

ECO rounds
==========

The first round made the same changes as in the clean run: 160 long wires split, 402 hold
buffers and 1,433 nets to route again. The second round split 2 wires, added 37 hold buffers
and had 104 nets to route again. Each detailed route cleared every signal wire and routed the
block from its guides in one attempt::

    round 1: [INFO DRT-0267] cpu time = 10:39:47, elapsed time = 00:54:15, memory = 21092.96 (MB), peak = 25709.34 (MB)
    round 2: [INFO DRT-0267] cpu time = 11:37:07, elapsed time = 00:58:32, memory = 21566.55 (MB), peak = 26359.59 (MB)

.. list-table:: clk_pix slack on each round's extraction, slow setup and fast hold
   :header-rows: 1

   * - Point
     - Setup
     - Hold
   * - round 1, routed
     - -160.1
     - -7.0
   * - round 1, after the threshold trim
     - -73.8
     - -7.0
   * - round 2, routed
     - +1.6
     - +2.1
   * - round 2, after the threshold trim
     - +4.9
     - +2.3

The second round left nothing open, so the third was passed over. In the clean run the first
round's detailed route had stopped twice with DRT-1231 on pins that the ECO had not touched, and
took 3 h 23 min; here no attempt stopped. The second round was stopped once by the end of a
session after its ECO and went on from its saved placed database.

Sign-off
========

``signoff run`` gave SIGNOFF PASS with 27 checks. The project checks failed on the clock report
and the placed instances, and on the stage margins, which were still zero::

    SIGNOFF PASS discovery_scl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff: failed: check-final clock-report stage-margins

.. list-table:: Sign-off figures against the clean run of 6ada1ba
   :header-rows: 1

   * - Figure
     - Clean run
     - This run
   * - clk_pix setup, func SS
     - +5.8
     - +2.8 (``pix_data[3]`` to ``u_window.skid_main[3]``)
   * - hold, FF
     - +4.0
     - +2.3
   * - hold, SS
     - +21.9
     - +21.5
   * - port skew, clk_pix, FF (limit 46.3)
     - 42.7
     - 40.8
   * - IR drop, VDD and VSS
     - 1.67%, 1.13%
     - 1.66%, 1.12%
   * - power
     - 59.38 mW
     - 59.38 mW
   * - wire length
     - 613,444 um
     - 612,693 um
   * - placed cells (sign-off, project check)
     - 43,466, 43,478
     - 43,474, 43,486
   * - clk_pix register spread, slow and fast
     - 206.9, 143.9
     - 209.4, 145.8
   * - SRAM clock leads within 40 to 60 ps
     - 7 of 12 (44.6 to 87.2)
     - 6 of 12 (41.9 to 95.5)
   * - clk_mem columns, slow and fast
     - 2.9, 1.0
     - 7.2, 4.2
   * - clk_mem and clk_ahb setup, func SS
     - +163.8, +713.9
     - +161.6, +714.8
   * - clock pin slew, worst (limit 60)
     - 31.4
     - 31.4
   * - SLVT share
     - 5.6%
     - 5.6%
   * - flow correlation, C of M2 to M7
     - within 2.5%
     - within 2.5% (M6 and M7 -2.5%)
   * - scan flush, eight chains
     - pass
     - pass
   * - coverage, lines and branches
     - 100%, 99.7%
     - 100%, 99.7%
   * - mutants, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20

Stage margins
=============

With all margins at zero, the tables of this run needed the following, each set by one group of
endpoints::

    stage_margins: 3_5_place_dp: the place margin must be at least 869.1 ps to clear the endpoints that it lists
    stage_margins: 4_cts: the cts margin must be at least 305.8 ps to clear the endpoints that it lists
    stage_margins: 5_1_grt: the grt margin must be at least 147.9 ps to clear the endpoints that it lists

.. list-table:: Endpoints that set the margins, stage slack and extracted slack
   :header-rows: 1

   * - Stage
     - Endpoint
     - Stage
     - Extracted
   * - place
     - ``u_regs.status_q[10]/SI`` (clk_ahb, slow)
     - 2,282.7
     - 1,393.6
   * - place, clk_pix
     - ``u_window.skid_spare[5]/D``
     - 474.1
     - 9.2
   * - cts
     - ``u_window.skid_main[3]/D``
     - 330.7
     - 4.9
   * - grt
     - ``u_window.skid_main[6]/D``
     - 182.2
     - 14.3

``make stage-margins STAGE_MARGINS_WRITE=flow/stage_margins.tsv`` rounds them up to 5 ps, which
gave place 870, cts 310 and grt 150 ps, committed in 2c198fb. The same command on 2c198fb, in the
same folder, kept every stage and ECO round and ran sign-off again, and the stage margins then
passed::

    stage_margins: PASS, 3 stages within 20 ps at the 200 worst endpoints of every clock and corner

The folder's set-up files had been copied from the clean run's folder and named it in their
paths. The set-up wrote them again with this folder's paths and otherwise the same content, and
their dates were set back to the copies' dates, so that the ECO rounds, which compare dates,
were kept.

Hand-off views
==============

``make views NUM_CORES=4`` wrote the hand-off views of this database in 5 min. The sizes
differ from the clean run's by under 1%, and the timing models give ``quad_valid`` the same
clock to output at 1.44 fF, 438.0 ps (slow) and 254.0 ps (fast).

.. list-table::
   :header-rows: 1

   * - View
     - Size (bytes)
   * - ``discovery_scl.gds``
     - 74,416,876
   * - ``discovery_scl.lef``
     - 201,819
   * - ``discovery_scl.v``
     - 5,432,526
   * - ``discovery_scl_slow.spef`` and ``discovery_scl_fast.spef``
     - 86,223,377 each
   * - ``discovery_scl_func.sdc`` and ``discovery_scl_shift.sdc``
     - 548,098 and 550,329
   * - ``discovery_scl_slow.lib`` and ``discovery_scl_fast.lib``
     - 1,080,613 and 1,077,934

Run time
========

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - synthesis to detailed route (clean run of 6ada1ba)
     - 4 h 13 min
   * - first ECO round
     - 1 h 3 min
   * - second ECO round
     - 1 h 7 min, of which 3 min before the stop
   * - fill, GDS, sign-off and project checks
     - 26 min

A run of 2c198fb from a clean checkout would thus take about 6 h 49 min on 14 threads, if its
stages repeat the clean run's, as they did in earlier runs at a fixed thread count. That has not
been run in one piece.
