======================================================
Run r14: first trial of ppd_lane in the outline of ppd
======================================================

1. Run
======

``make LEVEL=ppd_lane grt THREADS=8`` on the RTL of commit 3ded0ea
with the flow of commit 7cf4d57, in the outline of ``ppd`` (die 2370.24
x 1481.76 um). The clock of 7.234 ns, the uncertainty, the 5% OCV and
the end-of-life derate apply from synthesis on, the flip-flops are
swapped for scan flip-flops at the floorplan and stitched after
placement, and the RTL's clock gates are kept. The run went through
placement, stitching, the clock tree with its setup and hold repair, and
the first global route. Its global-route stage was stopped in the setup
repair at route parasitics, which made no headway on paths 4 ns too
deep. The global route alone was then repeated from the clock-tree
database for the congestion map, and gave the same figures.

Synthesis gave 62,457 cells, of which 12,584 are ABC buffers and 2 tie
cells, so 49,871 logic cells and 14 macros, against the planned 45,000.
The floorplan measures 1,100,865 um2 of cells and 854,277 um2 of macros,
a starting utilization of 57.09%.

2. Timing
=========

Table 1 gives setup at the slow corner (aged) and hold at each stage.
The target at placement is -0.36 ns, 5% of the period.

.. table:: Table 1. Timing by stage

   ====================================  ==========  ==========  ==========  =============
   Stage                                 WNS (ns)    TNS (ns)    Hold (ns)   Slew pins
   ====================================  ==========  ==========  ==========  =============
   Placement, ideal clocks               -2.484      -280.0      -0.646      9
   Clock tree, before repair             -3.036      -1718.1     -0.440      222
   Clock tree, after setup repair        -3.973      -193.3      -0.440      6
   Clock tree, after hold repair         -3.588      -106.4      +0.052      0
   Global route, before repair           -4.433      -364.4      -0.108      226
   ====================================  ==========  ==========  ==========  =============

At placement 331 endpoints failed, all in the read side, the spread
planner and the aligners. The worst path runs from the ingress tag
register through a decode that all twelve lanes share, across the die
in a repair tree, and into each lane's address arithmetic:

.. code-block:: text

   offset_current[1]$_DFFE_PN0P_/Q                   0.368
   _48694_/Y (sg13g2_nor2b_2), shared decode          2.200
   wire38452, wire38451, fanout38446, fanout38215,
   fanout38213, wire38214 (sg13g2_buf_4, _8)          4.321
   wire38077, fanout38072, wire38073                  6.610
   _79254_/Y (sg13g2_xnor2_1), address adder          9.133
   u_readside.g_lane[1].u_reader.read_address[3]/D    slack -2.484

The four row bits of every lane's read address failed, worst at lanes
1, 0 and 11 at the feet of the stacks (-2.48, -2.46 and -2.41 ns). About
3.6 ns of the path is repair buffers and wire, and 2.5 ns is the
address arithmetic after the broadcast. The second group is the spread
planner: ``force_ais``, a CONFIG bit, reaches the planner's third stage
through 1.2 ns of wire buffers and about 7 ns of arithmetic and fanout
trees (-2.17 ns).
After the clock tree the planner binds alone, 66 cells from
``u_loop.u_planner.phase_2`` to ``phase_3`` (-4.43 ns at route
parasitics). Table 2 gives the worst slack at placement of each failing
register group.

.. table:: Table 2. Failing registers at placement

   =====================================  =========  ==========
   Registers                              Bits       WNS (ns)
   =====================================  =========  ==========
   read side ``read_address``             48         -2.48
   planner ``phase_3``, ``period_3``      40         -2.17
   read side ``a2_origin``                12         -1.58
   read side ``next_whole``               48         -1.53
   read side ``r4_state``                 48         -1.32
   planner, other stages                  35         -1.23
   aligner ``window_spe``                 11         -1.01
   read side pair ring                    77         -0.85
   aligner ``window_count``               7          -0.66
   loop ``own_j1``                        5          -0.46
   =====================================  =========  ==========

The picture shows the placement by unit (yellow pointer capture, magenta
read side, red aligners and egress, dark green loop, green ingress). The
4,608 capture flip-flops fill the middle of the centre column, and each
lane's read side sits by its macro, around the capture, so every signal
that the ingress broadcasts to all lanes crosses the die.

.. image:: r14_units.png
   :width: 600

3. Density and global route
===========================

Table 3 gives the placed density by region (``flow/report_regions.tcl``
on the placed database, before the clock tree), over the rows that the
macros and their keep-outs leave, beside run r13's placement of ``ppd``
by the same script.

.. table:: Table 3. Placed density by region

   ========================  ==========  ==========
   Region                    ppd_lane    ppd (r13)
   ========================  ==========  ==========
   Lane band, west           57.2%       50.8%
   Lane band, centre         66.1%       64.3%
   Lane band, east           57.5%       48.3%
   Centre column             65.1%       53.0%
   Channels                  13.7%       13.9%
   Outside the channels      64.5%       54.4%
   ========================  ==========  ==========

The first global route ended with no overflow after 5 of its 50
extra rounds, against run r13's final global route of ``ppd``:

.. code-block:: text

   Layer    Resource   Demand   Usage    Overflow    (r13: usage)
   Metal2     234933   147670   62.86%   0           56.31%
   Metal3     412376   252120   61.14%   0           57.17%
   Metal4     579859   173103   29.85%   0           30.76%
   Metal5     684298   156717   22.90%   0           23.17%
   Total     1911466   729610   38.17%   0           36.80%

.. image:: r14_congestion.png
   :width: 600

4. Decision
===========

The outline of ``ppd`` routes this netlist without overflow, at 64.5%
placed density outside the channels, so the outline is not what fails.
The misses are logic too deep for one cycle and broadcasts across the
die, which the RTL must fix: each lane takes its own registered copy of
the tags that the address stage decodes, and the spread planner's
stages are rebalanced with a local copy of ``force_ais``. Run r15
repeats the trial on that RTL. The fallback outline (53% starting
utilization at 1.6:1) is not taken on this run.

5. Not checked
==============

The setup repair at route parasitics, hold at route parasitics, the
antenna repair and detailed routing were not run. The region densities
are taken before the clock tree and repair, which add about a fifth in
``ppd``. The first synthesis count by unit is not given here.
