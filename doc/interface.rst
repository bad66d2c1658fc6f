=======================
Discovery-SCL interface
=======================

``discovery_scl`` has five interfaces in three clock domains. Pixels enter on a
valid/ready stream and quads leave on another, both on ``clk_pix``. Software reaches the
registers through an AHB-Lite slave on ``clk_ahb``. The frame-buffer bus passes through
two register stages on ``clk_mem``, and the scan ports serve the ``shift`` mode. The
three clocks are asynchronous. How quads are computed from pixels, their latency and
each reset's minimum length are given in the document *Discovery-SCL specification*.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 15 6 6 10 12 51

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``clk_pix``
     - in
     - 1
     -
     - 925.9 ps period
     - Pixel clock, 1.08 GHz
   * - ``clk_mem``
     - in
     - 1
     -
     - 1,000 ps period
     - Memory clock, used only by the bus stages
   * - ``clk_ahb``
     - in
     - 1
     -
     - 2,500 ps period
     - Fabric clock, 400 MHz
   * - ``rst_pix_n``
     - in
     - 1
     - none
     - asynchronous
     - Reset of the clk_pix domain, active low
   * - ``pix_data``
     - in
     - 20
     - clk_pix
     - 370 ps
     - Y in bits 9:0, C in bits 19:10 (Cb on even columns, Cr on odd columns)
   * - ``pix_valid``
     - in
     - 1
     - clk_pix
     - 370 ps
     - A pixel is offered
   * - ``pix_sof``
     - in
     - 1
     - clk_pix
     - 370 ps
     - The pixel is the first of a frame
   * - ``pix_eol``
     - in
     - 1
     - clk_pix
     - 370 ps
     - The pixel is the last of its line
   * - ``pix_ready``
     - out
     - 1
     - clk_pix
     - 370 ps
     - The block takes a pixel in this cycle. Driven by a register.
   * - ``quad_top``
     - out
     - 40
     - clk_pix
     - 460 ps
     - Output row 2r, O(r, c) in bits 19:0 and H(r, c+1/2) in bits 39:20
   * - ``quad_bot``
     - out
     - 40
     - clk_pix
     - 460 ps
     - Output row 2r+1, V(r+1/2, c) in bits 19:0 and D(r+1/2, c+1/2) in bits 39:20
   * - ``quad_valid``
     - out
     - 1
     - clk_pix
     - 460 ps
     - A quad is offered. Driven by a register.
   * - ``quad_sof``
     - out
     - 1
     - clk_pix
     - 460 ps
     - The quad is quad (0, 0) of a frame
   * - ``quad_eol``
     - out
     - 1
     - clk_pix
     - 460 ps
     - The quad is the last of its output row
   * - ``quad_ready``
     - in
     - 1
     - clk_pix
     - 460 ps
     - The receiver takes a quad in this cycle
   * - ``ahb_hresetn``
     - in
     - 1
     - clk_ahb
     - 1.1 ns
     - HRESETn, synchronous, active low
   * - ``ahb_hsel``
     - in
     - 1
     - clk_ahb
     - 1.1 ns
     - HSEL
   * - ``ahb_haddr``
     - in
     - 12
     - clk_ahb
     - 1.1 ns
     - HADDR, byte address
   * - ``ahb_htrans``
     - in
     - 2
     - clk_ahb
     - 1.1 ns
     - HTRANS
   * - ``ahb_hwrite``
     - in
     - 1
     - clk_ahb
     - 1.1 ns
     - HWRITE
   * - ``ahb_hsize``
     - in
     - 3
     - clk_ahb
     - 1.1 ns
     - HSIZE
   * - ``ahb_hwdata``
     - in
     - 32
     - clk_ahb
     - 1.1 ns
     - HWDATA
   * - ``ahb_hready``
     - in
     - 1
     - clk_ahb
     - 1.1 ns
     - HREADY of the bus
   * - ``ahb_hrdata``
     - out
     - 32
     - clk_ahb
     - 1.1 ns
     - HRDATA. Driven by a register, 0 after reset.
   * - ``ahb_hreadyout``
     - out
     - 1
     - clk_ahb
     - 1.1 ns
     - HREADYOUT, 1 from the first clk_ahb edge on. Driven by a register.
   * - ``ahb_hresp``
     - out
     - 1
     - clk_ahb
     - 1.1 ns
     - HRESP, always 0 (OKAY)
   * - ``dma_in``
     - in
     - 544
     - clk_mem
     - 550 ps
     - Frame-buffer bus from the west
   * - ``dma_out``
     - out
     - 544
     - clk_mem
     - 500 ps
     - Frame-buffer bus to the east. Bit i is bit i of ``dma_in`` two clk_mem edges
       earlier.
   * - ``scan_en``
     - in
     - 1
     - none
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``test_mode``
     - in
     - 1
     - none
     - static
     - 0 in ``func``, 1 in ``shift``. Holds both internal resets inactive.
   * - ``scan_in``
     - in
     - 8
     - chain's clock
     - 30%
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain's clock
     - 30%
     - Scan chain outputs

