===============================
SRAM clock delay in routed ECO
===============================

On the release 1.0 database the SRAM clock leads were 41.4 to 89.8 ps, with 5 of 12 inside the
40 to 60 ps window of the specification (*Clocks*, *SRAM clocks*). Seven SRAMs were clocked too
early. The routed ECO could only trim the flavour of each SRAM's clock gate, and even the
slowest flavour left those leads above 60 ps. The cause is known from earlier records. Once the
clock is routed, the register leaves on M2 and M3 gain more delay than the short SRAM branches.

The ECO now puts a chain of one to three ``BUFx4`` cells in front of the clock gate of each
SRAM whose lead is above 60 ps (``sram_gate_delay`` in ``flow/clock_eco.tcl``, commit e624894).
The chain stands beside the gate, so the tree net keeps its route, and only a buffer's input
takes the place of the gate's clock pin. Each chain (SL, L or R, one to three long) is measured
on the round's starting extraction. Once a pin leaves a net, that extraction has no wire to the
pin that takes its place, so each chain is credited with its difference from the gate's present
state in the same condition. The flavour trim after the round's route now also tries the
chain's flavour with the gate's. An SRAM lead that a chain can mend, above the window or below
it with a chain in place, is listed for the next round.

The run
=======

The run started from the global route database of the rebuild of c93cc46 in *Release 1.0
run*, copied with its build folder into a clone of cbb2d71. That commit has the same flow
files, so ``make route NUM_CORES=14`` ran only the detailed route (1 h 32 min, 0 violations).
The clone was then moved to e624894 and ``make signoff NUM_CORES=14`` went on from the ECO. The
second round left nothing to mend, so the third was passed over, and the run went on to fill,
the final report and sign-off.

First round, ps at the slow corner. The lead before is read on the pre-ECO extraction after
the round has resized the gates to ``ICGx4``. The predicted lead is the chain step's. The other
three SRAMs lay at 60 ps or less and got no chain, and the step does not print their leads.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lead before
     - Chain
     - Predicted
     - Routed and extracted
     - After the flavour trim
   * - ``u_inter_band0``
     - 75.2
     - 3 x SL
     - 49.6
     - 33.1
     - 41.5
   * - ``u_inter_band1``
     - 60 or less
     - none
     -
     - 54.7
     - 54.7
   * - ``u_inter_band2``
     - 108.0
     - 2 x R
     - 51.7
     - 29.5
     - 50.2
   * - ``u_line0_band0``
     - 79.1
     - 2 x R
     - 50.3
     - 17.3
     - 49.4
   * - ``u_line0_band1``
     - 71.2
     - 2 x SL
     - 50.6
     - 40.3
     - 21.0
   * - ``u_line0_band2``
     - 86.2
     - 2 x SL
     - 53.1
     - 53.3
     - 52.0
   * - ``u_line1_band0``
     - 84.2
     - 2 x R
     - 50.7
     - 17.9
     - 50.0
   * - ``u_line1_band1``
     - 77.1
     - 2 x SL
     - 53.0
     - 40.6
     - 21.3
   * - ``u_line1_band2``
     - 88.3
     - 2 x SL
     - 53.7
     - 53.6
     - 52.3
   * - ``u_line2_band0``
     - 84.0
     - 3 x SL
     - 49.0
     - 32.2
     - 40.7
   * - ``u_line2_band1``
     - 60 or less
     - none
     -
     - 53.8
     - 53.8
   * - ``u_line2_band2``
     - 60 or less
     - none
     -
     - 58.9
     - 41.5

After the trim, 10 of 12 leads lie inside 40 to 60 ps (40.7 to 54.7), against 5 of 12 on the
release. The extracted leads came 22 to 33 ps below the prediction for the R chains and 0 to
17 ps below it for the SL chains. The chain cells stand within 1.5 um of their gates, so their
own wires are short. The likely cause, not traced, is the input slew of each chain's first
buffer. In the state that the step measures, that pin has no node on the tree net, whose wire
to the gates runs about 40 um (``delaynet_36_clk_pix`` feeds four of the chains), so the buffer
sees the driver's sharp slew, and the R flavour's delay rises most with slew. A chain placed
after the gate, where the wire to the SRAM clock pin is short, would leave the tree net's
extraction whole. It was not tried. The flavour trim closed the gap where the flavours reach. The two band-1 line SRAMs left the window in
the same stage: the port branch trim, which runs before the SRAM trim, made their registers
27.9 ps earlier (408.4 to 380.5 ps), and their chains were already in the fastest flavour.
Both were listed for the second round, whose chain step chose one ``BUFx4`` in SL for each in
place of two.

