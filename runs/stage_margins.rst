=======================================
Stage margins on the database of record
=======================================

The specification asks that, on the final run, no stage's slack less its margin be more
optimistic than the extracted slack by over 20 ps at the 200 worst endpoints, and the margins
are handed on to the next blocks. ``make stage-margins`` compares each stage's table with the
final one at the 200 worst extracted endpoints of each clock and corner. Until now each stage
listed only its own 200 worst endpoints, so an extracted endpoint missing from a stage's table
could only be bounded, and at placement 137 of the 200 worst clk_pix endpoints at the slow
corner were missing.

Every table now lists every endpoint (18,776 a corner), and the placement table is read from
the placed database with ideal clocks, like the others from their own databases. On the
database of record (its stages from the clean run of ae9b2e9, its final layout after three ECO
rounds), with all margins at zero::

    3_5_place_dp   slow   clk_pix       0     200    +671.1   198        0
    4_cts          slow   clk_pix       0     200    +682.3   127        0
    5_1_grt        slow   clk_pix       0     200    +681.3    81        0
    5_1_grt        slow   clk_ahb       0     200     +52.1    55        0
    5_1_grt        slow   clk_mem       0     200      +4.6     0        0
    stage_margins: 5_1_grt: the grt margin must be at least 661.3 ps to clear the endpoints that it lists

No endpoint is unlisted now. The 681.3 ps at every stage is one endpoint,
``u_window.line_write_word[5]/SI``, the new head of scan chain 0 that the third ECO round made
after global route, whose scan path and its hold buffers no stage had. Without it, the worst
clk_pix differences at the slow corner are:

.. list-table:: Worst stage slack less extracted slack, clk_pix, slow corner, without the new scan head
   :header-rows: 1

   * - Stage
     - Worst
     - Where
   * - placement
     - +430.8
     - the skid registers' input paths from ``pix_data``, whose budgets count from the clock's
       mean arrival once the tree is built
   * - clock tree
     - +312.6
     - the same skid input paths
   * - global route
     - +71.8
     - ``band[2].data_b[53]``, then the skid input paths at +57.6 to +66.9

The place stage's worst over all clocks is a clk_ahb scan input (``u_regs.status_q[10]``,
+831.1), which has 1,451.6 ps of extracted slack. Margins taken from these figures would be
about 810, 660 and 660 ps, which say nothing useful to the next blocks. Two things come first:
the scan chain heads must be chosen before global route, so that no path appears after it, and
the port budgets of the skid inputs must be judged at the stages where the tree exists. The
margins stay at zero and the check stays open in ``signoff/pending``.

Clean run of 6ada1ba
====================

The clean run of 6ada1ba chooses the scan chain heads at global route, so no scan path appears
after it. On its final layout (``runs/clean_run_6ada1ba.rst``), with all margins at zero::

    stage_margins: 3_5_place_dp: the place margin must be at least 869.0 ps to clear the endpoints that it lists
    stage_margins: 4_cts: the cts margin must be at least 302.8 ps to clear the endpoints that it lists
    stage_margins: 5_1_grt: the grt margin must be at least 106.2 ps to clear the endpoints that it lists
    stage_margins: FAIL, 0 problems, 16 groups failed

.. list-table:: Worst stage slack less extracted slack, by stage
   :header-rows: 1

   * - Stage
     - Worst
     - Where
   * - placement
     - +889.0
     - ``u_regs.status_q[10]/SI``, a clk_ahb scan input with 1,393.7 ps of extracted slack, then
       the skid registers' pixel inputs at up to +464.2
   * - clock tree
     - +322.8
     - ``u_window.skid_main[9]/D`` and the other skid pixel inputs
   * - global route
     - +126.2
     - ``u_window.skid_main[6]/D`` and the other skid pixel inputs

The skid inputs lose their slack after global route because the ECO adds hold buffers to them
for the fast corner, where the skid branch is clocked 43 ps after the clk_pix mean, and those
buffers cost setup at the slow corner, where the branch is 3 ps before the mean. The margins
stay at zero until the skid branch keeps one place relative to the mean at both corners.

Margins set from the run of 2c198fb
===================================

The margins are now written from the tables of a final run (``make stage-margins
STAGE_MARGINS_WRITE=flow/stage_margins.tsv``), rounded up to 5 ps, and the technology set-up
takes them from ``flow/stage_margins.tsv``. On the run of the ECO routed from its guides
(*Run of the ECO routed from its guides (2c198fb)*), with all margins at zero, the stages needed 869.1, 305.8 and
147.9 ps, set by the same endpoints as in the clean run: the clk_ahb scan input
``u_regs.status_q[10]/SI`` at placement and the skid registers' pixel inputs at the clock tree
and global route. The margins became 870, 310 and 150 ps, and on the same run::

    3_5_place_dp   slow   clk_ahb     870     200     +19.1     0        0
    4_cts          slow   clk_pix     310     200     +15.8     0        0
    5_1_grt        slow   clk_pix     150     200     +17.9     0        0
    stage_margins: PASS, 3 stages within 20 ps at the 200 worst endpoints of every clock and corner

