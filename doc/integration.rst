==============================
noia-PPD Integration Notes
==============================

1. Block
========

noia-PPD is the STS-192 receive pointer processor and desynchronizer of
the mapper, a flat block ``ppd`` on IHP SG13G2 at 138.24 MHz. It sits on
the datapath spine between the line framer and the low-order demapper,
both to its north. The die is 2370.24 x 1481.76 um, the outline fixed at
RTL freeze (noia-PPD STS-192 Pointer Processor and Desynchronizer,
section 12.1). Signals use Metal1 to Metal5, the supply pins are on
TopMetal1, and TopMetal2 is left to the chip.

The block is signed off at release 1.2. The figures below come from the
routed database of run r23 (RTL 3dfc103, flow of commit 094aac9, noia-PPD
Runs), whose sign-off gave ``SIGNOFF PASS``, and from the hand-off views
written from it (section 9). Section 10 lists what is still open.

Release 1.2 differs from release 1.1 in four repairs (noia-PPD Design
Review, section 7) that change what the chip sees. After a moved frame
start every channel emits all ones until its next take and then resumes
resynchronized (interface, section 3.2). A CHAN_STATUS write withdrawn
by ``reg_rst_n`` is never made. CONFIG.leak_cap 0 and 1 act as 2
(interface, Table 4). Every clock net that drives a buffer, an inverter
or a clock gate is routed as a clock trunk (section 7). The pins, the
outline, the port budgets and the power grid are those of release 1.1.

2. Pins
=======

Every signal pin is 0.20 x 1.00 um, placed on a routing track and
flush with the die edge. The pin order source ``flow/pins.csv`` holds one
row per pin (pin, edge, layer, order, position of the pin centre along
the edge) and is the only input of the pin placement. It is written by
``flow/pins_order.py``, which holds the order rules below. Table 1 gives
the pins by edge.

.. table:: Table 1. Pins by edge

   =====  =====  =========  ==========  ========================  ==================================
   Edge   Pins   Layer      Pitch (um)  Centres (um)              Order
   =====  =====  =========  ==========  ========================  ==================================
   North  244    Metal2     9.12        x = 76.80 to 2292.96      west to east, lane by lane
   West   83     Metal3     5.04        y = 1407.42 to 994.14     north to south, requests first
   South  22     Metal2     9.60        x = 1084.32 to 1285.92    west to east
   =====  =====  =========  ==========  ========================  ==================================

On the north edge each lane ``L`` takes 20 consecutive pins in the
spine's order: ``ing_data[8L]`` to ``ing_data[8L+7]``, then
``egr_data[9L]`` to ``egr_data[9L+8]``, ``egr_count[2L]``,
``egr_count[2L+1]`` and ``egr_spe[L]``. ``ing_valid``, ``ing_frame``,
``egr_valid`` and ``egr_frame`` follow lane 5, so that their fan-out
covers half the die each way. Lane 0 is the westmost.

The west edge carries the register port above the west macro stack,
whose top is at y = 919.43 um: ``reg_req``, ``reg_we``, ``reg_addr[0]``
to ``reg_addr[15]``, ``reg_wdata[0]`` to ``reg_wdata[31]``, ``reg_ack``
and ``reg_rdata[0]`` to ``reg_rdata[31]``.

The south edge carries, from west to east, ``scan_in[0]`` to
``scan_in[7]``, ``scan_en``, ``scan_mode``, ``reg_rst_n``, ``reg_clk``,
``clk``, ``rst_n`` and ``scan_out[0]`` to ``scan_out[7]``.

3. Port timing and drivers
==========================

The budgets are the external delays of the ports, measured from the clock
edge at the block's registers. Table 2 gives them with the drivers and
loads that the block's timing assumes.

