==================================
Discovery-SCL integration notes
==================================

``discovery_scl`` is delivered as one hardened block on ASAP7: a die of 265.680 x 166.050 um
with its own power grid up to M9, signals on M1 to M7, and the display DMA's frame-buffer bus
passing through it from the west edge to the east edge. These notes give you what the top
needs to place, supply, clock and time it. The ports and their behaviour are given in the
document *Discovery-SCL interface*, and the function, floorplan and clock plan in the
document *Discovery-SCL specification*.

Unless a section names another database, every figure here comes from the database of release
1.0 (record *Release 1.0 run*), and the hand-off views come from ``make views`` on that
database.

Views
=====

``make views`` writes the views of the final database to ``build/discovery_scl/handoff``. It
fails if any view is missing or empty.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``discovery_scl.gds``
     - The layout, with the SRAMs and the standard cells merged in
   * - ``discovery_scl.lef``
     - Abstract with the pins, the supply straps as pins, and every layer that the block
       uses blocked over the whole outline
   * - ``discovery_scl.v``
     - Netlist without fill, decap and tap cells
   * - ``discovery_scl_slow.spef``, ``discovery_scl_fast.spef``
     - Extracted parasitics. The kit has one RC corner, so the two files are the same
   * - ``discovery_scl_func.sdc``, ``discovery_scl_shift.sdc``
     - Each mode's constraints as OpenSTA writes them after the clock tree, with propagated
       clocks and each port budget's reference register
   * - ``discovery_scl_slow.lib``, ``discovery_scl_fast.lib``
     - Timing models of the func mode, one for each corner

Each timing model is written in an OpenROAD session that has only its own corner loaded,
because with both corners loaded a fast model can take the slow corner's clock-to-output
delays, which would hide hold misses at the top. The models are written from constraints without
``set_driving_cell``, because the driving cell of the clock ports would otherwise be counted
into every arc.

``make views-readback`` reads each view back once and fails on any mismatch. On the release
database the abstract and both models agree on all 1,307 pins and their directions, a top that
instantiates the block links every pin, and the hand-off netlist with its SPEF and the func
constraints repeats sign-off's worst setup (+15.5 ps, slow) and hold (+1.7 ps, fast). Note
that the models give ``VDD`` and ``VSS`` as plain inputs, without ``pg_pin`` groups, so connect
the supplies from the abstract. With no external delay and the clock propagated through the
model, the inputs need hold after the ``clk_pix`` edge at the pin (250.5 ps at ``pix_valid``,
slow), since the block's tree is inside the model. Budget the top's paths into the block from
the arrivals in the next section.

Outline and pins
================

The outline is fixed at RTL freeze: die 265.680 x 166.050 um (44,116 um2), core 263.520 x
163.890 um, long side east-west. The abstract blocks M1 to M9 over the whole outline, so the
top routes no signal across the block. The bus that crosses the block does so through its own
two register stages on ``clk_mem``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Ports
     - Edge
     - Layer
     - Span (um)
   * - ``clk_pix``, ``clk_mem``, ``clk_ahb``
     - north
     - M5
     - x = 132.3, 131.4 and 133.3
   * - ``pix_data``, ``pix_valid``, ``pix_sof``, ``pix_eol``, ``pix_ready``, ``rst_pix_n``
     - north
     - M5
     - x = 111.6 to 116.0, and ``rst_pix_n`` at 134.3
   * - ``ahb_*`` (85 ports)
     - north
     - M5
     - x = 65.6 to 82.1
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north
     - M5
     - x = 231.9 to 235.2
   * - ``quad_top``, ``quad_bot``, ``quad_valid``, ``quad_sof``, ``quad_eol``, ``quad_ready``
     - south
     - M5
     - x = 124.9 to 140.8
   * - ``dma_in[543:0]``
     - west
     - M4
     - y = 83.8 to 162.0
   * - ``dma_out[543:0]``
     - east
     - M4
     - y = 83.8 to 162.0, ``dma_out[i]`` level with ``dma_in[i]``

Supplies
========

``VDD`` and ``VSS`` are pins on M9, as straps 1.6 um wide that run north-south from y = 1.071
to 164.979 um, alternating at a pitch of 21.6 um for each rail. M9 is the kit's top layer, so
the top's grid joins the block on M9 directly, with its own M9 straps over the block's or with
bumps placed on them.

The block's static drop, with 2.5 mW taken for each SRAM and every M9 strap fed along its
length, is 1.67% on VDD and 1.00% on VSS. The specification allows 2% a rail in all, and the
drops of the levels add, so the top's grid and bumps have 0.33% of VDD and 1.00% of VSS left
over the block. Power on the workload is 59.35 mW at the typical corner, with the SRAMs'
part an estimate.

Clocks
======

The three clocks are asynchronous, and each enters on its own pin at the north edge. The
block's constraints count every port budget from the mean clock arrival at the block's
registers, not from the clock pin. An input budget of 370 ps thus means that the data arrives
370 ps after the edge reaches the registers of that clock. The constraints name, for each
interface, the register whose arrival stands for the mean (``-reference_pin``), and the
registers on each port lie within 5% of the period of that mean at every corner.