Without the scan input, the placement margin would be set by the skid inputs at 445 ps, and
without them too, by clock gate enables such as ``u_window.u_line_write_gate.u_icg/ENA`` at
about 370 ps, whose lead over their registers placement does not see with ideal clocks. These
figures come from the clean run's tables, read with the scan and skid endpoints left out, and
were not written as margins. Margins that the next blocks can use for closure need hold repair
on the skid inputs before global route, or a skid branch that lies on the mean at both corners.

Skid branches hung early at global route (probe)
================================================

A scratch change, not kept, hung each gated branch of input port registers 15 ps before the
clk_pix mean at global route, after the port register moves, so that the pixel inputs would
need fewer hold buffers. It ran from the clock tree database of the clean run of 6ada1ba,
through global route and its repair. Before the move the skid branches lay +1.6 and -3.4 ps
from the mean at their worse corner, and the step also moved ``band[0].u_capture_b_gate``
(120 registers, +34.2 ps) 50 ps earlier:

.. list-table:: Global route with and without the probe
   :header-rows: 1

   * - Figure
     - Clean run
     - Probe
   * - hold cells after global route repair
     - 4,328
     - 4,136
   * - clk_pix setup, slow
     - +18.7
     - +16.0
   * - worst skid register input, slow setup
     - +46.1 (``skid_spare[3]``)
     - +1.1 (``skid_main[0]``)

The skid inputs lost setup instead of gaining it, and the cause was not traced. On the final
layout of the run of 2c198fb, the path from ``pix_data[5]`` to ``skid_main[5]`` has seven hold
buffers: one is already in the clock tree database, and the other six are added in the
global route stage. One of them sits after the gate that merges the pixel input with the spare
register, so it serves the spare-to-main path as well. At the fast corner that path still has
116.5 ps of hold slack on the final layout, and the spare-to-main path into the same register
41.9 ps, so part of those buffers could go.

Worst endpoints of each corner on the run of 2c198fb
====================================================

The specification now reads the requirement as the block's 200 worst setup endpoints by
extracted slack at each corner, all clocks together, where ``make stage-margins`` took the 200
worst of each clock and corner. Under the earlier reading the clk_ahb scan input
``u_regs.status_q[10]/SI``, with 1,393.6 ps of extracted slack, set the placement margin at
870 ps. ``scripts/stage_margins.py`` was run again on the tables of the database of record of
the flow at 2c198fb (*Run of the ECO routed from its guides (2c198fb)*), with the margins of
that run's set-up and ``--write`` to a scratch file. ``flow/stage_margins.tsv`` was not
changed::

    stage_margins: fast: 200 worst of 18776 extracted endpoints, 246.3 to 320.1 ps (clk_ahb 0, clk_mem 180, clk_pix 20)
    stage_margins: slow: 200 worst of 18776 extracted endpoints, 4.9 to 146.8 ps (clk_ahb 0, clk_mem 0, clk_pix 200)
    stage_margins: 3_5_place_dp: place margin 444.9 ps needed, set by slow clk_pix u_window.skid_spare[5]$_DFF_P_/D, 474.1 ps at the stage and 9.2 ps extracted
    stage_margins: 4_cts: cts margin 305.8 ps needed, set by slow clk_pix u_window.skid_main[3]$_DFF_P_/D, 330.7 ps at the stage and 4.9 ps extracted
    stage_margins: 5_1_grt: grt margin 147.9 ps needed, set by slow clk_pix u_window.skid_main[6]$_DFF_P_/D, 182.2 ps at the stage and 14.3 ps extracted
    stage_margins: wrote .../needed.tsv: {'floorplan': 0.0, 'place': 445.0, 'cts': 310.0, 'grt': 150.0, 'route': 0.0}

.. list-table:: Margins needed at the 200 worst endpoints of each corner, ps and share of the clk_pix period
   :header-rows: 1

   * - Stage
     - Earlier reading
     - Needed
     - Rounded
     - Share of 925.9 ps
     - Endpoint that sets it (clk_pix, slow)
   * - place
     - 869.1
     - 444.9
     - 445
     - 48.1%
     - ``u_window.skid_spare[5]/D``, 474.1 at placement, 9.2 extracted
   * - cts
     - 305.8
     - 305.8
     - 310
     - 33.5%
     - ``u_window.skid_main[3]/D``, 330.7 at the clock tree, 4.9 extracted
   * - grt
     - 147.9
     - 147.9
     - 150
     - 16.2%
     - ``u_window.skid_main[6]/D``, 182.2 at global route, 14.3 extracted