A budget is the delay outside the block, counted from the mean clock arrival at the
block's registers. An input arrives that long after the clock edge, and an output must
reach its pin that long before the next edge. Every minimum delay is 0. The scan ports
have 30% of their chain's clock period in ``func`` and 3 ns in ``shift``, where every
port is held to 30% of the 10 ns period. Chains 0 to 4 run on clk_pix, 5 and 6 on
clk_mem and 7 on clk_ahb. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every
output carries 4 fF.

The bounds that this document counts in one clock's cycles across a crossing (20 clk_ahb
cycles for configuration and status, 100 clk_pix cycles for ``pix_ready`` after the
resets) hold at the clock periods of this table.

Pixel input
===========

A pixel is taken at a rising edge of ``clk_pix`` at which ``pix_valid`` and
``pix_ready`` are both high, and ``pix_data``, ``pix_sof`` and ``pix_eol`` belong to
that pixel. ``pix_ready`` does not depend on ``pix_valid`` in the same cycle. You may
change or withdraw a pixel that has not been taken.

A frame is H lines of W pixels in raster order. You mark the first pixel of a frame
with ``pix_sof`` and the last pixel of every line with ``pix_eol``. W = 6 x WIDTH and
H = HEIGHT, taken when the frame's first pixel starts the frame (see Configuration
timing). For every even column x, pixel x carries Cb(x) and pixel x+1 carries Cr(x), so
both chroma samples of a pair belong to the even column.

The diagram shows the end of a line with 8 clocks of horizontal blanking. In edges 1 to
8 the block makes the seven tail steps of the line, and it takes pixel 0 of the next
line at edge 9 without dropping ``pix_ready``. The blanking that keeps ``pix_ready``
high is derived in the specification, section *Blanking*. With less, ``pix_ready``
falls for the difference in each line, and no pixel is lost.

::

   clk_pix edge     0      1      2    ...    8      9      10
   pix_valid        1      0      0    ...    0      1      1
   pix_data       W-1      .      .    ...    .      0      1
   pix_eol          1      0      0    ...    0      0      0
   pix_ready        1      1      1    ...    1      1      1

Lines and frames that break the format are handled as the table gives. Each case also
sets its flag in STATUS, which stays set until you write CLEAR or ``rst_pix_n`` is
asserted.

