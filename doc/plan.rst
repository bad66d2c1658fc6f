===========================
Discovery-SCL specification
===========================

Discovery-SCL doubles 4K video to 8K for the TV SoC. It takes 3840 x 2160 pixels of
10-bit 4:2:2 YCbCr, one pixel per clock of ``clk_pix`` (1.08 GHz), and for every input
pixel it gives one quad, the 2 x 2 block of output pixels that takes its place. At 4K120
a line lasts 4,000 clocks, of which 3,840 carry pixels. The block is one flat level,
``discovery_scl``, on ASAP7, with twelve ``fakeram_256x128`` SRAMs and about 43,500
placed instances. The display DMA's 544-bit frame-buffer read bus crosses it from west
to east through two register stages on ``clk_mem``, and its registers are reached over
AHB-Lite on ``clk_ahb``. The three clocks are asynchronous.

The interpolation is edge-directed and runs in two cascaded passes. The diagonal pass
fills the site between four originals along the diagonal whose curvature is smaller,
and blends both diagonals when the two are close. The axial pass then fills the two
remaining sites of the quad, horizontally or vertically, from the originals and the
diagonal sites. Chroma follows the luma decision of its own site.

The ports, the registers and the stream protocols are specified in the document
*Discovery-SCL interface*. This document fixes the function, the pipeline, the
memories, the crossings and resets, and the floorplan, clock and power plans.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 16 10 56

   * - Unit
     - Module (instance)
     - Clock
     - Contents
   * - Input window
     - ``scl_window`` (``u_window``)
     - clk_pix
     - Input skid buffer, frame and line control, the twelve SRAMs and their slot
       schedule, chroma rebuild, the four-row column window
   * - Diagonal pass
     - ``scl_diag`` (``u_diag``)
     - clk_pix
     - Curvature sums along both diagonals, cubics on Y, Cb and Cr, decision, the
       words of the intermediate line
   * - Axial pass
     - ``scl_axial`` (``u_axial``)
     - clk_pix
     - H and V sites from the originals, the current diagonal row and the previous one
   * - Quad formatter
     - ``scl_quad`` (``u_quad``)
     - clk_pix
     - Quad packing, output skid buffer, the ``advance`` register
   * - Registers
     - ``scl_regs`` (``u_regs``)
     - clk_ahb
     - AHB-Lite slave, register file, both ends of the configuration and status
       crossings (the pixel ends in ``scl_config_rx`` and ``scl_status_tx``)
   * - Bus stages
     - ``scl_dma_stage`` (``u_dma_west``, ``u_dma_east``)
     - clk_mem
     - One 544-bit register stage each, with no reset
   * - Pixel reset
     - ``scl_reset_sync`` (``u_pix_reset``)
     - clk_pix
     - Two-flop synchroniser of ``rst_pix_n``

The wrappers are ``scl_sram`` (an SRAM with its clock gated by its access enable),
``scl_clock_gate`` (mapped to ``ICGx*_ASAP7_75t_L``), ``scl_sync`` (two flops) and
``scl_reset_sync``.

Interpolation
=============

Sites of a quad
---------------

Coordinates count input pixels, so the quad of the original O(r, c) holds the sites
O(r, c), H(r, c+1/2), V(r+1/2, c) and D(r+1/2, c+1/2). D(r+1/2, c+1/2) lies between
O(r, c), O(r, c+1), O(r+1, c) and O(r+1, c+1). Within an output row, a D site is also
named by its index k, which stands for D(r+1/2, k+1/2).

.. list-table::
   :header-rows: 1
   :widths: 22 22 20 36

   * - Site
     - Output pixel (row, column)
     - Filled by
     - Components
   * - O(r, c)
     - (2r, 2c)
     - the original
     - Y, Cb and Cr after the chroma rebuild
   * - H(r, c+1/2)
     - (2r, 2c+1)
     - pass two
     - Y
   * - V(r+1/2, c)
     - (2r+1, 2c)
     - pass two
     - Y, Cb and Cr
   * - D(r+1/2, c+1/2)
     - (2r+1, 2c+1)
     - pass one
     - Y, Cb and Cr

Filters and the decision
------------------------

All arithmetic is on integers::

   cubic(a, b, c, d) = clamp((9 (b + c) - (a + d) + 8) >>> 4, 0, 1023)
   blend(p, q)       = (p + q + 1) >> 1
   t(a, b, c)        = |a - 2b + c|

The shift ``>>>`` is arithmetic, and ``blend`` is applied to the two clamped
candidates. A term fits 11 bits, a sum of eight terms 14 bits, and K times a sum 17
bits.

Every filled site chooses between two candidates, A and B. Each direction has an
ordered list of curvature terms, and its sum S is the sum of the first ``CURV_TERMS``
entries of that list. ``CURV_TERMS`` is a parameter of ``discovery_scl`` from 4 to 8.
With the ratio K from the BLEND register (0 to 8) the site takes

- candidate A if 8 SA < K SB,
- candidate B if 8 SB < K SA,
- blend(A, B) otherwise.

K = 8 takes the smaller sum and blends only on a tie, and K = 0 always blends. Every
term is computed on luma. In the formulas below O(i, j) is the luma of the clamped
original. A site filters Cb and Cr with the same taps and the same choice (A, B or the
blend) as its luma.

Pass one: D(r+1/2, c+1/2)
-------------------------

Direction A runs at 45 degrees, rising to the right, and direction B at 135 degrees.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * -
     - A, 45 degrees
     - B, 135 degrees
   * - Cubic taps (a, b, c, d)
     - O(r+2, c-1), O(r+1, c), O(r, c+1), O(r-1, c+2)
     - O(r-1, c-1), O(r, c), O(r+1, c+1), O(r+2, c+2)
   * - Term at centre (i, j)
     - t(O(i+1, j-1), O(i, j), O(i-1, j+1))
     - t(O(i-1, j-1), O(i, j), O(i+1, j+1))

.. list-table:: Term centres of pass one, in order
   :header-rows: 1
   :widths: 10 45 45

   * - Entry
     - A
     - B
   * - 1
     - (r, c)
     - (r, c)
   * - 2
     - (r, c+1)
     - (r, c+1)
   * - 3
     - (r+1, c)
     - (r+1, c)
   * - 4
     - (r+1, c+1)
     - (r+1, c+1)
   * - 5
     - (r+1, c-1)
     - (r, c-1)
   * - 6
     - (r, c+2)
     - (r+1, c+2)
   * - 7
     - (r, c-1)
     - (r, c+2)
   * - 8
     - (r+1, c+2)
     - (r+1, c-1)

