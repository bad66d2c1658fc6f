=====================================================
The routed ECO's detailed route, clock repairs and IR
=====================================================

This record follows *The flow from a clean checkout*. It covers the stop of the routed ECO
with DRT-1231, the clock and IR repairs added to the ECO, and the run of ``make signoff``
from a clean checkout that took them. Times are in ps unless stated. The scratch runs below
read copies of the clean run of 4062e76 (its routed database before the ECO, with its
extraction, and its final database after the swap ECO), and none of them was signed off.

The stop in the ECO's detailed route
====================================

The routed ECO had stopped three times with the same message, 16 to 20 minutes into the
first pass of the detailed route, on a pin that the ECO had not touched:

::

    [ERROR DRT-1231] Pin u_window.history1\[34\]$_DFF_P_/SE does not have access point

Neither the register nor its neighbours within 3 um had moved or changed, and the pin's net
(net8941, the scan enable of 52 registers) kept its pins. The router keeps the wires of the
nets that the ECO leaves alone, and where a violation makes it tear one of them up, it finds
no access point on that net's pin. Taking that net's wire off as well lets it route from its
guide. The ECO now saves its database before the detailed route, which runs in a session of
its own (``flow/eco_detail_route.tcl``). When that stops with DRT-1231, the Makefile adds the
pin to a list and runs it again from the same database with the listed nets' wires taken
off, up to four attempts.

On the clean run's routed database the first attempt stopped as before, and the second, with
net8941 routed from its guide, finished the first pass without a stop:

::

    eco: attempt 1 stopped with DRT-1231, routing again with these nets from their guides:
    u_window.history1\[34\]$_DFF_P_/SE
    ECO: net8941 routes again from its guide, for u_window.history1\[34\]$_DFF_P_/SE
    [INFO DRT-0199]   Number of violations = 6930.
    [INFO DRT-0195] Start 1st optimization iteration.

That attempt was stopped there, to free the memory for the clean run's detailed route, so
this ECO's route was not finished on that database. The ECO in that test still moved the leaf
buffers, which was withdrawn as described below.

Clock repairs in the routed ECO
===============================

On the final database of the clean run of 4062e76, sign-off's clock slew check failed at 192
of 8,257 clock pins (TT). Of these, 180 sit on register leaves whose buffer stands 37 to
104 um from its registers, across an SRAM from the pin channel that holds them, and 12 are
the SRAM clock pins, driven by an ICGx2 beside each SRAM at 77 ps (TT) into the pin's 25 fF.

Each form of the repair was judged on the ECO's database before its detailed route, with
parasitics estimated from the global routes (the extraction does not cover the changed
nets). The slew count is of register and gate clock pins at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure (global-route estimate)
     - Before the ECO
     - Leaf buffers moved
     - Gates resized only
     - Repeaters
   * - clock pins over 60 ps
     - 238
     - 13
     -
     - 12
   * - SRAM clock pin slew
     - 118 to 121
     - 62 to 64
     - 62 to 64
     - 62 to 64
   * - clk_pix setup (slow)
     - -24.4
     - -100.2
     - -159.9
     - -146.0
   * - hold (slow / fast)
     - +10.2 / +6.3
     - -205.1 / -211.5
     - (fast) -32.3
     - -12.2 / -27.4

Moving a leaf buffer to its registers put the long wire on its parent net. At the worst
endpoint the moved buffer of band 2's ``data_a`` branch then read 270 ps of delay, and hold
missed by 211 ps, so that form was dropped. The ECO instead leaves the buffer and gives each
register leaf whose buffer stands more than 20 um from its registers a BUFx4 repeater among
them (67 leaves), and resizes the twelve SRAM gates to ICGx4. The setup and hold misses in
the last two columns are the same paths with and without the repeaters. They come from the
rest of the ECO as the global-route estimate sees it: the pix_data input paths to the skid
registers, whose budget counts from a reference register's clock arrival, and a scan path
through five hold buffers. The next
extraction and the threshold-voltage ECO judge them.

The repeater's input still sits at the end of the long wire, so the slew there stays high.
Sign-off's clock slew check reads the register and SRAM clock pins. The project's clock report
reads every pin of the tree and gives the worst, which the constraints do not limit: on the
clean run below, 229.5 ps at a leaf buffer's input at the slow corner. The SRAM gates' clock
inputs, whose wires from the tree net are long, reach 260 ps there with global-route
parasitics.

The IR hot spot
===============

Sign-off read 2.06% (14.4 mV) on VSS at delaybuf_31 and delaybuf_32 of the clk_pix input
chain, two BUFx12 in the top row of the 6.5 um pin channel west of u_line1_band1, 1.4 um from
the channel's M5 strap pair. The mean drop was 1.1 mV. Sign-off's own IR script for VSS was
run again by hand on copies of that database, with the cells' power or place changed:

