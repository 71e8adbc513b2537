==========================================================
Run r10: trunk patches held, trunk diodes, trunk spacing
==========================================================

1. Run
======

``make signoff THREADS=8`` in a clone of main at commit 101c292, on a
machine whose build cache was empty, so every stage ran. The run was
stopped twice at the start of the trunk stage, and the fixes of run r09's
misses were pulled into the clone before that stage began: commit
c90e7ca (the held trunks' patches, the trunk report's reading of them and
the trunk diode stage) and then 3692be9 and 9df4ef7 (the ECO's buffer for
drivers that are the largest of their family, the patch case, and the
trunk spacing stage). Every stage up to global routing therefore ran
once, at 101c292, whose inputs to those stages equal 9df4ef7's, and every
stage from the trunk pass on ran at 9df4ef7. A second clone (run r11, at
3692be9 with 9df4ef7 pulled before its trunk stage) ran beside it up to
its full route and was stopped, since it could not finish inside the
session; its stages equal this run's.

Sign-off gave ``SIGNOFF FAIL ppd (not signed off): 25 passed; failed:
routing, drc, lvs, parasitics`` (the clone's pending list was still
that of commit 101c292). Its failing checks:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 428 of 61448 loaded nets have no or partial
         parasitics (unrouted or open?): clk, u_capture.g_h3\[13\].g_triple\[3\].h3_clk, ...
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  lvs          10 of 11 items passed
         fail opens: 428 opens: u_capture.g_h3[13].g_triple[3].h3_clk is in
         2 pieces, the smallest with u_capture.g_h3[13].g_triple[3].u_gate.u_cell/GCLK ...
   FAIL  routing      4 of 8 items passed
         fail opens: 428 of 61473 signal nets open: clk (delaybuf_81_clk/A on
         Metal1 at 1210.850 126.425 um does not reach port clk), ...
         fail rules/Metal_Spacing/Metal4: 10; rules/Min_Area/Metal4: 211;
         rules/Min_Area/Metal5: 392, all on trunks

The kit's DRC (4,179 s) found the same trunk shapes: ``M4.b`` (Metal4
space or notch, 0.21 um) 8, ``M4.d`` (Metal4 area 0.144 um2) 211 and
``M5.d`` (Metal5 area) 392.

Every other check that finished passed (lock, design, size, structure,
placement, grid, crossings, equiv, bench, corners, coverage, macros,
power, exceptions, constrained, sdc, ir, gatesim, rtl, mutants). The
shorts and the spacing markers of run r09 between trunks and other nets
are gone. Since the trunks are open in this layout, every timing figure
of this run, the flow's and sign-off's, rests on partial clock-net
parasitics, and none is given as a sign-off figure.

The cause lies in the trunk diode round of commit c90e7ca. Its detailed
route ran over all 1,987 routed trunks, and that route wrote them back
open: the kit's extraction, run on the stage databases with the
sign-off's rules, reads 0 trunks with partial parasitics after the trunk
pass, 429 after the diode round and 428 after the spacing round, the one
trunk that the spacing round routed again from scratch being whole.
The same rerouted trunks also made the three close pairs of section 2:
with the fixed diode round on this run's trunk pass, the spacing round
found none. Commit f72b72a routes again, from scratch, only the trunk
that gets a diode (``delaynet_51_clk``), with every other trunk held. On
this run's trunk pass that left 0 trunks with partial parasitics, and the
trunk report passed (0 of 12,439 segments; 0 of 14,924 segments and
patches). The full flow was not run on it in this session.

2. Trunk stage
==============

The trunk pass routed the 1,987 trunk nets alone on Metal4 and Metal5 in
6 minutes at 8 threads with no violation. Two stages now follow the
pass, each in a session of its own:

- Trunk diodes. The antenna check found one trunk over the rule
  (``delaynet_51_clk``); one diode went in, and the trunks alone were
  routed again with no violation. The next check found none. This
  route ran over every routed trunk, which section 1 shows to be the
  fault of this run.
