=================================
Discovery-SCL release 1.0 notes
=================================

Release 1.0 of ``discovery_scl`` is commit d85b716, the flat ASAP7 block of the README. Its
database of record is the run described in the record *Release 1.0 run*, made with ``make
signoff NUM_CORES=14`` in a clean clone with an empty build folder. The run's commits, d347a94
and d073925, have the same RTL, constraints and flow files as d85b716.

What is signed off
==================

``signoff`` gives SIGNOFF PASS with 27 checks on the release database: timing at the slow,
typical and fast corners in both modes (``clk_pix`` setup +15.5 ps, hold +1.7 ps, both
estimates), routing with no violation, DRC, IR drop (VDD 1.67%, VSS 1.00%), clock slew, port
skew, LVS as far as the kit allows, equivalence, gate-level simulation, the testbench,
coverage and mutants. ``signoff run signoff/discovery_scl.toml --release`` passes on it too,
with 29 checks, the lock, the goal on the die area and the recorded figures among them.

The setup and hold figures are estimates, because they include the paths to and from the
SRAMs, and the SRAM has only a typical view (0.7 V, 25 C). It is read at both corners with
its cell delays derated 1.10 late and 0.90 early, twice the 5% OCV, and the derate does not
act on its 50 ps setup and hold checks. The worst slow-corner hold path (+20.1 ps) is an SRAM
read path. The SRAM power is an estimate too.

The project's own checks pass on the same database, except the clock report: outline and
utilisation, 43,775 placed instances against the corrected plan of 43,500, SLVT share, the scan
flush of all eight chains, the four-state reset simulation, the floorplan check, the flow
correlation (C within 2.7% of OpenRCX on M2 to M7) and the stage margins of 445, 310 and 150 ps,
which were fixed before the run and are confirmed by it. The hand-off views pass their
read-back. The record *Release 1.0 run* gives every figure.

What is open
============

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Item
     - Best figure
     - Reason
   * - ``clk_pix`` register spread
     - 201.6 ps slow, 142.5 ps fast, against 60 ps
     - The gated branches' mean arrivals lie up to 150 ps apart as the tree is built, and a
       balance holds only on the route that is kept. A clock routed first and held fixed
       kept 63.5 ps through the global route stage in one trial, but its detailed route
       stalled at 72 violations where held M2 clock wires block signal pins, so it is not in
       this release (record *Clock routing: layers, a wide rule, balance*).
   * - SRAM clock leads
     - 41.4 to 89.8 ps, 5 of 12 within 40 to 60 ps
     - The SRAM gates are chosen at global route on the estimate, which puts the register
       leaves 30 to 70 ps later than their extraction. Every SRAM path meets setup and hold at
       sign-off. A later flow delays the early SRAMs by buffers in the routed ECO
       and brought all 12 inside, on a run that failed sign-off for a fault of that step, since
       mended and not yet run (record *SRAM clock delay in routed ECO*).
   * - Run time
     - about 7 h 25 min on 14 threads, against an aim of 5 hours
     - Three ECO rounds, each routing the whole block again from its guides. A route of the
       changed nets alone saved no router time (record *ECO detailed route of the changed
       nets*).
   * - One run in one piece
     - the release run stopped once for want of memory and went on from the stopped ECO round
     - A detailed route at 14 threads takes about 26 GB, and trial runs shared the machine.
   * - Supply pins in the timing models
     - ``VDD`` and ``VSS`` are plain inputs in both Liberty models
     - OpenROAD's model writer gives no ``pg_pin`` groups. The abstract gives the supplies.
   * - Stage margins above 10% of the period
     - 445, 310 and 150 ps, that is 48%, 33% and 16% of 925.9 ps
     - Most of each is the ``clk_pix`` spread, which placement does not see
       (*Discovery-SCL integration notes*, section *Stage margins*).

Deviations from the requirements
================================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Deviation and reason
   * - Direction flags
     - The requirements put direction flags in the spare bits of the source line words. The
       design stores none. A word holds six 20-bit pixels in 120 of its 128 bits, and the
       eight bits left cannot hold a three-way decision for each of six sites, so every
       decision is computed again from luma where it is used and the spare bits are written
       zero (design review, finding D1).
   * - Placed instances
     - The requirements estimate about 50,000 placed instances. The design reaches
       43,775 cells at the largest curvature parameter, and the specification's section
       *Size* corrects the plan to 43,500. Nothing is padded and no function is cut.

Rebuilding the views
====================

Every view is rebuilt from the checkout on a machine with the tools of the README:

.. code-block:: sh

   make signoff NUM_CORES=14     # flow, ECO, fill, GDS, sign-off and the project checks
   make views                    # hand-off views in build/discovery_scl/handoff
   make views-readback           # each view read back, report in build/views_readback.txt

At 14 threads the flow repeats this release's databases up to the repair of the global route
stage. The legalisation after that repair does not repeat exactly, so from there a rebuild
makes a database of its own, which must pass sign-off in its own right. A rebuild at 14 threads
on another machine repeated the placement and clock tree stages and the start of the global
route stage, and ended that stage with 4,332 hold buffers against this release's 4,326 (record
*Release 1.0 run*, section *Rebuild on another machine*). A detailed route at 14 threads takes
about 26 GB, so give the run the machine to itself. ``build`` can be a link to a cache folder, and a stopped run goes on from
the stage where it stopped when ``make signoff`` is given again.
