=====================================
Clock targets: where the misses come from
=====================================

The database of record (*Routed ECO rounds two and three*) passes sign-off but misses three
clock targets of the project's clock report: the clk_pix register spread (187.2 ps at the slow
corner against 60 ps), the SRAM clock leads (4 of 12 within 40 to 60 ps) and the clk_mem column
balance (11.7 ps slow, 11.3 ps fast, against 10 ps). This record measures where each miss comes
from. All figures are in ps at the slow corner unless the fast one is named. Each probe ran in a
scratch folder of its own with scripts that are not part of the flow; what they read is named
with each table.

clk_mem columns
===============

Read on the final database of record and its extraction, with the column tree's six trunk and
spine buffers swapped in the timing graph only (the wires stay as extracted):

.. list-table:: Mean column arrivals, west less east
   :header-rows: 1

   * - Column tree buffers
     - slow
     - fast
   * - as signed off (west trunks and spine RVT, east trunk 2 SLVT)
     - +11.7
     - -11.3
   * - all LVT
     - -29.3
     - -26.1
   * - all LVT, west spine BUFx4
     - +3.8
     - -12.2
   * - all LVT, west spine BUFx3
     - +9.9
     - -11.1
   * - all LVT, west trunk 1 BUFx4
     - -12.6
     - -20.1

With one flavour throughout, the east column comes 26 to 29 ps after the west at both corners,
so the gap is made by wires, not cells. Along the trunks (all LVT), 14.6 ps of it (14.5 ps
fast) lies between the root buffer's output and the first trunk buffers' inputs, 3.9 ps between
the first and second trunk buffers and 1.8 ps before the spine. The root net is routed over
165 um (86 um on M4, 50 um on M5, 28 um on M6) for branches of 56 and 58 um, and the east
trunk's first net runs 55 um on M4 where the west one runs 42 um on M6.

A slower flavour or a smaller buffer on the early side adds 2.4 to 2.8 times as much delay at
the slow corner as at the fast one, so no swap closes a gap that is the same at both corners:
the ECO's flavour balance overshot to +11.7 at the slow corner while the fast one stayed at
-11.3. Before detailed routing the columns were balanced: on the global route of the clean run
of this flow (before any repair), west less east read -2.5 (slow) and -1.8 (fast). The gap is
the detailed router's choice of layers for the trunk nets.

The global router's clock layer range was tried on the same clock tree database (the clean
run of f923478), with global routing alone and no repair:

.. list-table:: Global route with a clock layer range
   :header-rows: 1

   * - Clock layers
     - clk_pix registers, 0, 50 and 100%
     - columns, west less east, slow / fast
     - global route
   * - as the flow (M2 to M7)
     - 341.3, 395.9, 528.3
     - -2.5 / -1.8
     - 728 s
   * - M4 to M7
     - the same to 0.1 ps
     - -2.5 / -1.8
     - 754 s
   * - M5 to M7
     - 346.1, 404.7, 587.2
     - +9.3 / +7.9
     - 1,028 s

M4 to M7 changed nothing, and M5 to M7 made the register spread 59 ps wider, so the layer range
is left as it is. What is left for the columns is to fix the trunk nets' layers or width after
the global route, so that the detailed router keeps the balance that the global route had.

clk_pix register spread
=======================

Read on the final database of record: the registers' arrivals grouped by the clock gate above
them. Within a gated branch they mostly lie within 15 ps of each other, but the branches' means
run from 310.4 ps (``u_axial.u_gate_stage_2``, 256 registers) to 446.3 ps
(``u_window.assembly_slot[3]``, 20 registers); the ungated registers average 397.3 ps. The 1%
and 99% points of all 7,050 registers are 306.2 and 436.7 ps. The spread is present before any
repair: on the clean run's global route it is 187.0 ps (341.3 to 528.3 ps). So it is a matter
of balancing the gated branches against each other, which the tree builder does not do.

SRAM clock leads
================

The SRAM gates are hung on tree nets after the tree (placement estimate) and again after the
global route. In the clean run of ae9b2e9 (runs/clean_flow.rst), each gate's lead right after
its own choice in the second sweep at global route lay within 37.5 to 52.9 ps, but read once
every gate had chosen, the leads ran from -39.5 to 71.6 ps: each later choice moved the arrival
at the registers on the nets chosen before, and one SRAM's registers came 64 ps earlier between
the two readings.