.. list-table::
   :header-rows: 1

   * - Change
     - Worst VSS drop (mV)
   * - none
     - 14.4
   * - delaybuf_31 and delaybuf_32 drawing nothing
     - 13.0
   * - every cell in the channel's top 6 um drawing nothing
     - 7.1
   * - delaybuf_32 moved 10 um down the chain
     - 13.5
   * - delaybuf_31 and delaybuf_32 moved down the chain
     - 13.3

The drop there is local, from the cells at the channel's top. The ECO now moves each buffer
inside a chain of single delay buffers to the middle of its neighbours where it stands more
than 5 um from it, which keeps the chain's wire length. On the clean run's database that
moved delaybuf_32 by 10.2 um and two clk_ahb delay buffers. The grid itself, whose only
strap pair in a pin channel runs down its middle, is unchanged.

Bus columns and SRAM leads by threshold flavour
===============================================

The threshold-voltage ECO reads a fresh extraction and changes no wire, so it now also
balances the clk_mem columns and trims the SRAM clock leads. On the clean run's final
database, with its extraction:

- The west column came 28.8 ps before the east one. Two swaps (the west trunk repeaters to
  RVT) took the gap to 6.2 ps. With the constraints read again, the worst clk_mem hold was
  +7.4 (a scan input) and the worst dma_in hold +17.1.
- Each SRAM gate took the flavour whose lead came nearest 50 ps. The leads went from -6.2 to
  95.4 (3 of 12 within 40 to 60) to 13.1 to 72.4 (6 of 12 within), and clk_pix setup and hold
  stayed at -9.8 and +2.3.

The clean run
=============

``make signoff`` was started at 13:48 on a clean clone of ae9b2e9 (12 threads), whose flow up
to the detailed route equals that of 4062e76. The clock tree came out as in the clean run of
4062e76 (clk_pix setup +30.9, hold +15.9 / +3.9 fast, 2,910 hold buffers, SRAM leads 37.9 to
60.4). From the legalisation after timing repair at global route the two runs part (44
cells the legaliser could not place at first, against 41), so this run's routed database is
its own. Both ran on 12 threads, so that legalisation does not repeat exactly on this
machine, and a result taken from one run's global route on is not that of the next run.

When the detailed route and fill had finished (17:12), the run was stopped at the start of the
ECO and started again from the same clone, updated to 3b56cad, whose changes from ae9b2e9 lie
only in the ECO. Every stage up to the routed database stayed as it was, so the run rebuilt
every result from a clean checkout, but in two parts and of two commits.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - 12 min
     -
   * - clock tree
     - 16 min
     - clk_pix setup +30.9, hold +3.9 (fast)
   * - global route
     - 1 h 38 min
     - 0 overflow, clk_pix setup -5.1 (2 endpoints), hold +10.2 / +10.0 (fast), 50,231
       instances
   * - detailed route and fill
     - 1 h 18 min
     - 0 violations
   * - routed ECO, first detailed route
     - 45 min
     - stopped with DRT-1231 on ``u_quad.skid_bot[29]/SE`` in the second pass

The ECO's placement step moved three port registers and the capture_b gate of band 0, resized
the SRAM gates, repeated 67 leaves, moved three delay buffers (delaybuf_32 of clk_pix by
17.2 um), inserted 52 slew buffers and 407 hold buffers, and took the wires off 1,259 nets.
Its first detailed route stopped in the second pass on a scan enable pin again, this time of
another register. The second attempt, with that net routed from its guide, finished with 0
violations (about 50 minutes). The rest of the ECO, fill, GDS and the final report took 10
minutes, and ``signoff run --record`` began at 19:05.

On the ECO's extraction the threshold-voltage ECO found:

::

    Summary 5_2_route_pre_eco: slow clk_pix  setup WNS -63.756 TNS -150.8 failing 3  hold WNS -11.286 failing 15
    Summary 5_2_route_pre_eco: fast clk_pix  setup WNS 252.824  hold WNS -19.099 TNS -340.1 failing 50
    Clock mem: round 1, west 250.1 ps, east 280.0 ps
    Clock mem: round 3, west 272.9 ps, east 280.0 ps
    ECO: 1 cells slowed for hold, 10 sped up for setup
    Summary 5_2_route_eco: slow clk_pix  setup WNS -3.396 TNS -3.4 failing 1  hold WNS -10.340 failing 1
    Summary 5_2_route_eco: fast clk_pix  setup WNS 252.844  hold WNS -15.260 TNS -205.2 failing 28

The hold misses are new: the routed ECO's repair read the extraction from before the ECO, in
which the repeated leaves have no wire, so it did not see how the repeaters moved the clock of
the band registers. Threshold swaps could mend only one of them. The SRAM leads after the trim
were 25.7 to 109.3 (5 of 12 within 40 to 60). The ICGx4 gates clock the SRAMs earlier than
the ICGx2 did, and six gates at RVT, the slowest flavour, stayed over 60.

Sign-off of the clean run
-------------------------

``signoff run --record`` on the clean run's final database gave SIGNOFF FAIL, with 23 checks
passed, slack and ir failed, and clocks and electrical open:

::

    FAIL  slack        29 of 36 items passed, 391 s
            fail setup/func/SS: -0.00422 ns (at least 0), pix_data[9] to u_window.skid_main[9]$_DFF_P_/D; 1 of 18144 endpoints miss
            fail hold/func/FF: -0.01526 ns (at least 0), u_window.band[2].data_b[37]$_DFF_P_/QN to u_window.u_inter_band2.u_macro/wd_in[37]; 28 of 18112 endpoints miss, by 0.2052 ns in all
    FAIL  ir           1 of 2 items passed, 737 s
            fail drop/VSS: 2.2099 % (at most 2), 15.5 mV at wire15799 (115.749, 163.08)
    OPEN  clocks       19 of 22 items passed, 905 s
            fail port_skew/func/SS/clk_pix: 0.11507 ns (at most 0.046295), u_window.band[2].write_enable_b$_SDFF_PP0_/CLK at 0.4683, mean 0.3532; 3 of 142 port registers over
    OPEN  electrical   7 of 13 items passed, 391 s
            fail slew/func/SS: 4 pins over; worst _49264_/A 0.4394 ns (at most 0.32), _49155_/A 0.3544 ns (at most 0.32)
    SIGNOFF FAIL discovery_scl (not signed off): 23 passed; failed: ir, slack; open: clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Swap ECO only, clean run of 4062e76
     - Clean run of ae9b2e9 and 3b56cad
   * - clk_pix setup (func SS)
     - -9.9 (2 endpoints)
     - -4.2 (1 endpoint, TNS -4.2)
   * - clk_mem / clk_ahb setup (func SS)
     - +149.0 / +716.6
     - +167.1 / +706.1
   * - hold (func FF)
     - +2.3
     - -15.3 (28 endpoints, TNS -205.2); SS -10.3 (1)
   * - clock pins over 60 ps (sign-off, TT)
     - 192 of 8,257
     - 0
   * - port skew, clk_pix (SS / TT / FF)
     - 8 / 3 / 3 of 142
     - 3 / 20 / 21 of 142
   * - pins over the slew limit (SS)
     - 141
     - 4
   * - IR drop VDD / VSS
     - 1.53% / 2.06%
     - 1.53% / 2.21%
   * - DRC
     - 0 markers
     - 0 markers
   * - power
     - 59.11 mW
     - 59.15 mW

The clock repairs cleared sign-off's clock slew check, and the routed ECO's slew repair took
the slew misses from 141 pins to 4. Three things got worse. Hold misses at the band registers
come from the repeaters, as above. Port skew at TT and FF rose from 3 to about 20 registers,
with the same worst register (``band[2].write_enable_b``, the first register of scan chain
0, which no leaf within the port step's reach serves). The VSS drop rose to 2.21% at an ECO
slew buffer (wire15799) in the same top rows of the same pin channel, so moving one delay
buffer out was not enough there.

``make signoff`` ended at 19:54 with ``signoff: failed: signoff check-final clock-report
stage-margins``. From the start at 13:48 it took 6 h 5 min of wall time in its two parts
(3 h 24 min to the routed database, 2 h 41 min from the ECO to the end), with scratch runs
beside it during global routing. The bad-input tests of the project checks all passed.

The project checks of ``make signoff`` on this run:

- check-final fails on placed instances (43,663 without fill, decap and taps, against 45,000
  to 55,000). Outline, starting utilisation and the SLVT share (5.5%) pass.
- clock-report fails. The clk_pix register spread is 186.4 (slow) and 133.5 (fast), five SRAM
  leads of twelve are within 40 to 60, and the clk_mem columns lie 7.1 apart at the slow
  corner but 18.0 at the fast one, since the balancing swaps were judged at the slow corner
  only.
- scan-flush, reset-xcheck and check-floorplan pass, and flow-correlation passes (6 layers
  within 5% at both corners).
- stage-margins fails: with zero margins the place, cts and grt tables would need 819.9, 117.5
  and 52.9 (18 groups).

The worst setup and hold paths per clock, corner and mode are in ``clean_worst_paths.txt``.

The clk_mem balancing was then changed to judge both corners. Each round keeps the first
threshold swap that brings the worse corner's gap down and undoes any other. On this run's
database after the routed ECO, with its extraction, the gap went from 30.0 (slow) and 26.7
(fast) to -11.1 and 11.9 after four swaps, and no further swap helped, because a flavour step
moves the slow corner about three times as far as the fast one. The slow-only form had left
7.1 and 18.0. Neither meets 10 ps at both corners, which would need the trunk buffers' sizes
changed in the routed ECO. This form has not been through a full run.

The figures that ``signoff run --record`` wrote for this run:

::

    discovery_scl,hold_slack_ns,-0.01526
    discovery_scl,setup_slack_ns,-0.00422
    discovery_scl,power_mw,59.1507
    discovery_scl,cell_area_um2,6752.42
    discovery_scl,wire_length_um,601055

.. image:: clean_signoff.png
   :alt: The clean run's final database, M4 to M7 and the bus columns