.. table:: Table 2. Port budgets in func

   ===================  ========  ===============  ===============  ==============  =========
   Ports                Clock     Input (ns)       Output (ns)      Driver          Load (fF)
   ===================  ========  ===============  ===============  ==============  =========
   ing_*                clk       2.9 max, 0 min                    sg13g2_buf_4    10
   egr_*                clk                        3.3 max, 0 min   sg13g2_buf_4    20
   reg_*                reg_clk   10 max, 0 min    10 max, 0 min    sg13g2_buf_4    10
   scan_*               clk       1.8 max, 0 min   1.8 max, 0 min   sg13g2_buf_4    10
   clocks and resets                                                sg13g2_buf_4    10
   ===================  ========  ===============  ===============  ==============  =========

The ingress budget takes the framer's output register as adjacent on the
spine, and the egress load is a repeater input with about 100 um of spine
wire to the demapper. In shift the neighbours keep the same budgets in ns
(2.9, 3.3 and 10 ns), and the scan ports get 10 ns each way. The access
fields ``reg_we``, ``reg_addr`` and ``reg_wdata`` and the read data are
held by the handshake and bounded by one ``reg_clk`` period instead of a
port budget. ``egr_valid`` is ``ing_valid`` delayed by two cycles, and an
egress word leaves two cycles after ingress word ``k + 373`` is accepted
(noia-PPD Interface, section 3.1).

The demapper must smooth the phase of each channel's bit stream, since
one leak of the block is a step of 0.893 DS3 UI against the
single-adjustment limit of 0.3 UIpp. The requirement is a test on the
demapper's measured transfer: a one-bit step reads at most 0.25 DS3
UIpp in the 10 Hz to 400 kHz band, and every test sequence through the
block's model and that transfer meets its limit with 10% margin. A
first-order low-pass of 6 Hz is the design target (noia-PPD Interface,
section 3.3). This is a chip-level requirement that the demapper's owner
has to accept.

4. Clocks and resets
====================

Table 3 gives the clocks in each mode. The uncertainty is 0.22 ns for
setup and 0.05 ns for hold on both clocks.

.. table:: Table 3. Clocks

   =========  ==========================  ===========  ===================
   Clock      func                        shift        Relation
   =========  ==========================  ===========  ===================
   clk        7.234 ns (138.24 MHz)       40 ns
   reg_clk    20 ns (50 MHz)              40 ns        asynchronous in func
   =========  ==========================  ===========  ===================

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Each is asserted asynchronously, released through a two-flop
synchronizer of its own clock, and must be held low for at least 2 cycles
of its clock (14.5 ns for ``rst_n``, 40 ns for ``reg_rst_n``). The
release is bounded to one core period at every register that it clears.
After ``rst_n`` the block initializes its contexts for 194 cycles and
answers no register access until then (noia-PPD Interface, section 4.4).
The chip's clock tree meets the block's ``clk`` and ``reg_clk`` pins on
the south edge. The block's own tree holds its latency, which the timing
models include.

5. Scan
=======