A tap buffer for each SRAM gate was tried on the same clock tree stage (a BUFx8 beside the
chosen net's driver, feeding the wire to the gate), so that a gate adds one input pin to the
tree net and not its wire. A trim of each tap buffer's size and flavour was written too but
was not reached in either probe. At the clock tree stage, with the placement estimate, it left leads of 36.3 to
63.8 ps (8 of 12 within the window, against 10 of 12 without it). At global route it did not
steady them: while the gates before it were hung, the mean arrival at the registers of
``u_inter_band2`` moved from 479.5 to 426.0 ps and that at ``u_line1_band0``'s from 369.2 to
401.8 ps. The likely cause, not traced net by net, is that each incremental global route takes
a tree net that gained a pin and routes it again. The leads after the second sweep ran from 4.7 to 55.5 ps for the first six SRAMs,
when the probe was stopped. The change was not kept. A lead that holds
needs the tree nets' routes left alone once the gates are on them, or a choice made on the
routed database, where the ECO's threshold trim already works.

Gated branch balance at the clock tree
======================================

The net choice of the SRAM gates was tried on the gated branches, on the clock tree database
of the clean run of 6ada1ba with its placement estimate, in a scratch session on one thread.
Each clk_pix clock gate other than the SRAM gates, and each leaf buffer of ungated registers,
whose registers' mean lay more than 12 ps from the mean of all clk_pix registers (370.5 ps) was
hung on the clk_pix tree net above the gates that brought that mean nearest the target, within
80 um, with three measured passes and the best net kept. A second sweep took those that the
first sweep's changes had pushed out again.

.. list-table:: clk_pix register arrivals at the clock tree, slow corner, placement estimate
   :header-rows: 1

   * - Tree
     - min
     - 1%
     - 99%
     - max
     - max less min
   * - as built
     - 299.4
     - 312.0
     - 428.1
     - 451.5
     - 152.1
   * - first sweep, 88 moves
     - 320.2
     - 351.5
     - 397.7
     - 459.4
     - 139.2
   * - second sweep, 21 moves
     - 320.2
     - 351.5
     - 387.3
     - 441.7
     - 121.5

Most branches land within a few ps of the target (the clock gate of ``band[0].u_data_a`` went
from 66.0 ps off to 2.3 ps, and that of ``u_window.u_history`` from 29.8 to 2.0 ps), and the
middle 98% of the registers close from 116.1 to 35.8 ps. The spread that is left lies in a few
branches. The 20 registers of ``u_regs.u_status_tx`` ended 42 ps early and the eight of
``band[0].u_address_a`` 48 ps early, the best nets measured within reach, and the registers
inside the largest branches spread over 40 to 45 ps on their own (``u_axial.u_gate_history``, 962
registers, 325 to 366 ps). Hanging gates on the ungated registers' tree also loaded it, so that
some of its leaves that lay 22 ps late before came 49 ps late, and had to move in turn.

The late end is 20 ungated registers on four leaves of ``clk_pix_regs`` (``status_frames`` and
``band[0].write_enable_a`` among them), which lay 74 to 81 ps late as built and 53 to 71 ps late
after the sweeps. No tree net within 80 um of their leaf buffers came early enough, and the
choice hung some of those buffers on another leaf of the same group, which chains them. A
candidate list without register leaves, or a faster trunk to that corner, is needed there. The
registers listed with their nets come from a third run of the same script, which repeated the
sweeps' figures exactly.

Each move costs a full parasitic estimate and timing update, about 40 s on one thread, so the
109 moves took over an hour. Timing, the SRAM leads and the global route were not read after the
moves, and the step is not in the flow.

Gated branch balance in the clock tree stage
============================================

The probe became a step of the clock tree stage in be8bb4b (``flow/clock_balance.tcl``, called
from ``flow/post_cts.tcl`` after the leaf split and before the SRAM gates are hung). Each move now
estimates only the two nets that it changes. The timer recomputes the old net's driver only
after a connection, so the step takes one load off that net and puts it back. Checked against a
full ``estimate_parasitics -placement`` after three moves, the arrivals at 7,134 clock pins
differed by 0.0 ps. Nets that drive registers are no longer candidates, a move that leaves the
unit's clock input slower than the slowest as built (104.6 ps) is refused, and where no net
within 80 um comes within 12 ps of the target the step reaches 160 um. The four far leaves at
the late end hung on one repair buffer's net (``wire9261``) whose seven loads lay 50 to 90 um
away, so that each BUFx8 leaf took 41 to 45 ps. They went to ``delaynet_6_clk_pix``, 85 to 125 um
away, in the probe.

In the run of be8bb4b, which took the placement of the clean run of 6ada1ba, the step read::

    Clock balance: 109 units, worst input slew 104.6 ps
    Clock balance: as built, slow corner, 7050 registers, min 298.3, 1% 305.3, 99% 403.5, max 416.7, max less min 118.4 ps
    Clock balance: sweep 3, 33 units, slow corner, 7050 registers, min 333.3, 1% 341.6, 99% 374.3, max 383.6, max less min 50.3 ps
    Clock balance: sweep 3, 33 units, fast corner, 7050 registers, min 199.0, 1% 202.3, 99% 228.2, max 238.6, max less min 39.7 ps
    Clock balance: 682 moves in 515 s

The SRAM gates, the hold repair and the legaliser follow in the same stage. The clock report
on each run's clock tree database, with the placement estimate:

.. list-table:: Clock tree stage, placement estimate, in ps
   :header-rows: 1

   * - Run
     - clk_pix spread, slow
     - clk_pix spread, fast
     - SRAM leads within 40 to 60
     - clk_pix setup, slow
     - clk_pix hold, fast
     - hold cells
   * - 6ada1ba
     - 152.1 (299.4 to 451.5)
     - 92.3
     - 10 of 12
     - +30.9
     - +3.9
     - 2,910
   * - be8bb4b
     - 63.1 (341.1 to 404.3)
     - 51.1
     - 6 of 12 (24.5 to 64.6)
     - +42.4
     - +9.9
     - 3,049

Hanging the SRAM gates after the balance moved the registers' arrivals again, since several
gates chose trunk nets (``delaynet_36`` and ``delaynet_37``), and the leads are chosen again
after global route.

The run went on to global route, where the routed clock wires undid the balance. Right after
``global_route``, before the SRAM gates were hung again and before any repair, each clock tree
database was read with the global-route estimate in a scratch session (4 threads). A clock
tree stage of be8bb4b with the step limited to 80 um was run in a scratch folder and read the
same way (14 threads):

.. list-table:: clk_pix at global route, before repair, global-route estimate, in ps
   :header-rows: 1

   * - Clock tree
     - spread, slow (min to max)
     - 1% to 99%, slow
     - spread, fast
     - setup, slow
     - hold, slow
     - hold, fast (endpoints)
   * - 6ada1ba, no balance
     - 187.0 (341.3 to 528.3)
     - 362.6 to 516.0
     - 143.1
     - -229.0
     - -51.6
     - -86.6 (611)
   * - be8bb4b, balance to 160 um
     - 272.3 (355.6 to 628.0)
     - 358.5 to 516.6
     - 249.2
     - -198.1
     - -133.6
     - -193.3 (1,131)
   * - be8bb4b, balance to 80 um only
     - 271.9 (348.2 to 620.0)
     - 362.2 to 586.5
     - 241.1
     - -294.5
     - -136.3
     - -152.9 (1,112)

With the 160 um reach the middle of the range came out as without the step, and the far end
100 ps later. Limited to 80 um, the step left 102.7 ps at the clock tree and the 99% point at
global route 70 ps later than without it, so the far reach is not the only cause. The long
wires to the units that the step hung up to 160 um away run on M2 and M3 at global route, and
their delay is far above the placement estimate that the step balanced on. The stage's own
hold repair then met 1,029 endpoints, the worst -127.0 ps at the slow corner on
``u_window.status_frames[7]``, one of the far leaves' registers. It had brought the worst to
-83.2 ps after 1,080 iterations when the run was stopped. The step was taken out of the flow
again. A balance that holds must be judged on routed clock nets, as the SRAM gate choice after
global route is, and must keep the units near their nets.

What follows from these probes
==============================

- clk_mem: the columns passed on the clean run of 6ada1ba (2.9 ps slow, 1.0 ps fast) after the
  ECO's flavour swaps.
- clk_pix spread: the balance at the clock tree stage, on the placement estimate, made the
  spread at global route worse. The leaf nets' routes on M2 and M3 set most of the spread there,
  so the balance must read routed clock nets (after global route, each move routed before it is
  measured), or the leaves must route on faster layers.
- SRAM leads: choose the nets on a routed or fixed tree, or trim each lead with delay that scales
  like a wire.

None of these is in the flow, and the clock report stays open in ``signoff/pending``.
