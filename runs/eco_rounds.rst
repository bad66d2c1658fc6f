=======================================
Routed ECO rounds two and three
=======================================

This record follows *The routed ECO's detailed route, clock repairs and IR*. It takes the
final database of that record's clean run, which failed slack, IR, clocks and electrical,
through two more rounds of the routed ECO, and runs ``signoff`` on each result. Times are
in ps unless stated. Both rounds ran on copies of that run's results in scratch folders,
with 12 threads for the detailed route and the extraction.

.. list-table:: Where each database came from
   :header-rows: 1

   * - Database
     - Flow
   * - up to the routed database
     - ae9b2e9, from a clean checkout
   * - first ECO round
     - 3b56cad
   * - second ECO round
     - 1ae6a19
   * - third ECO round, fill, GDS
     - 21485ba (the flow of 8a160d1 and the pads of 21485ba)

The starting point
==================

Sign-off of the clean run's database failed at these items (``runs/clean_signoff.rst``):

- hold at the fast corner, -15.3 at 28 endpoints, 26 of them inputs of band 2's
  intermediate-line SRAM, whose launch registers the first round's leaf repeaters had moved
  while its repairs read an extraction without their wires;
- setup, -4.2 at one ``pix_data`` input path;
- VSS drop, 2.21% in the top rows of the pin channel west of ``u_line1_band1``;
- port skew at 3, 20 and 21 of 142 clk_pix port registers (SS, TT, FF);
- slew at 4 pins, worst 439 ps at ``_49264_/A``.

The VSS strap at the core's top edge
====================================

The current map of sign-off's VSS analysis showed the M5 strap of that channel carrying
0.43 mA down 10 um to the highest VSS strap on M8 (153.48 to 155.08 um). The M8 pitch of
10.8 um puts the next one above the core's top edge at 164.97 um, so pdngen leaves it out,
while VDD's last strap lies 6.7 um below the edge. The routed ECO now adds a VSS strap on
M8 flush with the core's top edge (163.37 to 164.97 um) with copies of the lower strap's
vias, and takes the wires off the signal nets near the new via pads, which route again from
their guides. In the second round that was 241 vias and 634 nets.

Round two
=========

The second round reads an extraction of the first round's result. Its placement step added
the strap, moved ``pix_ready`` and ``skid_spare_valid`` to a leaf 23 ps after the mean,
inserted 4 slew buffers, 91 hold buffers at 68 endpoints (margin 5 ps) and swapped one cell
for setup, and took the wires off 225 more nets. The detailed route finished with 0
violations at the first attempt (45 min).

Port register offsets are now judged at the slow and the fast corner. The skid branch lay
43.5 ps after the mean at the slow corner, inside the limit, but 49.6 ps at the fast one, and
no tree net within reach brought its gate nearer. The threshold-voltage stage now gives such a
branch one flavour, with the buffer above its gate where needed: the skid branch and the 33
cells below ``clkbuf_leaf_3_clk_pix`` went to SLVT, which took the worst of its 44 port
registers from 50.0 to 40.3 ps.

::

    Summary 5_2_route_eco2_routed: slow clk_pix  setup WNS 13.506  hold WNS 6.915
    Summary 5_2_route_eco2_routed: fast clk_pix  setup WNS 252.949  hold WNS -2.852 TNS -2.9 failing 1
    Port branch: clkbuf_leaf_3_clk_pix kept in SL, worst port register 40.3 ps off the mean, before 45.8 ps
    Summary 5_2_route_eco2: slow clk_pix  setup WNS 3.118  hold WNS 6.915
    Summary 5_2_route_eco2: fast clk_pix  setup WNS 252.983  hold WNS -2.907 TNS -2.9 failing 1

``signoff run`` on the filled result gave SIGNOFF FAIL, 23 checks passed:

::

    FAIL  slack        34 of 36 items passed, 642 s
            fail hold/func/FF: -0.002907 ns (at least 0), u_window.band[2].data_b[54]$_DFF_P_/QN to u_window.u_inter_band2.u_macro/wd_in[54]; 1 of 18112 endpoints miss
    OPEN  clocks       19 of 22 items passed, 1248 s
            fail port_skew/func/SS/clk_pix: 0.1164 ns (at most 0.046295), u_window.band[2].write_enable_b$_SDFF_PP0_/CLK at 0.4687, mean 0.3523; 1 of 142 port registers over
    PASS  ir           2 of 2 items passed, 1379 s
    FAIL  drc          3 of 4 items passed, 1781 s
            fail rule/M6.AUX.3: 28 of 'M6 may not bend' at (109.79, 163.92) in discovery_scl, (109.84, 163.92) in discovery_scl, (113.60, 163.92) in discovery_scl and 25 more; stock blocks have none

Setup passed (+4.1), and the drop fell to 1.53% on VDD and 1.01% on VSS. Four items were
left:

- **Hold.** The one miss is at the SRAM input whose clock comes through
  ``clkbuf_leaf_6_clk_pix``, at the end of 64 ps of wire from its driver, so the SRAM leads its
  registers by 26 ps only. The path's cells were already RVT, and the threshold stage could
  not slow it. The detailed route had moved the wires near the new strap after the repair.
- **DRC.** Copied alone, the V5 and V6 cut enclosures at each new stack overlap in a cross
  (0.054 by 0.500 um over 0.046 by 0.522 um). The grid's own stacks carry a pad over both,
  which the copy had left out.