.. list-table:: Clock arrival at the registers, extracted layout, ps
   :header-rows: 1

   * - Clock
     - Registers
     - Slow, min
     - Slow, mean
     - Slow, max
     - Fast, min
     - Fast, mean
     - Fast, max
   * - ``clk_pix``
     - 7,050
     - 282.1
     - 352.8
     - 483.6
     - 170.1
     - 213.5
     - 312.6
   * - ``clk_mem``
     - 1,088
     - 291.4
     - 297.2
     - 302.2
     - 181.9
     - 188.8
     - 194.5
   * - ``clk_ahb``
     - 119
     - 221.5
     - 250.4
     - 294.7
     - 128.0
     - 157.6
     - 190.8

The SRAM clock pins come before their registers (41.4 to 89.8 ps at the slow corner), and
the two bus columns of ``clk_mem`` arrive within 0.6 ps of each other at the slow corner and
2.0 ps at the fast one. The ``clk_pix`` registers spread over 201.6 ps at the slow corner, against
the project's aim of 60 ps (see the release notes). The port registers of every clock lie inside
5% of the period from their mean at every corner, with ``clk_pix`` at 46.1 ps against 46.3 ps at
the fast corner. Every minimum input and output delay of the block's constraints is 0
at the mean arrival. The timing models give each input's setup and hold and each output's
delay against the clock at the block's pin, with the tree inside the block included, so at the
top you time the block's ports from its clock pins like those of any other cell.

Resets
======

``rst_pix_n`` is asynchronous and is synchronised inside the block by two flops.
``ahb_hresetn`` is synchronous to ``clk_ahb`` and goes to the registers directly, as AHB-Lite
expects. ``clk_mem`` and the bus stages have no reset. Either reset can be applied alone, and
``test_mode`` holds both internal resets inactive.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What the top must provide
   * - ``rst_pix_n``
     - low across 4 rising edges of a running ``clk_pix``
     - Any edge, since the block synchronises it. Release it only with ``clk_pix`` running.
   * - ``ahb_hresetn``
     - low at 2 rising edges of a running ``clk_ahb``
     - Assertion and release timed to ``clk_ahb`` like any AHB input, by the budgets in the
       constraints

``pix_ready`` goes low at the third edge after ``rst_pix_n`` is first sampled low and stays low
until a configuration has reached the pixel side after the reset. The document
*Discovery-SCL specification*, section *Resets*, gives what each reset clears.

Scan
====

``shift`` runs every clock at 100 MHz with ``scan_en`` and ``test_mode`` high. Each chain
begins at ``scan_in[n]`` and ends at ``scan_out[n]``. The kit's scan flop has only an inverting
output, so each chain inverts its data once for every flop and inverter on its way.
``make scan-flush`` writes each chain's order to ``build/scan_flush/chain_order.txt`` and its
length, clock and inversion to ``build/scan_flush/chains.txt``, and flushes a pattern through
every chain of the final netlist.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Output
   * - 0 to 4
     - ``clk_pix``
     - 1,410 each
     - as shifted in
   * - 5
     - ``clk_mem``, west bus column
     - 544
     - as shifted in
   * - 6
     - ``clk_mem``, east bus column
     - 544
     - as shifted in
   * - 7
     - ``clk_ahb``
     - 119
     - inverted

No chain crosses a clock domain. In ``func`` the constraints hold ``scan_en`` and
``test_mode`` low, and in ``shift`` every port has 30% of the 10 ns period.

Technology set-up
=================

``flow/tech_setup.tcl`` runs against the installed kit at build time and writes
``build/tech``. It only restricts the kit: the cells that the flow may not use, the clock
buffers, the tie, tap and filler cells, the layer RC of the flow's estimates and the stage
margins. The kit's rule decks apply unchanged. You adopt the set-up by running the same script
against your own kit installation.

Layer RC
--------

M1 and the vias keep the platform's values. M2 to M9 take their resistance per micron from the
kit's extraction rules at the minimum width. M2 to M7 take their capacitance per micron from
``flow/layer_rc.tsv``, which holds OpenRCX's figures on this block's routed layout, coupling
included. ``make flow-correlation`` compares the flow's figures of each layer with OpenRCX on
the final layout. The release database gives the following at both corners, against the
specification's 5%:

.. list-table:: Layer RC of the flow against OpenRCX on the release database
   :header-rows: 1

   * - Layer
     - R, ohm/um (flow and OpenRCX)
     - C flow, fF/um
     - C OpenRCX, fF/um
     - Difference
   * - M2
     - 29.71
     - 0.1683
     - 0.1670
     - +0.7%
   * - M3
     - 31.29
     - 0.1609
     - 0.1608
     - +0.0%
   * - M4
     - 18.04
     - 0.1880
     - 0.1886
     - -0.3%
   * - M5
     - 18.99
     - 0.1658
     - 0.1695
     - -2.1%
   * - M6
     - 11.88
     - 0.1814
     - 0.1865
     - -2.7%
   * - M7
     - 12.51
     - 0.1735
     - 0.1782
     - -2.6%