Pass two: V(r+1/2, c)
---------------------

Direction A is horizontal, across the current diagonal row, and direction B is
vertical, down the originals. D(x) is short for D(r+1/2, x). Candidate A is
cubic(D(c-3/2), D(c-1/2), D(c+1/2), D(c+3/2)) and candidate B is
cubic(O(r-1, c), O(r, c), O(r+1, c), O(r+2, c)), each on Y, Cb and Cr.

A D-row term at x is t(D(x-1), D(x), D(x+1)), and an original-row term at row i is
t(O(i, c-1), O(i, c), O(i, c+1)). Every B term is vertical,
t(O(i-1, j), O(i, j), O(i+1, j)).

.. list-table:: Terms of V, in order
   :header-rows: 1
   :widths: 10 55 35

   * - Entry
     - A
     - B centre
   * - 1
     - D-row term at c-1/2
     - (r, c)
   * - 2
     - D-row term at c+1/2
     - (r+1, c)
   * - 3
     - original-row term at row r
     - (r, c-1)
   * - 4
     - original-row term at row r+1
     - (r, c+1)
   * - 5
     - D-row term at c-3/2
     - (r+1, c-1)
   * - 6
     - D-row term at c+3/2
     - (r+1, c+1)
   * - 7
     - original-row term at row r-1
     - (r, c-2)
   * - 8
     - original-row term at row r+2
     - (r+1, c+2)

Pass two: H(r, c+1/2)
---------------------

H is computed on luma only. Candidate A is cubic(O(r, c-1), O(r, c), O(r, c+1),
O(r, c+2)). Candidate B is (D(r-1/2, c+1/2) + D(r+1/2, c+1/2) + 1) >> 1, the mean of
the diagonal sites above and below. Only the previous and the current diagonal rows
exist when H is computed, so its vertical curvature is taken from the originals in
columns c and c+1. Every A term is horizontal, t(O(i, j-1), O(i, j), O(i, j+1)), and
every B term vertical.

.. list-table:: Term centres of H, in order
   :header-rows: 1
   :widths: 10 45 45

   * - Entry
     - A
     - B
   * - 1
     - (r, c)
     - (r, c)
   * - 2
     - (r, c+1)
     - (r, c+1)
   * - 3
     - (r+1, c)
     - (r+1, c)
   * - 4
     - (r+1, c+1)
     - (r+1, c+1)
   * - 5
     - (r-1, c)
     - (r, c-1)
   * - 6
     - (r-1, c+1)
     - (r, c+2)
   * - 7
     - (r, c-1)
     - (r+1, c-1)
   * - 8
     - (r, c+2)
     - (r+1, c+2)

Chroma siting and rebuild
-------------------------

The input carries one chroma sample with each pixel. For every even column x, pixel x
carries Cb(x) and pixel x+1 carries Cr(x), so both samples of a pair are sited on the
even column (co-sited), as in standard 4:2:2 video. The window rebuilds both
components at the odd columns from the even columns beside them::

   Cb(x)   = (Cb(x-1) + Cb(x+1) + 1) >> 1     for odd x < W-1
   Cb(W-1) = Cb(W-2)

Cr is rebuilt in the same way. After the rebuild every original has Y, Cb and Cr, and
no filter ever mixes the two components.

The output is 4:2:2 at twice the width, co-sited in the same way. Output column 2c
carries Cb and output column 2c+1 carries Cr, both of the site in column 2c. So the
top row of a quad carries the chroma of O, and the bottom row the chroma of V.

.. list-table:: Quad fields (Y in bits 9:0 and C in bits 19:10 of each pixel)
   :header-rows: 1
   :widths: 24 30 16 30

   * - Field
     - Output pixel
     - Y
     - C
   * - ``quad_top[19:0]``
     - O(r, c)
     - O
     - Cb of O
   * - ``quad_top[39:20]``
     - H(r, c+1/2)
     - H
     - Cr of O
   * - ``quad_bot[19:0]``
     - V(r+1/2, c)
     - V
     - Cb of V
   * - ``quad_bot[39:20]``
     - D(r+1/2, c+1/2)
     - D
     - Cr of V

H therefore needs luma only, and the chroma of D sites serves only as the taps of V's
horizontal candidate. For example, in rows whose Cb and Cr are both 100 in columns 0 to
19 and 200 from column 20 on, output column 41 carries the Cr of O(r, 20), which is 200.

Edges
-----

Originals outside the frame are clamped after the chroma rebuild. Columns x < 0 read
column 0 and columns x > W-1 read column W-1, for Y, Cb and Cr alike. Because every
column holds both components after the rebuild, a clamp always repeats the nearest
column of the same component. Rows y < 0 read row 0 and rows y > H-1 read row H-1.

Rows above the frame are never read from a line SRAM, which holds an earlier frame, or
random data after power-up. In output row 0 the window takes row -1 from row 0.

D sites beyond the left and right edges are computed by the normal formula from the
clamped originals. A D site is never repeated. For each output row pass one makes D
indices -3 to W+1, and stores indices 0 to W-1 for the next row.

The diagonal row above the frame does not exist. In output row 0 the axial pass uses
D(1/2, k+1/2) in place of D(-1/2, k+1/2), so candidate B of H(0, c+1/2) is
D(1/2, c+1/2) itself, and the pass ignores the intermediate-line data of that row.

Frames and lines
================

The window waits for a frame after the pixel reset and from the end of each frame's
last made row. A pixel with ``pix_sof`` that enters the window while it waits starts
row 0 at column 0, and the window then takes the configuration that the pixel side
holds: the line width W = 6 x WIDTH, the frame height H = HEIGHT and the ratio K =
BLEND, each clamped as the interface document gives. These values hold for the whole
frame. With vertical blanking under two line periods, the next frame's ``pix_sof``
pixel can be accepted while the window still makes rows H and H+1. It then waits in
the input skid buffer and enters the window after made row H+1. Short and long lines
and a missing or early ``pix_sof`` are handled as the interface document specifies.

