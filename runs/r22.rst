=================================================================
Run r22: ppd with the repairs, registered resynchronization
=================================================================

1. Run
======

``make signoff THREADS=8 RECORD=1`` in a fresh clone of commit 3dfc103,
with an empty build folder. The RTL carries the four repairs of the
design review, section 7, with the read side's resynchronization
decision registered per lane: each lane loads it with the channel that
it belongs to, from that channel's waiting mark, so the binary state
select keeps its depth of release 1.1 and no one-hot copy is needed
(run r21, section 4). `make model-check` gives ``24 passed, 0 failed``
on this RTL, and the sign-off bench, coverage and mutation checks pass
(noia-PPD Verification, section 2.2).

Synthesis gives 51,549 cells, 11,294 of them ABC buffers, and 40,253
logic cells, 1,018 more than release 1.1's 39,235. The floorplan
measures 866,973 um2 of cells and 959,580 um2 of macros in the frozen
core, 53.33%, within the floorplan check's 53.0 +- 0.5%.

The run was stopped at the ECO stage when the working session ended.
Every stage up to then kept its checkpoint, and a later ``make signoff
THREADS=8 RECORD=1`` in the same build folder goes on from there.

2. Timing
=========

Table 1 gives setup at the slow corner (aged) and hold at each stage,
beside run r21.

.. table:: Table 1. Timing by stage

   ====================================  ==================  ==========  ==================  ==========
   Stage                                 r22 WNS / TNS (ns)  r22 hold    r21 WNS / TNS (ns)  r21 hold
   ====================================  ==================  ==========  ==================  ==========
   Placement, ideal clocks               -0.055 / -0.055     -0.499      -0.068 / -0.147     -0.504
   Clock tree, after setup repair        +0.017 / 0          -0.212      +0.018 / 0          -0.213
   Hold repair, fast corner              +2.964 / 0          +0.050      +2.793 / 0          +0.048
   Hold repair, slow corner              +0.055 / 0          +0.058      +0.050 / 0          +0.056
   Global route, before repair           -0.398 / -7.854     -0.085      -0.236 / -1.649     -0.157
   Global route, after repair            -0.304 / -0.304     0.000       +0.048 / 0          -0.016
   Detailed route, before the ECO stage  -0.151 / -0.673     +0.030      +0.043 / 0          +0.017
   ====================================  ==================  ==========  ==================  ==========

The one endpoint left after the repair at global route is a path of
release 1.1, from the channel register of lane 6 through the state
select to the J1 compare ``equal_previous``. It launches 0.506 ns later
than it captures, since the tree reaches lane 6's read side early:

.. code-block:: text

   fetch_channel[27]/CLK                         2.512  (clock network delay)
   ... state select, a22oi, nand4, nor4          8.220
   wire36264 .. wire36262 (sg13g2_buf_2)         8.974
   u_readside.g_lane[6].equal_previous/D         8.978
   capture clock 9.240, uncertainty -0.220       slack -0.304

The detailed route ended with 0 violations. The ECO stage repairs slew,
setup and hold on the routed extraction in up to three rounds:

.. code-block:: text

   round     slews   caps  setup ns    tns ns   hold ns    tns ns  changed rerouted
   before       52      0    -0.151    -0.673     0.030     0.000        -        -
   round 1       5      0    -0.031    -0.031     0.033     0.000       52      139

Global routing reached 0 overflow after 10 extra iterations, at 37.86%
of the resources (``r22_congestion.png``; the placement is
``r22_place.png``). The trunk pass routed 2,895 trunks with no
violation, and the antenna check found none over the rule, so the diode
round had nothing to route.

3. Not run
==========

Sign-off, the project's own checks, the hand-off views and the final
layout pictures of this run were not made. The figures above are the
flow's own reports, with the kit's parasitics estimated at global route
and extracted after the detailed route.
