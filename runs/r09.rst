======================================================
Run r09: routed-design ECO, trunks routed first, trim
======================================================

1. Run
======

``make signoff THREADS=8`` in a clone of main at commit 72271aa. Three
faults of the new route and ECO stages stopped the run on the way, and
each fix was pulled into the clone before the stage that it changes
began, so the stages before it kept their checkpoints: 79d5fe6 (pin
access) before the route, 443b2f4 (detached trunk wiring) before the
trunk stage, and b7e461c and 95c6344 (trunks held through the ECO,
placement check after release) before the ECO stage. Every stage from
synthesis to global routing therefore ran at 72271aa, whose inputs to
those stages equal 95c6344's. The last ECO stage was started twice, since
the first was stopped by hand in its third round.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: delaynet_51_clk on Metal4
         at clock_trim_643/A (ratio 207.03, at most 200.00)
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 5 pins over; worst
         u_capture.g_h3[13].g_triple[2].u_gate.u_cell/GATE 0.6825 ns
   FAIL  lvs          10 of 11 items passed
         fail shorts: 100 shorts: net45057 [_35353_/B1] with
         clknet_6_62_0_clk_regs [clkload99/A], ...
   FAIL  routing      4 of 9 items passed
         fail rules/Metal_Spacing/Metal2: 319, Metal3: 4, Metal4: 101;
         rules/Short/Metal3: 101
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed

These are the lines that the sign-off run printed for the checks that it
had finished. Its DRC check was still running when the session ended,
and the machine that held the run's folder was replaced, so the verdict
line and the DRC figures were never read. The checks not shown above
(sdc, bench, equiv, crossings, gatesim, ir, power and the rest that had
finished) had passed.

The layout pictures of this run (``r09_final.png``, ``r09_units.png``)
were drawn from its final database by the flow's image stages.

2. Clock tree trim
==================

The skew trim of run r08 delayed every branch more than 0.35 ns ahead of
the latest flip-flop at the slow corner, a threshold fitted on run r03's
placement. On run r08's tree the clock report missed its skew target by
5 ps at slow (0.505 ns) and by 63 ps at fast (0.313 ns). The trim now
measures the tree that the run builds at both corners (specification
13.1). Five versions were built from the stitched database of this
flow's placement with ``openroad flow/cts.tcl`` (``PPD_BUILD_DIR`` set
to a copy) and measured with ``flow/report_clock.tcl`` on the stage's
database, one corner a session. Table 1 gives the skew of the flip-flops
in ns at the latest rising arrival, on placement estimates.

.. table:: Table 1. Skew trim versions on one placement

   ===============================================  ========  ========  ==========
   Trim                                             Slow      Fast      Insertion,
                                                                        slow
   ===============================================  ========  ========  ==========
   Run r08 (0.35 ns at slow, fitted on run r03)     0.505     0.313     not read
   Both corners, ceiling at the current latest      0.583     0.325     3.158
   Ceiling fixed at the builder's latest            0.528     0.313     2.812
   Headroom over every register below the buffer    0.522     0.348     2.724
   Leaf branches split from their leaf buffer       0.311     0.265     2.663
   Ceiling rising with the earliest flip-flop       0.237     0.209     2.663
   ===============================================  ========  ========  ==========

The first version chased a latest arrival that its own buffers kept
raising: four rounds put 2,247 buffers into the tree and took the slow
insertion past its target (3.158 against 3.00 ns). With the ceiling held
at the builder's latest, a buffer ahead of a leaf buffer still delayed
every lower buffer of that leaf. The latest flip-flop of the third
version, an ingress port register at the north edge, sat behind such a
trim buffer two levels up. Leaf branches are therefore trimmed between
the leaf buffer and its own flip-flops. The last step lets the ceiling
rise with the earliest flip-flop within 85% of the skew target, since
the earliest branches at the fast corner, beside the window read capture
rows near the die centre, are close to the slow ceiling: a trim buffer
delays 2.8 times as much at slow with ageing as at fast (0.33 against
0.12 ns, the largest measured), while the tree's spread, mostly wire, is
only about twice as long at slow. The trace of the two extremes at the
fast corner before the trim reads 1.050 ns at the leaf buffer's input
for the capture register ``u_capture.g_read[7].word_q[0]`` at x = 1,328,
y = 866 um and 1.334 ns for the port register ``u_ingress.input_data[90]``
at x = 2,093, y = 1,452 um.