Output row r is produced while input row r+2 streams, so input rows 0 and 1 produce no
quads. After input row H-1 the window makes rows H and H+1 itself, as copies of row
H-1, to produce output rows H-2 and H-1. The window measures the line period P as the
number of clocks between the first steps of rows H-2 and H-1, the steps that take their
pixel 0 into the window. P is counted up to 16,384 clocks. Each made row starts P
clocks after the first step of the row before it, or later when that row's tail or an
output stall holds it. For line periods up to 16,384 clocks, this pacing keeps the
latency of the last two output rows equal to that of the others. After made row H+1
the window waits for the next frame.

Pipeline
========

Column steps
------------

For each output row the window makes one column step for every column s = 0 to W+4, at
most one a clock. Step s carries rows r-1, r, r+1 and r+2 of original column s, with
Y, Cb and Cr rebuilt and clamped. The rebuild of an odd column needs the Cr carried by
the pixel two columns on, so step s is made only after pixel s+2 of the incoming row
has entered the window. A row thus takes W + 7 steps from its first pixel: W steps that
take a pixel, then seven tail steps that take none (columns W-2 to W+4). Pass one makes
D index s-3 at step s, and step s = c+5 yields the quad of column c.

Stages and flow control
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Stage
     - Registers
     - Advances on
   * - Input skid buffer
     - 2 entries
     - an accepted pixel, loaded at the accepting edge
   * - Window entry
     - 1
     - a window step
   * - Window output (the column step)
     - 1
     - a window step
   * - Pass one
     - 4
     - ``advance``
   * - Pass two
     - 4
     - ``advance``
   * - Formatter output (main entry of the output skid buffer)
     - 1
     - ``advance``

The output skid buffer in ``scl_quad`` holds two quads. Its room register is
``advance``, the one enable of every stage after the window, so ``quad_ready`` never
reaches the datapath combinationally and no port signal fans out into it. Every stage
after the window carries a valid bit and advances whenever ``advance`` is high, so a
line drains without waiting for the next one. The history registers (pass one's
original columns, pass two's diagonal row and original columns) shift only on a valid
step, that is on valid and ``advance``. The window steps when ``advance`` is high, a
step is due (a pixel in the skid buffer, a tail, padding or made-row step) and the SRAM
words that it needs are in their buffers. ``pix_ready`` comes from a register and
follows the room in the input skid buffer.

The four stages of each pass are, in order: the second-derivative terms and the
cubics' partial sums, the curvature sums and the cubics, the two ratio compares and the
clamps, and the choice or blend. A sum of six or of eight terms takes three adder
levels, so the stage counts hold at every value of ``CURV_TERMS``. Each unit must keep
exactly its stage count, because the latency depends on it. The critical loops are the
window shift, pass two's current diagonal row and its curvature sums, which extra
stages cannot absorb.

Latency
-------

The latency of an input pixel is counted from the edge at which it is accepted to the
edge at which its quad is taken, with ``quad_ready`` high. Quad (r, c) needs step
c+5 of output row r. V(r+1/2, c) reaches furthest right, since its sixth A term needs
D(r+1/2, c+5/2), which is D index c+2, whose support ends at original column c+5. Step
c+5 in turn waits for pixel c+7 of input row r+2 because of the chroma rebuild. From the
edge at which pixel (r+2, c+7) is accepted, the quad is taken 12 edges later.

.. list-table:: Latency of pixel (r, c) at the nominal 4,000-clock line
   :header-rows: 1
   :widths: 64 18 18

   * - Step
     - CURV_TERMS 6
     - CURV_TERMS 8
   * - Two lines, pixel (r, c) to pixel (r+2, c)
     - 8,000
     - 8,000
   * - Right-hand support, up to D index c+2 (original column c+5)
     - 5
     - 5
   * - Chroma rebuild look-ahead, pixel c+7 for column c+5
     - 2
     - 2
   * - Input skid register, loaded at the accepting edge
     - 0
     - 0
   * - Window entry register
     - 1
     - 1
   * - Window output register
     - 1
     - 1
   * - Pass one
     - 4
     - 4
   * - Pass two
     - 4
     - 4
   * - Formatter output register
     - 1
     - 1
   * - Quad taken at the next edge
     - 1
     - 1
   * - Total
     - 8,019
     - 8,019
   * - Requirement, two lines plus 20 clocks
     - 8,020
     - 8,020

The entries added at ``CURV_TERMS`` 8 reach no further right than the sixth. The
seventh and eighth A terms of V are original-row terms (columns c-1 to c+1), its B
terms reach column c+2, H reaches column c+3, and pass one keeps its support of columns
k-2 to k+3. At 4 and 5 the support is narrower, but the step schedule is fixed, so the
latency is the same for every value.

For a line period of P clocks, up to 16,384, the latency is 2P + 19 for every pixel,
the last columns of a line and the last two rows of a frame included. Above 16,384 the
made rows start 16,384 clocks apart, so the last two output rows leave earlier. The
tail steps of a line follow its last pixel at one a clock, and the made rows are paced
as above. This holds while the horizontal blanking is at least 7 clocks and
``quad_ready`` stays high.

Blanking
--------

The window makes W + 7 steps for a row at one step a clock, so a line period shorter
than W + 7 clocks cannot be sustained. The input skid buffer cannot make up the
difference, because within a line the pixels arrive as fast as the window takes them,
so a backlog never drains and grows by one line's shortfall each line. With at least 7
clocks of horizontal blanking, the next row's first pixel is taken into the window at
the edge after the last tail step, and the skid buffer never holds more than the pixel
that it has just accepted. With ``quad_ready`` high, ``pix_ready`` is guaranteed to stay
high through every line when you give 8 or more clocks of horizontal blanking, one clock
more than the window needs. The 160 clocks of the nominal line leave ample room.

The two made rows take two line periods after row H-1, or 2 x 16,384 clocks when the
line period is longer, plus the W + 7 steps of the last one. The first pixel of the
next frame is taken without ``pix_ready`` falling when the vertical blanking is at least
two line periods, which the 90 blank lines of 4K120 exceed by far.

Line memories
=============

Words and sets
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Word
     - Contents
     - Bits written zero
   * - Line word
     - pixel k (k = 0 to 5, leftmost 0) as received, in bits 20k+19 to 20k
     - 127 to 120
   * - Intermediate word
     - luma of D index 6w+k (k = 0 to 5) in bits 10k+9 to 10k
     - 127 to 60

The spare bits of both words are written zero and never read. No direction is stored,
because every decision is computed afresh from luma at the site that uses it. Chroma at
each site follows that site's own decision in the same pass, and the intermediate line
serves only H's vertical candidate, which needs luma alone. Eight spare bits could not
hold a three-way decision for six sites in any case.

There are three line sets, L0, L1 and L2, and one intermediate set, I. Input row n is
stored in set L(n mod 3), the set that holds row n-3, after that row's word has been
read. Each set is split in three address bands, and word w (0 to W/6-1) lives in band
w/256 at address w mod 256. At W = 3840 a row has 640 words, so band 2 holds 128 of
them. The twelve instances are ``u_line0_band0`` to ``u_line2_band2`` and
``u_inter_band0`` to ``u_inter_band2``.

The window reads and writes the line sets for every input row, rows 0 and 1 included,
and discards what it reads for rows above the frame. Made rows write nothing. Pass one
writes the intermediate line for every output row, and pass two reads it for every
output row (ignoring the data in row 0). In output row r the intermediate line holds
D(r-1/2) until pass one overwrites each word with D(r+1/2).

Slot schedule
-------------

Each band has two pairs, A = {L0, L1} and B = {L2, I}. The two SRAMs of a pair share
their address and write-data nets and one 128-bit read capture register in their
channel. Each pair in each band has its own address register, write-data register and
capture register, loaded only when that band is addressed, so synthesis cannot merge
the three bands' copies. Each access stream (three line reads, the line write, the
intermediate read and the intermediate write) has its own word counter and band select,
because the intermediate accesses trail the line accesses by about two slots and can be
in another band.