Every margin is now set by a pixel input into a skid register. At the fast corner the skid
inputs need less (201.4, 145.8 and 97.2 ps). Without the skid inputs the margins would be
369.9 ps (the clock gate enable ``u_window.u_line_write_gate.u_icg/ENA``), 173.7 ps
(``u_window.band[0].write_enable_b/D``) and 62.5 ps (``u_window.band[2].data_b[34]/D``).

Causes
------

The worst setup path of each setting endpoint was reported at the slow corner on each stage's
database, with the stage's parasitics and, from the clock tree on, propagated clocks, in the
same way as the tables. The difference of a stage's slack from the extracted slack is split
below into the clock arrivals (the launch reference at the clk_pix mean against the capture
register), the hold buffers on the path, the other cells and wires, and the setup time. The
clock part is split again into nominal skew and the 5% OCV derate by dividing the late and
early arrivals by 1.05 and 0.95. The differences less the 20 ps allowance are the margins.

.. list-table:: Stage slack less extracted slack at the setting endpoints, ps (share of 925.9 ps)
   :header-rows: 1

   * - Part
     - place, ``skid_spare[5]``
     - cts, ``skid_main[3]``
     - grt, ``skid_main[6]``
   * - clock skew against ideal or the stage's tree
     - -4.2 (-0.5%)
     - -58.0 (-6.3%)
     - +17.6 (+1.9%)
   * - clock OCV derate
     - +35.8 (+3.9%)
     - +0.9 (+0.1%)
     - -3.7 (-0.4%)
   * - hold buffers added after the stage
     - +390.5 (+42.2%)
     - +300.5 (+32.5%)
     - 0
   * - delay of earlier hold buffers, with later loads and moves
     - 0
     - +55.2 (+6.0%)
     - +106.3 (+11.5%)
   * - other cells and wires
     - +36.7 (+4.0%)
     - +22.1 (+2.4%)
     - +42.0 (+4.5%)
   * - setup time
     - +5.9 (+0.6%)
     - +5.1 (+0.6%)
     - +6.0 (+0.6%)
   * - difference
     - +464.9 (+50.2%)
     - +325.8 (+35.2%)
     - +167.9 (+18.1%)

The parts add up to within 0.3 ps of each difference, from the rounding of the reports.

Placement times the clocks as ideal and carries no hold buffers on the pixel inputs. On the
final layout the path into ``skid_spare[5]`` has seven, two from the clock tree stage's repair
and five from the global route stage's, for 390.5 ps. The clocks cost 31.6 ps, nearly all of it
the OCV derate. The reference register and the skid register share the first three stages of
the tree, but the input budget gets no reconvergence credit for them (0.0 in the report,
against 12.7 ps of derate on those stages). Against the clock tree stage, the skid branch lies
58 ps nearer the clk_pix mean on the final layout, because the global route stage moves the
port register branches, and that returns 58 ps of the 355.7 ps that the later hold buffers
cost.

At global route the path into ``skid_main[6]`` already has its six hold buffers. The first ECO
round's legaliser failed on three cells, two of them SRAM clock gates, and ran again with an
80 um reach (DPL-0036, then a largest move of 37.8 um). It moved ``hold14145`` and the input
buffer ``input721`` 37 um west and ``hold10682`` 36 um south, and their loads rose from about
1 fF at global route to 9 to 16 fF. That added 106.3 ps on the hold buffers and 41.1 ps on the
input buffer, 147.4 ps of the 167.9 ps. The legaliser may move only the cells that the round
added, resized or moved and the neighbours of the SRAM clock gates, and none of the three was
resized.

The wire estimate against extraction shows on the paths into ``skid_spare[5]`` and
``skid_main[3]``, whose cell loads changed by less than 3 fF after global route. Their slack
fell by 38.7 and 45.1 ps from global route to the final layout (4.2% and 4.9% of the period),
10.6 and 13.2 ps of it in the clocks. On ``band[2].data_b[34]``, a register path with no hold
buffers, the data path gained 192.7 ps from placement to the final layout and 82.1 ps after
global route.

Not checked: the nominal skew and OCV parts are computed from the derate factors, not from a
run without derates. The load and wire shares of the cells that the hold buffers drive were
not separated, and only the three setting endpoints and ``band[2].data_b[34]`` were traced.
That the three moved cells were free to move as neighbours of an SRAM clock gate is inferred
from that rule and was not traced.

Margins fixed for the next run
==============================

``scripts/stage_margins.py --write`` was then run on the same tables and wrote place 445, cts
310 and grt 150 ps to ``flow/stage_margins.tsv``, the margins that this database needs under
the all-clocks reading. They are set from the run of 2c198fb and held fixed, and the next run of
the flow, which no margin is derived from, is the one that confirms them. No run has yet been
made with them.
