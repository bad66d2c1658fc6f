=========
Run table
=========

Each row is a run that decided something. Slack is the worst setup and hold slack of
clk_pix at the slow corner unless noted, in ps. Area is the synthesised standard-cell
area; the twelve SRAMs add 16,854 um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Trial placement, CURV_TERMS 6
     - flow before 53e4c9b
     - detailed placement
     - +135.4 (global placement)
     - 0
     - not repaired
     - not routed
     - not routed
     - 4,357
     - *Placement at full size*
   * - Placement, CURV_TERMS 8
     - 53e4c9b
     - detailed placement
     - +112.7 (+59.7 at global placement)
     - 0
     - not repaired (SRAM inputs -14.8, fast)
     - not routed
     - not routed
     - 4,812.7
     - *Placement at full size*
   * - Clock tree and repair
     - 53e4c9b with the clock-tree hooks
     - clock tree
     - +48.1
     - 0
     - +11.3 (fast +7.6)
     - not routed
     - not routed
     - 4,812.7 before repair, 7,542 hold buffers added
     - *Clock tree and global route, first pass*
   * - Global route
     - 53e4c9b with the clock-tree hooks
     - global route, stopped in hold repair
     - -213.2 before repair, +1.0 after
     - -2,918.3 before repair
     - -94.7 (fast -102.4), 2,383 endpoints failing when stopped
     - 0 (9,716 before the bus inverters moved)
     - not routed
     - as above
     - *Clock tree and global route, first pass*
   * - Function group
     - 53e4c9b
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - *Testbench, coverage and mutants*
   * - Clock tree, second pass
     - cdc9d59
     - clock tree
     - +28.8
     - 0
     - +17.8 (fast +7.4), 3,331 hold buffers
     - not routed
     - not routed
     - 4,812.7 before repair
     - *Clock tree, second pass*
   * - Global route, second pass
     - cdc9d59
     - global route and repair
     - -404.5 before repair, +1.3 after
     - -8,399.8 before repair, 0 after
     - +10.2 (fast +2.4) after 1,172 more hold buffers
     - 0
     - not routed
     - 49,506 instances
     - *Clock tree, second pass*
   * - Detailed route, GDS and full sign-off
     - af74f50
     - GDS, ``signoff run`` (SIGNOFF FAIL)
     - -8.1 (1 endpoint)
     - -8.1
     - -3.7 fast (8 endpoints); shift -113.3 at ``rst_pix_n``
     - 0
     - 0 router violations; 146 markers in M6.W.2 and V7.M7.EN.1 (92 of 459 windows)
     - 6,612 (sign-off cell area), 49,506 instances
     - *Routing, GDS and the full sign-off*
   * - New grid and leaf split, attempt B
     - a1cab35
     - global route and repair, stopped in detailed route
     - -673.4 after repair (+16.5 before hold repair)
     - -3,136.1
     - -41.4 fast (20 endpoints), 6,192 hold buffers
     - 0
     - not routed
     - 51,624 instances
     - *Supply grid, clock leaves and ECO*
   * - Register leaves only, attempt C
     - 2a58999
     - clock tree; global route stopped at an overflow of 1
     - +34.7 (clock tree)
     - 0
     - +12.1 (fast -3.7 at 1 endpoint), 3,252 hold buffers
     - 1 in 2 gcells after repair
     - not routed
     - 46,990 instances after the tree
     - *Supply grid, clock leaves and ECO*
   * - Threshold-voltage ECO on the first routed database
     - e71c701 (ECO), af74f50 (database)
     - GDS, ``signoff run`` (SIGNOFF OPEN)
     - +3.9
     - 0
     - -0.5 fast (1 endpoint)
     - 0
     - as the first run
     - 49,506 instances, 10 cells swapped
     - *Supply grid, clock leaves and ECO*
   * - New grid, register leaves, congestion allowed, attempt D
     - 6c9ce94
     - global route and repair; detailed route not finished
     - +6.2
     - 0
     - -11.1 fast (12 endpoints), 4,957 hold buffers
     - 0 after the last repair
     - not routed
     - 50,595 instances
     - *Supply grid, clock leaves and ECO*
   * - Attempt D routed, with the swap ECO
     - 6c9ce94 (to global route), 597378f (route and ECO)
     - GDS, ``signoff run`` (SIGNOFF FAIL on stale ir and drc rows)
     - -24.8
     - -33.8
     - -9.3 fast (14 endpoints)
     - 0
     - 0 (92 of 459 windows); IR 1.65% / 1.84%
     - 43,489 placed cells
     - *New grid routed, and the routed ECO*
   * - Clean checkout, OpenRCX layer RC, hold repair after legalisation
     - 6e2b890
     - global route and repair; not routed
     - -2,073.3
     - -49,667.6
     - -117.7 fast (2 endpoints), 7,990 hold buffers
     - 0
     - not routed
     - 53,421 instances
     - *New grid routed, and the routed ECO*
   * - Attempt D after two rounds of the routed ECO
     - 6c9ce94 (to global route), 29b6e66 (ECO)
     - GDS, ``signoff run --record`` (SIGNOFF FAIL on stale ir and drc rows)
     - -9.0 (1 endpoint, input path)
     - -9.0
     - +3.9 fast
     - 0
     - 0 (92 of 459 windows); IR 1.66% / 1.85%
     - 43,597 placed cells, 50,703 instances
     - *New grid routed, and the routed ECO*
   * - Constraints read again in the swap ECO, database of record
     - 6c9ce94 (to global route), 29b6e66 (routed ECO), 5f8364b (swap ECO)
     - GDS, ``signoff run --record`` (SIGNOFF FAIL on stale slack, ir and drc rows)
     - +6.5
     - 0
     - +3.9 fast
     - 0
     - 0 (92 of 459 windows); IR 1.66% / 1.85%
     - 43,597 placed cells, 50,703 instances
     - *New grid routed, and the routed ECO*
   * - Clean checkout, leaf buffer move and SRAM gate choice within 60 um
     - 04ad558
     - clock tree; stopped
     - -404.0
     - -4,899.7
     - -207.0 before repair, 4,763 hold buffers
     - not routed
     - not routed
     - not counted
     - *The flow from a clean checkout*
   * - Clean checkout, SRAM gates beside their SRAMs
     - 4062e76
     - detailed route; the routed ECO stopped with DRT-1231 (three starts, the last two at
       7091aa6 and e4063da)
     - -31.0 at global route, -91.7 routed
     - -55.9 at global route
     - +10.2 (fast +9.3) at global route
     - 0
     - 0 router violations
     - 50,166 instances at global route
     - *The flow from a clean checkout*
   * - The same routed database, swap ECO only
     - 4062e76
     - GDS, ``signoff run --record`` (SIGNOFF FAIL: slack, ir)
     - -9.9 (2 endpoints, input path)
     - -18.2
     - +2.3 fast
     - 0
     - 0 (92 of 459 windows); IR 1.53% / 2.06%
     - 43,072 placed cells
     - *The flow from a clean checkout*
   * - Clean run of ae9b2e9, restarted at the routed ECO with 3b56cad
     - ae9b2e9, 3b56cad
     - GDS, ``signoff run --record`` (SIGNOFF FAIL: slack, ir)
     - -4.2 (1 endpoint, input path)
     - -4.2
     - -15.3 fast (28 endpoints), -10.3 slow
     - 0
     - 0 (92 of 459 windows); IR 1.53% / 2.21%
     - 43,663 placed cells
     - *The routed ECO's detailed route, clock repairs and IR*
   * - That database, second routed-ECO round
     - 1ae6a19
     - GDS, ``signoff run --record`` (SIGNOFF FAIL: slack, drc)
     - +4.1
     - 0
     - -2.9 fast (1 endpoint)
     - 0
     - 28 (M6 bend rule at the new strap's stacks); IR 1.53% / 1.01%
     - 43,758 placed cells
     - *Routed ECO rounds two and three*
   * - That database, third routed-ECO round (database of record)
     - 21485ba
     - GDS, ``signoff run --record`` (SIGNOFF PASS)
     - +11.2
     - 0
     - +4.9 fast
     - 0
     - 0 (92 of 459 windows); IR 1.53% / 1.01%
     - 43,784 placed cells
     - *Routed ECO rounds two and three*
   * - Clock layer range probes at global route (M4 to M7, M5 to M7)
     - f923478 (clock tree), probe scripts outside the flow
     - global route, no repair
     - not compared
     - not compared
     - not compared
     - 0 in all three
     - not routed
     - no change
     - *Clock targets: where the misses come from*
   * - SRAM gate tap buffers at the clock tree and global route
     - f923478 with the probe's change, not kept
     - clock tree; global route stopped during the SRAM gate choice
     - +47.3 at the clock tree (+30.9 without)
     - 0
     - +12.8 at the clock tree (+15.9 without)
     - not compared
     - not routed
     - 46,535 instances at the clock tree
     - *Clock targets: where the misses come from*
   * - Clean run of f923478 (strap at the power grid stage)
     - f923478
     - global route; stopped in detailed routing
     - -868.1 (global route, after legalisation)
     - -5,276.4
     - +9.8 (fast +0.1), 1,481 hold buffers
     - 0
     - not routed
     - 49,935 instances
     - *Clean run of f923478*
   * - Global route stage of 6ada1ba on the clock tree of f923478
     - 6ada1ba (stage alone, 4 threads)
     - global route and repair
     - +17.5
     - 0
     - +29.7 (fast +10.0)
     - 0
     - not routed
     - 49,868 instances
     - *Clean run of f923478*
   * - Clean run of 6ada1ba (port moves at global route)
     - 6ada1ba
     - detailed route; the first ECO round running when recorded
     - +18.7 at global route, -30.6 routed
     - 0 at global route, -49.1 routed
     - +29.7 (fast +10.0) at global route, -13.0 fast routed
     - 0
     - 0 router violations
     - 49,872 instances
     - *Clean run of f923478*
   * - Clean run of 6ada1ba resumed, first ECO round
     - 6ada1ba
     - first ECO round; second round's detailed route running when recorded
     - -148.0 routed, -54.8 after the threshold trim
     - -72.9 after the trim
     - +18.2 (fast -7.4)
     - 0
     - 0 router violations at the third attempt (two stopped with DRT-1231)
     - 50,530 instances
     - *Clean run of 6ada1ba*
   * - Clean run of 6ada1ba resumed, second round to sign-off
     - 40f2f99, then ef61d59 for the supply wire step
     - sign-off: SIGNOFF PASS; clock report, final check and stage margins fail
     - +5.8 (sign-off, func SS)
     - 0
     - +21.9 (fast +4.0)
     - 0
     - 0 router violations, 0 DRC (the first sign-off, before the supply wire step, failed gds/wires)
     - 50,572 instances, 43,478 placed cells without fill, decap and taps
     - *Clean run of 6ada1ba*
   * - First ECO round routed from the guides (routed database of the clean run of 6ada1ba)
     - 99d9065
     - first ECO round; second round running when recorded
     - -160.1 routed, -73.8 after the threshold trim
     - -113.0 after the trim
     - +17.3 (fast -7.0)
     - 0
     - 0 router violations at the first attempt (54 min)
     - not read
     - *Clean run of 6ada1ba*
   * - ECO routed from the guides, to sign-off (routed database of the clean run of 6ada1ba)
     - 1e2c724, then 2c198fb for the stage margins
     - sign-off: SIGNOFF PASS; clock report and final check fail, stage margins pass
     - +2.8 (sign-off, func SS)
     - 0
     - +21.5 (fast +2.3)
     - 0
     - 0 router violations in each round at the first attempt (54 and 59 min), 0 DRC
     - 50,580 instances, 43,486 placed cells without fill, decap and taps
     - *Run of the ECO routed from its guides (2c198fb)*
   * - Skid branches hung early at global route (clock tree of the clean run of 6ada1ba, probe)
     - 2c198fb with a scratch change
     - global route with its repair
     - +16.0
     - 0
     - +29.1 (fast +10.0)
     - not read
     - not routed
     - worst skid input +1.1 against +46.1 without the change, so it was not kept
     - *Stage margins on the database of record*
   * - Gated branch balance in the clock tree stage (placement of the clean run of 6ada1ba)
     - be8bb4b
     - global route, stopped in its hold repair
     - +42.4 at the clock tree, -198.1 routed before repair
     - -3,849.4 routed before repair
     - fast -193.3 (1,131 endpoints) routed before repair, -83.2 when stopped
     - not read
     - not routed
     - clk_pix spread 63.1 at the clock tree (placement estimate), 272.3 at global route (187.0 without the step)
     - *Clock targets: where the misses come from*
   * - Gated branch balance at the clock tree (probe)
     - 6ada1ba clock tree, scratch script
     - clock tree, placement estimate
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - clk_pix registers 1% to 99% 351.5 to 387.3 ps (312.0 to 428.1 before), max less min 121.5 (152.1)
     - *Clock targets: where the misses come from*
   * - Wide rule on every clock net (clock tree of the run of 2c198fb, probe)
     - 2c198fb with the rule of f7f6234
     - global route, before repair
     - not read
     - not read
     - not read
     - 0
     - not routed
     - clk_pix spread 169.4 slow, 107.7 fast (201.5 and 147.1 without the rule)
     - *Clock routing: layers, a wide rule, balance*
   * - Hold left to the global route stage
     - f6ffd84
     - global route, stopped in its hold repair
     - +29.2 at the clock tree
     - 0 at the clock tree
     - -46.7 after 2,570 iterations (2,006 endpoints), stopped
     - 0 after the first route
     - not routed
     - clock tree stage 13.8 min with no hold buffer; not kept
     - *Clock routing: layers, a wide rule, balance*
   * - Branch balance on the full route, each sweep routed incrementally
     - 606c483
     - global route, stopped after the balance
     - not read
     - not read
     - not read
     - 0 before the balance
     - not routed
     - clk_pix spread 148.1 before, 196.6 after (16 incremental routes ended with congestion)
     - *Clock routing: layers, a wide rule, balance*
   * - Clock nets routed alone, balanced, then every net routed (``make clock-balance-probe``)
     - fa6a31b
     - global route, before repair
     - not read
     - not read
     - not read
     - 0
     - not routed
     - clk_pix spread 161.8 to 144.2 on the clock route, 176.7 after the full route (1% to 99% 363.9 to 439.0)
     - *Clock routing: layers, a wide rule, balance*
   * - Hold buffer trim on the final database of record (probe)
     - b006e9d
     - final layout, changed nets estimated
     - +4.9 to +13.1 (project timing)
     - 0
     - +2.3 fast, unchanged
     - not routed
     - not routed
     - 20 of 4,767 hold buffers removed, 19 on the pixel inputs
     - *Hold buffer trim on the routed ECO*
   * - ECO route of the changed nets (first round of the run of 2c198fb)
     - scratch version of the ECO route, not kept
     - detailed route of ECO round 1
     - not read
     - not read
     - not read
     - not read
     - 0 router violations, no DRT-1231 stop
     - 1 h 51 min on 6 threads, 10 h 28 min CPU (10 h 40 min for the whole block)
     - *ECO detailed route of the changed nets*
   * - Wide rule on every clock net, whole global route stage
     - 46e99be
     - global route with its repair
     - +16.6
     - 0
     - +10.1 (fast +10.0)
     - 0
     - not routed
     - clk_pix spread 184.1 slow, 109.8 fast (170.3 and 131.7 without the rule), 3,524 hold cells (4,328); taken out again
     - *Clock routing: layers, a wide rule, balance*
   * - Held clock, whole global route stage (three trials)
     - 6788177, 8d577eb, 743b2d7
     - global route, stopped before its end
     - +112.3 (before repair)
     - 0
     - -47.9 (fast -29.2), before repair
     - 0
     - not routed
     - clk_pix spread 63.5 slow, 46.9 fast; stopped at the placement check, repair, then legalisation
     - *Clock routing: layers, a wide rule, balance*
   * - Release 1.0 run, ``make signoff NUM_CORES=14`` from a clean clone, resumed once
     - d347a94, resumed at d073925 (same flow files)
     - sign-off
     - +15.5
     - 0
     - +1.7 (FF)
     - 0
     - 0 markers
     - 43,775 instances, clk_pix spread 201.6 slow, 4,942 hold buffers; three ECO rounds
     - *Release 1.0 run*
   * - Rebuild on another machine, ``make signoff NUM_CORES=14`` from a clean clone, stopped
       after global route
     - c93cc46 (flow files as the release but for a comment)
     - global route
     - +18.7
     - 0
     - +29.7 (fast +10.0)
     - 0
     - not routed
     - repeats the release up to the repair at global route, then 4,332 hold buffers against 4,326
     - *Release 1.0 run*
   * - Held clock, whole global route stage, fourth trial
     - 7e57595, 09911a9 (history only)
     - detailed route, stopped by hand at 72 violations after 7 iterations
     - +89.6
     - 0
     - -24.2 (fast -18.2), 120 endpoints
     - 0
     - 72 router violations when stopped
     - at global route: clk_pix spread 63.5 slow, 46.9 fast; SRAM leads 12.7 to 54.7, 8 of 12 inside; 4,408 hold buffers. Detailed route: 74 of 79 violations against held clock wires, 44.6 GB
     - *Clock routing: layers, a wide rule, balance*
   * - SRAM clock delay in the routed ECO, ``make signoff NUM_CORES=14`` from the rebuild's
       global route
     - e624894 (detailed route at cbb2d71, same flow files)
     - sign-off, SIGNOFF FAIL (22 passed, 6 failed)
     - +9.7
     - 0
     - +21.8 (fast +3.6)
     - 0
     - 0 router violations after each round
     - SRAM leads 42.2 to 58.6, all 12 inside; clk_pix spread 202.8 slow; 4,938 hold buffers; two ECO rounds; a port gate left without clock by the chain step fails five checks
     - *SRAM clock delay in routed ECO*