A free-running slot phase counts 0 to 5 on every clk_pix cycle. It is cleared by the
pixel reset and nothing else stops or shifts it. Each kind of access has its own phase,
so a pause of the input, a stall of the output, a tail or a made row can delay an
access but never move two accesses of a pair into the same cycle.

.. list-table:: Accesses of each pair, by slot phase
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Pair
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - A = {L0, L1}
     - read L0
     - capture L0
     - read L1
     - capture L1
     - write L0 or L1
     - free
   * - B = {L2, I}
     - read L2
     - capture L2
     - read I
     - capture I
     - write L2
     - write I

An access of phase p is driven from the pair's registers, loaded at the edge that
starts phase p, and the SRAM performs it at the edge that ends phase p. Read data
appears on ``rd_out`` after the read edge and is captured in the cycle after the read,
at the edge that ends the capture phase, then moved into its stream's buffer at the
next edge. The SRAM's clock is gated by its own
access enable, so an SRAM is clocked only in its access cycles. No SRAM takes more than
two accesses in a slot, and a stream that has nothing to do leaves its phase free.

Reads and writes in one slot
----------------------------

The read phases (0 and 2) come before the write phases (4 and 5). When a read and a
write of one SRAM and one address fall in the same slot, the read returns the word as
it was before the write.

The read streams are prefetches. Each line read stream and the intermediate read stream
keep the word in use and the next two words in their buffers. At full rate the window
uses a word every six clocks, and a read takes up to nine clocks from a free buffer
entry to the buffer (up to six waiting for its phase, then the read, capture and
transfer edges), so with one word ahead the window could stall at every word.

A write waits in a one-word buffer, for its phase and until the read of the same
address for the same row has been captured. Because the reads run two words ahead, a
write waits for nothing but its phase in normal operation. The window stalls when a
word that it needs is not yet in its buffer. Pass two cannot stall on its own, so the
intermediate read stream must never fall behind, and an immediate assertion in the RTL
checks this in simulation.

Clock-domain crossings
======================

.. list-table::
   :header-rows: 1
   :widths: 20 20 36 24

   * - Crossing
     - Direction
     - Contents
     - Scheme
   * - Configuration
     - clk_ahb to clk_pix
     - WIDTH, HEIGHT and BLEND as used (clamped), and a clear request
     - four-phase handshake
   * - Configuration held
     - clk_pix to clk_ahb
     - the pixel side's ``cfg_valid``, a level
     - two-flop synchroniser
   * - Status
     - clk_pix to clk_ahb
     - the frame count and four error flags
     - four-phase handshake, resent whenever idle
   * - Pixel reset
     - ``rst_pix_n`` to clk_pix
     - reset
     - two-flop synchroniser

Both handshakes run through ``scl_sync`` two-flop synchronisers. The sender loads its
data register only when it starts a transfer, with its request low and its synchronised
acknowledge low, so the word is stable from the request until the acknowledge has
returned to zero. Data registers have no reset, so a reset never changes a word that the
other side may be capturing. The receiver captures once per request.

The AHB end starts a configuration transfer when a register has been written since the
last start, after its own reset, and whenever the pixel side holds no configuration.
After a pixel reset the pixel side holds none until the next transfer arrives, so the
whole configuration is sent again. A clear request travels with the next transfer after
a CLEAR write, and the pixel side clears its error flags when it captures a word that
carries one. The status sender starts a new transfer whenever its handshake is idle.

A reset in mid-transfer is handled at both ends. A receiving end comes out of its reset
with its acknowledge high, so a request that was already high when its reset began is
released without a capture, and the sender starts afresh. A sending end waits after its
own reset before it can load a new word (3 clk_ahb cycles at the configuration sender,
15 clk_pix cycles at the status sender), so that a request cut by the reset, which the
other end may still capture, has been acknowledged and released first. The receiving
side thus holds either a whole earlier word or a whole new one, never a mixture.

Resets
======

``rst_pix_n`` is asynchronous and active low. It reaches the clk_pix logic through the
two-flop synchroniser ``u_pix_reset``, whose output is the synchronous reset of every
clk_pix register that needs one. ``ahb_hresetn`` is synchronous to clk_ahb, as AHB-Lite
requires, and goes to the registers with no synchroniser, so the first transfer after
it rises is taken. clk_mem has no reset, and the bus stages have none. ``test_mode``
holds both internal resets inactive. Every clock gate's enable includes its domain's
reset, so the synchronous reset reaches the registers behind the gates.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - What it clears
     - What carries on
   * - ``rst_pix_n``
     - The pipeline and its valid bits, both skid buffers, the window's frame state
       (it then waits for ``pix_sof``), the slot phase and stream buffers, the frame
       count, the error flags, and the pixel copy of the configuration. Quads in flight
       are dropped.
     - The AHB registers keep their values and are sent again, so video runs with the
       values that you read back. SRAM contents are kept but are never used before they
       are rewritten. The bus stages carry on.
   * - ``ahb_hresetn``
     - The registers return to their reset values, ``ahb_hrdata`` to 0, and the
       handshake ends in clk_ahb to idle. The reset values are then sent.
     - The pixel side runs on, with its frame count and error flags. It takes the
       reset values at the next frame start. The bus stages carry on.

