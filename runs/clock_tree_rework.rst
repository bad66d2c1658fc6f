=====================
Clock tree, second pass
=====================

The first clock tree (*Clock tree and global route, first pass*) needed 7,542 hold
buffers after the tree, and with global-route parasitics hold still failed at 2,383
endpoints. This pass looked for where those hold misses come from before changing the
tree. Each probe started from the same detailed placement (the RTL of commit 549e25b,
flow of cf969e0), took the SRAM clock gates off ``clk_pix``, built the tree, hung the
SRAM gates back on it, and reported timing with placement parasitics and then after a
global route, without any repair. Figures are at the slow corner unless the fast one is
named, in ps.

Where the hold misses were
==========================

On the first tree's settings with no dummy loads (probe V3 below), the failing hold
endpoints sorted by the pin they end on and where their path starts::

    HOLD before slow 1580: {D from port} 469 {SI from reg} 961 {D from reg} 147 {SI from port} 3
    HOLD before fast 2098: {SI from reg} 1360 {D from port} 458 {D from reg} 257 ...

So most of the misses were scan shift paths. The flow times them in the function mode,
with ``scan_en`` free, because they need hold repair all the same. The chains had been
stitched by location alone, so neighbours in a chain often sat on different leaf
buffers or behind different clock gates. The next group, ``D from port``, was ``dma_in``
into the west bus column. There the tree builder's H-tree had left the leaf latencies
spread along the 80 um column (one west register at 201 ps against a port reference
register at 141 ps at the fast corner), and the zero minimum input delay counts from the
mean.

Changes
=======

- After the tree, ``flow/post_cts.tcl`` stitches the chains again with
  ``flow/scan_stitch.tcl``. The flops are now grouped by their leaf clock net, and the
  leaves are taken in serpentine order of their centres, so a chain changes leaf only
  every ten registers or so.
- ``clk_mem`` is built by hand in ``flow/clock_mem_tree.tcl``. The bus registers are
  taken off the port before the tree builder runs, and afterwards get a root buffer under
  the SRAM row below the pin, two ``BUFx12`` repeaters on each trunk, and a spine up the
  middle of each column that drives 17 ``BUFx8`` leaf buffers of 32 registers each.
- The tree builder clusters at most ten sinks within 30 um, puts a buffer every 50 um,
  balances levels and uses no dummy loads.
- The constraints are read again on the tree only after the placement parasitics are
  estimated, since the port budgets pick their reference register by its arrival.

Probes
======

.. list-table:: Placement parasitics, before any repair
   :header-rows: 1

   * - Probe
     - Settings
     - clk_pix tree buffers
     - clk_pix setup
     - Hold, slow (failing)
     - Hold, fast (failing)
     - clk_mem hold, slow (failing)
   * - V1
     - the first pass's tree builder settings
     - 1,807
     - +48.1
     - -94.3 (951)
     - -65.4 (1,476)
     - -51.9 (542)
   * - V2
     - ten sinks within 30 um, ``BUFx12`` root, balanced levels
     - 1,504
     - +54.9
     - -80.8 (1,169)
     - -58.8 (1,640)
     - -59.9 (394)
   * - V3
     - V2 without dummy loads
     - 1,149
     - +55.3
     - -80.7 (1,150)
     - -58.7 (1,639)
     - -61.6 (403)
   * - V4
     - V2 with ``-no_insertion_delay``
     - 1,464
     - +23.9
     - -145.5 (1,186)
     - -111.3 (2,368)
     - -59.9 (394)
   * - W2
     - V3, chains stitched by leaf, ``clk_mem`` by hand
     - 1,149
     - +11.1
     - -73.6 (301)
     - -45.8 (481)
     - -30.8 (545)
   * - W3
     - W2 with a buffer every 50 um
     - 982
     - -2.4
     - -108.5 (150)
     - -75.3 (460)
     - -30.8 (545)

With ``-no_insertion_delay`` (V4) three SRAMs were clocked after the registers that drive
them, so it was dropped. In W2 and W3 the 545 ``clk_mem`` hold misses are the 544
``dma_in`` inputs and one shift path, about 30 ps each. The floorplan sized the west
column for one hold buffer a bit there. The hand-built ``clk_mem`` tree put every
register between 267 and 274 ps (W2, slow corner, latest arrival), and its two spines
differ by 0.5 ps.

.. list-table:: Global-route parasitics, before any repair
   :header-rows: 1

   * - Probe
     - clk_pix setup (failing)
     - clk_pix hold, slow (failing)
     - clk_pix hold, fast (failing)
     - Global route
   * - V4
     - -375.6 (29)
     - -250.5 (1,438)
     - -219.8 (2,495)
     - 844 s
   * - W2
     - -315.4 (75)
     - -183.4 (364)
     - -151.5 (790)
     - 797 s
   * - W3
     - -304.8 (105)
     - -131.1 (301)
     - not read
     - 1,132 s

W3's settings went into ``flow/cts.mk``. The worst setup path after global routing (W2)
is a data net, not the clock: a ``NOR2x1`` drives 41 fF with a 650 ps slew, which the
post-route design repair fixes, as it did in the first pass. The clock tree still grows
with global-route parasitics where its nets reach into the SRAM pin channels. The worst
clock slews were on ``clknet_2_3_0_clk_pix_regs`` (311 ps into a leaf buffer) and on
leaf nets in the channels (120 to 250 ps), and the SRAM clock gates at the north end of
the channels reach their SRAM clock pins with about 120 ps of slew.

The run
=======

The flow then ran from the committed detailed placement with these settings (commit
cdc9d59, eight threads). The clock-tree stage took 2 min 49 s, where the first pass's
took 42 minutes, and its repair added 3,331 hold buffers (7,542 in the first pass)::

    RSZ-0046 Found 1853 endpoints with hold violations.
    RSZ-0032 Inserted 3331 hold buffers.
    Summary 4_1_cts: slow clk_pix  setup WNS 28.8  hold WNS 17.8
    Summary 4_1_cts: fast clk_pix  hold WNS 7.4
    Summary 4_1_cts: fast clk_mem  hold WNS 10.0

Global routing ended with no overflow on any layer (22.7% of the capacity used, 745,260 um
of wire) in 712 s. With its parasitics, before repair, clk_pix missed setup by 404.5 ps at
74 endpoints and hold by 91.8 ps (slow, 170 endpoints) and 117.1 ps (fast, 493), while
clk_mem and clk_ahb still met both. The post-route repair inserted 1,306 buffers for 716
slew violations (1,031 s) and 1,172 hold buffers (1,039 s), and left every clock met:

.. list-table:: After global routing and its repair
   :header-rows: 1

   * - Clock
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - clk_pix
     - +1.3
     - +10.2
     - +2.4
   * - clk_mem
     - +161.8
     - +31.8
     - +10.0
   * - clk_ahb
     - +746.8
     - +34.6
     - +12.9

The block then had 49,506 instances, 4,503 of them hold buffers. The SRAM clock leads were
between 25.5 and 52.1 ps, except ``u_line0_band0`` at 124.0 ps, against the plan's 40 to
60 ps. The whole global-route stage took 54 minutes, most of it in the two repairs.

What stays open
===============

- The growth of ``clk_pix`` latency in the SRAM pin channels once routed. The channel
  width and the clock layers are the next things to look at, not more tree settings.
- The SRAM clock leads, eight of twelve outside 40 to 60 ps after global routing.
- The 716 slew violations that global routing shows and placement does not, and the
  17 minutes that their repair takes.
