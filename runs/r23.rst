==============================================
Run r23: sign-off of release 1.2
==============================================

1. Run
======

``make signoff THREADS=8 RECORD=1`` in a fresh clone of commit 094aac9.
Its RTL and constraints are those of run r22 (commit 3dfc103), and its
flow differs from run r22's in one step of the clock tree stage: after
the skew trim, the ``reg_clk`` root buffer moves to the point whose
farthest leaf buffer is nearest (specification 13.1). Stages 1 to 8
(synthesis to scan stitching) have the same inputs as run r22's, so
their checkpoints were copied from run r22's build folder and kept by
their keys. Every stage from the clock tree on ran again. The flow took
88 minutes from the clock tree to the GDS, sign-off
34 and the own checks 15.

2. Register port tree
=====================

Run r22's clock report failed the ``reg_clk`` skew target at the fast
corner. The builder had left the root buffer ``clkbuf_0_reg_clk`` at
(131.5, 1171.8) um, 54 um from the leaf buffer that drives the
``reg_rst_n`` synchronizer and two bridge registers and 139 to 159 um
from the other seven, so those four registers arrived about 50 ps
before the other 32. The moved root stands at the centre of the leaves'
extent along both diagonals, and the tree stage reads:

.. code-block:: text

   reg_clk root clkbuf_0_reg_clk moved to its 8 leaves: spread 0.051 to 0.010 ns slow, 0.048 to 0.009 ns fast

The spreads above are the tree stage's own estimate. Table 1 gives the
clock report on the tree stage's database.

.. table:: Table 1. Clock report, runs r22 and r23

   =================================  ===============  ===============  =============
   Figure                             r22              r23              Target
   =================================  ===============  ===============  =============
   ``reg_clk`` skew, slow             0.051 ns         0.010 ns         0.10 ns
   ``reg_clk`` skew, fast             0.055 ns         0.010 ns         0.05 ns
   ``reg_clk`` insertion, slow, fast  1.460, 0.794 ns  1.430, 0.749 ns  2.00, 1.00 ns
   ``clk`` skew, slow, fast           0.234, 0.147 ns  0.234, 0.147 ns  0.50, 0.25 ns
   ``clk`` insertion, slow, fast      2.686, 1.247 ns  2.686, 1.247 ns  3.00, 1.50 ns
   Hold buffers                       721              720              1,500
   =================================  ===============  ===============  =============

The ``clk`` figures equal run r22's.

3. Timing
=========

Table 2 gives setup at the slow corner (aged) and hold at each stage of
the flow, beside run r22.

.. table:: Table 2. Timing by stage

   ====================================  ==================  ========  ==================  ========
   Stage                                 r23 WNS / TNS (ns)  r23 hold  r22 WNS / TNS (ns)  r22 hold
   ====================================  ==================  ========  ==================  ========
   Placement, ideal clocks               -0.055 / -0.055     -0.499    -0.055 / -0.055     -0.499
   Clock tree, after setup repair        +0.017 / 0          -0.212    +0.017 / 0          -0.212
   Hold repair, fast corner              +2.964 / 0          +0.050    +2.964 / 0          +0.050
   Hold repair, slow corner              +0.055 / 0          +0.058    +0.055 / 0          +0.058
   Global route, before repair           -0.373 / -5.991     -0.090    -0.398 / -7.854     -0.085
   Global route, after repair            -0.091 / -0.141     -0.010    -0.304 / -0.304     0.000
   Detailed route, before the ECO stage  -0.087 / -0.290     +0.024    -0.151 / -0.673     +0.030
   After the ECO stage                   +0.065 / 0          +0.031    -0.031 / -0.031     +0.033
   ====================================  ==================  ========  ==================  ========

The path left at global route is run r22's, from the channel register of
lane 6 to the J1 compare ``equal_previous``.

Global routing reached 0 overflow after 10 extra iterations, at 37.87%
of the resources. The ECO stage's rounds on the routed extraction:

.. code-block:: text

   round     slews   caps  setup ns    tns ns   hold ns    tns ns  changed rerouted
   before       43      0    -0.087    -0.290     0.024     0.000        -        -
   round 1       4      0     0.025     0.000     0.031     0.000       49      136
   round 2       0      0     0.065     0.000     0.031     0.000        3       14

The third round found nothing to repair. ``r23_final.png`` shows the
routed layout and ``r23_units.png`` the placed cells by unit.

4. Sign-off
===========

Sign-off gave the verdict:

.. code-block:: text

   SIGNOFF PASS ppd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The bench took 52 s on the RTL, over the 40 s that the sign-off command
asks for, and the mutation check kept the four survivors of run r22 at
26 of 30 and 20 of 20. Table 3 gives sign-off's figures beside run r22. ``runs/signoff.csv``
holds this run's record.

.. table:: Table 3. Figures of run r23

   =============================  =====================  =====================
   Figure                         r23                    r22
   =============================  =====================  =====================
   Setup, func, slow with ageing  +0.197 ns              +0.110 ns
   Hold, fast unaged              +0.065 ns              +0.068 ns
   Hold, slow                     +0.120 ns              +0.131 ns
   Setup, shift, slow             +17.848 ns             +17.767 ns
   Clock slew at typical          103.2 ps               106.9 ps
   Static IR drop, worst rail     0.14% (1.65 mV)        0.14% (1.68 mV)
   Power on the workload          144.2 mW               144.2 mW
   DRC faults (kit's deck)        0                      0
   Logic cells                    40,243                 40,243
   Placed cells, cell area        63,689, 1,426,447 um2  63,730, 1,426,472 um2
   Wire capacitance, slow, fast   930.5 pF, 731.1 pF     932.1 pF, 732.4 pF
   =============================  =====================  =====================

5. Own checks
=============

Every own check passed (``15 passed, 0 failed``): utilization, chain
trace, scan shift through every chain, the four-state run, the clock
report and the trunk report, each with its bad-input case. The trunk report
reads the same on the trunk stage's and the final database:

.. code-block:: text

   trunk nets without a rule of 2x width and spacing on Metal4/Metal5: 0 of 2895
   PASS trunks.layers_width: 0 of 16522 segments off Metal4/Metal5 or narrower than 2x minimum width
   PASS trunks.spacing: 0 of 19710 segments and patches closer than 2x minimum spacing (Metal4 0.42, Metal5 0.42 um) to another net on their layer

Its gate case drew ``clknet_leaf_118_clk`` again on Metal2 and Metal3 at
minimum width, and the report failed it on 15 segments.

6. Hand-off views
=================

``make handoff-views handoff-check THREADS=4`` wrote the views from this
run's database beside sign-off, and the read-back passed. The SDC views'
reports read setup +0.065 ns at the slow corner, hold +0.031 ns at the
fast corner and no slew miss (the flow's extraction, as in section 3).

7. Not run
==========

Nothing of ``make signoff`` was left out. The flow's own reports use the
kit's parasitics estimated at global route and extracted after the
detailed route, and they are not the judged figures.