``pix_ready`` is low at every edge at which the synchronised pixel reset is active, so
no pixel is taken at an edge at which the logic behind it is cleared or held. Because
``pix_ready`` is a register, it is cleared from the output of the two-flop reset
synchroniser. A third register drives the reset of the rest of the clk_pix logic, so
``pix_ready`` falls one edge ahead of it. Counting the first edge that samples
``rst_pix_n`` low as edge 1, ``pix_ready`` is low after edge 3 and the logic is cleared
from edge 4. After the reset it stays low until a
configuration has arrived. ``quad_valid`` is cleared with the rest of the logic, so it
is low after edge 4 and stays low while the reset is active.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 16 34 50

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_pix_n``
     - low across 4 rising edges of a running clk_pix
     - The synchroniser may miss the first edge, so the synchronised reset is active at
       three edges or more. The first clears every register, those behind clock gates
       too. The other two are margin for the release, which is also asynchronous.
   * - ``ahb_hresetn``
     - low at 2 rising edges of a running clk_ahb
     - The first edge clears every register, those behind clock gates too, and drops
       the configuration request. Two edges (5.0 ns) also outlast the four clk_pix
       periods (3.7 ns) in which the pixel side can still capture a request cut by the
       reset, before the sender's settle time even starts.

Clock gating
============

Stage enables drive clock gates, one per register group, through ``scl_clock_gate``,
whose body synthesis maps to ``ICGx*_ASAP7_75t_L``. The test enable of these gates is
``scan_en``, so every gate is open during shift. Every enable also includes its domain's
synchronous reset. Each SRAM's clock is gated by its own access enable inside
``scl_sram``, with the test enable tied low. Ungated, an SRAM would take 2.9 mW from
its Liberty (2.69 pJ a clock at 1.08 GHz). Gated, it is clocked only in its access
cycles.

Scan
====

Scan is full and mux-D, with ``SDFHx1_ASAP7_75t_L``, which has QN only and no
asynchronous reset, so every register has a synchronous reset or none. The flow
stitches eight chains by location and ties them to ``scan_in[7:0]`` and
``scan_out[7:0]``, which the RTL declares with the outputs tied low. Once the clock tree
is built, the chains are stitched again, leaf net by leaf net, so that neighbours in a
chain share a leaf buffer and the shift paths need hold buffers only where a chain moves
to the next leaf. No chain crosses a
clock domain or ends on a synchroniser's first stage.

.. list-table::
   :header-rows: 1
   :widths: 14 14 50 22

   * - Chain
     - Clock
     - Registers
     - Length
   * - 0 to 4
     - clk_pix
     - window, both passes, formatter, the crossings' pixel ends, balanced
     - 1,410 each
   * - 5
     - clk_mem
     - west bus column (stage 1)
     - 544
   * - 6
     - clk_mem
     - east bus column (stage 2)
     - 544
   * - 7
     - clk_ahb
     - AHB registers and the crossings' AHB ends
     - 119

At the 100 MHz shift clock the longest chain loads in 14.1 us. In the
``shift`` mode ``scan_en`` and ``test_mode`` are 1 and every clock runs at 10 ns. Note
that chains 5 and 6 run through the bus stages, so ``dma_out`` carries scan data during
shift.

Size
====

The requirements estimate about 50,000 placed instances. The RTL is frozen at
``CURV_TERMS`` 8, the largest value, so the planned size is derived from its synthesis
and from the growth that the flow at 2c198fb measured on its stage databases, up to the
final layout. Placed instances are the standard cells and SRAMs of the final layout,
without fill, decap and tap cells.

.. list-table:: Planned size at CURV_TERMS 8
   :header-rows: 1
   :widths: 16 14 12 58

   * - Stage
     - Instances
     - Change
     - Cells added or removed
   * - Synthesis
     - 32,725
     -
     - 8,257 registers, 76 clock gates, 1,497 buffers, 2 tie cells, 22,881 other cells
       and 12 SRAMs
   * - Floorplan
     - 32,851
     - +126
     - tie cells, one for each load
   * - Placement
     - 35,578
     - +2,727
     - 1,259 port buffers, 2,942 repair buffers and 31 scan port and other buffers added,
       the 1,497 synthesis buffers and 8 tie cells removed
   * - Clock tree
     - 39,556
     - +3,978
     - 2,910 hold buffers and 1,089 clock tree buffers added, 21 repair buffers removed
   * - Global route
     - 42,778
     - +3,222
     - 1,418 hold buffers, 1,694 repair buffers and 110 slew buffers
   * - ECO rounds
     - 43,486
     - +708
     - 439 hold buffers, 67 clock tree buffers, 33 repair buffers and 169 long-wire
       splits and slew buffers

The flow adds 10,761 instances to the synthesis, 32.9%. By kind these are 4,767 hold
buffers, 4,648 repair buffers, 1,156 clock tree buffers, 1,259 port buffers, 118 tie cells
and 310 other buffers, less the 1,497 synthesis buffers. The hold buffers are the largest
part, and a flow change that needs fewer of them changes the plan by the same count.

The planned size is 43,500 placed instances, the table's total rounded to hundreds. The
project's check of the final layout
compares the count with this plan within 10% (39,150 to 47,850). It does not use the
requirements' estimate, which even the largest value of ``CURV_TERMS`` falls short of by
13%.

Before the first synthesis the size was estimated per unit at ``CURV_TERMS`` 6, and the
outline estimate below still quotes it:

.. list-table:: Size estimated at CURV_TERMS 6 before synthesis
   :header-rows: 1
   :widths: 60 20 20

   * - Unit
     - Registers
     - Other cells
   * - Bus stages
     - 1,088
     - 1,700
   * - Input window, line-buffer control, chroma rebuild, channel capture registers
     - 2,400
     - 5,000
   * - Diagonal pass
     - 1,300
     - 10,000
   * - Axial pass
     - 2,000
     - 13,000
   * - Formatter, AHB registers, crossings
     - 700
     - 1,800
   * - Synthesised total
     - 7,488
     - 31,500
   * - Clock trees, hold and repair buffers
     -
     - 9,000

That estimate gave about 48,000 placed instances. The synthesis at six terms gave 31,825
cells, and ``CURV_TERMS`` was set to 8 as the value nearest the requirements' estimate.

