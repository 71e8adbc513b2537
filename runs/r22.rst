=================================================================
Run r22: ppd with the repairs, registered resynchronization
=================================================================

1. Run
======

``make signoff THREADS=8 RECORD=1`` in a fresh clone of commit 0fff5cd,
with an empty build folder. The RTL, constraints and flow are those of
commit 3dfc103, which carries the four repairs of the design review,
section 7, with the read side's resynchronization decision registered
per lane: each lane loads it with the channel that it belongs to, from
that channel's waiting mark, so the binary state select keeps its depth
of release 1.1 and no one-hot copy is needed (run r21, section 4).
``make model-check`` gives ``24 passed, 0 failed`` on this RTL.

Synthesis gives 51,549 cells, 11,294 of them ABC buffers, and 40,253
logic cells, 1,018 more than release 1.1's 39,235. The floorplan
measures 866,973 um2 of cells and 959,580 um2 of macros in the frozen
core, 53.33%, within the floorplan check's 53.0 +- 0.5%.

An earlier run of the same commit was stopped in its ECO stage. This run
repeats it exactly up to there (same synthesized netlist, same placed
slack) and goes on to the GDS, sign-off and the project's own checks.
The flow took 120 minutes to the GDS, sign-off 50 and the own checks 14.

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
   After the ECO stage                   -0.031 / -0.031     +0.033      +0.056 / 0          +0.031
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
   round 2       0      0    -0.025    -0.025     0.033     0.000        3       10
   round 3       0      0    -0.031    -0.031     0.033     0.000        1        4

Each round's repair read the ``equal_previous`` path of lane 6 as met
(+0.116 ns after a pin swap in round 2) on the estimates of the nets
that it touched, and the new extraction read it at -0.025 to -0.031 ns.
The flow's final report gives -0.031 ns on that path. Sign-off, with its
own extraction and the clock port's transition, reads it at +0.110 ns,
its worst setup path:

.. code-block:: text

   fetch_channel[27]/CLK                     2.286  (launch clock)
   u_readside.g_lane[6].equal_previous/D     8.447  (arrival)
   capture clock 9.125, uncertainty -0.220, setup -0.347
   required 8.558                            slack 0.110 (MET)

Global routing reached 0 overflow after 10 extra iterations, at 37.86%
of the resources (``r22_congestion.png``; the placement is
``r22_place.png``). The trunk pass routed 2,895 trunks with no
violation, and the antenna check found none over the rule, so the diode
round had nothing to route. ``r22_final.png`` shows the routed layout
and ``r22_units.png`` the placed cells by unit.

3. Sign-off
===========

Sign-off gave the verdict:

.. code-block:: text

   SIGNOFF PASS ppd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The bench took 59 s on the RTL, over the 40 s of the requirements, and
the mutation check kept its four survivors (0, 19, 27 and 30, noia-PPD
Verification, section 5) at 26 of 30 and 20 of 20. Table 2 gives
sign-off's figures beside release 1.1's run r13. ``runs/signoff.csv``
holds this run's record.

.. table:: Table 2. Figures of run r22

   ==============================  ======================  ======================
   Figure                          r22                     r13 (release 1.1)
   ==============================  ======================  ======================
   Setup, func, slow with ageing   +0.110 ns               +0.209 ns
   Hold, fast unaged               +0.068 ns               +0.066 ns
   Hold, slow                      +0.131 ns               +0.100 ns
   Setup, shift, slow              +17.767 ns              +17.714 ns
   Clock slew at typical           106.9 ps                136.9 ps
   Static IR drop, worst rail      0.14% (1.68 mV)         0.14% (1.70 mV)
   Power on the workload           144.2 mW                140.1 mW
   DRC faults (kit's deck)         0                       0
   Logic cells                     40,243                  39,225
   Placed cells, cell area         63,730, 1,426,472 um2   61,998, 1,404,204 um2
   Wire capacitance, slow, fast    932.1 pF, 732.4 pF      902.2 pF, 708.9 pF
   ==============================  ======================  ======================

4. Own checks
=============

Fourteen of the fifteen own checks passed (``14 passed, 1 failed``).
The chains hold 12,310 flip-flops in 8 chains of 1,538 to 1,539 with 2
lockup latches, and the shift simulation passes through every chain. The
four-state run passes. The trunk report reads the same on the trunk
stage's and the final database:

.. code-block:: text

   trunk nets without a rule of 2x width and spacing on Metal4/Metal5: 0 of 2895
   PASS trunks.layers_width: 0 of 16294 segments off Metal4/Metal5 or narrower than 2x minimum width
   PASS trunks.spacing: 0 of 19505 segments and patches closer than 2x minimum spacing (Metal4 0.42, Metal5 0.42 um) to another net on their layer

Its gate case drew ``clknet_leaf_118_clk`` again on Metal2 and Metal3
at minimum width, and the report failed it on 15 segments.

The clock report failed one target of specification Table 20, the
``reg_clk`` skew at the fast corner:

.. code-block:: text

   fast FAIL reg_clk.skew                      0.055  at most    0.050
   slow PASS reg_clk.skew                      0.051  at most    0.100

The tree builder left the ``reg_clk`` root buffer at the east side of
its eight leaf buffers, 54 um from one and 139 to 159 um from the
others, so that leaf's four registers (the ``reg_rst_n`` synchronizer
and two of the bridge's) lead the other 32 by the wire between them.
Commit 094aac9 moves the root to the point whose farthest leaf buffer
is nearest after the tree. Every ``clk`` target of Table 20 is met at
both corners (skew 0.234 and 0.147 ns, insertion 2.686 and 1.247 ns,
721 hold buffers).

5. Hand-off views
=================

``make handoff-views handoff-check THREADS=4`` wrote the views from this
run's database beside sign-off, and the read-back passed. The SDC views'
reports read setup -0.031 ns at the slow corner (the flow's extraction,
as in section 2), hold +0.033 ns at the fast corner and no slew miss.

6. Not run
==========

Nothing of ``make signoff`` was left out. The flow's own reports use the
kit's parasitics estimated at global route and extracted after the
detailed route, and they are not the judged figures.