3. Clock trunks
===============

Run r07's record describes trunks routed first and alone on Metal4 and
Metal5, which left no segment off the rule, and then held as FIXED
wiring in a DEF that the full route read, after which 15 trunk nets had
no wires. The databases of that trial were read again. The trunk pass's
database holds wires on all 2,052 trunk nets, and the DEF given to the
full route holds FIXED wiring for the 15 nets (for example 15 path
statements for ``delaynet_81_clk`` and 27 for ``clknet_5_0_0_clk_regs``).
The full route's output has none, so the full route ripped them. Its
log names none of them. The trunk report's new spacing item finds 151
segments of that output within 0.42 um of another net on their layer,
48 of them within 0.21 um, the LEF's own spacing, as if the router had
read the held trunks at the layer's default width of 0.20 um. The router
reads regular wiring at the layer's width whatever the rule, so FIXED
wiring does not hold a trunk.

The flow now holds each trunk as a special net, whose wiring the router
neither routes nor reads, with special wires that copy its shapes, those
on Metal4 and Metal5 grown by the rule's extra 0.21 um. Three faults
showed on the way, each fixed in the flow:

- The router stops on a special net that still has guides (DRT-0218), so
  the trunk pass writes the global routes to a file and clears them on
  the nets that it sets aside, and a held trunk gives up its own.
- The router destroys the wiring of every net when it writes back,
  special nets included: an ECO round on run r07's database brought all
  1,744 trunks back without wires. A held trunk's wiring is detached from
  its net while the router runs and attached again afterwards. On the
  routed gcd of the trunk case, two held trunks came back shape for
  shape through a detailed route.
- The router crashed writing its access points back into a database that
  an earlier route had written (signal 11 in
  ``dbITerm::setAccessPoint``), at the end of the full route after the
  trunk pass and of the ECO's route. The stored pin access is cleared
  before every detailed route of the route and ECO stages.

In this run the trunk report passes on the trunk stage's database and on
the routed one:

.. code-block:: text

   trunk nets without a rule of 2x width and spacing on Metal4/Metal5: 0 of 1987
   PASS trunks.routed: 0 trunk nets without wires
   PASS trunks.segments: 12438 trunk segments
   PASS trunks.layers_width: 0 of 12438 segments off Metal4/Metal5 or narrower than 2x minimum width
   PASS trunks.spacing: 0 of 12438 segments closer than 2x minimum spacing (Metal4 0.42, Metal5 0.42 um) to another net on their layer
   trunk check passed

The full route after the trunk stage took 34 minutes at 8 threads and
ended with no violation. Its antenna rounds add diodes only to the nets
that it routes, so one trunk, ``delaynet_51_clk`` (a delay buffer of the
``clk`` root chain to the input of ``clock_trim_187``), is left over the
antenna ratio on Metal4, 207.03 against 200. A diode round inside the
trunk stage, tried on the global route of the first build of this flow,
inserted 4 diodes, but the router's second pass in that session crashed
at its end (double free), so that round is not in the flow.

4. ECO stage
============

The stage repaired the routed design in three rounds. Table 2 gives its
table (``reports/11_eco_rounds.txt``): misses on the routed extraction,
setup at slow with ageing and hold at fast unaged, in ns.

.. table:: Table 2. ECO rounds of run r09

   ========  =====  ====  ========  ======  =======  ======  ========  ========
   Round     Slews  Caps  Setup     TNS     Hold     TNS     Changed   Rerouted
   ========  =====  ====  ========  ======  =======  ======  ========  ========
   before    22     0     +0.071    0.000   -0.013   -0.013  -         -
   1         14     0     +0.065    0.000   +0.034   0.000   32        103
   2         5      0     +0.065    0.000   +0.034   0.000   1         2
   3         5      0     +0.065    0.000   +0.034   0.000   0         0
   ========  =====  ====  ========  ======  =======  ======  ========  ========