Floorplan
=========

Figures marked as estimates in this and the next sections come from the size estimated
before synthesis, or rest on the SRAM's typical-only Liberty. The first synthesis and the
runs replace them.

Outline
-------

The outline is a 1.6:1 rectangle, long side east-west, at 52% starting utilisation. It
is computed from the first synthesis and fixed at RTL freeze::

   A_core = (A_cells + A_taps + 12 x 1,404.5 um2) / 0.52
   die    = core + 1.08 um on every side,  die width = 1.6 x die height

``A_cells`` counts every register as the scan flop that replaces it (0.3645 um2).
``A_taps`` counts a tap every 25 um of each row and two end caps (0.029 um2 each).

With the size estimated at six terms, ``A_cells`` is 7,488 x 0.3645 um2 for registers plus about
31,500 x 0.08 um2 for the other cells, about 5,250 um2. With about 220 um2 of taps and
16,854 um2 of SRAM, the core is about 262.7 x 163.4 um (605 rows) and the die about
264.8 x 165.5 um (estimate).

The RTL is frozen at commit 549e25b (``CURV_TERMS`` 8), whose first synthesis gave
4,812.7 um2 of standard cells. The outline computed from it is now fixed:

.. list-table::
   :header-rows: 1

   * - Box
     - Width
     - Height
     - Area
   * - Die
     - 265.680 um
     - 166.050 um
     - 44,116.2 um2
   * - Core
     - 263.520 um
     - 163.890 um
     - 43,188.3 um2

Later RTL changes need a reason from a report, a review or a failing test, and keep this
outline.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Region
     - Place
     - Reason
   * - SRAM row
     - Along the north edge, 84 um tall. Six facing pairs, numbered 0 to 5 from west to
       east: band 0 A, band 0 B, band 1 A, band 1 B, band 2 A, band 2 B. In each pair
       the first SRAM named is on the west in FN and the second on the east in N, with
       a pin channel between them, and the backs of neighbouring pairs abut.
     - All pins of a ``fakeram_256x128`` are on one edge, on M4. Two SRAMs then share
       one channel, and ``rd_out`` (the lower half of the edge) faces the datapath.
       Macros stay in N or FN, because their M4 pins cannot be reached on a rotated
       edge.
   * - Pin channels
     - 6.5 um wide, plus an equal share of the width left over
     - They hold only SRAM-side cells: the read capture registers, the SRAM clock
       gates, drivers and hold buffers.
   * - Bus columns
     - At the west and east ends of the SRAM row, about 7.0 um west and 5.5 um east.
       Stage 1 west, stage 2 east, registers in bit order.
     - The bus pins sit on the west and east edges within the SRAM row, on M4. The
       stage-to-stage nets cross on M6 over the SRAMs, which block only M1 to M4.
   * - Datapath strip
     - South of the SRAM row, below the SRAMs' placement halo of 1 um, about 77 um tall
       (estimate). The window under band 1, pass one below it, pass two below that, the
       formatter at the south edge.
     - Data flows north to south, as the ports do.
   * - AHB registers
     - North-west corner of the strip
     - Their pins are on the north edge above pair 1.

Row width
---------

.. list-table::
   :header-rows: 1
   :widths: 50 15 15 20

   * - Item
     - Count
     - Width (um)
     - Total (um)
   * - SRAM, 16.72 x 84.0 um
     - 12
     - 16.72
     - 200.64
   * - Pin channel
     - 6
     - 6.5
     - 39.0
   * - West bus column
     - 1
     - 7.0
     - 7.0
   * - East bus column
     - 1
     - 5.5
     - 5.5
   * - SRAM row
     -
     -
     - 252.14
   * - Core width (estimate)
     -
     -
     - 262.7
   * - Left over, shared by the channels (estimate)
     -
     -
     - 10.5

If the real core is narrower than the row, the bus columns run south along the edges
into the strip, and the bits placed there cross the strip on M6. A global route of the
SRAM row, its channels and the bus is judged on its congestion map before the outline
is frozen.

Pin channels
------------

The two SRAMs of a pair share their address (8) and write-data (128) nets, and the
capture register's 128 outputs leave the channel southward. With the four enables and
the gated clocks, about 270 nets run along the channel at its south end. Above the
``rd_out`` pins only about 140 remain. The ``rd_out`` nets themselves are short M4
stubs from the pins to the capture register. The channel's vertical tracks are on M3
(36 nm pitch), M5 (48 nm) and M7 (64 nm), about 64.2 tracks per um, so the width is::

   w = 270 nets / (0.65 x 64.2 tracks/um) = 6.5 um

at 65% track use, 417 tracks in all. Before the nets were shared, a 7 um channel had to
carry 532 nets on 449 tracks.

Bus columns
-----------

Each column is sized to at most 60% placement density over the 84 um height of the
SRAM row. Cell areas are those of the kit's LVT Liberty.

.. list-table:: Bus column sizing (estimate)
   :header-rows: 1
   :widths: 52 24 24

   * - Cells
     - West (um2)
     - East (um2)
   * - 544 registers, ``SDFHx1`` at 0.3645 um2
     - 198.3
     - 198.3
   * - 544 input buffers, ``BUFx2`` at 0.0729 um2
     - 39.7
     -
   * - 544 hold buffers, ``HB1xp67`` at 0.0583 um2
     - 31.7
     -
   * - 544 drivers of the crossing nets, ``BUFx4`` at 0.1021 um2
     - 55.5
     -
   * - 544 output buffers, ``BUFx4`` at 0.1021 um2
     -
     - 55.5
   * - Clock tree
     - 3
     - 3
   * - Total
     - 328
     - 257
   * - Width at 60% density
     - 6.5 um
     - 5.1 um
   * - Planned width and density
     - 7.0 um, 56%
     - 5.5 um, 56%

