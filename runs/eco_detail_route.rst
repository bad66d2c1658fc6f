======================================
ECO detailed route of the changed nets
======================================

Each ECO round writes a placed database in which the nets whose pins changed, or whose cells
moved or were resized, have lost their wires, and every other net keeps the wire of the route
before it. When the detailed route kept those wires, three of the five attempts of *Clean run
of 6ada1ba* stopped with DRT-1231 after 52 to 65 minutes, and the ECO then routed the whole block
from its guides in every round. This record gives the cause of the stops, a route that keeps
the untouched wires again, and one run of it. That route is not in the flow (see the end).
Lengths are in um.

Cause of the stops
==================

The three stopping pins were read in the kept placed databases of that run (rounds 1 and 2),
with their shapes, the wires of their own nets and the cells around them, and compared with the
routed database each round started from::

    [ERROR DRT-1231] Pin u_window.inter_write_data\[39\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_window.line_column\[0\].head\[80\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_window.band\[2\].data_a\[37\]$_DFF_P_/SI does not have access point

Each pin belongs to an SDFHx1 flop, whose D, SI and SE pins have a horizontal M2 bar as well as
M1 legs. In each case the kept wire of the pin's net reaches the M2 bar from outside and ends on
it exactly on a gcell line (the gcell grid has a 0.57 um step from the origin). The pin's access
point lies on the other side of that line.

.. list-table:: Stopping pins in the placed databases
   :header-rows: 1

   * - Pin (net)
     - M2 bar, x
     - Wire end on the bar
     - Access point
     - Changed cells within 4 um
   * - ``inter_write_data[39]/SE`` (net8927, 50 pins)
     - 195.637 to 196.655
     - x 196.650, gcell line 345
     - M1 at (196.641, 79.191)
     - hold15789 (new), 2 um away
   * - ``line_column[0].head[80]/D`` (_11251_)
     - 92.894 to 93.046
     - x 92.910, gcell line 163
     - M2 at (92.925, 69.003)
     - none
   * - ``band[2].data_a[37]/SI`` (_06208_, round 2)
     - 192.545 to 192.668
     - x 192.660, gcell line 338
     - M2 at (192.573, 128.943)
     - none

The wires were the same in the routed databases that the rounds started from, so the earlier
detailed route made them. The router's workers are boxes of whole gcells and cut the wires they
route at their edges, which left these ends. The wire of _11251_, for example, is two M2
segments that meet at x 92.910, one from the west and one on to the access point. In the ECO's route a worker whose edge is
such a line, on the side away from the access point, holds the wire end and so the pin, but none
of the pin's access points. When it tears that net up to mend a violation, it has no point to
connect the pin to and stops. ``pin_access`` on the round 1 placed database gave the same
preferred access points as the earlier route had stored. All three lines are 2 more than a
multiple of 7 gcells, and all three stops came in iteration 2 (``Start 2nd optimization
iteration``). A route from the guides has no such ends until its own workers cut its wires,
which fits the two whole-block rounds that never stopped.

The kept wires also left M1 and M2 spacing violations that the router mended only slowly. In
the first attempt of round 1, 177 M1 and 467 M2 spacing violations after iteration 0 were still
174 and 398 after iteration 1.

Route of the changed nets
=========================

A version of ``flow/eco_detail_route.tcl`` took, besides the nets that the ECO cleared, the
wires off:

- every untouched net whose M1 or M2 metal (wire or via) lies within 50 nm of a cell that the
  ECO added, resized or moved, found against the routed database that the round started from
  (``SCL_ECO_BASE``). The margin is wider than every M1 and M2 spacing and end-of-line rule of
  the kit.
- every untouched net with a wire end on its own pin shape (cell pin or port) exactly on a gcell
  line.

The other nets keep their wires. A route that stops, leaves an unrouted net or leaves any
violation failed, and the Makefile then kept its log as ``5_2_route_ecoN_detail_route_changed.log``
and routed the whole block from its guides, as every round did before. An error of any other
kind, such as a missing database, stopped the round.

On the first round's placed database of the run of 2c198fb, which is the same file as that of
the clean run of 6ada1ba::

    ECO: 800 cells added, resized or moved
    ECO: 1628 untouched nets beside changed cells and 54 with a split end on a pin route again
    ECO: 3120 nets route from their guides, 42178 keep their wires

The 54 nets include net8927 and _11251_. _06208_ is found the same way on the round 2 placed
database of the clean run, in which 45 nets have such an end on a cell pin.

Judged route
============

The route of the changed nets ran on a copy of that first-round placed database in a scratch
folder, through the flow's environment as the ECO round runs it, with 6 threads on a machine
that other runs shared. The script that ran is the one described above, and it is not kept in
the repository. It did not stop, design_is_routed passed, and it ended with 0 violations::

    [INFO DRT-0267] cpu time = 10:28:26, elapsed time = 01:50:57, memory = 20038.52 (MB), peak = 22388.31 (MB)
    ECO: 0 violations left

.. list-table:: First ECO round, router violations after each iteration
   :header-rows: 1

   * - Iteration
     - Whole block from the guides (14 threads)
     - Changed nets (6 threads)
     - Untouched wires kept, attempt 1 of the clean run (14 threads)
   * - 0
     - 19,046
     - 15,635
     - 7,497
   * - 1
     - 2,843
     - 1,848
     - 1,237
   * - 2
     - 2,209
     - 1,316
     - stopped (DRT-1231)
   * - 3
     - 220
     - 199
     -
   * - 4
     - 22
     - 10
     -
   * - 5, 6 (guide tiles)
     - 2, 2
     - 3, 3
     -
   * - 7 (stubborn tiles)
     - 0
     - 0
     -
   * - elapsed time
     - 54 min
     - 1 h 51 min
     - 55 min to the stop
   * - router CPU time
     - 10 h 40 min
     - 10 h 28 min
     - 14 h 2 min for the attempt that finished
   * - peak memory
     - 25.7 GB
     - 22.4 GB (22.9 GB resident for the session)
     -

The whole-block column is from *Run of the ECO routed from its guides (2c198fb)* and the last
from *Clean run of 6ada1ba*. Iteration 0 took 34 min and iteration 1 took 36 min, because the
router visits every worker of the block in those iterations whether or not its nets changed.
The route of the changed nets thus used about the same CPU time as the whole block, and at
14 threads it would take about as long, so it does not by itself shorten a round. The M1 and M2
spacing violations stayed at 160 and 357 after iteration 2 and were mended in iteration 3.

Not checked
===========

- The Makefile's fallback to the whole block was run only with a stand-in for the flow's
  sessions in a scratch folder. A stop with DRT-1231 led to the whole-block route with the first
  log kept, and an error of another kind stopped the round. No real route has fallen back.
- No whole round ran with its extraction and threshold trim, so the routed database was not timed
  or signed off.
- Rounds 2 and 3 were not routed this way.
- The earlier stops on ``u_window.history1[34]/SE`` and ``u_quad.skid_bot[29]/SE`` came from
  runs whose databases are gone, and were not read.
- The spacing violations that the kept wires cause away from changed cells were not located.

Not in the flow
===============

The route of the changed nets removes the stops, but it saves no router time, and its fallback
has not run in a real round. The flow therefore keeps the whole-block route from the guides,
which has routed every round of the last two runs at its first attempt. What is left to try for
the round's time is the router's step-by-step interface, which takes a rip-up mode per
iteration and might confine the first two iterations to the changed area.
