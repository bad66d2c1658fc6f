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
registers, centred three clock chain buffers and split six long wires before its repair::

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

The second attempt started at 14:05 and was running when this record was written, so the
second round's figures, the third round, fill, GDS and sign-off are not known yet.

What follows
============

Four of five detailed-route attempts in the ECO rounds so far stopped with DRT-1231, each on a
register pin (SE, D or SI) of a net that the ECO did not change, after 52 to 65 minutes. The
retry routes only the named net from its guide, so each stop costs a whole attempt, and a round
ends the run at its fourth stop. Two changes are open for the ECO's detailed route: route every
net of the cells beside each moved or new cell from its guide at the first attempt, or route the
whole block from its guides, which took 1 h 38 min in the detailed route stage with no stop.
Neither was tried here. The Makefile now keeps an ECO round that has already run on its input
with the same flow scripts and constraints. The commit that adds it changes no flow script, so
this run's folder can take it and go on from the round that was running, rather than from the
first round, whose detailed route took 3 h 23 min.