The 544 stage-to-stage nets cross about 245 um of SRAM row on M6, where no cell can be
placed, so they are driven from the west column. They take 544 of the 1,312 M6 tracks
across the row (41%). At 11.9 ohm/um and 0.176 fF/um a net has about 2.9 kOhm and
43 fF, about 63 ps of wire delay, which leaves most of the 1,000 ps period. The 544
pins of each edge stand at a pitch of three M4 tracks (144 nm) and span 78.2 um of the
84 um row, from y = 83.8 to 162.0 um.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 36

   * - Edge
     - Ports
     - Layer
     - Place
   * - North
     - ``clk_pix``, ``clk_mem``, ``clk_ahb``, ``rst_pix_n``
     - M5
     - centre
   * - North
     - ``pix_*``
     - M5
     - above band 1
   * - North
     - ``ahb_*``
     - M5
     - above pair 1
   * - North
     - ``scan_*``, ``test_mode``
     - M5
     - east part
   * - South
     - ``quad_*``
     - M5
     - under the formatter
   * - West
     - ``dma_in[543:0]``
     - M4
     - within the SRAM row, in bit order
   * - East
     - ``dma_out[543:0]``
     - M4
     - at the heights of the matching ``dma_in`` bits

The north pins reach the strip over the SRAM row on M5 and M7. Signals use M2 to M7,
and power uses the M1 and M2 rails, M5 straps and the M8 and M9 mesh.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 12 36 40

   * - Clock
     - Period
     - Tree
     - Target
   * - clk_pix
     - 925.9 ps
     - One tree from the north-centre pin over about 6,150 registers, the clock gates
       and the twelve SRAM clock gates (estimate)
     - SRAM clock pins 40 to 60 ps ahead of the registers that drive them
   * - clk_mem
     - 1,000 ps
     - Built by hand: a root buffer under the SRAM row below the pin, two repeaters on
       each trunk, and a spine up each column that feeds 17 leaf buffers of 32 registers
     - The two columns balanced within 10 ps
   * - clk_ahb
     - 2,500 ps
     - The AHB corner only, about 250 registers (estimate)
     - No target beyond the sign-off clock checks

In the ``shift`` mode every clock runs at 10 ns. Clock gates sit on their own branches,
which are balanced with the rest of their tree.

SRAM clocks
-----------

Every ``fakeram_256x128`` input needs 50 ps of hold at every corner. Met with a
balanced tree, that would take about 8,000 hold buffers in the channels. The SRAM clock
pins therefore hang one or two buffer levels above the register leaves, so that each
SRAM is clocked 40 to 60 ps before the registers that drive it, and its hold needs few
buffers. The write paths give up that time, and the read paths gain it. At the slow
corner a read uses about 240 ps of clock to output (218 ps in the typical-only model,
with the 10% derate), and a write about 55 ps of setup plus the 60 ps of early clock,
so both leave more than half of the 925.9 ps period for wires and logic (estimate).

The tree builder does not place the SRAM clock gates. Before the tree is built they are
taken off clk_pix, and after it each gate is hung on the clk_pix tree net whose predicted
lead is closest to 50 ps. The prediction adds the net driver's arrival, the wire to the
gate at a rate per micron, and the gate's own delay. Each of three passes measures the
rate and the delay on the net chosen before, with the parasitics estimated again after
every change, and a second sweep over the twelve gates takes in the load that the others
added. Every tree net on the die is a candidate, and the gate stays on the best net that
a pass measured. Limiting the choice to nets driven within 60 um of the gate, against the
clock slew of a long wire to its clock pin, left the two gates at the north edge with only
register leaves to choose from, and their SRAMs came 197 ps after their registers.

The leads drift once the clock wires are routed, because the registers' leaves run on M2
and M3 through many vias and gain about 90 ps, while the short SRAM branches gain about
10 ps. The choice is therefore made again after global routing, with each change routed
before its arrival is measured. Since the gates hang on nets that also clock registers,
each choice moves the others' targets by a few picoseconds, and two sweeps do not always
settle all twelve inside 40 to 60 ps.
The routed ECO therefore puts a chain of one to three ``BUFx4`` cells in front of the gate of
any SRAM that still leads by more than 60 ps, and trims the flavours of the gate and its chain
on each round's extraction.

The tree builder clusters sinks inside the regions of its H-tree. A gated branch whose
registers lie in several pin channels then got leaves whose sinks were up to 117 um
apart, which routed with clock slew of up to 320 ps. After the tree, every register more
than 25 um from its cluster is moved to a copy of the leaf buffer, which hangs on the
same parent net and so stays at the leaf's level. Leaves that drive clock gates are left
alone, because a copy there moves the whole gated branch. Some leaf buffers still lie 40 to
100 um from their registers, across an SRAM from a pin channel, and those leaves break the
clock slew limit. The routed ECO gives each register leaf whose buffer stands more than
20 um from its registers a BUFx4 repeater among them, so the long wire carries one pin. Moving
the leaf buffer instead put the long wire on the parent net, which at global route gave the
leaf 270 ps of delay and 211 ps of hold violation.

The SRAM clock pin takes 25 fF, and an ICGx2 beside it gave 77 ps of clock slew at the
typical corner. The routed ECO resizes the twelve gates to ICGx4.

Port registers
--------------

The port budgets count from the mean clock arrival of all the clock's registers, and
sign-off holds every register on a port path within 5% of the period of that mean
(46.3 ps for clk_pix). A gated branch can fall outside it. On the routed database of the
first clean-flow attempt that reached sign-off, the 120 registers behind band 0's
``capture_b`` gate came 75 ps after the mean, and two of them are scan chain ends at
``scan_in`` and ``scan_out``.

The routed ECO therefore measures every clk_pix port register on the extraction, at the
slow and the fast corner, and takes the larger offset. A register more than 40 ps from
the mean moves to a leaf within 30 um whose registers lie within 40 ps of it at both
corners. Where no leaf serves, the register's gate is hung on the clk_pix tree net that
brings its branch 35 ps from the mean at the slow corner, on the side it came from,
provided the branch has at most 200 registers. The fast corner sees such a branch about
4 ps further off. The capture registers take their data from the SRAM with about 330 ps
of setup slack at the slow corner, so an earlier clock costs nothing there, and the ECO's
hold repair then treats the paths that leave the branch. The skid registers take
``pix_data`` with only a few picoseconds of setup slack, which is why their branch is
aimed only 5 ps inside the limit.

The global route stage makes the same moves before its repair, on the global-route
parasitics, so that hold is repaired for the branches as they will stay. The ECO runs in up
to three rounds, and each later one measures again on an extraction that has the earlier
rounds' wires. A round is passed over when the one before left no setup or hold miss, no
slew or capacitance violator and no port register more than 45 ps from the mean. A round
that has already run on its input, with the flow scripts and constraints unchanged, is kept
when ``make`` runs again, so a stopped run goes on from the round where it stopped. Where no tree net brings a gated branch nearer, the
threshold-voltage stage gives the gate and the buffers below it the one flavour that
brings its worst port register nearest the mean, and where that is not enough, the
buffer above the gate joins them.

