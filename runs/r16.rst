=================================================================
Run r16: third trial of ppd_lane, the outline of ppd at its limit
=================================================================

1. Run
======

``make LEVEL=ppd_lane grt THREADS=8`` in a fresh clone of commit
0caa17e, in the outline of ``ppd``, with the set-up of run r14. Its RTL
holds review finding V1 (resynchronization after a moved frame start),
lane copies loaded from registers of the next word's tags, and a planner
whose action selects fewer fields. Hold repair at the fast corner
stopped with a legalization fault:

.. code-block:: text

   [INFO DPL-0035]  u_readside.g_lane\[5\].u_reader.u_pairs.ring\[7\]\[15\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

The flip-flop stood at (13.44, 1462.86) um, in the core's north-west
corner. A search of 2000 sites by 400 rows placed it two rows lower, so
commit 925c1bd lets a level widen the legalizer's search (ppd_lane
only). The hold stages and the global route were then run by hand in
the clone, with the flow of 925c1bd, from the clock-tree database. The
global-route stage's repair was stopped, and the global route was
repeated alone for the congestion map with the same figures.

Synthesis gave 55,254 logic cells, but 109,753 cells in all with 54,497
ABC buffers: the netlist's area crossed a wire-load step of the Liberty
file, and ABC buffered for the heavier load. The floorplan removes those
buffers and measures 1,209,383 um2 of cells, a starting utilization of
60.26%.

2. Timing
=========

Table 1 gives setup at the slow corner (aged) and hold at each stage.

.. table:: Table 1. Timing by stage

   ====================================  ==================  ==========  ==========
   Stage                                 WNS / TNS (ns)      Hold (ns)   Slew pins
   ====================================  ==================  ==========  ==========
   Placement, ideal clocks               -0.892 / -13.68     -0.595      11
   Clock tree, before repair             -4.676 / -2589.8    -0.318      585
   Clock tree, after setup repair        -0.668 / -23.19     -0.318      53
   Clock tree, after hold repair         -1.047 / -19.59     +0.051      293
   Global route, before repair           -3.363 / -129.04    -0.187      849
   ====================================  ==================  ==========  ==========

At placement 27 endpoints failed: the ingress's next-word position
(``g_lane_tags.position_ahead``, -0.89 ns), a ripple computation after
1.9 ns of wire, and the spread planner (``along_phase_3`` -0.72 ns,
``ranged_4`` -0.15 ns). The macro reads met timing as in run r15.

Hold repair added 1,382 buffers, and legalization then moved cells by up
to 429.6 um (fast corner) and 424.2 um (slow corner). Moved that far, the
gates of the north-west corner drive long wires, and the global route
reads slews of 2 to 3 ns on the worst paths, all by the register port
and lane 5, whose macro tops the west stack:

.. code-block:: text

   acc_addr[14]$_DFFE_PP_/Q                           3.237
   fanout36415/X (sg13g2_buf_4)                       8.881
   _161196_/Y (sg13g2_nor2_2, 0.315 pF, slew 2.164)  11.202
   acc_rdata[13]$_DFFE_PP_/D                          slack -3.363

   g_lane[5].u_aligner.window_offset[0]$_DFF_P_/Q     2.752
   _090882_/Y (sg13g2_o21ai_1, 0.195 pF, slew 2.913)  8.158
   field[49]$_DFF_PN0_/D                              slack -2.894

.. image:: r16_units.png
   :width: 600

3. Density and global route
===========================

Table 2 gives the density by region at placement and after the clock
tree and hold repair (``flow/report_regions.tcl``), beside run r15 after
the same stages.

.. table:: Table 2. Density by region

   ========================  ==========  ==========  ==========
   Region                    r16 placed  r16 tree    r15 tree
   ========================  ==========  ==========  ==========
   Lane band, west           70.1%       85.4%       78.4%
   Lane band, centre         71.3%       85.5%       83.1%
   Lane band, east           71.8%       82.5%       82.8%
   Centre column             70.4%       82.9%       81.2%
   Channels                  13.3%       16.1%       15.9%
   Outside the channels      70.5%       83.5%       81.4%
   ========================  ==========  ==========  ==========

The global route ended without overflow only after 89 extra rounds.
After the first 50 the router took the non-default rule off one clock
net, the root of a gated tree, which the clock-trunk rule covers:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net:
     clknet_0_u_readside.g_lane\[4\].u_reader.g_channel\[11\].state_clk

   Layer    Resource   Demand   Usage    Overflow    (r15)
   Metal2     234933   157355   66.98%   0           65.16%
   Metal3     412376   273434   66.31%   0           63.66%
   Metal4     579859   205589   35.45%   0           31.16%
   Metal5     684298   198976   29.08%   0           25.12%
   Total     1911466   835354   43.70%   0           40.19%

The congestion map shows the north-west corner above the west stack,
where the register port, lane 5's read side and the lane band meet, as
the most crowded part of the die.

.. image:: r16_congestion.png
   :width: 600

4. Decision
===========

With 60.26% starting utilization the outline of ``ppd`` still routes,
but only by dropping a trunk's rule, after legalization moves of 430 um
and with 849 slew pins at route. Run r15, 0.8 points lower, routed in 6
rounds. The outline is at its limit, so run r17 tries the fallback
outline (53% starting utilization at 1.6:1) on the same RTL.

5. Not checked
==============

The stage's repair at route parasitics, antennas, detailed routing and
sign-off were not run. The clock stages ran with the flow of 0caa17e and
the later stages with that of 925c1bd, which differ only in the
legalizer's search.