Round 1 resized 25 cells, added 7 buffers and 3 hold delay cells, and
the hold miss of the routed design (-0.013 ns at fast, run r08's kind)
closed at +0.034 ns. In rounds 2 and 3 repair found 7 and 6 nets over
the limit with its margin but left them as they were, since it judges a
net that it touches on placement estimates, which read these detoured
nets as clean. Commit 101c292 sizes up the driver of every net that the
extraction still reads over the limit and that repair leaves alone. One
round of it on this run's ECO database sized two ``sg13g2_buf_8`` up to
``_16`` and left 2 slew pins, both on the enable net of one clock gate,
whose driver ``sg13g2_nor2_2`` is the largest of its family, so a buffer
is its fix. The final reports read setup +0.065 ns and hold +0.056 ns at
slow, hold +0.030 ns at fast, and 5 slew pins at slow.

The 22 slew pins before the ECO sit on four kinds of net. Table 3 gives
them, with what the stage did and the fix at their cause.

.. table:: Table 3. Slew misses before the ECO, run r09

   ===================================  ====  =============================  ==============================
   Net                                  Pins  ECO                            Fix at the cause
   ===================================  ====  =============================  ==============================
   flip-flop output to its scan         8     driver sized up (round 1)      drive strength: the successor
   successor and logic (3 nets)                                              is near, the logic far, so the
                                                                             chain order and a buffer on the
                                                                             scan link leave the long net
   clock gate enable (3 nets, one       6     two drivers sized up; one      the gate stands at its
   load each)                                 left at sg13g2_nor2_2          registers' median, away from
                                                                             its enable logic; a buffer,
                                                                             since the gate's place sets its
                                                                             skew to its registers
   repair buffer to macro input         3     left (commit 101c292 sizes     drive strength
   buffers (2 nets)                           them up)
   logic (2 nets)                       5     drivers sized up (round 1)     drive strength
   ===================================  ====  =============================  ==============================


5. Not checked
==============

The routing and LVS failures come from the held trunks. The hold copies
each trunk's wires with the database's path iterator, which skips the
router's patches, the min-area rectangles that it adds at via stacks.
The DEF of the routed database holds 15,191 such patches on the 1,987
trunks (Metal2 5,148, Metal3 5,770, Metal4 3,238, Metal5 1,035). All 525
routing markers lie between a trunk and another net, and 445 of them
within 0.5 um of one of that trunk's patches on the marker's layer, so
the full route ran other nets through patches that it did not see. The
trunk report reads wires with the same iterator, so its spacing item did
not see them either. The patches must be read from the wire's code (the
database's Tcl interface returns no rectangle for them) and held and
measured with the rest. None of this was run again in this session.

The antenna miss is a trunk of the ``clk`` root delay chain. The full
route holds the trunks through its antenna rounds, so a trunk's diodes
must go in with the trunk stage. A diode round there, tried on the first
build of this flow, put in 4 diodes, but the router's second pass in that
session crashed at its end (double free).

6. Own figures
==============

The flow's own reports of this run read:

- Clock report: pass at both corners; ``clk`` skew 0.236 ns at slow
  (target 0.500) and 0.209 ns at fast (target 0.250), insertion 2.663 ns
  at slow and 1.281 ns at fast; 688 hold buffers.
- Trunk report: pass on the trunk stage's and the final database, 0 of
  12,438 segments, 1,987 trunk nets; blind to the patches, as above.
- Final reports: setup +0.065 ns at slow with ageing, hold +0.056 ns at
  slow and +0.030 ns at fast, 5 slew pins at slow.
- Placed cells 61,993 (logic 39,990, clock tree 4,327, hold 748, repair
  14,250, ties 1,690), cell area 1,404,144 um2.

The scan, simulation and case checks of ``tests/signoff.sh`` had not run
when the session ended.