- **Port skew.** ``band[2].write_enable_b`` is the first register of scan chain 0, so
  ``scan_in[0]`` makes it a port register. Its leaf hangs on a net that runs 138 um from
  ``clkbuf_2_3_0_clk_pix`` to the die's north-east corner, with 229 ps of slew at the leaf
  buffer's input, and it came 116 ps after the mean. No leaf within 30 um lies nearer.
- **Slew.** repair_design left the four pins, each at the end of 119 to 150 um of wire from a
  BUFx16f wire repeater, because it buffers by its own wire estimate.

Round three
===========

Three changes went into the ECO for the third round:

- the strap copies the M6 and M7 pads of the strap below too, and on a strap in place adds
  only what is missing;
- each chain whose first register lies more than 40 ps off the mean starts instead at the
  nearest register of the same chain within 30 ps of it, and the old first register follows;
- each load that breaks the slew limit on the extraction gets a buffer halfway from its
  driver.

The placement step added 76 pads, moved the head of chain 0 to ``line_write_word[5]``
(+1.7 ps, 42.7 um away), split the four long wires, inserted 2 slew buffers and 20 hold
buffers at 13 endpoints (most of them on the new scan path into ``write_enable_b``, which
missed hold by 83.8 ps before them), swapped 2 cells for setup and took the wires off 57
nets. The detailed route finished with 0 violations at the first attempt (43 min).

::

    Port scan: scan_in[0] now starts at u_window.line_write_word\[5\]$_DFF_P_ (+1.7 ps), 42.7 um from u_window.band\[2\].write_enable_b$_SDFF_PP0_ (+116.4 ps)
    ECO: _49264_/A split halfway from wire13388, 127.0 um away
    Summary 5_2_route_eco3_routed: slow clk_pix  setup WNS 9.879  hold WNS 7.212
    Summary 5_2_route_eco3_routed: fast clk_pix  setup WNS 253.359  hold WNS 4.856
    ECO: 0 cells slowed for hold, 0 sped up for setup

``signoff run --record`` on the filled result of the third round (00:09 to 00:41) gave:

::

    PASS  electrical   13 of 13 items passed, 464 s
    PASS  slack        36 of 36 items passed, 466 s
    PASS  clocks       22 of 22 items passed, 1028 s
    PASS  ir           2 of 2 items passed, 1369 s
    PASS  drc          3 of 3 items passed, 1872 s
    SIGNOFF PASS discovery_scl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The scratch folder had no lock to compare, so the lock check was not applicable there, and
``signoff run --only lock`` in the checkout passed (2 of 2 items). The
DRC deck ran on the same 92 of 459 windows as before, which include the new strap's stacks.

.. list-table:: Before and after the two rounds (sign-off figures)
   :header-rows: 1

   * - Figure
     - Clean run, first round only
     - After round two
     - After round three
   * - clk_pix setup, func SS
     - -4.2
     - +4.1
     - +11.2
   * - hold, func FF
     - -15.3 (28 endpoints)
     - -2.9 (1 endpoint)
     - +4.9
   * - slew, pins over 320 ps
     - 4
     - 4
     - 0
   * - clk_pix port registers over the skew limit (SS / TT / FF)
     - 3 / 20 / 21
     - 1 / 1 / 1
     - 0 / 0 / 0
   * - IR drop, VDD / VSS
     - 1.53% / 2.21%
     - 1.53% / 1.01%
     - 1.53% / 1.01%
   * - worst clk_pix port skew (limit 46.3)
     - 115.1 (SS)
     - 116.4 (SS)
     - 41.5 (FF)
   * - worst clock pin slew, TT (limit 60)
     - passes
     - passes
     - 52.4
   * - DRC markers judged
     - 0
     - 28
     - 0
   * - power
     - 59.15 mW
     - 59.17 mW
     - 59.17 mW
   * - SLVT share
     - 5.5%
     -
     - 5.6%

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan-flush
     - passes, all eight chains, chain 0 with its new head
   * - check-final
     - fails on placed instances, 43,784 against 45,000 to 55,000; outline, starting
       utilisation and SLVT share (5.6%) pass
   * - clock-report
     - fails: clk_pix register spread 187.2 (slow) and 134.2 (fast) against 60, SRAM leads
       14.8 to 79.7 with 4 of 12 within 40 to 60, clk_mem columns 11.7 (slow) and 11.3 (fast)
       apart against 10
   * - stage-margins
     - fails: place, cts and grt would need margins of 811.1, 113.6 and 53.0
   * - flow-correlation
     - passes: R equal, C within 1.9% at both corners, M2 to M7
   * - reset-xcheck, check-floorplan and every bad-input test
     - pass

The port branch tuning moved the SRAM gate of ``u_line0_band1``'s branch with the rest of
``clkbuf_leaf_3_clk_pix``, and its lead fell from 44.4 to 14.8. Its hold still passes, since
the hold repair of the later rounds read the leads as they were, but it left one lead fewer
in the window.

The layout picture (``runs/layout.png``) and the path excerpts (``runs/worst_paths.txt``) are
of this database.

What was not run
================

- The three-round ECO has not run from a clean checkout. Each round's detailed route took
  about 45 minutes, so ``make signoff`` now takes about 8 hours on 12 threads, beyond one
  working session.
- The strap and the scan heads belong earlier in the flow, in the grid and the scan
  stitching, where the router and the tree see them from the start. Neither has been moved
  there.
