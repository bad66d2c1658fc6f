=====================
Clean run of f923478
=====================

``make signoff NUM_CORES=14`` ran from a fresh clone of f923478 in a folder of its own,
starting at 02:10. That commit adds the VSS strap along the core's top edge at the power grid
stage, passes over an ECO round whose predecessor left nothing to mend, and runs the project
checks beside the sign-off command. Times are in ps unless stated.

Up to the clock tree
====================

Synthesis, floorplan, placement and the clock tree took 33 minutes. The power grid stage added
the strap with 317 vias and pads, and the shapes above 150 um matched those of the database of
record one for one. Placement does not see M8, and the clock tree stage's summary matched the
clean run of ae9b2e9 figure for figure (46,650 instances, clk_pix setup +30.9 and hold +15.9 at
the slow corner).

Global route
============

The global route stage took 1 h 45 min (global route 619 s, slew and capacitance repair
1,739 s, timing repair 1,561 s) and ended with 0 overflow but with setup badly broken::

    Summary 5_1_grt: slow clk_pix  setup WNS -868.1 TNS -5276.4 failing 23  hold WNS 9.8
    Summary 5_1_grt: fast clk_pix  setup WNS -124.6 TNS -299.7 failing 4   hold WNS 0.1

Timing repair inserted 1,481 hold buffers (1,119 in the clean run of ae9b2e9), and the first
legalisation failed on 124 cells in the full top rows near ``x = 111`` to ``115`` um, where the
``pix_data`` pins enter. The second attempt, with a reach of 80 um, moved them, and with them
``clkbuf_leaf_6_clk_pix_regs``, ``delaybuf_32_clk_pix`` and the clock gate of
``u_line1_band1``. The stage's check after legalisation looks at hold only, which read +0.1, so
nothing repaired the setup that the moves broke. The worst path, read on the stage's database
with its global-route parasitics::

    Startpoint: pix_data[5] (input port clocked by clk_pix)
    Endpoint: u_window.skid_spare[5]$_DFF_P_
         1   25.8  213.2   98.4  897.1 ^ hold14112/Y (BUFx2_ASAP7_75t_R)
         1   27.3  229.4  175.8 1072.9 ^ hold14094/Y (BUFx2_ASAP7_75t_R)
         ...
         1    6.7   59.0  106.0 2171.8 ^ hold10653/Y (BUFx2_ASAP7_75t_R)
                                -893.4   slack (VIOLATED)

Each ``pix_data`` bit into the skid registers carries up to 12 hold buffers, spread along the
top rows with 150 to 230 ps of slew between them. On the same database the skid registers'
clock lies 62.0 to 67.1 ps after the clk_pix registers' mean arrival (385.2 ps slow, 230.8 ps
fast), and the minimum input delay of 0 counts from that mean, so hold at the fast corner asks
for that much delay in every bit. The routed ECO moves the port
registers near the mean, but only after this stage has fixed hold for the branch as it stood.
The clean run of ae9b2e9 had the same pattern on a smaller scale (44 cells, -5.1 at the end of
the stage). The strap's vias along the top edge, which the router now sees from the start, are
the one input that changed before this stage, and the likely reason for the larger pile.

The run was stopped ten minutes into detailed routing, at 04:38, since the database that it
was routing had lost 868 ps of setup, and its cores went to the fix below. Whether the routed
ECO would have recovered that database was not tried.

The fix, judged at global route
===============================

The global route stage now moves the port registers and gated branches near the clock's mean
with the ECO's procedure, starts each scan chain near the mean, and reads the constraints again
before any repair. After legalisation it repairs setup as well as hold when either is broken
(6ada1ba). The stage ran on this run's clock tree database in a scratch folder, on 4 threads
(2 h 7 min):

- three port registers moved to leaves nearer the mean (``pix_ready``, the two skid valid
  registers), and the clock gate of ``band[0].u_capture_b`` moved to another tree net, from
  51.2 to 2.5 ps off its target;
- scan chain 0 now starts at ``line_write_word[5]`` (-3.7 ps) instead of
  ``band[2].write_enable_b`` (+119.0 ps), before global route's repair;
- the first legalisation again failed on cells at the top rows (52 of them: 27 hold buffers,
  12 input buffers, ``delaybuf_32_clk_pix`` and ``clkbuf_leaf_6_clk_pix_regs`` among them), and
  the second moved them up to 37.5 um, which left setup at -8.9 ps and hold at +1.2 ps;
- the new repair after legalisation took setup back above its margin.

.. list-table:: End of the global route stage, slow corner unless named
   :header-rows: 1

   * - Figure
     - clean run of ae9b2e9
     - clean run of f923478
     - 6ada1ba on the same tree
   * - clk_pix setup WNS
     - -5.1
     - -868.1
     - +17.5
   * - clk_pix setup TNS
     - -9.2
     - -5,276.4
     - 0
   * - clk_pix hold WNS, fast
     - +10.0
     - +0.1
     - +10.0
   * - clk_mem, clk_ahb setup
     - +138.1, +749.8
     - +130.8, +733.8
     - +137.8, +740.9
   * - hold cells (all stages)
     - not counted
     - 4,391
     - 4,324
   * - SRAM leads within 40 to 60 ps
     - 3 of 12
     - 4 of 12
     - 6 of 12
   * - overflow
     - 0
     - 0
     - 0

A clean run of 6ada1ba with ``make signoff NUM_CORES=14`` started at 04:38 in a folder of its
own and reached the end of global route at 07:15 (the stage took 1 h 56 min). At 14 threads
its legalisation failed on 51 cells and left setup at -76.4 ps, and the new repair took it
back with four threshold swaps::

    After legalisation: setup -76.4 ps, hold -4.0 ps
    Summary 5_1_grt: slow clk_pix  setup WNS 18.707  hold WNS 29.711
    Summary 5_1_grt: fast clk_pix  setup WNS 239.326  hold WNS 10.016

Overflow was 0, 6 of the 12 SRAM leads lay within 40 to 60 ps, and the stage ended with 49,872
instances. The detailed route stage took 1 h 38 min (the router 1 h 33 min) and ended with 0
violations. On its extraction, before any ECO, clk_pix setup read -30.6 ps at 5 endpoints
(slow) and hold -13.0 ps at 28 endpoints (fast)::

    Summary 5_2_route_eco1_start: slow clk_pix  setup WNS -30.551 TNS -49.1 failing 5  hold WNS 24.655
    Summary 5_2_route_eco1_start: fast clk_pix  setup WNS 247.830  hold WNS -12.991 TNS -81.4 failing 28

The first ECO round moved two port registers, repeated 67 clock leaves at their registers and
split four long wires, and its detailed route had started at 08:57. The later rounds, fill,
GDS and sign-off had not run when this record was written.
