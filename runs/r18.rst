=========================================================
Run r18: ppd_lane in its own outline, to global route
=========================================================

1. Run
======

``make LEVEL=ppd_lane grt THREADS=8`` in a fresh clone of commit
a6a56d0, the outline of 53% starting utilization at 1.6:1 (commit
e59c3c9) with the RTL of commit a77ac62. The floorplan measures
1,211,030 um2 of cells and 854,277 um2 of macros in a core of 2502.24 x
1557.36 um and a die of 2525.28 x 1580.04 um (1.598:1), which reads
53.00%. Synthesis gives 110,091 cells, of which 54,701 are ABC buffers
that the floorplan removes, and 55,388 logic cells. The floorplan check
(``make LEVEL=ppd_lane check-floorplan``) passes on the placed database.

2. Timing
=========

Table 1 gives setup at the slow corner (aged) and hold at each stage.

.. table:: Table 1. Timing by stage

   ====================================  ==================  ==========  ==========
   Stage                                 WNS / TNS (ns)      Hold (ns)   Slew pins
   ====================================  ==================  ==========  ==========
   Placement, ideal clocks               -0.511 / -2.969     -0.667      0
   Clock tree, before repair             -4.327 / -1568.7    -0.556      302
   Clock tree, after setup repair        -0.042 / -0.042     -0.556      4
   Hold repair, fast corner              +2.998 / 0          +0.046      2
   Hold repair, slow corner              +0.053 / 0          +0.051      4
   Global route, before repair           -0.904 / -13.59     -0.201      250
   Global route, after repair            -0.248 / -0.367     -0.019      0
   ====================================  ==================  ==========  ==========

At placement three endpoints of the spread planner fail, and every
other path meets -0.21 ns:

.. code-block:: text

   u_loop.u_planner.phase_over_moved         -0.511
   u_loop.u_planner.phase_less_moved_2[19]   -0.448
   u_loop.u_planner.phase_less_moved_2[18]   -0.264
   g_lane[8].u_aligner.u_align_gate.u_cell   -0.207

The planner's path runs from ``period_1[0]`` through the five-term sum
of the rate phase less the moved estimate in stage 1, about 20 gates
deep. After the global route's repair the same three endpoints are the
only ones below zero (-0.248, -0.064 and -0.055 ns). Commits 316eb3a
and bfacbd3 form two of the five terms in stage 0.

Hold repair inserts 1,341 buffers at the fast corner and 33 at the slow
corner, and legalization then moves cells by 38.5 um at most, against
430 um in run r16.

3. Density and global route
===========================

Table 2 gives the placed density by region (``flow/report_regions.tcl``
on the placed database).

.. table:: Table 2. Placed density by region

   ==============================  ============  ============
   Region                          Extent (um)   Density
   ==============================  ============  ============
   Lane band, west                 12 to 441     42.4%
   Lane band, centre               441 to 2084   61.0%
   Lane band, east                 2084 to 2514  40.2%
   Centre column                   441 to 2084   60.6%
   Channels                        6 blockages   13.4%
   Outside the channels                          58.6%
   Whole core                                    55.5%
   ==============================  ============  ============

The first global route ends with no overflow after 5 of its 50 extra
iterations, on 7,450,178 um of wire and 35.03% of the routing resources,
where run r16 in the outline of ppd needed 89 and 43.70%:

.. code-block:: text

   Metal2          278063        161578           58.11%             0 /  0 /  0
   Metal3          485286        280762           57.85%             0 /  0 /  0
   Metal4          686631        182398           26.56%             0 /  0 /  0
   Metal5          802700        164411           20.48%             0 /  0 /  0
   Total          2252680        789149           35.03%             0 /  0 /  0

The congestion map shows the centre column at 60 to 90% of its
resources, with spots up to 100% between the stacks.

.. image:: r18_congestion.png
   :width: 600

.. image:: r18_place.png
   :width: 600

4. Not checked
==============

The detailed route, the final extraction and the sign-off checks beyond
the floorplan were not run. The outline's sign-off goal of die area is
not yet in the level's configuration.