OpenRCX's C includes coupling at full value, 43% of the total on M2 and 52 to 66% above.

Clock wires are estimated with M5's R and C. The estimate fits the clock trunks and the nets
that drive clock gates, which the global router keeps on M4 to M7. It misses the 917 leaf
nets that drive the registers, which route mostly on M2 and M3 through many vias (record
*Clock routing: layers, a wide rule, balance*). For these the estimate gives 36 to 39% too
little resistance (18.99 ohm/um against 29.71 and 31.29 in the table) and no vias, so before
routing the register clock arrivals come out about 90 ps early, as the specification's
section *SRAM clocks* notes. A block that adopts the set-up carries this offset in its
placement and clock tree slack. The stage margins below are measured against the
extraction, so they take it in.

Stage margins
-------------

A stage margin is taken off a stage's reported setup slack to predict the extracted slack of
the final layout. ``make stage-margins`` lists every setup endpoint of the placement, clock
tree and global route databases and compares them with the final layout at the 200 endpoints
of least extracted slack at each corner, all clocks together, as the specification's section
*Stage margins* defines. No stage's slack less its margin may then be more optimistic than
the extracted slack by over 20 ps. With ``STAGE_MARGINS_WRITE`` set, the same target writes
the margins that the tables need, rounded up to 5 ps, to ``flow/stage_margins.tsv``, from
which the set-up takes them.

The set-up holds the margins that the run of 2c198fb (*Run of the ECO routed from its guides
(2c198fb)*) needs under this reading. They were fixed before the release run and are confirmed
by it, since a margin derived from the run that checks it cannot fail. The first table gives
them, as the next blocks adopt them, in ps and as a share of the ``clk_pix`` period of 925.9 ps,
with what the release run alone would have needed:

.. list-table:: Stage margins to adopt
   :header-rows: 1

   * - Stage
     - Margin
     - Share of the period
     - Set by the run of 2c198fb
     - Needed on the release run, and the endpoint that sets it
   * - floorplan
     - 0
     - 0%
     - no table
     - no table
   * - place
     - 445
     - 48%
     - 444.9
     - 374.1, ``u_window.u_line_write_gate.u_icg/ENA`` (clock gate enable)
   * - cts
     - 310
     - 33%
     - 305.8
     - 214.4, ``u_window.skid_main[7]/D`` (pixel input)
   * - grt
     - 150
     - 16%
     - 147.9
     - 71.4, ``u_window.band[2].data_b[34]/D``
   * - route
     - 0
     - 0%
     - no table
     - no table

Each margin is made of three parts. Placement times ideal clocks, so the propagated tree's
skew and its OCV count against it in full, and the ``clk_pix`` spread of about 200 ps is most of
the placement and clock tree margins. The wire estimate before extraction is the second part,
small on this block since the flow's layer RC is within 3% of OpenRCX. Repair after the stage
is the third: the hold buffers that the clock tree and global route stages add to the pixel
inputs for the fast corner cost setup at the slow one. Every margin held lies above the aim of 10%
of the period (92.6 ps). Only the global route stage would come under it on the release run
alone (71.4 ps). The flow change that would shrink
the first part, a clock spread near 60 ps, is not in the flow (release notes).

The next table gives the margins of 2c198fb beside those written under the earlier reading,
which took the 200 worst endpoints of each clock and corner, with the endpoint that sets each
margin, all at the slow corner.

.. list-table:: Stage margins, ps
   :header-rows: 1

   * - Stage
     - Earlier reading
     - In the set-up, 200 worst of each corner
     - Endpoint that sets it (stage and extracted slack)
   * - floorplan
     - 0
     - 0
     - no table
   * - place
     - 870
     - 445 (444.9 needed)
     - ``u_window.skid_spare[5]/D`` (pixel input), 474.1 and 9.2
   * - cts
     - 310
     - 310 (305.8 needed)
     - ``u_window.skid_main[3]/D`` (pixel input), 330.7 and 4.9
   * - grt
     - 150
     - 150 (147.9 needed)
     - ``u_window.skid_main[6]/D`` (pixel input), 182.2 and 14.3
   * - route
     - 0
     - 0
     - no table, since the final layout is the routed one

At the slow corner the 200 worst endpoints are all on clk_pix (4.9 to 146.8 ps), and at the
fast corner 180 are bus stage registers on clk_mem and 20 are on clk_pix (246.3 to 320.1 ps).
The clk_ahb scan input ``u_regs.status_q[10]/SI``, which set the placement margin at 870 ps
under the earlier reading, has 1,393.6 ps of extracted slack and is not among them.

Every margin is set by the pixel inputs into the skid registers. The hold buffers that the
clock tree and global route stages add to these paths for the fast corner cost setup at the
slow corner, about 390 ps on the path that sets the placement margin. Placement also times the
clocks as ideal, and a clock gate's enable, which the tree reaches earlier than its registers,
loses that lead only later. Without the skid inputs the placement margin would be set by clock
gate enables at about 370 ps. When you adopt the margins, read a stage's slack less its margin
as a bound on the final slack, not as a target that repair must reach.
