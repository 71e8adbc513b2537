===========================================================
Run r15: second trial of ppd_lane, local copies of the tags
===========================================================

1. Run
======

``make LEVEL=ppd_lane grt THREADS=8`` in a fresh clone of commit
54c7199, in the outline of ``ppd``, with the same set-up as run r14. The
RTL gives each lane its own registered copies of the tags that its
address stage decodes, loaded on the lane's own strobe copy, keeps
``CONFIG.force_ais`` in a register of the loop, rebalances the spread
planner's stages and takes the asynchronous reset off the read side's
stage registers. The run went through global route with its repair and
antenna diodes in about 70 minutes.

Synthesis gave 68,062 cells, of which 14,467 are ABC buffers and 2 tie
cells, so 53,593 logic cells. The floorplan measures 1,181,296 um2 of
cells and 854,277 um2 of macros, a starting utilization of 59.44%,
2.35 points above run r14.

2. Timing
=========

Table 1 gives setup at the slow corner (aged) and hold at each stage,
beside run r14 and run r13 of ``ppd``.

.. table:: Table 1. Timing by stage

   ====================================  ==================  ==========  ==========
   Stage                                 r15 WNS / TNS (ns)  r14 WNS     r13 WNS
   ====================================  ==================  ==========  ==========
   Placement, ideal clocks               -1.169 / -25.65     -2.484      +0.185
   Clock tree, before repair             -3.508 / -1318.2    -3.036      -2.851
   Clock tree, after hold repair         +0.055 / 0.000      -3.588      +0.042
   Global route, before repair           -1.019 / -44.72     -4.433      -0.471
   Global route, after repair            -0.316 / -2.48      not run     +0.073
   ====================================  ==================  ==========  ==========

Hold after the stage's repair is +0.001 ns, with 9 slew pins and 79,776
instances. At placement 67 endpoints failed: the spread planner's third
stage (``period_3`` -1.17 ns, ``estimate_3``, ``rate_leak_3``,
``phase_3``) and the ingress's copies of the lane tags (``lane_position``
-0.81 ns, ``span_tags`` -0.66 ns). The read side, the aligners and the
pair rings met timing. The lane copies still load from one decode of
``input_frame`` beside the ingress, which crosses the die:

.. code-block:: text

   u_ingress.input_frame$_DFF_PN0_/Q                 0.335
   _82688_/Y (sg13g2_nor3_2), shared decode           3.145
   wire37517 ... wire37512 (sg13g2_buf_2, _4, _8)     5.158
   wire35629, wire35628, wire35627 (sg13g2_buf_8)     7.167
   lane_position[140]$_DFFE_PN0P_/D                   slack -0.809

After the repair at route parasitics the same decode binds through a
string of eleven ``rebuffer`` cells that repair left behind, with 0.35
ns of clock skew against it (-0.316 ns at ``u_ingress.span_q[5]``).

The macro reads meet timing at placement: every window's ``B_DOUT`` to
its capture register +1.01 ns, the context macro +0.93 ns and the
plan-state macro +0.81 ns (``u_loop.phase[13]``).

.. image:: r15_units.png
   :width: 600

3. Density and global route
===========================

Table 2 gives the placed density by region (``flow/report_regions.tcl``,
before the clock tree).

.. table:: Table 2. Placed density by region

   ========================  ==========  ==========  ==========
   Region                    r15         r14         ppd (r13)
   ========================  ==========  ==========  ==========
   Lane band, west           66.5%       57.2%       50.8%
   Lane band, centre         69.7%       66.1%       64.3%
   Lane band, east           69.5%       57.5%       48.3%
   Centre column             69.0%       65.1%       53.0%
   Channels                  13.3%       13.7%       13.9%
   Outside the channels      68.9%       64.5%       54.4%
   ========================  ==========  ==========  ==========

The first global route removed its overflow in 6 of its 50 extra rounds:

.. code-block:: text

   Layer    Resource   Demand   Usage    Overflow    (r14)     (r13)
   Metal2     234933   153076   65.16%   0           62.86%    56.31%
   Metal3     412376   262535   63.66%   0           61.14%    57.17%
   Metal4     579859   180665   31.16%   0           29.85%    30.76%
   Metal5     684298   171905   25.12%   0           22.90%    23.17%
   Total     1911466   768181   40.19%   0           38.17%    36.80%

The picture is the congestion map after the stage's repairs.

.. image:: r15_congestion.png
   :width: 600

4. Decision
===========

The outline of ``ppd`` routes ``ppd_lane`` without overflow in both
trials, and after repair setup is within 5% of the period, so the level
keeps the outline of ``ppd`` (die 2370.24 x 1481.76 um) and the fallback
outline is not taken. Placed setup with ideal clocks still misses the
target (-1.169 ns against -0.36 ns): the spread planner's third stage
and the broadcast of ``input_frame`` to the lane copies are left to the
RTL, with the repair chain at route as a sign of the same path.

5. Not checked
==============

Detailed routing, extraction, sign-off timing, the clock and trunk
reports and the IR drop were not run. The fallback outline was not
tried. Starting utilization is above the planned 57.4%, and the RTL
still changes (finding V1 of the review lands after this run).
