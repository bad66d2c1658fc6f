==========================
Where the flow's time goes
==========================

A clean ``make signoff`` of the flow at 2c198fb has never run in one piece. Its parts come from
the clean run of 6ada1ba, whose stages up to detailed route are the same, and from the run of
2c198fb that took them over (*Run of the ECO routed from its guides*). Both ran on 14 threads.
The stage times below are the ``Elapsed time`` lines of the stage logs of that database, and the
ECO's from its run record, since the ECO's own sessions print none.

.. list-table:: Stage times of the database of record
   :header-rows: 1

   * - Stage
     - Time
     - Where it goes
   * - synthesis, floorplan, power grid, placement
     - 13 min
     - global placement 5.4 min, synthesis 2.1 min
   * - clock tree
     - 25 min
     - the hold repair about 11 min (13.8 min for the stage without it)
   * - global route
     - 1 h 56 min
     - pin access 3.6 min, global route 11.4 min, slew and capacitance repair 29.7 min, setup
       and hold repair 27.4 min, and about 43 min for the SRAM gate and port register choices,
       each routed incrementally, with legalisation and reports
   * - detailed route
     - 1 h 38 min
     - one route of about 41,000 nets, 0 violations
   * - routed ECO, two rounds, and sign-off
     - 2 h 36 min
     - two whole-block detailed routes from the guides (54 and 59 min), their extractions and
       repairs, fill, GDS and the sign-off checks
   * - total
     - about 6 h 49 min
     -

Two changes were tried without shortening it. A route of only the ECO's changed nets used as
much router CPU as the whole block, because the router's first two iterations visit every
worker (*ECO detailed route of the changed nets*). Leaving hold to the global route stage saved
11 min at the clock tree and cost more than 55 min at global route, where the repair was still
open when it was stopped (*Clock routing: layers, a wide rule, balance*).

What is left to cut, largest first:

- the second ECO round (its detailed route alone 59 min), which runs only while the first
  leaves a miss;
- the SRAM gate and port register choices at global route (about 43 min), whose every move is
  routed and estimated before the next;
- the slew and capacitance repair at global route (30 min), run with a 20% margin.

At 14 threads the aim of 5 hours asks for about 1 h 50 min of these.

A clean clone of d347a94, run with ``make signoff NUM_CORES=14`` and an empty build folder,
became the release 1.0 run (*Release 1.0 run*). It stopped once, when the kernel killed the
first ECO round's detailed route for want of memory (25.5 GB resident at 14 threads) while
trial runs shared the machine, and went on with the same command at d073925. Its stages:

.. list-table:: Stage times of the release run
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis to detailed placement
     - 7 min 42 s
   * - clock tree
     - 12 min 8 s
   * - global route
     - 1 h 9 min 52 s
   * - detailed route
     - 1 h 7 min 14 s
   * - three ECO rounds
     - 4 h 18 min (their detailed routes 1 h 19 min, 1 h 21 min and 1 h 5 min)
   * - fill, GDS, sign-off and the project checks
     - about 31 min
   * - total
     - about 7 h 25 min

The clock tree and global route stages took about half as long as in the runs behind the table
above. Their logs give no cause, and the load on the machine during those runs was not
recorded. The ECO is now most of the run. It
took three rounds where the run of 2c198fb took two, because the second round split 68 long
wires and so left work for a third, and the first two rounds' routes took about 15 min longer
each while a 6-thread trial ran beside them. A detailed route at 14 threads needs the machine's
memory to itself. Cutting the run to 5 hours needs an ECO round that routes only what it
changed, which the route of the changed nets alone did not give (*ECO detailed route of the
changed nets*).
