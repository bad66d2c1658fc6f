=====================================
Hold buffer trim on the routed ECO
=====================================

Hold repair adds BUFx2 buffers named ``hold<N>`` from the clock tree stage on, against clock
arrivals that move at each later stage. On the database of record of the flow at 2c198fb (*Run of
the ECO routed from its guides (2c198fb)*) the worst clk_pix setup path, ``pix_data[3]`` to
``u_window.skid_main[3]``, carries eight of them at +4.9 ps, while the same port's hold paths keep
over 100 ps at the fast corner. The routed ECO now removes such buffers before its own repairs
(``flow/hold_trim.tcl``, called from ``flow/eco_route.tcl``), and its hold repair then mends any
hold miss that the removal leaves.

Hold buffers by stage
=====================

Counted by instance name in each database of the run of record, and in its final netlist
(``6_final.v``):

.. list-table::
   :header-rows: 1

   * - Database
     - Hold buffers
     - Masters
   * - ``3_place``
     - 0
     -
   * - ``4_cts``
     - 2,910
     - BUFx2 RVT
   * - ``5_1_grt``
     - 4,328
     - 4,324 RVT, 4 SLVT
   * - ``5_2_route`` before the ECO
     - 4,328
     - as above
   * - ``5_2_route_eco1``
     - 4,730
     - 4,716 RVT, 5 LVT, 9 SLVT
   * - ``5_2_route_eco2``, ``5_2_route``, ``6_final``
     - 4,767
     - 4,751 RVT, 5 LVT, 11 SLVT
   * - final netlist
     - 4,767
     - as above

The flavours other than RVT come from the ECO's threshold swaps. Of the 4,767, 152 lie between the
``pix_data`` ports and the skid registers (seven or eight on each bit), and 128 drive more than
one load.

How the trim works
==================

Only buffers with one load, no port on either net and a slow-corner setup slack under 100 ps are
looked at. For each, the worst hold path through its output is read at the slow and the fast
corner, rising and falling, with its delay from the driver's input to the buffer's load. The
buffer goes when every such slack less that delay keeps 10 ps, the hold repair's 5 ps margin and
5 ps for the estimate. The driver and both wires are counted as lost because the new net can run
straight and load the driver less. A first trial that counted the wires alone estimated 50.7 ps
for ``pix_data[1]`` and read 26.2 ps afterwards. Counting the driver too, the estimate is 28.2 ps. One buffer is taken from any path in each pass,
the nets that take over the loads get a placement estimate, and the block is timed again before
the next pass.

Two tool traps shaped the code. ``find_timing_paths -through`` leaves the pin marked as
constrained for the rest of the session, after which ``remove_buffers`` refuses the buffer
(RSZ-0097), so the trim disconnects the buffer in the database and keeps the driver's net, as
``remove_buffers`` does. ``est::estimate_parasitic_net`` stopped with signal 11 until a resizer
command had run, so the trim first calls ``remove_buffers`` on one logic cell, which it refuses.
Note that ``remove_buffers`` given an empty instance list removes every buffer in the block (12,140
on this database, clock buffers included), so the trim checks the instance count around that call.

Probe on the database of record
===============================

The probe loaded ``6_final.odb`` with ``6_final.spef`` for both corners and the function-mode
constraints read as the ECO reads them, ran ``hold_trim 10.0 100.0 8`` and timed the result. The
nets of removed buffers carry the placement estimate and every other net its SPEF. It ran in a
scratch folder on two threads (1.8 GB, under 2 min) and wrote no database.

::

    Hold trim: pass 1, 4767 hold buffers, 4639 with one load (128 more), 77 under 100 ps of setup, 15 removed, 0 needed for hold, 62 wait
    Hold trim: pass 2, 4752 hold buffers, 4624 with one load (128 more), 17 under 100 ps of setup, 4 removed, 0 needed for hold, 13 wait
    Hold trim: pass 3, 4748 hold buffers, 4620 with one load (128 more), 3 under 100 ps of setup, 1 removed, 0 needed for hold, 2 wait
    Hold trim: 20 hold buffers removed, worst setup 4.9 to 13.1 ps (slow), worst hold 21.5 to 21.5 ps (slow) and 2.3 to 2.3 ps (fast)