After the second round's route and trim every lead lay inside the window:

.. list-table:: SRAM clock leads at the end of the second ECO round, slow corner, ps
   :header-rows: 1

   * - SRAM
     - Gate
     - Chain
     - Lead
   * - ``u_inter_band0``
     - SL
     - 3 x SL
     - 43.0
   * - ``u_inter_band1``
     - L
     - none
     - 54.0
   * - ``u_inter_band2``
     - R
     - 2 x SL
     - 54.8
   * - ``u_line0_band0``
     - L
     - 2 x SL
     - 50.9
   * - ``u_line0_band1``
     - SL
     - 1 x SL
     - 46.3
   * - ``u_line0_band2``
     - SL
     - 2 x L
     - 52.0
   * - ``u_line1_band0``
     - L
     - 2 x SL
     - 51.5
   * - ``u_line1_band1``
     - SL
     - 1 x SL
     - 46.9
   * - ``u_line1_band2``
     - SL
     - 2 x L
     - 52.3
   * - ``u_line2_band0``
     - SL
     - 3 x SL
     - 42.2
   * - ``u_line2_band1``
     - L
     - none
     - 53.1
   * - ``u_line2_band2``
     - L
     - none
     - 58.6

The second round added 49 hold buffers, split 13 long wires, took out 7 hold buffers and routed
197 nets again with the block. It ended with clk_pix setup +9.7 ps (slow) and hold +21.8 ps
(slow) and +3.6 ps (fast), and left nothing for a third round.

Round 1 ended with clk_pix setup -3.0 ps at one endpoint (slow) and hold -5.4 ps at 5 endpoints
(fast), and 13 slew items, where the release run's first round left 69 items. It inserted 575 hold buffers
and split 106 long wires, and routed 1,646 nets again from their guides with the rest of the
block. The round took 1 h 37 min, 1 h 27 min of it in the detailed route.

Sign-off of this database
=========================

The project's clock report on the final database passes all twelve SRAM leads (42.2 to 58.6 ps,
window 40 to 60 ps) and the clk_mem columns (3.0 ps slow, 0.6 ps fast). The clk_pix register
spread stays at 202.8 ps (slow) and 143.6 ps (fast) against 60 ps. Setup and hold pass at every
corner (setup +9.7 ps, hold +3.6 ps).

``signoff`` gave SIGNOFF FAIL (22 passed, 6 failed), and the scan flush failed. One fault of
the new step explains five of the six: the clock pin of ``u_window.u_skid_spare_gate.u_icg`` is
undriven, so its 22 ``skid_spare`` registers have no clock::

    FAIL  structure    fail undriven: 1 undriven nets and pins ...: u_window.u_skid_spare_gate.u_icg.CLK
    FAIL  crossings    fail clocked/func: 22 registers whose clock pin can switch and takes no clock of the SDC
    FAIL  equiv        fail clocks: 22 of 8257 registers' clocks and edges differ from the synthesised netlist
    FAIL  constrained  fail registers: 22 registers are clocked in no mode
    FAIL  gatesim      fail final/test=images: ... quad mismatch at case edges frame 1 row 0 column 0

In the second round, the port register step hung that gate on ``sram_clock_delay_1_4_2_net``,
a net of the chain in front of the ``u_line0_band1`` gate (log of round 2: ``Port clock: gate
u_window.u_skid_spare_gate.u_icg on sram_clock_delay_1_4_2_net``). The chain step then rebuilt
that chain and destroyed its nets, and the gate's clock pin went with them. The tree nets that
the SRAM and port gates choose from now leave the chains out, and the chain step stops with an
error where a chain net drives anything but the chain. That fix has not been run through the
ECO yet. The mended step ran without error in a scratch session on the rebuild's global route
database with the flow's estimate, inserting chains, trimming them and taking them out again,
and that error has not yet been seen to fire.

The sixth, ``rtl``, reported 308 registers whose next state differs from the RTL, nearly all
in ``u_axial``, and 114 RTL registers without a partner in the netlist. Its point list marks
most of them unmatched. ``equiv`` found the final netlist equal to the synthesised one but for
the 22 clocks above. Whether the undriven clock or the register matching of this version of
the command causes it was not traced. This database is not a result of record.

Not done
========

- A run of the ECO with the fix above, and its sign-off.
- The cause of the ``rtl`` failure.
- The read paths of the delayed SRAMs lose the lead that the chains take away (up to 58 ps
  here). No SRAM read path was among the setup misses at the end of the first round (the one
  miss is a clock gate enable), and sign-off has not judged them.