.. list-table::
   :header-rows: 1
   :widths: 32 52 16

   * - Case
     - What the block does
     - Flag
   * - Pixels that arrive while the block waits for a frame (after the pixel reset, and
       from the end of each frame's last made row) without ``pix_sof``
     - Takes and drops them. A whole frame sent without ``pix_sof`` is dropped in this
       way.
     - SOF_MISSING
   * - ``pix_sof`` on a pixel that does not start a frame
     - Treats it as an ordinary pixel of the running frame, or drops it with the
       pixels around it
     - SOF_EARLY
   * - ``pix_eol`` before the W-th pixel of a line (short line)
     - Pads the line to W pixels with copies of the last pixel taken (its 20-bit word
       as received), one column a clock, with ``pix_ready`` low as needed
     - EOL_EARLY
   * - The W-th pixel of a line without ``pix_eol`` (long line)
     - Ends the line at the W-th pixel, then takes and drops the pixels that follow, up
       to and including the next one with ``pix_eol``. After the frame's last line it
       then waits for a frame.
     - EOL_LATE

A frame always produces H rows of W quads. A pixel with ``pix_sof`` starts a frame only
while the block waits for one. The block makes the last two output rows of a frame after
its last line has arrived (specification, section *Frames and lines*), and waits for the
next frame from the end of them. With vertical blanking under two line periods, pixels
of the next frame can be taken before then. They wait in the input skid buffer, whose
two entries hold them while ``pix_ready`` is low, and the block handles them once it
waits for a frame, as if they had arrived then.

Quad output
===========

A quad is taken at a rising edge of ``clk_pix`` at which ``quad_valid`` and
``quad_ready`` are both high. ``quad_valid`` does not depend on ``quad_ready``. Once
``quad_valid`` is high it stays high, and ``quad_top``, ``quad_bot``, ``quad_sof`` and
``quad_eol`` hold, until the quad is taken. ``quad_ready`` may change in any cycle.

Quads leave in the raster order of their originals, H rows of W quads a frame, and
output row r follows input row r+2. ``quad_sof`` marks quad (0, 0) and ``quad_eol``
marks quad (r, W-1) of every row. The sites and the chroma component that each field
carries are given in the specification, section *Chroma siting and rebuild*, and the
latency in its section *Latency*.

While ``quad_ready`` is low, the output skid buffer holds up to two quads, the pipeline
stops and the input skid buffer fills, so ``pix_ready`` falls. No quad is lost or
repeated, and the latency grows by the length of the stall. In the diagram quad q1
waits two cycles.

::

   clk_pix edge     1      2      3      4      5      6
   quad_valid       1      1      1      1      1      1
   quad_ready       1      0      0      1      1      1
   quad fields     q0     q1     q1     q1     q2     q3
   quad taken      q0      .      .     q1     q2     q3

AHB-Lite registers
==================

The slave follows the AMBA 3 AHB-Lite protocol with zero wait states. A transfer is
taken at an edge at which ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high
(NONSEQ or SEQ), and IDLE and BUSY transfers are ignored. Bits 11:2 of ``ahb_haddr``
select the register. ``ahb_hrdata`` is loaded at the end of a read's address phase and
holds through its data phase. A read returns the whole 32-bit word whatever its size,
and you pick the lanes that you asked for.

Writes honour ``ahb_hsize`` and the address's low bits, little-endian. Address bits
below the transfer size are ignored.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``ahb_hsize``
     - Byte lanes written
   * - 0 (byte)
     - lane ``ahb_haddr[1:0]`` (bits 8n+7 to 8n for lane n)
   * - 1 (halfword)
     - lanes 1 and 0 when ``ahb_haddr[1]`` is 0, lanes 3 and 2 when it is 1
   * - 2 and above
     - all four lanes

Every writable field lies in lanes 0 and 1, so a write to lanes 2 and 3 alone changes
no field. Unmapped offsets (0x018 to 0xFFC) read 0 and ignore writes. Writes to ID and
STATUS are ignored, bits outside a field read 0, and writes to them are ignored.

A read whose address phase is the data phase of a write to the same register returns
the register as that write leaves it, with the written lanes from ``ahb_hwdata`` and the
others unchanged. This forwarding adds no wait state.

::

   clk_ahb cycle      1          2          3
   ahb_htrans       NONSEQ     NONSEQ     IDLE
   ahb_haddr        0x008      0x008
   ahb_hwrite         1          0
   ahb_hwdata                  0x00000100
   ahb_hrdata                             0x00000100
   ahb_hreadyout      1          1          1

.. list-table:: Registers
   :header-rows: 1
   :widths: 8 10 14 8 14 46

   * - Offset
     - Register
     - Field
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - 31:0
     - RO
     - 0x5C1A0001
     - Fixed identification value
   * - 0x004
     - CTRL
     - 0 CLEAR
     - WO
     - 0
     - Writing 1 clears the four error flags of STATUS. Writing 0 does nothing, and the
       register reads 0.
   * - 0x008
     - WIDTH
     - 9:0
     - RW
     - 640
     - Line width in words of six pixels. The block uses it clamped to 8 to 640, that
       is W = 48 to 3840 pixels. It reads back as written.
   * - 0x00C
     - HEIGHT
     - 11:0
     - RW
     - 2160
     - Rows per frame. The block uses it clamped to 4 to 4095. It reads back as
       written.
   * - 0x010
     - BLEND
     - 3:0
     - RW
     - 7
     - Ratio K of the direction decision. Values above 8 are used as 8 and read back as
       written.
   * - 0x014
     - STATUS
     - 0 EOL_EARLY
     - RO
     - 0
     - A line ended with ``pix_eol`` before its W-th pixel
   * -
     -
     - 1 EOL_LATE
     - RO
     - 0
     - A line's W-th pixel came without ``pix_eol``
   * -
     -
     - 2 SOF_EARLY
     - RO
     - 0
     - ``pix_sof`` came on a pixel that did not start a frame
   * -
     -
     - 3 SOF_MISSING
     - RO
     - 0
     - Pixels were dropped while the block waited for ``pix_sof``
   * -
     -
     - 4 CONFIG_PENDING
     - RO
     - 1
     - A configuration or CLEAR write has not yet reached the pixel side, or the pixel
       side holds no configuration. Every write to WIDTH, HEIGHT or BLEND sets it,
       whatever its lanes and value, and so does a write of 1 to CLEAR in lane 0. A
       write of 0 to CTRL and writes to ID, STATUS and unmapped offsets leave it alone.
   * -
     -
     - 31:16 FRAMES
     - RO
     - 0
     - Frames completed since the pixel reset, modulo 65536

STATUS reads 0x00000010 after ``ahb_hresetn``, because the reset values are pending
until they reach the pixel side. How long its flags and FRAMES read 0 is given under
Resets.

Configuration timing
====================

The pixel side takes WIDTH, HEIGHT and BLEND when a frame starts, never within one. A
write reaches the pixel side through a handshake, and CONFIG_PENDING reads 1 from the
read whose address phase is the write's data phase until the value has arrived. A read
whose address phase comes 20 or more clk_ahb cycles after the data phase of the last
configuration or CLEAR write returns CONFIG_PENDING as 0, unless the pixel side has been
reset since the write (see Resets). A write applies from the first frame whose
``pix_sof`` pixel is taken 20 or more clk_ahb cycles after the write's data phase, or
after a later STATUS read has returned CONFIG_PENDING as 0. A frame whose ``pix_sof``
pixel was taken before the write's data phase never uses it, provided the
vertical blanking of the specification is kept. For a frame that starts in between, the
order is free and the frame uses the old value or the new one. Writes that you make
within 20 cycles of each other may reach the pixel side in one transfer or in two, so
read CONFIG_PENDING as 0 before a frame if it must have all of them.

A CLEAR write travels the same way, but takes effect as soon as it arrives, not at a
frame start. Once CONFIG_PENDING reads 0 after it, the pixel side has cleared its
flags. An event in the cycle in which the clear arrives leaves its flag set.

STATUS shows the pixel side's frame count and flags as they were at most 20 clk_ahb
cycles before the read's address phase, except around the resets, as Resets gives.
FRAMES counts a frame when the block has made the step that yields its last quad, so a
read taken 20 or more cycles after that quad was taken includes the frame.

You may stop clk_ahb while video runs. The pixel side keeps its configuration and the
video runs on, but STATUS is not updated while clk_ahb is stopped. A write whose transfer
has started reaches the pixel side while clk_ahb is stopped, and one whose transfer has not
started reaches it after clk_ahb restarts. With the handshake idle, the transfer starts at
the first clk_ahb edge after the write's data phase. CONFIG_PENDING clears only once clk_ahb
runs again, so read it as 0 before you stop the clock if you must know which value the next
frames use. After a pixel reset, ``pix_ready`` stays low until clk_ahb runs again and the
configuration has been sent.

Frame-buffer bus
================

At every clk_mem edge from the third after power-up on, ``dma_out[i]`` equals
``dma_in[i]`` two edges earlier, for every bit. The bus stages have no reset and no
other input, so no reset, register write or video activity changes a beat. The bus has
no handshake. During shift the two stages are scan chains 5 and 6, and ``dma_out``
carries scan data.

Resets
======

``rst_pix_n`` is asynchronous and ``ahb_hresetn`` is synchronous to clk_ahb. Their
minimum lengths are given in the specification, section *Resets*. clk_mem has no reset.
Either reset can be applied alone, in any cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While it acts
     - After it ends
   * - ``rst_pix_n``
     - ``pix_ready`` is low at every edge at which the synchronised reset is active, so
       no pixel is taken then. ``quad_valid`` falls and stays low. Quads and pixels in
       flight are dropped. The AHB slave works normally, and CONFIG_PENDING reads 1.
       STATUS shows the flags and FRAMES of the last status word sent before the reset.
       Before the block's first pixel reset, that word can hold any flags and FRAMES.
     - ``pix_ready`` rises once the configuration has been sent again, within 100
       clk_pix cycles after both resets have ended, with clk_ahb running. The block
       waits for ``pix_sof``, and the first quad is quad (0, 0) of that frame, with the
       registers' values. STATUS keeps the word sent before the reset until the first
       status transfer after it, at most 20 clk_ahb cycles after ``rst_pix_n`` rises,
       and then the pixel side's FRAMES and flags, which the reset cleared.
   * - ``ahb_hresetn``
     - No transfer is taken at an edge at which it is low, and a write in its data
       phase is lost. The registers return to their reset values. Video runs on.
     - The first transfer whose address phase is sampled with ``ahb_hresetn`` high is
       taken. The reset values reach the pixel side as a configuration write would,
       and apply from the next frame. The pixel side's flags and FRAMES are kept. In
       STATUS they read 0 for at most 20 clk_ahb cycles, until the first status
       transfer after the reset shows them again.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AHB read of a register in the data phase of a write to it
     - Returns the written value, with no wait state (forwarding)
   * - AHB writes to one register in consecutive transfers
     - Each takes effect in its data phase, and the last one stands
   * - AHB byte or halfword write
     - Only the addressed lanes change
   * - AHB transfer in the first cycle after ``ahb_hresetn`` rises
     - Taken
   * - AHB transfer while ``rst_pix_n`` is low
     - Taken normally
   * - Write to WIDTH, HEIGHT or BLEND while video runs
     - Taken at a later frame start, as Configuration timing gives
   * - CLEAR in the cycle of an error event
     - The flag of the event ends set
   * - SRAM read and write of one address in one slot
     - The read comes first and returns the word as it was before the write
   * - Two accesses on the shared nets of an SRAM pair
     - Cannot occur. Each kind of access has its own phase of a free-running slot, so
       input pauses, output stalls, tails and made rows cannot bring two together.
   * - ``rst_pix_n`` in mid-transfer of the configuration crossing
     - The interrupted transfer is released without a capture, and the whole
       configuration is sent again before ``pix_ready`` rises
   * - ``ahb_hresetn`` in mid-transfer of the configuration crossing
     - The pixel side keeps the whole earlier configuration or takes the whole word
       that was crossing, never a mixture, and then receives the reset values
   * - Either reset in mid-transfer of the status crossing
     - STATUS shows a whole earlier status word or a whole later one
   * - Short line, long line, missing or early ``pix_sof``
     - As the table under Pixel input gives
   * - ``quad_ready`` low
     - The output holds its quad, nothing is lost or repeated, and ``pix_ready`` falls
       once the input skid buffer is full
   * - A pixel offered as the pixel reset takes effect
     - Not taken. Pixels taken earlier and not yet in a quad are dropped.
   * - Frame-buffer beats during any reset
     - Passed unchanged, two clk_mem edges late