.. list-table:: Probe figures, before and after the trim
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - hold buffers, all
     - 4,767
     - 4,747
   * - hold buffers, ``pix_data`` to skid registers
     - 152
     - 133
   * - worst setup, slow
     - +4.9
     - +13.1 (``u_window.band[0].u_data_b_gate.u_icg/ENA``)
   * - worst hold, fast
     - +2.3
     - +2.3
   * - worst hold, slow
     - +21.5
     - +21.5
   * - fast hold endpoints under 5 ps
     - 12
     - 12
   * - ``pix_data`` to skid setup, worst and best bit (slow)
     - +4.9 (bit 3) to +152.4 (bit 13)
     - +101.5 (bit 18) to +222.9 (bit 1)
   * - ``pix_data`` to skid hold, worst bit (fast)
     - +56.9 (bit 13)
     - +26.2 (bit 1)

.. list-table:: Pixel input bits to the skid registers, before and after (hold buffers, worst slow setup, worst fast hold)
   :header-rows: 1

   * - ``pix_data`` bit
     - Hold buffers
     - Setup, slow
     - Hold, fast
   * - 0
     - 7, 6
     - +85.4, +121.7
     - +84.7, +69.6
   * - 1
     - 7, 6
     - +9.6, +222.9
     - +127.4, +26.2
   * - 2
     - 8, 7
     - +83.1, +111.6
     - +79.6, +66.8
   * - 3
     - 8, 7
     - +4.9, +142.2
     - +121.2, +64.6
   * - 4
     - 8, 6
     - +21.5, +167.8
     - +127.5, +63.7
   * - 5
     - 8, 6
     - +9.2, +157.5
     - +119.3, +56.8
   * - 6
     - 7, 5
     - +14.3, +174.1
     - +144.0, +59.8
   * - 7
     - 7, 7
     - +107.6, +107.6
     - +74.6, +74.6
   * - 8
     - 8, 7
     - +96.3, +129.6
     - +80.6, +66.4
   * - 9
     - 8, 5
     - +7.3, +119.2
     - +92.9, +45.9
   * - 10
     - 7, 6
     - +79.0, +176.9
     - +85.7, +46.9
   * - 11
     - 7, 7
     - +105.7, +105.7
     - +68.9, +68.9
   * - 12
     - 7, 7
     - +144.6, +144.6
     - +61.8, +61.8
   * - 13
     - 7, 7
     - +152.4, +152.4
     - +56.9, +56.9
   * - 14
     - 8, 8
     - +107.0, +107.0
     - +77.3, +77.3
   * - 15
     - 8, 7
     - +99.6, +183.4
     - +75.2, +38.1
   * - 16
     - 8, 6
     - +66.4, +134.4
     - +95.7, +57.5
   * - 17
     - 8, 8
     - +115.8, +115.8
     - +71.6, +71.6
   * - 18
     - 8, 8
     - +101.5, +101.5
     - +65.7, +65.7
   * - 19
     - 8, 7
     - +30.9, +162.5
     - +106.8, +52.0

Every net that took over a removed buffer's loads has a new pin list, so the ECO's pin comparison
takes its wires off and routes it again (checked on the 17 removed buffers whose load stayed in place, all 17 caught; the other three drove hold buffers that the trim removed too, and their driver nets took over those loads in turn). The removed buffers' own output nets are
deleted with their wires.

What was not checked
====================

No ECO round or detailed route has run with the trim, so the figures above rest on a placement
estimate of the changed nets, not on their routed wires, and sign-off has not read a trimmed
database. The probe ran on the final database, which has been through both ECO rounds, and not on
a round's input. The pins that the trim queries stay marked as constrained in the ECO session, so
the setup repair after it cannot remove those buffers. The effect of that on the repair was not
measured. The 128 hold buffers with more than one load, and those at a port, are never trimmed.
