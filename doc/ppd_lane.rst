==========================================================
noia-PPD ppd_lane: Lane-Cut Window Derivative
==========================================================

1. Design
=========

``ppd_lane`` is a second memory configuration of noia-PPD, the STS-192
receive pointer processor and desynchronizer, for the same slot of the
chip. Its payload window is cut by lane: twelve two-port 256 x 16
macros, one per lane, each hold 32 positions of the lane's 16 channels,
and each lane reads its own macro at a row that follows the backlog of
the channel that it emits. A 16-bit pair register per channel keeps the
two bytes read before, so that every field at a backlog of -32 to +32
bits is at hand. The context loop carries the spread leak plan (noia-PPD
STS-192 Pointer Processor and Desynchronizer, section 7.6), which turns
each justification into one-bit leaks at the rate of a running estimate
of the justification interval and keeps each channel's plan state in a
single-port 256 x 48 macro, read and written with its context. The block
has fourteen macros, a constant latency of 374 words (planned), and the
ports, register map, clocks, modes and targets of ``ppd``. Where this
document is silent, the specification of ``ppd`` applies.

2. Payload window
=================

2.1 Position map and byte write
-------------------------------

2.2 Read rows
-------------

2.3 Pair registers
------------------

3. Emission
===========

3.1 Window at every backlog
---------------------------

3.2 X and S
-----------

3.3 Read lead
-------------

4. Loop result and read side
============================

4.1 Result coding
-----------------

4.2 Leak slots
--------------

4.3 SPE-start flag
------------------

4.4 Slips, AIS and missed results
---------------------------------

5. Spread leak plan as built
============================

5.1 Plan state
--------------

5.2 Rule
--------

5.3 Groups
----------

6. Context loop
===============

6.1 Plan-state macro
--------------------

6.2 Schedule
------------

6.3 Deadline
------------

7. Latency and throughput
=========================

8. Registers
============

The register map, the register port and its outcomes are those of
``ppd`` (noia-PPD Interface, section 4). The spread leak plan has no
leak cap, and its estimate of the justification interval takes the place
of the offset-frequency estimate ``F`` (noia-PPD STS-192 Pointer
Processor and Desynchronizer, section 6.5), so two registers change.
Table 8.1 gives the changes, and the interface gives their coding
(noia-PPD Interface, section 6.3).

.. table:: Table 8.1. Register changes

   ===========  =================  ===============================  ===================================
   Register     Field              ppd                              ppd_lane
   ===========  =================  ===============================  ===================================
   CONFIG       leak_cap (1:0)     leak slots per span, 1 to 3      reserved, read 0, writes ignored
   CONFIG       reset value        0x0000_0002                      0x0000_0000
   CHAN_STATUS  frequency (24:17)  ``F``, 8-bit two's complement    direction ``s`` (bit 24) and
                                                                    ``P`` div 128 (bits 23:17)
   CHAN_STATUS  burst (16:13)      justifications fewer than 3      the same, timed by ``E``
                                   frames apart                     (section 5.1)
   CHAN_STATUS  write              clears burst and slip counts     the same; the plan state is kept
   ===========  =================  ===============================  ===================================

Bits 23:17 give the estimate ``P`` in steps of 128 frames (16 ms), so
the 7 bits cover every estimate that the rule keeps (up to 16,383
frames). An estimate below 128 frames reads 0 there, and the field reads
0 while the channel has no estimate.

9. Pointer jitter
=================

10. Implementation
==================

10.1 Units
----------

10.2 Datapath pipeline
----------------------

10.3 Size by unit
-----------------

The size is planned from that of ``ppd``, whose release RTL synthesizes
to 39,235 logic cells (noia-PPD STS-192 Pointer Processor and
Desynchronizer, section 15), with what the lane-cut window and the
spread plan add. Table 10.3 gives the additions by unit. The locked cell
ceiling of ``ppd_lane`` is 90,000, twice the planned 45,000 logic cells.

.. table:: Table 10.3. Planned size by unit

   =============================  ==========  ============  ==================================
   Unit                           Flip-flops  Cells         Addition
   =============================  ==========  ============  ==================================
   ppd, release RTL               12,263      39,235        (base)
   Read side                      3,072       3,072         pair registers, 16 bits a channel
   Pointer capture and read side  768         768           result and leak count, 4 bits
                                                            wider a channel
   Read side and aligners                     1,600         wider channel selects and bit
                                                            selects (four-input selects)
   Context loop                               about 330     spread planner, one for all
                                                            channels
   Total                          16,103      about 45,000
   =============================  ==========  ============  ==================================