A chain's first register takes ``scan_in``, so it is a port register too. Chain 0 began
at ``band[2].write_enable_b``, whose leaf hangs 138 um from its tree driver at the
die's north-east corner and came 115 ps after the mean. The global route stage, and the
ECO after it, therefore move the nearest register of the same chain that lies within 30 ps
of the mean to the head of the chain, and the old head follows it. Only scan inputs change, and the hold repair then
delays the new scan path into the late register.

Bus clock
---------

``dma_in`` has a zero minimum delay, counted from the mean clock arrival at the
registers. A west register whose clock arrives late against that mean loses the
difference from its hold slack. The two columns are therefore balanced within 10 ps, so
each is within 5 ps of the mean, and the root sits between them. With the 550 ps input
budget and 30 ps of uncertainty, 420 ps remain for the pin, the input buffer and the
hold buffers to stage 1. With the 500 ps output budget, 470 ps remain from the stage 2
clock to the east pin.

Power
=====

.. list-table:: Power at the workload (estimate)
   :header-rows: 1
   :widths: 38 14 48

   * - Part
     - mW
     - Basis
   * - SRAM, added by sign-off
     - 30.0
     - 2.5 mW for each of the twelve SRAMs
   * - SRAM, from the Liberty
     - 3
     - 2.69 pJ a clock in the typical-only model, clocked only in its access cycles,
       about one access in twelve clocks when averaged over the bands
   * - clk_pix registers and tree
     - 11
     - about 6,150 registers at about 1.2 fJ a clock, plus the tree
   * - clk_pix logic
     - 8
     - about 31,000 cells
   * - Bus stages
     - 5
     - 1,088 registers at 1 GHz, 544 crossing nets of 43 fF, half the bits toggling
   * - Leakage and clk_ahb
     - 1
     -
   * - Total
     - 58
     -

The IR limit is 2% per rail at the workload's power. At the typical corner's 0.70 V,
that is 14 mV on VDD and 14 mV on VSS, measured from the block's own M9 pins. The SoC's
grid above those pins takes its own share, since the drops of the levels add. The 2.5 mW
that sign-off adds to each SRAM makes the figure conservative.

The grid has M1 and M2 rails (0.018 um, every row), vertical M5 straps down to the
rails, and a mesh of M8 (horizontal) and M9 (vertical), with the supply pins on M9. M8
runs parallel to the rails, so the rails are reached only through the vertical straps.
The core straps (0.12 um) come in pairs at a quarter of the SRAM pair pitch, so that a
pair runs down the middle of every pin channel. Each bus column gets a pair every 3 um,
because above the core rows its rows reach no other strap. M8 and M9 straps are 1.6 um
wide, M8 every 10.8 um and M9 every 21.6 um. Over each SRAM, a macro grid of M5 straps
every 3 um crosses its 110 M4 power stripes. Its halo is 0.5 um below the SRAM, so that
the core straps reach the top rail of the last row.

The M8 pitch puts the last VSS strap 9.9 um below the core's top edge, because the next
one would stand above the core, so the top rows reach VSS only through 10 um of M5. In
the top rows of the pin channel west of ``u_line1_band1``, which hold an SRAM clock gate
and the clk_pix input chain, that gave 2.21% of drop on VSS. The power grid stage therefore
adds one more VSS strap on M8, flush with the core's top edge, with copies of the vias and
M6 and M7 pads of the strap below wherever an M5 or M9 strap reaches that far. The routed
ECO adds what is missing of it on a database made before. VDD's last strap lies 6.7 um
below the edge, and it gets none.

The deck limits the cut stacks. The M5 to M8 stacks keep seven rows of cuts at a
0.078 um pitch, which holds their M6 pads under the 0.64 um limit on M6 height and
leaves M7 enclosing the V7 ends. The M8 to M9 cuts stand at a 0.114 um pitch.

.. list-table:: Drop budget per rail, strip at 1.6 uA/um2 (estimate)
   :header-rows: 1
   :widths: 24 44 16 16

   * - Level
     - Planned geometry
     - Drop (mV)
     - Budget (mV)
   * - M1 and M2 rails
     - 0.018 um, every row, 27.9 ohm/um in parallel
     - 0.4
     - 2
   * - M2 to M5 vias
     - one stack at each rail crossing, 46 ohm
     - 0.4
     - 2
   * - M5 straps
     - 0.12 um, one pair every 9.985 um, 3.9 ohm/um
     - 1.0
     - 3
   * - M5 to M8 vias
     - seven cuts per level, 4.1 ohm
     - 0.8
     - 3
   * - M8 straps
     - 1.6 um, one pair every 10.8 um, 0.25 ohm/um
     - 0.3
     - 2
   * - M8 to M9 vias and M9 pins
     - M9 1.6 um, one pair every 21.6 um, each strap a pin
     - 0.3
     - 2
   * - Total
     -
     - 3.2
     - 14

The strip's average current density is about 1.4 uA/um2 (20 mW at 0.70 V over
20,200 um2). The table takes 1.6 uA/um2 to cover the denser channels, and the plan
leaves a factor of about three for local density. The bus columns run at about four
times the strip's density, and their rows reach only the column's own straps, which
the 3 um pitch keeps within 1.5 um of every register. Each SRAM draws about 4.0 mA with
the added 2.5 mW, which five M5 strap pairs of 0.12 um carry from the M8 mesh to its M4
stripes.

Stage margins
=============

Each stage before the route reports setup slack on its own estimates. Placement times the
clocks as ideal on placement parasitics, the clock tree stage times the built tree on
placement parasitics, and global route times the tree on the parasitics of its routes. A
stage margin is taken off that slack so that the result bounds the extracted slack of the
final layout, and the margins go to the next blocks with the technology set-up. The
floorplan and route stages have a margin of 0.

The margins are checked on the final run, in the function mode. At each corner at which
setup is timed (slow and fast), the block's 200 setup endpoints of least extracted slack
are taken, with all clocks together, so a clock whose every endpoint has more slack than
the 200th has none among them. At each of these endpoints, no stage's slack less its
margin may exceed the extracted slack by more than 20 ps. The check fails when an
endpoint among the 200 is missing from a stage's table, when a table is missing or has a
line that cannot be read, and when a stage has no margin in the set-up. Margins that are
written from a run's tables are rounded up to 5 ps.