- Trunk spacing. The trunk report, now reading the router's patches,
  failed on the diode round's database: 7 segments of 3 pairs of trunks
  lay 0.320 to 0.360 um apart, against the rule's 0.42 um, each a wire
  of the rule beside another wire of the rule. The report before commit
  c90e7ca did not measure patches. Of each close pair, the trunk with
  fewer wire shapes lost its wires and was routed again, alone, with the
  other 1,984 trunks held, their copies grown by the rule's extra
  spacing. One round left no pair, and the trunk report passed:

.. code-block:: text

   PASS trunks.routed: 0 trunk nets without wires
   PASS trunks.segments: 12089 trunk segments
   PASS trunks.layers_width: 0 of 12089 segments off Metal4/Metal5 or narrower than 2x minimum width
   PASS trunks.spacing: 0 of 14707 segments and patches closer than 2x minimum spacing (Metal4 0.42, Metal5 0.42 um) to another net on their layer
   via landing patches on Metal4/Metal5: 2618 (spacing checked, width not)

3. Full route
=============

The full route held the trunks with their patches (``trunks held: 1987
nets, 38545 shapes, 15325 patches``), ended its detailed route with no
violation, and put in 65 and then 3 antenna diodes on other nets; the
check after the trunks were released found no net over the rule, trunks
included. It took 79 minutes at 8 threads, beside run r11's stages: 7
minutes of pin access before each of its three detailed routes, 33
minutes for the first and 9 and 8 for the antenna rounds.

4. ECO stage
============

Table 1 gives the stage's table (``reports/11_eco_rounds.txt``): misses
on the routed extraction, setup at slow with ageing and hold at fast
unaged, in ns.

.. table:: Table 1. ECO rounds of run r10

   ========  =====  ====  ========  ======  =======  ======  ========  ========
   Round     Slews  Caps  Setup     TNS     Hold     TNS     Changed   Rerouted
   ========  =====  ====  ========  ======  =======  ======  ========  ========
   before    27     0     +0.033    0.000   -0.006   -0.006  -         -
   1         9      0     +0.188    0.000   +0.031   0.000   58        155
   2         0      0     +0.188    0.000   +0.031   0.000   1         2
   ========  =====  ====  ========  ======  =======  ======  ========  ========

Round 1 repaired 32 slew nets (25 cells resized, 5 buffers), sized four
``sg13g2_buf_8`` macro input drivers up to ``_16`` that repair had left
over the limit, and added 27 hold buffers. Its reroute put in two
antenna diodes, and the extraction then read 9 pins at 0.80 to 0.82 ns:
six macro input buffers, those two diodes and the output of one repair
fanout buffer (``reports/11_eco_slew_2.txt``). Round 2's repair resized
one cell and left no miss; round 3 found nothing to repair. No driver was the largest of its family, so the new
buffer step did not act. The stage took 57 minutes, most of it the
router's pin access (7 to 8 minutes before each detailed route).

The final reports read setup +0.188 ns and hold +0.095 ns at slow, hold
+0.027 ns at fast, and no slew or capacitance miss.

5. Own checks
=============

``tests/signoff.sh`` ran its own checks after the sign-off run: ``14
passed, 0 failed``. They are utilization (53.03%, target 53% +- 1 point,
aspect 1.600:1), the chain trace on the final database (8 chains of
1,532 to 1,533 cells, 2 lockup latches), the scan shift simulation, the
four-state run, the clock report (pass at both corners, the same figures
as run r09: ``clk`` skew 0.236 ns at slow and 0.209 ns at fast,
insertion 2.663 and 1.281 ns, 688 hold buffers), the trunk report on the
trunk stage's and the final database (0 of 12,089 segments off the rule,
0 of 14,707 segments and patches closer than 0.42 um to another net),
and the case of each. The trunk report does not check connectivity, so
it passed the 428 open trunks.
