=================================================
Run r12: trunk diode round with the trunks held
=================================================

1. Run
======

``make signoff THREADS=8`` in a fresh clone of main at commit 86103d5, on
a machine whose build cache was empty, so every stage ran. It is the
first run of the trunk diode round of commit f72b72a, which routes again
only the trunk that gets a diode, with every other trunk held. Run r11
was a clone that was stopped before its full route (run r10, section 1).

The flow took 93 minutes to the GDS with nothing beside it: 13 minutes
to placement, 20 to global routing, 4 for the three trunk stages, 35 for
the full route, 19 for the ECO stage and 2 for the final reports and the
GDS. Sign-off took 40 minutes, nearly all of it the kit's DRC, and the
own checks 12. Run r13 was started beside sign-off and the own checks.

Sign-off gave ``SIGNOFF FAIL ppd (not signed off): 25 passed; failed:
routing, drc, lvs, parasitics``. Each of the four failed only on its own
pending row, which named run r10's open trunks:

.. code-block:: text

   FAIL  parasitics   3 of 4 items passed, 204 s
         fail pending/*: nothing fails under the pending row ppd:parasitics: remove the row
   FAIL  lvs          11 of 12 items passed, 686 s
         fail pending/*: nothing fails under the pending row ppd:lvs: remove the row
   FAIL  routing      6 of 7 items passed, 710 s
         fail pending/*: nothing fails under the pending row ppd:routing: remove the row
   FAIL  drc          3 of 4 items passed, 2416 s
         fail pending/*: nothing fails under the pending row ppd:drc: remove the row

Every other check passed. The rows were removed in commit 95e779b, and
run r13 signs that commit off.

2. Trunk stages
===============

The trunk pass routed the 1,987 trunks alone with no violation. The
trunk diode round found one trunk over the antenna rule, gave it one
diode, and routed it again from scratch with the other 1,986 held:

.. code-block:: text

   trunk antennas: round 1 finds 1 nets over the rule
   trunks held: 1986 nets, 38411 shapes, 15184 patches
   trunk antennas: delaynet_51_clk routed again with its diodes
   trunks released: 1986 nets, every one with its wires
   trunk antennas: round 2 finds 0 nets over the rule
   trunk spacing: round 1 finds 0 pairs of trunks closer than the rule

The full route held the trunks with their patches (``trunks held: 1987
nets, 38438 shapes, 15193 patches``), ended each detailed route with no
violation, put in 61 and then 4 antenna diodes and 5 jumpers on other
nets, and released every trunk with its wires. The extraction of the ECO
stage gave no partially annotated net, against 428 in run r10.

3. ECO stage
============

Table 1 gives the stage's table (``reports/11_eco_rounds.txt``): misses
on the routed extraction, setup at slow with ageing and hold at fast
unaged, in ns.

.. table:: Table 1. ECO rounds of run r12

   ========  =====  ====  ========  ======  =======  ======  ========  ========
   Round     Slews  Caps  Setup     TNS     Hold     TNS     Changed   Rerouted
   ========  =====  ====  ========  ======  =======  ======  ========  ========
   before    29     0     +0.059    0.000   -0.012   -0.012  -         -
   1         9      0     +0.060    0.000   +0.034   0.000   34        111
   2         0      0     +0.060    0.000   +0.034   0.000   1         2
   ========  =====  ====  ========  ======  =======  ======  ========  ========

Round 1 resized 26 cells and added 6 buffers on 24 slew nets, buffered
the clock gate enable driven by ``_55526_`` (``sg13g2_nor2_2``, the largest
of its family) with ``sg13g2_buf_4``, sized one macro input driver from
``sg13g2_buf_8`` to ``_16``, and added 3 hold buffers on the two hold
endpoints (window (0, 1) ``A_DIN[5]`` at -0.012 ns). Round 2 resized one
cell, and round 3 found nothing to repair. The final reports read setup
+0.060 ns and hold +0.061 ns at slow, hold +0.032 ns at fast, and no slew
or capacitance miss.

4. Sign-off figures and own checks
==================================

Sign-off read setup +0.209 ns (func, slow), hold +0.066 ns (fast), clock
slew 136.9 ps at typical, static IR drop 0.14% (1.70 mV), 0 DRC faults
and 140.1 mW on the workload. ``tests/signoff.sh`` gave ``14 passed, 0
failed``: utilization 53.03%, 8 chains of 1,532 to 1,533 cells with 2
lockup latches, the scan shift and four-state simulations, the clock
report (``clk`` skew 0.236 ns at slow and 0.209 ns at fast, insertion
2.663 and 1.281 ns, 688 hold buffers) and the trunk report on the trunk
stage's and the final database:

.. code-block:: text

   PASS trunks.routed: 0 trunk nets without wires
   PASS trunks.segments: 12439 trunk segments
   PASS trunks.layers_width: 0 of 12439 segments off Metal4/Metal5 or narrower than 2x minimum width
   PASS trunks.spacing: 0 of 14924 segments and patches closer than 2x minimum spacing (Metal4 0.42, Metal5 0.42 um) to another net on their layer
