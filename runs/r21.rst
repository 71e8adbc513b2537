=================================================================
Run r21: ppd with the repairs and the one-hot state select
=================================================================

1. Run
======

Run r21 laid out ``ppd`` with the four repairs of the design review,
section 7, in the frozen outline: the resynchronization of every channel
after a moved frame start, the withdrawn CHAN_STATUS write, leak caps 0
and 1 acting as 2, and the clock-trunk rule on every clock net that
drives a buffer, an inverter or a clock gate. It ran in a fresh clone,
first with ``make stitch THREADS=8`` or ``make place THREADS=8`` for
each RTL trial below, then with ``make signoff THREADS=8 RECORD=1`` on
commit 6849c15 (RTL 908ff90), brought forward to commit a56a6c8 for the
diode route (section 3). Every stage before the diode route kept its
checkpoint when the clone moved, since only flow scripts of later
stages changed.

The resynchronization first lengthened the read side's state select.
Table 1 gives the placed setup of each trial, with the old RTL placed
in the same flow for comparison (``make stitch THREADS=8`` on commit
326df29).

.. table:: Table 1. Placed setup of the read-side trials

   ========  ===============================================  ================  ===========================================
   RTL       Read side                                        WNS / TNS (ns)    Worst path
   ========  ===============================================  ================  ===========================================
   326df29   release 1.1, no resynchronization                +0.185 / 0        lane 9, state select to ``next_state``
   2d5d914   waiting mark compared after the state select     -0.470 / -1.71    lane 9, state select, compare, ``resync``
                                                                                fanout to ``decrement``
   f3f8407   mark decoded per channel ahead of the select,    -1.451 / -55.4    lane 0, ``read_channel_q`` through eight
             own channel register for the capture's fetch                       levels of ``sg13g2_buf_1`` to the select
   908ff90   one-hot select register per lane                 -0.068 / -0.147   ``read_select_q``, behind one decoder that
                                                                                synthesis shares between the 12 lanes
   ========  ===============================================  ================  ===========================================

A trial with the one-hot select decoded once in the ingress tag
register placed at -0.584 ns on the register read path
(``acc_addr`` to ``acc_rdata``), in a region that the change did not
touch, and was not taken further.

2. Timing
=========

Table 2 gives setup at the slow corner (aged) and hold at each stage of
commit 908ff90.

.. table:: Table 2. Timing by stage

   ====================================  ==================  ==========
   Stage                                 WNS / TNS (ns)      Hold (ns)
   ====================================  ==================  ==========
   Placement, ideal clocks               -0.068 / -0.147     -0.504
   Clock tree, after setup repair        +0.018 / 0          -0.213
   Hold repair, fast corner              +2.793 / 0          +0.048
   Hold repair, slow corner              +0.050 / 0          +0.056
   Global route, before repair           -0.236 / -1.649     -0.157
   Global route, after repair            +0.048 / 0          -0.016
   Detailed route, before the ECO stage  +0.043 / 0          +0.017
   ====================================  ==================  ==========

Global routing reached 0 overflow after 11 extra iterations, at 38.60%
of the resources (``r21_congestion.png``; the placement is
``r21_place.png``). The detailed route ended with 0 violations, and 50
pins over the slew limit went to the ECO stage.

3. Trunk diodes
===============

The trunk pass routed 2,565 trunks, and the antenna check then found
two over the rule. The diode round, as written then, routed only the
two trunks that got a diode, with the other 2,563 held, and stopped on
one short that 64 iterations left:

.. code-block:: text

   violation type: Short
   	srcs: net:clknet_6_26_0_clk_regs net:clknet_5_4__leaf_clk
   	bbox = (752.4400, 290.0200) - (752.5700, 290.4200) on Layer Metal4

``clknet_5_4__leaf_clk`` feeds clock gates, so it is a trunk under the
new rule, and it was held where the diode's via stack had to land.
Three attempts followed, each run in the same clone:

- Release a held trunk that the route leaves in a violation and route it
  again (commit 1f3c94a): the released trunk came back without wires,
  since holding a trunk clears its guides.
