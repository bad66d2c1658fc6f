============================
Discovery-SCL design review
============================

The plan of Discovery-SCL was reviewed before design work began, by reviewers who had
no part in it and were given only the requirements and the plan. They worked concrete
cases through it step by step (area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own hazards),
recomputed its budgets, and reported only faults that they could show with a failing
case. The first review found R1 to R10 and the minor findings M1 to M10. A second review
of the revised plan found S1 to S5. D1 is a deviation of the specification from the
requirements, given with its reason. The specification carries every fix. A test or run
marked passes has been run on the design as it stands, as recorded under *Testbench,
coverage and mutants*, *Placement at full size* and *Routing, GDS and the full sign-off*
in the run records. A test or run marked fails was run and missed, and the miss stands in
the sign-off's open items.

.. list-table::
   :header-rows: 1
   :widths: 6 33 8 28 25

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The stages advanced only on an accepted pixel or a flush column. Quad (r, 3839)
       needed 13 more advances after the five flush columns and left about 175 clocks
       late, and a frame's last rows waited through vertical blanking.
     - serious
     - Every stage after the window carries a valid bit and advances whenever the output
       skid buffer has room, so a line drains on its own.
     - ``+test=workload``, latency over every pixel, last columns and last rows included
       (passes)
   * - R2
     - Each diagonal step changes column parity, so D(r+1/2, 2.5) filtered Cr, Cb, Cr
       and Cb together, and V sites, whose horizontal taps are D sites, had no Cb.
     - serious
     - The window rebuilds both components at every original, pass one filters Cb and
       Cr at D sites, and the formatter picks the component by output column.
     - ``+test=images``, chroma case with edges in Cb alone, Cr alone and both (passes)
   * - R3
     - The vertical taps of H(r, c+1/2) needed D(r-3/2), already overwritten, and
       D(r+3/2), which depends on input row r+3 and comes 12,002 clocks after pixel
       (r, c), beyond the 8,020 allowed.
     - serious
     - H's vertical candidate is the mean of D(r-1/2) and D(r+1/2), and its vertical
       curvature comes from the originals in columns c and c+1.
     - ``+test=images``, edges case with horizontal and near-horizontal edges, and the
       latency of ``+test=workload`` (passes)
   * - R4
     - With the stage enable as each clock gate's only enable, a random start left gates
       shut through reset, and stale valid and sof tags left as extra quads.
     - serious
     - Every gate's enable includes its domain's synchronous reset.
     - ``+test=reset_pix`` with ``quad_ready`` low (passes), and sign-off gate-level
       simulation of every bench run from random starts and all ones (passes)
   * - R5
     - A write in the first cycle after HRESETn rose was sampled while a synchronised
       reset still held the registers. It completed with OKAY and was lost.
     - serious
     - ``ahb_hresetn`` reaches the registers with no synchroniser, and ``pix_ready`` is
       low at every edge at which the pixel reset is active.
     - ``+test=reset_ahb``, write and read-back in the first cycle after the reset, and
       ``+test=reset_pix``, pixel offered in the first cycle after it (passes)
   * - R6
     - A clk_mem reset alone zeroed every bus beat during it and for two cycles after,
       and the bus has no handshake to send them again.
     - serious
     - The bus stages have no reset, and the block has no clk_mem reset.
     - ``dma_out`` against ``dma_in`` two edges earlier in every cycle of every bench
       run, across the resets of ``+test=reset_pix``, ``+test=reset_ahb`` and
       ``+test=reset_min +seed=3`` (passes)
   * - R7
     - Column 3839 carries Cr, so repeating it for Cb taps beyond the right edge put Cr
       into the Cb of the last quads.
     - serious
     - Clamps apply after the chroma rebuild, so they repeat the nearest column of the
       same component.
     - ``+test=images``, chroma case with different Cb and Cr in the first and last
       columns (passes)
   * - R8
     - With a registered ``ahb_hrdata`` and no wait state, a read right after a write
       was sampled at the edge that committed the write and returned the old value.
     - serious
     - The read returns the written value by forwarding, with no wait state.
     - ``+test=ahb``, back-to-back write and read of one register at every size
       (passes)
   * - R9
     - A 7 um pin channel serving two SRAMs had 532 nets for 449 vertical tracks.
     - serious
     - The SRAMs of a pair share address and write-data nets and one capture register,
       used in different slot phases, so a 6.5 um channel carries about 270 nets on 417
       tracks.
     - Global route of the SRAM row, its channels and the bus (passes: no overflow,
       once the bus registers' output inverters are kept in their columns)
   * - R10
     - The 6 um west bus column needed 359 of its 504 um2 (71%), or 79% with one hold
       buffer a bit.
     - serious
     - The stages lose their clear gates (R6), each column is sized to at most 60%
       density (7.0 um west, 5.5 um east), and the columns run south along the edges
       if the row cannot hold them.
     - Bus column density from the floorplan check (passes)
   * - M1
     - Rows above the frame were clamped only until input row 2 started, so output row
       0 took row -1 from a line SRAM holding the previous frame.
     - minor
     - In output row 0 row -1 is taken from row 0, never from a line SRAM.
     - ``+test=images`` against the model (passes), and sign-off gate-level simulation,
       which starts the SRAMs with random contents (passes)
   * - M2
     - Eight spare bits cannot hold a three-way decision for six sites.
     - minor
     - No direction is stored. The spare bits are written zero and never read, because
       each decision is computed afresh where it is used.
     - ``+test=images`` against the model, which stores no direction (passes)
   * - M3
     - The intermediate-line accesses trail the line accesses by about two slots and can
       be in another band, so one band select could not serve both.
     - minor
     - Each access stream has its own band select, and each band its own pair
       registers.
     - ``+test=workload``, the only case wide enough (640 words) to use all three bands
       (passes)
   * - M4
     - ``scan_out`` had neither a budget nor a false path in ``func``, so it was an
       unconstrained endpoint.
     - minor
     - ``scan_out`` has 30% of its chain's clock period in ``func``.
     - Sign-off constraint checks, and ``signoff run --early`` in CI (passes)
   * - M5
     - The latency budget was derived at ``CURV_TERMS`` 6 only, before the value is
       chosen.
     - minor
     - The specification derives it at 6 and 8, 8,019 clocks at both.
     - ``+test=workload`` at the chosen value 8 (passes, 8,019 clocks). The bench does
       not override parameters, so the value 6 rests on the derivation.
   * - M6
     - No reset had a minimum length in edges of a running clock.
     - minor
     - ``rst_pix_n`` must be low across 4 rising edges of clk_pix, ``ahb_hresetn`` at 2
       of clk_ahb.
     - ``+test=reset_min +seed=3``, both resets at those lengths, alone and together,
       from a random start (passes)
   * - M7
     - Meeting the SRAMs' 50 ps hold at every input with a balanced tree would take about
       8,000 buffers.
     - minor
     - Each SRAM is clocked 40 to 60 ps ahead of the registers that drive it, and the
       channel capture registers join the size estimate.
     - Clock report at every corner (fails, 4 of 12 SRAMs within 40 to 60 ps) and
       sign-off hold at the fast corner (the misses in its report end on status
       registers, none on an SRAM input)
   * - M8
     - ``dma_in`` has a zero minimum delay from the mean clock arrival, so skew between
       the bus columns comes straight off hold.
     - minor
     - The two clk_mem columns are balanced within 10 ps from a root between them.
     - Clock report of clk_mem skew (passes, 5.0 ps) and sign-off hold on ``dma_in``
       (passes)
   * - M9
     - Sign-off adds 2.5 mW per SRAM to its Liberty power, which is 2.9 mW with an
       ungated clock.
     - minor
     - Each SRAM's clock is gated by its own access enable.
     - Sign-off power on the workload's activity (passes, 59.18 mW) and IR drop (fails,
       3.84% and 3.99%)
   * - M10
     - M8 runs parallel to the rails, so the mesh cannot reach the rails of a channel or
       bus column without vertical straps of its own.
     - minor
     - Every channel and bus column has its own M5 straps.
     - Sign-off grid check (passes) and IR drop check (fails, 3.84% and 3.99%)
   * - S1
     - Mid-line, with both access streams in band 1, an L2 access fell at clock T and an
       I access at T+1. A one-clock pause of ``pix_valid`` moved the L2 access to T+1
       while the stages after the window kept advancing, so both needed the pair's
       address net in one cycle and a source or diagonal word was corrupted. Two reads
       could meet in the capture register in the same way.
     - serious
     - A free-running six-phase slot gives each kind of access its own cycle, so pauses
       and stalls can delay an access but never bring two together.
     - ``+test=stalls +seed=1``, random input pauses and ``quad_ready`` backpressure with
       image checks (passes)
   * - S2
     - The plan sited Cr on odd columns. With Cb and Cr both 100 before column 20 and
       200 from there on, output column 41 came out as 178 instead of the source's 200,
       a fringe at every vertical colour edge, and a model written from the plan agreed.
     - serious
     - Cb and Cr are co-sited on even columns and both rebuilt at odd ones. The top row
       of a quad carries the chroma of O and the bottom row that of V.
     - ``+test=images``, chroma case, output column 41 must carry 200 (passes)
   * - S3
     - A pixel reset alone returned the pixel copy of a written setting to its default
       while the AHB register kept it, so video and readback disagreed. An AHB reset in
       mid-crossing cleared the source word while the pixel side captured it, leaving a
       mixture of old and reset bits.
     - serious
     - Data registers without reset, loaded only at the start of a transfer, receivers
       that leave reset with their acknowledge high, a settle time at each sender after
       its reset, and the whole configuration sent again after either reset.
       ``pix_ready`` stays low until the pixel side holds a configuration.
     - ``+test=reset_pix``, a setting written before the reset applies after it,
       ``+test=reset_ahb``, a reset in each cycle of a crossing, and
       ``+test=reset_min +seed=3`` (passes)
   * - S4
     - The two rows made at a frame's end had no pace. Started as soon as the window
       was free, they let output rows H-2 and H-1 leave 155 and 310 clocks early, while
       the downstream timing generator assumes a fixed latency and the goal checks only
       its maximum.
     - serious
     - Each made row starts one measured line period after the row before it.
     - ``+test=workload``, latency equal on every row, the made rows included (passes)
   * - S5
     - H(0, c+1/2) needed the diagonal row above the frame, while the intermediate line
       held the previous frame's last diagonal row, and two clamped readings of it gave
       different values.
     - serious
     - In output row 0 the axial pass uses D(1/2) in place of D(-1/2) and ignores the
       intermediate line.
     - ``+test=images``, toprow case against the model (passes)
   * - D1
     - The requirements put direction flags in the spare bits of the source line words.
       A line word holds six pixels of 20 bits in 120 of its 128 bits, so eight bits
       remain, and a three-way decision (A, B or blend) for each of six sites needs
       at least ten.
     - deviation
     - No direction is stored. The spare bits of the line and intermediate words are
       written zero and never read, and every decision is computed afresh from luma at
       the site that uses it, in the same pass as its chroma.
     - ``+test=images`` and ``+test=workload`` against the reference model, which
       stores no direction and takes every decision from luma (passes)