The flip-flops and selects are those of the lane-cut window in the
storage study of ``ppd`` (noia-PPD STS-192 Pointer Processor and
Desynchronizer, section 7.6.2, Table 11): 3,840 flip-flops and about
1,600 four-input selects, which together give 44,675 cells. The spread
planner is a single unit, because the loop visits the channels in turn,
and the plan allows it the rest of the 45,000. The per-lane read rows and
the per-lane copies of the channel select are not counted, so the plan
is a lower bound for the read side. At the growth of ``ppd`` from
synthesis to placement (61,998 placed cells for 39,261 logic cells, run
r13) the plan gives about 71,000 placed cells.

The first synthesis of ``ppd_lane`` has not been run. Its count by unit
replaces this table.

11. Floorplan
=============

11.1 Outline and utilization
----------------------------

The aim is the outline of ``ppd``: a core of 2347.20 x 1459.08 um
(3,424,753 um2) in a die of 2370.24 x 1481.76 um, so that ``ppd_lane``
drops into the same slot of the chip. Starting utilization is measured
as in ``ppd`` (noia-PPD STS-192 Pointer Processor and Desynchronizer,
section 12.1): the synthesized cells, without the buffers that the
floorplan stage removes and before the scan flip-flops are swapped in,
plus the macros, over the core area. Measured this way, run r13's
synthesized netlist holds 39,227 cells of 856,671 um2, which with the
959,580 um2 of its ten macros reads 53.03%, the figure of its floorplan.
Table 11.1 derives the planned figure of ``ppd_lane`` from the kit's
LEF sizes.

.. table:: Table 11.1. Planned starting utilization in the outline of ppd

   ==============================================  ============  ============
   Item                                            Count         Area (um2)
   ==============================================  ============  ============
   Cells of ppd, run r13 without buffers           39,227        856,671
   Flip-flops (sg13g2_dfrbpq_1, 48.99 um2)         3,840         188,117
   Four-input selects (sg13g2_mux4_1, 38.10 um2)   1,600         60,964
   Spread planner (21.84 um2, the mean of ppd)     about 333     7,272
   Cells                                           about 45,000  1,113,024
   RM_IHPSG13_2P_256x16_c2_bm_bist, 419.95 x       12            690,247
   136.97 um
   RM_IHPSG13_1P_256x64_c2_bm_bist, 784.48 x       1             93,181
   118.78 um
   RM_IHPSG13_1P_256x48_c2_bm_bist, 596.48 x       1             70,850
   118.78 um
   Macros                                          14            854,277
   Starting utilization                                          57.4%
   ==============================================  ============  ============

The planned starting utilization is 57.4% (57.2% without the spread
planner). The storage study of ``ppd`` gave 58.8% for the same structure
with the 256 x 48 (59.5% with a second 256 x 64), because it counted the
added flip-flops at the area of the scan flip-flop (63.50 um2), which the
floorplan's measure does not yet see. The first synthesis replaces the
planned figure, and the floorplan check of ``ppd_lane`` holds the level
to its own measured figure, not to the 53% of ``ppd``.

The placed design grows beyond its synthesized cells by scan flip-flops,
design repair, the clock tree, hold buffers and ties. In run r13 the
856,671 um2 at the floorplan became 1,404,204 um2 of placed cells, 1.64
times as much. Table 11.2 applies that growth to ``ppd_lane`` and
compares the placed density with that of ``ppd``, taken over the core
outside the macro stacks (macros, channels, gaps and the 10 um keep-out
around every macro). The cells in the channels (read capture
flip-flops and macro input buffers) are taken out at the channel budget
of ``ppd`` (40,000 um2). The stacks of ``ppd_lane`` are those of section
11.2.

.. table:: Table 11.2. Placed density outside the macro stacks

   =================================  ==============  =====================
   Item                               ppd, run r13    ppd_lane, planned
   =================================  ==============  =====================
   Cells at the floorplan (um2)       856,671         1,113,024
   Placed cells (um2)                 1,404,204       1,824,403
   Macro stacks (um2)                 1,319,399       1,208,809
   Core outside the stacks (um2)      2,105,353       2,215,943
   Placed density outside stacks      64.8%           80.5%
   =================================  ==============  =====================

About 80% placed density is well above the 65% at which ``ppd`` closed,
so the outline is decided by a trial before the rest of the flow:
synthesis, floorplan, placement and global route in the outline of
``ppd``, judged by the global route's overflow (0), the placed density
by region and the placed setup slack at the slow corner, which must be
-0.36 ns or better (5% of the period). If the outline of ``ppd`` cannot
close, ``ppd_lane`` takes the outline that 53% starting utilization
gives at 1.6:1 with the long edge north. With the planned cells that is
a core of 2442.72 x 1519.56 um (402 rows) in a die of 2465.76 x 1542.24
um. The trial has not been run, and the outline joins the locked limits
of ``ppd_lane`` at its RTL freeze.