Full scan is inserted by the flow in 8 chains. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` selects the scan inputs
and opens the clock gates, and ``scan_mode`` bypasses the reset
synchronizers so that the reset pins reach every register. Both are 0 in
function. Shift runs both clocks at 25 MHz with both controls at 1. The
35 ``reg_clk`` flip-flops form one run inside a chain, with a lockup latch
(``sg13g2_dllrq_1``) at each end of the run. Table 4 gives the chains of
run r23 as the chain trace of its final database lists them.

.. table:: Table 4. Scan chains of run r23

   =====  ===========  ==============
   Chain  Flip-flops   Lockup latches
   =====  ===========  ==============
   0      1538         0
   1      1539         0
   2      1539         0
   3      1539         0
   4      1538         0
   5      1539         2
   6      1539         0
   7      1539         0
   =====  ===========  ==============

The chains hold 12,310 flip-flops (12,275 on ``clk``, 35 on ``reg_clk``),
balanced to within 0.06%. The chip's scan router launches and captures a
quarter of the clock period away from the block's edge.

6. Power
========

The block draws from ``VDD`` and ``VSS`` through 31 TopMetal1 straps of
each net, 2.2 um wide at a pitch of 75.6 um, running the height of the
core. The VDD straps are centred at x = 62.92 + 75.6 k um and the VSS
straps at x = 25.12 + 75.6 k um from the block's origin. Below them,
Metal5 straps 1.6 um wide at a pitch of 75.6 um carry the supply down to
the Metal1 rails, and Metal5 straps at a pitch of 25.2 um cross every
macro's Metal4 supply bars.

The static IR analysis assumes that the chip runs TopMetal2 straps east
to west over the block, one VDD and one VSS strap in every 150 um, with
the VDD straps at y = 37.5 + 150 j um and the VSS straps at y = 112.5 +
150 j um, and that each crossing with a block strap of the same net has
vias. That gives 310 feed points on each rail. The block's share of the
chip's static IR budget is 3% on each rail (noia-PPD STS-192 Pointer
Processor and Desynchronizer, section 14). Table 5 gives the drop at
these feed points.

.. table:: Table 5. Static IR drop at the feed points

   ==============================  ==========  ===============  ===============
   Analysis                        Power       VDD              VSS
   ==============================  ==========  ===============  ===============
   sign-off, run r23, worst rail   144.2 mW    1.65 mV (0.14%)  -
   hand-off, slow corner, 1.08 V   default     2.31 mV (0.21%)  2.10 mV (0.19%)
   hand-off, fast corner, 1.32 V   default     2.74 mV (0.21%)  2.51 mV (0.19%)
   ==============================  ==========  ===============  ===============

The hand-off figures are OpenROAD's own analysis (``analyze_power_grid``)
of the run r23 database in func mode with OpenSTA's default switching
activity, fed at the same 310 points of each rail, each 2.2 um wide
(``make handoff-views`` at commit 094aac9 on run r23's database). Their power and drop differ
from sign-off's, which remains the judged figure. Both stay well within
the 3% share. A chip grid with a larger pitch raises the block's drop, and
the analysis must then be repeated with the chip's own straps:
``flow/power_sources.tcl`` writes the feed points from the settings
``chip_strap_pitch``, ``chip_vdd_offset`` and ``chip_vss_offset``.

7. Long-life set-up
===================

The long-life grade (20 years at 125 C junction) adds derates, transition
limits and a rule for the clock trunks to the block's constraints and
flow. They are applied by script at build time, on the installed kit.
Table 6 gives each value and its origin.

.. table:: Table 6. Long-life set-up

   ==============================  ====================================  ======================================
   Item                            Value                                 Origin
   ==============================  ====================================  ======================================
   OCV, early                      0.95 on cell and net delays           sign-off's 5% on-chip variation
   OCV, late                       1.05 on cell and net delays           sign-off's 5% on-chip variation
   End-of-life ageing              1.06 on late cell delays, slow        long-life grade, specification 13
                                   corner only (1.113 with OCV)
   Maximum transition, data        0.6 ns                                the block's locked slew limit
   Maximum transition, clock       0.4 ns                                specification 13
   Clock trunks                    Metal4 and Metal5 only                specification 13.1
   Trunk width and spacing         twice the kit's minimum (0.40 um      specification 13.1, from the kit's
                                   and 0.42 um)                          technology LEF at build time
   ==============================  ====================================  ======================================

Hold is checked at the fast corner without ageing. The derates and
transition limits are in ``constraints/ppd_longlife.sdc``, which the
block's SDC sources for every mode and corner. A clock trunk is every
clock net that drives a buffer, an inverter or the clock pin of a clock
gate, and only a net whose loads are all clock pins of flip-flops,
latches or macros is a leaf. ``flow/trunk_rule.tcl`` holds the walk that
classes the nets and the rule, and the clock tree stage applies them
with ``assign_trunk_rule {clk reg_clk}``.

8. Views
========

``make handoff`` builds the final database and GDS and then the views,
into ``build/flow/handoff``. ``make handoff-views`` writes the views
from the database and GDS as they stand, and ``make handoff-check``
reads them back. Each view is written in an OpenROAD session of its own,
one for each corner and mode, since with several corners loaded the
fast model would take the slow clock to output. Table 7 lists the views.

.. table:: Table 7. Hand-off views

   ===============================  ===========================================================
   File                             Content
   ===============================  ===========================================================
   ppd.gds                          layout, the final GDS
   ppd.lef                          abstract, pins and obstructions
   ppd.v, ppd_pg.v                  scan-inserted netlist, without and with supply pins
   ppd_slow.spef, ppd_fast.spef     parasitics at each corner
   ppd_MODE_CORNER.sdc              constraints of func and shift at slow and fast, with derates
   ppd_MODE_CORNER.lib              timing model of func and shift at slow and fast
   ppd_longlife.sdc                 derates and transition limits, as committed
   ppd_trunk_rule.tcl               clock-trunk walk and rule (``assign_trunk_rule``)
   ppd_pins.csv                     pin order source, as committed
   reports/                         timing, slew and IR summaries and reports by mode and corner
   ===============================  ===========================================================

The SPEF files come from the kit's extraction rules, which hold one
nominal corner, with the kit's via resistances as in the final stage.
Capacitance is then scaled as sign-off scales it, by 1.12 at the slow
corner and 0.88 at the fast one, with resistance as extracted. Sign-off's
extraction of run r23 reads 930.5 pF of wire capacitance at the slow
corner and 731.1 pF at the fast one, and each SPEF view holds 63,207
nets. The folder also holds two corner copies of each SPEF view
(``ppd_slow_slow.spef`` and so on), which the final stage's extraction
procedure writes. They are not views.

Each SDC view is the mode's SDC as sign-off reads it at the corner,
written out with its derates. The timing models are written from the
same SDC without its driving cell, since the chip's SDC drives the ports,
and with the supply ports as pg_pin groups. OpenROAD's
``write_timing_model`` leaves ``set_timing_derate`` out of its tables
(the model is the same with and without the derates), so both models
hold underated delays. The chip's SDC must apply the long-life derates of
section 7 to the model's arcs, as it does to its own cells.

The read-back opens every view in fresh sessions. KLayout compares the
LEF with the GDS (cell name, outline, pin shapes on each layer and their
labels) and the pin order source with the LEF. OpenSTA links the netlist
on the kit's Liberty with each SDC view, reads the SPEF of each corner,
and times it. It then times each model in a wrapper of the block's ports
with the SDC view's clock and port constraints. Table 8 gives the result
on the views of run r23 (``make handoff-check`` at commit 094aac9).

.. table:: Table 8. Read-back of the views of run r23

   ===========================  ================================================================
   View                         Result
   ===========================  ================================================================
   LEF and GDS                  one cell ``ppd`` in both, outline 2370.24 x 1481.76 um in both,
                                pin shapes equal on Metal2 (266), Metal3 (83) and TopMetal1
                                (62), all 351 pins labelled in the GDS
   pin order source             349 rows, each at its LEF pin's centre on its layer
   timing models                349 signal pins each, equal to the netlist's ports; 342
                                endpoints timed through each model in the wrapper
   SDC views                    read on the netlist, clocks ``clk`` and ``reg_clk``
   SPEF                         read onto the netlist at each corner
   ===========================  ================================================================

The read-back fails on a missing or unreadable view. A LEF cut off
inside a pin (``make handoff-check-case``) fails it, in both KLayout's
reader and the text check.

9. Timing at the views
======================

The hand-off reports time the run r23 database with each SDC view and
the SPEF of its corner (``make handoff-views`` at commit 094aac9). Table 9
gives their summaries. Setup is judged at the slow corner and hold at
the fast corner. The slew count is of pins over the SDC's limits.

.. table:: Table 9. Timing at the views, run r23

   ========  ======  ==============  ==============  ===============  ===============
   Mode      Corner  Setup WNS (ns)  Setup TNS (ns)  Hold WNS (ns)    Slew misses
   ========  ======  ==============  ==============  ===============  ===============
   func      slow    +0.065          0.000           (not judged)     0
   func      fast    +3.174          0.000           +0.031           0
   shift     slow    +17.809         0.000           (not judged)     0
   shift     fast    +19.015         0.000           +0.031           0
   ========  ======  ==============  ==============  ===============  ===============

Sign-off of the same layout read setup +0.197 ns at the slow corner,
hold +0.065 ns at the fast one and no slew miss (noia-PPD Runs, run
r23). The flow's mode leaves the scan enable free and the SDC views hold
it, so the two differ on scan flip-flops. Sign-off's figures are the
judged ones. In the read-back wrapper, the slow func model gives the
port paths +2.839 ns of setup slack with the port budgets of section 3,
without derates.

10. Open items
==============

Sign-off passes. Table 10 lists the items that are still open, one
target of the requirements that sign-off does not judge and one of the
hand-off.

.. table:: Table 10. Open items

   ======================  ============================================================================
   Item                    State
   ======================  ============================================================================
   leak jitter             the leak cap plan of ``ppd`` misses every DS3 jitter limit at every leak
                           cap; the spread plan meets every limit and sweep in the model through the
                           8 Hz smoothing (make jitter at commit 8cc69b1), but no storage for its
                           backlog fits the ten macros and the frozen outline, so ``ppd`` does not
                           carry it; level ``ppd_lane`` does (section 11)
   derated timing models   the models hold underated delays (section 8)
   ======================  ============================================================================

11. Level ppd_lane
==================

11.1 Block
----------

``ppd_lane`` is the second memory configuration of the block, for the
same place on the datapath spine, but it does not drop into the slot of
``ppd``. Its die is 2525.28 x 1580.04 um (core 2502.24 x 1557.36 um),
155.04 um wider and 98.28 um taller than the die of section 1, and the
chip must reserve that outline for it. The outline gives 53% starting
utilization at 1.6:1 with the cells of commit a77ac62 and is frozen
with the RTL (commit e59c3c9; noia-PPD ppd_lane: Lane-Cut Window
Derivative, section 11.1). The outline of ``ppd`` was tried first and
was at its limit at 60.26%, where the first global route cleared its
overflow only after 89 extra iterations and with one clock net's
non-default rule dropped (run r16). In its own outline the level's
first global route ends with no overflow after 5 extra iterations, and
placed setup at the slow corner reads +0.144 ns against the trial's
-0.36 ns (run r20, commit bfacbd3).

Its window is cut by lane, and it carries the spread leak plan, which
meets the pointer jitter limits in the model through the demapper
smoothing of section 11.4. Its ports, port budgets, clocks, resets,
modes, scan structure and long-life set-up are those of sections 3 to
7. What the chip sees differently is the outline, the positions of
every pin and the pitch of the register port (section 11.3), the supply
feed points below, the latency of 374 words in place of 373 (noia-PPD
Interface, section 6.1), the register fields of interface section 6.3,
and the macros and cell name below.

The power grid is that of section 6 over the wider die: 33 TopMetal1
straps of each net at the same pitch and offsets, in place of 31. Fed
by the chip's TopMetal2 straps that section 6 assumes, it has 363 feed
points on VDD and 330 on VSS, in place of 310 each, which the level's IR
analysis takes from its own feed point file (commit a6a56d0). Its drop
has not been analysed yet.

The views of ``ppd_lane`` carry the cell name ``ppd_lane`` (files
``ppd_lane.gds``, ``ppd_lane.lef``, ``ppd_lane.v`` and so on, as in
Table 7), so that a chip library can hold both levels side by side. The
level builds in its own folder, ``build/ppd_lane``. Its layout and
hand-off views are not built yet. The measured figures of sections 5, 6,
8 and 9 (chains, IR drop, views and their timing) belong to ``ppd``.

11.2 Macros
-----------

``ppd_lane`` contains fourteen SRAM macros of the kit, against ten in
``ppd``. Table 11 lists them with their LEF sizes.

.. table:: Table 11. Macros of ppd_lane

   =================================  =====  ===================  ==============================
   Macro                              Count  Size (um)            Use
   =================================  =====  ===================  ==============================
   RM_IHPSG13_2P_256x16_c2_bm_bist    12     419.95 x 136.97      payload window, one per lane
   RM_IHPSG13_1P_256x64_c2_bm_bist    1      784.48 x 118.78      channel contexts
   RM_IHPSG13_1P_256x48_c2_bm_bist    1      596.48 x 118.78      plan state of the spread plan
   =================================  =====  ===================  ==============================

Every macro's read and write delay inputs (``A_DLY``, ``B_DLY``) are tied
to 1, and the BIST inputs are tied inactive, as in ``ppd``. The macros
take 854,277 um2 in place of 959,580 um2.

11.3 Pins
---------

Every pin keeps the edge, layer and order of Table 1, but no pin keeps
its position. The pins of each edge are centred on the wider die, so the
north pins keep their pitch of 9.12 um and stand 77.76 um east of those
of ``ppd``, and the south pins keep 9.60 um and stand 77.28 um east. The
register port pins keep the west edge, Metal3 and their order, north to
south, but move north at a finer pitch. The window's west stack of six
strips with three channels reaches y = 1,157.57 um from the die's south
edge (1,167.57 um with its keep-out), which would cover the lower 33 of
the 83 pins of ``ppd`` (y = 994.14 to 1407.42 um at 5.04 um). Table 12
gives the pins of both levels.

.. table:: Table 12. Pins by level

   =====  ========  =====  ==========  ==========================  ==============================
   Edge   Level     Pins   Pitch (um)  Centres (um)                Change against ppd
   =====  ========  =====  ==========  ==========================  ==============================
   North  ppd       244    9.12        x = 76.80 to 2292.96
   North  ppd_lane  244    9.12        x = 154.56 to 2370.72       77.76 um east, pitch kept
   West   ppd       83     5.04        y = 1407.42 to 994.14
   West   ppd_lane  83     3.36        y = 1506.54 to 1231.02      pitch and positions
   South  ppd       22     9.60        x = 1084.32 to 1285.92
   South  ppd_lane  22     9.60        x = 1161.60 to 1363.20      77.28 um east, pitch kept
   =====  ========  =====  ==========  ==========================  ==============================

The west pitch is 8 tracks of Metal3 (0.42 um), and the pins are centred
between the top of the west stack and the die's north edge, the lowest
73.5 um above the stack and the highest 73.5 um below the die's edge.
The chip's register port route must reach that pitch on Metal3. Each
edge's order, lane by lane on the north edge, is that of section 2, so a
chip route planned for ``ppd`` moves with the edge but keeps its
sequence. The positions are those of the pin order source of
``ppd_lane`` (commit e59c3c9), which the floorplan of run r18 places,
and its LEF will be read back against it as in section 8 once the
level's views are built.

11.4 Demapper smoothing
-----------------------

The demapper smoothing requirement of interface section 3.3 applies to
``ppd_lane`` unchanged: a first-order low-pass of the phase of each
channel's recovered SPE stream, a one-bit step reading at most 0.25 DS3
UIpp in the 10 Hz to 400 kHz band, 6 Hz as the design target, and every
test sequence through the model and the measured transfer within its
limit with 10% margin. The jitter figures of ``ppd_lane`` are measured
on its model's emitted byte stream through a first-order 8 Hz low-pass,
the widest smoothing that they assume, and rest on this requirement.
Every sequence and sweep family meets its limit there, with the figures
of the specification's Table 9 (``make jitter-lane`` at commit 34ef34f;
noia-PPD ppd_lane: Lane-Cut Window Derivative, section 9), and the RTL
emits the model's stream on the burst and rate sequences. At
the block's output alone the periodic sequences with a change and the
87-3 pattern exceed their limits, so the smoothing is required. Each
leak of ``ppd_lane`` is still a one-bit step of 0.893 DS3 UI, but the
plan spreads an isolated justification over about two seconds, and a
channel's data can stand up to four bytes (64 words) from where ``ppd``
would emit it.