- Route again every trunk with a wire within 5 um of the repaired
  trunks' pins (commit 847c4b5): 22 trunks were freed, and 5 violations
  stayed after 60 iterations.
- Restore the guides of the released trunk (commit c2d6cab): the router
  stopped on ``DRT-0218``, guide not connected to the design. A reach of
  3 um around the diodes' cells (commit ed8b27d) found no trunk with a
  pin there, and the short stayed.

Commit a56a6c8 destroys the wires of every trunk and routes them all
again from scratch with the diodes in place, as in the trunk pass. The
route ended with 0 violations after 2 diodes, and the second antenna
round found no trunk over the rule (specification, section 13.1).

4. Utilization
==============

The one-hot select added about 2,900 logic cells: 42,353 logic cells
against 39,437 with the compare of commit 2d5d914. The floorplan
measures 888,608 um2 of cells and 959,580 um2 of macros in the frozen
core of 3,424,753 um2, 53.97%, and the floorplan check fails:

.. code-block:: text

   FAIL utilization: 53.97% (cells 888608 um2, macros 959580 um2, core 3424753 um2)

The check holds 53.0 +- 0.5%, so commit 3dfc103 goes back to the binary
select and registers the resynchronization decision per lane instead
(run r22). Run r21 was carried on to see the new trunk rule and diode
round through the full route and sign-off.

5. Sign-off
===========

The flow reached the GDS after the ECO stage's two rounds (50 slew pins,
then 32, then none; setup +0.056 ns and hold +0.031 ns after them).
Sign-off, run with the bench of the clone's commit, gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2509 s
   FAIL  gatesim      20 of 22 items passed, 782 s
           fail final/test=states: fails from seed1, seed2, seed3, ones: BENCH FAIL bench: slot 58,
           written 29 cycles after its X at full rate, did not miss its result in frame 5
   ERROR mutants      0 of 1 items passed, 545 s
   SIGNOFF FAIL ppd (not signed off): 27 passed; failed: mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record

Both failures are the bench's: ``states`` judged the results of frame 5
while the takes of frame 7 were made, so a netlist that samples the
register port one ``reg_clk`` edge later than the hierarchical RTL
failed it. The bench of main judges frame 5 a frame earlier
(noia-PPD Verification, section 2.3), and this run's clone did not have
it. Table 3 gives sign-off's figures beside run r13.

.. table:: Table 3. Figures of run r21

   ==============================  ======================  ======================
   Figure                          r21                     r13 (release 1.1)
   ==============================  ======================  ======================
   Setup, func, slow with ageing   +0.182 ns               +0.209 ns
   Hold, fast unaged               +0.065 ns               +0.066 ns
   Hold, slow                      +0.143 ns               +0.100 ns
   Setup, shift, slow              +17.644 ns              +17.714 ns
   Clock slew at typical           119.0 ps                136.9 ps
   Static IR drop, worst rail      0.14% (1.63 mV)         0.14% (1.70 mV)
   Power on the workload           144.0 mW                140.1 mW
   DRC faults (kit's deck)         0                       0
   Placed cells, cell area         66,007, 1,456,074 um2   61,998, 1,404,204 um2
   ==============================  ======================  ======================

The project's own checks passed (``15 passed, 0 failed``): utilization,
chain trace, scan shift through every chain, the four-state run, the
clock report and the trunk report, each with its bad-input case. The
trunk report read the same on the trunk stage's and the final database:

.. code-block:: text

   clock nets: 5111, trunks 2565, leaves 2546
   trunk nets into clock gates: 448
   PASS trunks.layers_width: 0 of 15276 segments off Metal4/Metal5 or narrower than 2x minimum width
   PASS trunks.spacing: 0 of 18281 segments and patches closer than 2x minimum spacing (Metal4 0.42, Metal5 0.42 um) to another net on their layer

Its gate case drew ``clknet_leaf_106_clk``, which drives 8 clock gates,
again on Metal2 and Metal3 at 0.20 um, and the report failed it on 16
segments. The utilization check reads the starting utilization within
one point of 53%, so it passes at 53.97%, while the floorplan check of
CI holds half a point and fails (section 4).

6. Not run
==========

The hand-off views were not built from this run, since its RTL is not
the one that main carries.