11.2 Macros and channels
------------------------

The twelve window macros stand in two stacks of six on the west and east
core edges, lanes 0 to 5 west and 6 to 11 east, so that each lane's write
byte, read row and read data stay on the side of its north pins. The
lanes follow the north pins clockwise, up the west stack and down the
east stack, so that the lanes whose pins lie nearest the die's centre
sit at the top of their stacks and the longest wire from a lane's pins
to its macro is as short as the stacks allow. The 256 x 64 context macro does
not fit beside the south pins in the centre column, so it sits at the
south end of the east stack with its pins north, where the east edge has
no pins. The 256 x 48 plan-state macro stands on the south edge west of
the south pins, pins north, with its east edge 20 um west of
``scan_in[0]`` (x = 1,064 um), clear of the west stack's keep-out. Table
11.3 gives the stacks from south to north.

.. table:: Table 11.3. Macro stacks, south to north (planned)

   =====  ======================  ======================
   Level  West stack              East stack
   =====  ======================  ======================
   1      lane 0, pins north      context, pins north
   2      lane 1, pins south      lane 11, pins south
   3      lane 2, pins north      lane 10, pins north
   4      lane 3, pins south      lane 9, pins south
   5      lane 4, pins north      lane 8, pins north
   6      lane 5, pins south      lane 7, pins south
   7                              lane 6, pins north
   =====  ======================  ======================

As in ``ppd``, facing pin edges share a channel of 100 um with a
keep-out of 10 um at each pin edge, back-to-back macros are 7.56 um
apart, and each level starts on a row. The west stack has three channels
and two gaps and reaches 1,146.23 um above the south core edge (y =
1,157.57 um in the die). The east stack has three channels and three
gaps and reaches 1,274.75 um (y = 1,286.09 um). The centre column
between the stacks is 1,487 um wide, against about 914 um in ``ppd``,
and the lane band north of the stacks is 303 um deep on the west side
and 174 um on the east side, against about 540 um.

Every read capture flip-flop is placed in front of its macro pin, and
every switching macro input has a buffer of its own 20 um in front of
its pin, as in ``ppd``. This holds for the plan-state macro too: its
read takes 5.85 to 6.01 ns derated at the slow corner, as much as the
window read of ``ppd``, so its capture must sit at its pins. The window
macro of ``ppd_lane`` reads in 5.07 to 5.21 ns at the slow corner, about
0.18 ns faster than the 256 x 32, and its read data is 192 bits in all
against 288. Soft placement blockages keep global placement out of the
channels, as in ``ppd``. The positions above are planned and follow
from the stack rules. The floorplan of the trial gives the placed ones.

11.3 Pins
---------

The pins keep the sides, order and layers of ``ppd`` (noia-PPD
Integration Notes, section 2), and the north and south pins keep their
positions. The register port pins keep the west edge and their order,
but not their positions: the west stack of ``ppd_lane`` reaches y =
1,167.6 um with its keep-out, where the 83 pins of ``ppd`` run from y =
994.14 to 1,407.42 um at 5.04 um, so 33 of them would face the top
window macro. Above the stack 302.9 um of edge remains below the core's
north edge (y = 1,470.42 um). The pitch must be a whole number of Metal3
tracks (0.42 um), and 82 steps of 9 tracks (3.78 um) take 310.0 um,
while 8 tracks (3.36 um) take 275.5 um. Table 11.4 gives the pins by
edge.

.. table:: Table 11.4. Pins by edge (planned)

   =====  =====  ======  ==========  ==============================  ===================================
   Edge   Pins   Layer   Pitch (um)  Centres (um)                    Change against ppd
   =====  =====  ======  ==========  ==============================  ===================================
   North  244    Metal2  9.12        x = 76.80 to 2292.96            none
   West   83     Metal3  3.36        y = about 1,457.4 to 1,181.9    pitch and positions; order kept
   South  22     Metal2  9.60        x = 1084.32 to 1285.92          none
   =====  =====  ======  ==========  ==============================  ===================================

The west pins are centred between the top of the west stack and the
die's north edge, ``reg_req`` northmost and ``reg_rdata[31]``
southmost. The register port region, which holds every ``reg_clk``
register beside the pins, moves north with them. Six strips need three
channels of 100 um and two gaps, at least 1,136.94 um, so no shorter
west stack keeps the channel rule of ``ppd``. The pin order source of
the level gives the final positions, and the pin order is read back from
its LEF.
