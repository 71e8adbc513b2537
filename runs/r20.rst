=========================================================
Run r20: ppd_lane in its own outline, planner fixed
=========================================================

1. Run
======

``make LEVEL=ppd_lane grt THREADS=8`` in a fresh clone of commit
bfacbd3: the outline of run r18 with the spread planner of commits
316eb3a and bfacbd3, which form the base P - (P >> 6), 5 P and the
interval less its borrow in stage 0, so that stage 1 sums three terms
where it summed five. Both commits leave the planner's outputs equal to
those of commit a6a56d0 (4-step temporal induction with yosys ``sat``
on the two planners, and the planner's unit bench on 300,000 vectors).

Synthesis gives 110,188 cells, 54,752 of them ABC buffers, and 55,434
logic cells. The floorplan measures 1,214,991 um2 of cells and 854,277
um2 of macros, 53.10% of the core, and the floorplan check passes on
the placed database.

Run r19 placed the first of the two commits (316eb3a) and was stopped
after placement at -0.983 ns. Its stage 0 selected the saturating
interval less the borrow, so the 15-input all-ones compare of E drove
28 flip-flops through four fanout buffers:

.. code-block:: text

   u_loop.context_q[34]/Q                    0.558
   ... 15 gates of the all-ones compare     5.019
   fanout36468, fanout36467 (sg13g2_buf_1)   5.902
   fanout36456, fanout36455 (sg13g2_buf_1)   6.791
   u_loop.u_planner.interval_moved_1[0]/D    7.645   slack -0.983

The moved terms are not used from 16,383 frames on, so commit bfacbd3
selects between E and E + 1 without saturation, and the compare keeps
the 15 loads that it had in run r18.

2. Timing
=========

Table 1 gives setup at the slow corner (aged) and hold at each stage,
beside run r18.

.. table:: Table 1. Timing by stage

   ====================================  ==================  ==========  ==================  ==========
   Stage                                 r20 WNS / TNS (ns)  r20 hold    r18 WNS / TNS (ns)  r18 hold
   ====================================  ==================  ==========  ==================  ==========
   Placement, ideal clocks               +0.144 / 0          -0.616      -0.511 / -2.969     -0.667
   Clock tree, before repair             -2.926 / -1115.6    -0.477      -4.327 / -1568.7    -0.556
   Clock tree, after setup repair        +0.012 / 0          -0.477      -0.042 / -0.042     -0.556
   Hold repair, slow corner              +0.064 / 0          +0.050      +0.053 / 0          +0.051
   Global route, before repair           -0.674 / -10.47     -0.179      -0.904 / -13.59     -0.201
   Global route, after repair            -0.031 / -0.031     -0.015      -0.248 / -0.367     -0.019
   ====================================  ==================  ==========  ==================  ==========

Placed setup meets the trial's target of -0.36 ns with 0.50 ns to
spare. The worst endpoints at placement are bits 16 to 19 of the
planner's new stage-0 base ``period_base_1`` (+0.144 to +0.503 ns), and
every other endpoint has +0.54 ns or more. After the global route's repair one
endpoint fails, a read side's ``r3_target_second[10]`` in lane 0
(-0.031 ns), and slew, capacitance and fanout are clean. Hold repair
inserts 1,266 buffers at the fast corner and 36 at the slow corner,
with legalization moves of 40.8 um at most.

3. Density and global route
===========================

Table 2 gives the placed density by region (``flow/report_regions.tcl``
on the placed database).

.. table:: Table 2. Placed density by region

   ==============================  ============  ============
   Region                          r20           r18
   ==============================  ============  ============
   Lane band, west                 42.7%         42.4%
   Lane band, centre               61.3%         61.0%
   Lane band, east                 40.9%         40.2%
   Centre column                   60.7%         60.6%
   Channels                        13.5%         13.4%
   Outside the channels            58.8%         58.6%
   Whole core                      55.7%         55.5%
   ==============================  ============  ============

The first global route ends with no overflow after 5 of its 50 extra
iterations, on 7,442,632 um of wire:

.. code-block:: text

   Metal2          278063        160999           57.90%             0 /  0 /  0
   Metal3          485286        280823           57.87%             0 /  0 /  0
   Metal4          686631        180024           26.22%             0 /  0 /  0
   Metal5          802700        166334           20.72%             0 /  0 /  0
   Total          2252680        788180           34.99%             0 /  0 /  0

.. image:: r20_congestion.png
   :width: 600

.. image:: r20_place.png
   :width: 600

4. Not checked
==============

The detailed route, the final extraction and the sign-off checks beyond
the floorplan were not run. The lane 0 read side's path of -0.031 ns
after the global route's repair is left for the routed flow.
