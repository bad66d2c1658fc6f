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
gave these stage times from its logs: synthesis to detailed placement about 8 min, clock tree
12 min 8 s, global route 1 h 9 min 52 s, detailed route 1 h 7 min 14 s. Its global route stage
started from the same figures as the clean run of 6ada1ba. The first ECO round's detailed route
was then killed by the kernel for want of memory (25.5 GB resident at 14 threads) while clock
probes shared the machine, so this run gave no ECO or sign-off figure. A detailed route at 14
threads needs the machine's memory to itself.
