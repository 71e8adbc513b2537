=======================
noia-PPD Verification
=======================

1. Approach
===========

The function is verified at three levels. The top-level testbench is
self-checking and was written from the specification without reference
to the RTL. The reference model, written from the specification before
the RTL, is compared with the RTL word by word. Unit benches exercise the
context loop, the datapath and the register port alone. The sign-off
command runs the top-level bench on the RTL, draws mutants from the RTL
and, from the trial netlist on, runs the bench on netlists.

2. Top-level bench
==================

The bench (``ppd_tb``) contains a SONET pointer generator for all 192
channels, which fills each channel's SPE with known content and places it
by the pointer rules, and a checker that rebuilds every channel's egress
bit stream and compares it bit by bit with the expected data stream,
field lengths and SPE-start flags included. It checks the latency of 373
words in every egress word, the two-cycle relation of ``egr_valid`` to
``ing_valid``, the 783 emissions of every channel per frame, and every
register read against the specification. Table 1 lists its runs, with
the processor time of each in the sign-off check of commit 99f620b
(``signoff run signoff/ppd.toml --only
lock,design,bench,coverage,mutants -j 4``).

.. table:: Table 1. Bench runs

   =================  ==================================================================  ========
   Run                Content                                                             Time (s)
   =================  ==================================================================  ========
   workload           Three frames at the contract fill after acquisition; throughput     4.5
                      and latency figures; pointers 0 and 782; increments and
                      decrements with leaks at every offset (leak cap 3 and 2
                      changed by register writes) and a single leak at offset 391
                      in every lane; J1 at S, X and H3; slips; the 9-bit J1 rule
   states             Every interpreter state and transition (every LOPC exit, AISC to    9.1
                      LOPC and AIS to CONC among them), NDF, three-frame new pointer,
                      AIS, LOP after eight invalid frames, slave states, regrouping
                      with leaks pending, F saturated both ways, frame start missing
                      and one word late, full-rate ingress (loop overrun), force_ais,
                      every register while the loop runs, CHAN_STATUS reads that meet
                      the loop start, all 192 channel status registers
   concat             STS-192c, four STS-48c, mixed STS-48c and STS-12c, sixteen          6.5
                      STS-12c and 64 STS-3c, with justifications on the masters, in
                      the single-stage order of STS-3s (CONFIG.slot_order written to
                      1, read back and written to 0 before traffic); then
                      ``reg_rst_n`` and later ``rst_n`` alone with every channel live
   concat             The same in the multi-stage interleave                              6.7
   ``+order=multi``
   resets             Each reset alone at its minimum length in mid-traffic with an       1.4
                      access in the first cycle after it; ``reg_rst_n`` swept through a
                      write and a waiting status read; ``rst_n`` swept around a read's
                      acknowledge; both resets from random start states; both resets
                      released with ``scan_mode`` at 0 and at 1
   reset_phases       ``rst_n`` alone, ``reg_rst_n`` alone and both together at their     2.5
                      minimum lengths, asserted in every ``clk`` cycle from 50 ns
                      before the request of a write or a read of CONFIG to after its
                      acknowledge has fallen, each case judged by interface Table 9
                      and followed by an access in the first cycle after the reset;
                      twelve resets of the three kinds from random start states in
                      mid-traffic, with a random access in flight
   reacquire          ``rst_n`` in mid-span while every channel has J1 at X or on H3      3.6
                      and leaks pending; the next two frames cut by a moved frame
                      start after their loop start and before their X, so that the
                      first take after the moves counts as missed and the next
                      starts the payload at offset 8 with no J1 up to its X
   overrun            Every channel justifies in a frame whose row 3 comes at full        2.8
                      rate and again two frames later; each channel that the loop
                      order makes late misses its result, is centred and takes the
                      second justification, every other channel slips it
   moved_resync       Every STS-1 justifies in frame 3 (increments on odd time            7.4
                      slots, decrements on even ones), and frame 3 ends at row 4,
                      word 640, by a moved frame start while the read side is
                      before span offset 130 with the span's leaks to come; every
                      channel emits all ones from the move, misses its next take
                      and carries its data from the take of frame 5, through an
                      increment on every channel in frame 7 and a decrement in
                      frame 11
   withdrawn_write    Six CHAN_STATUS writes withdrawn by ``reg_rst_n`` (40 to            5.7
                      80 ns, ``reg_req`` falling with it) while they wait for the
                      loop: four raised 30 to 200 words after the loop start and
                      withdrawn 2 to 4 ``reg_clk`` cycles later, two withdrawn 390
                      and 392 ``clk`` cycles after the loop start, around the grant
                      that follows the loop's last context write; each target
                      justifies in every frame, after each early write its burst
                      count must read as the frame's update left it, and no
                      withdrawn write may raise ``reg_ack``
   leak_cap_one       The burst of specification Table 8 on time slots 0 to 95            9.8
                      (frames 3, 7 and 11) and its first two justifications on
                      slots 96 to 191 (frames 7 and 11), planned with CONFIG 0x1
                      in frames 3 to 6 and 0x0 in frames 7 to 14; no slip, ALARM
                      read after the loops of frames 7 and 11, every channel
                      centred at X four spans after each justification
   =================  ==================================================================  ========

The workload run prints ``FIGURE throughput 1.0000`` and ``FIGURE
latency_words 373``. Acquisition frames outside row 3 run at full
rate, beyond the contract, to shorten the runs, so those runs expect the
CONTRACT alarm. For the same reason reacquire and overrun end their first
two frames with a moved frame start after the loop has started and
before any X, and expect FRAME_MOVED.

After a moved frame start the bench expects every channel to emit all
ones from the word tagged with the move to its next X, and that take to
count as missed without ALARM.loop_overrun, so that the channel emits all
ones to the following X and restarts at offset 8 (specification, section
3.2). In ``reacquire`` 384 takes count as missed, and 192 in
``overrun``, in ``states``, whose frame start comes one word late in
frame 7, and in ``moved_resync``. The bench plans CONFIG.leak_cap 0 and 1
as a leak cap of 2 (interface Table 4), so the offset at X stays within 2
to 14, and ``workload`` takes its single leaks from justifications in
opposite directions in frames 3 and 4, planned with caps 3 and 2.

The bench numbers the time slots in both orders of CONFIG.slot_order from
the formulas of each order, and its register model follows the field.
Only ``concat`` writes it. The other runs keep the reset value, the
single-stage order. Of these, ``states`` depends on the order, since it
places its groups and its late loop steps by STS-1 number, while
``workload``, ``resets`` and ``reset_phases`` do not.

2.1 Runs of the moved frame start, the withdrawn write and the leak cap
-----------------------------------------------------------------------

``moved_resync``, ``withdrawn_write`` and ``leak_cap_one`` cover the
resynchronization after a moved frame start (specification, section
3.2), the CHAN_STATUS write withdrawn by ``reg_rst_n`` while it waits for
the loop (interface Tables 8 and 9), and CONFIG.leak_cap 0 and 1 acting
as 2 (interface Table 4). Each fails on the RTL of release 1.1, as
Table 2 gives. That RTL was run as it stands at commit 326df29, which
adds to it only the parameters that ``ppd_lane`` sets in the shared
units. The current RTL is that of commit 99f620b, in the sign-off check
of Table 1.

.. table:: Table 2. Runs on the RTL of release 1.1 and on the current RTL

   ===============  ========================================================  ============
   Run              Release 1.1 RTL: failure seen                             Current RTL
   ===============  ========================================================  ============
   moved_resync     Data where all ones are due after the move, then the      pass, 7.4 s
                    RTL's own assertion stops the run at 668.5 us with lane
                    1, channel 0 at offset 17 after the increment of frame 7
   withdrawn_write  The four early writes are made (CHAN_STATUS of slot 5     pass, 5.7 s
                    reads 0x01fe0674 for 0x01fe2674), and so are the two
                    near the grant
   leak_cap_one     One leak a span from frame 3, and ALARM reads 0x14        pass, 9.8 s
                    (slip and contract) after the loops of frames 7 and 11
   ===============  ========================================================  ============

Since the bench expects the resynchronization after every moved frame
start, ``states``, ``reacquire`` and ``overrun`` fail on the RTL of
release 1.1 as well, and the other five runs pass there. On the current
RTL ``withdrawn_write`` reports none of the six writes made, and
``leak_cap_one`` reads ALARM as 0x04 (contract only) after both loops.

2.2 Figures
-----------

In the sign-off check of commit 99f620b (``signoff run signoff/ppd.toml
--only lock,design,bench,coverage,mutants -j 4``) the bench check passes
15 of 15 items, every run printing ``BENCH PASS``, and the 11 runs take
60 s of processor time together. Table 3 gives the figures of that check
against their bars. Section 5 gives the mutants.

.. table:: Table 3. Bench, coverage and mutant figures of commit 99f620b

   ==========================  ============  ==========================================
   Measure                     Bar           Commit 99f620b
   ==========================  ============  ==========================================
   Bench runs passing          all, at most  11 of 11
                               12
   Run time of all runs        40 s          60 s, not met
   Line coverage of the RTL    90%           100% (969 of 969)
   Branch coverage of the RTL  90%           99.744% (389 of 390)
   Mutants over all modules    26 of 30      26 of 30, 1 more proved equivalent
   Mutants in control logic    14 of 20      20 of 20, 1 more proved equivalent
   ==========================  ============  ==========================================

Two ``default`` arms are excluded in the sign-off configuration, since no
input leads to the state codes that they catch (the loop's mode codes 5
to 7 and the context's state codes 6 and 7). The one branch not reached
is the saturation of a channel's slip count at 15 (``ppd_planner.sv``
line 111), which needs 16 slips on one channel without a clearing write,
about 21 frames, beyond the run time budget.

2.3 Weaknesses
--------------

The bench has these known weaknesses:

- The runs take 60 s against the 40 s that the requirements allow. The
  sign-off command notes that over 40 s makes its gate-level and mutant
  checks slow.
- The bench's register requests race ``reg_clk``. The bench raises and
  drops ``reg_req`` in a task whose nonblocking assignments Verilator makes
  blocking, so a level set after a ``reg_clk`` edge changes in that
  edge's time step. The hierarchical RTL samples the new level at that
  edge, and the flat netlist of the RTL as Yosys reads it, on which the
  mutation check runs every run first, samples the old one, as a
  requester's register would give. The two reads therefore see a level
  change one ``reg_clk`` edge apart. The interface allows both outcomes.
  In the check of commit 99f620b the four CHAN_STATUS reads that
  ``states`` raises 0 to 3 ``clk`` cycles after a loop start return the
  status before the update in three of them on the RTL (``bbba``) and
  after it in all four on the Yosys read (``aaaa``), and the bench accepts
  both. ``states`` judges the results of frame 5 at row 5 of frame 6,
  ahead of the CHAN_STATUS write of frame 7 and of the late frame start
  that marks every later take as missed, so that its verdict does not
  depend on the race. Both reads give the same figures there (results
  missed by lane 2 2 2 3 2 2 3 3 2 2 3 3, 141 taken).
- The two withdrawals near the grant cannot be judged at the ports. A
  probe of the loop's grant and the register file's cancel, in a copy of
  the bench and RTL that is not committed, placed the cancel at the grant
  cycle and two cycles after it, the last cycle before the context write.
  The ports do not show whether the reset came before or after the
  grant, so those two writes may read as made or as withdrawn, and
  ``withdrawn_write`` requires only the four early writes to read as
  withdrawn.
- ``moved_resync`` moves the frame start at one position only (row 4,
  word 640, before span offset 130 with the span's leaks to come). The
  other moves of the bench come between a loop start and the first X of
  its span (``reacquire``, ``overrun``) or one word late at a frame start
  (``states``), and the model comparison moves the frame start at row 4,
  word 600 (section 3). A move that drops or repeats a take, a J1 or an
  S step at another position is not run.
- The slip count's saturation is not reached (section 2.2).

3. Reference model comparison
=============================

``make model-check`` builds a scenario for each case in ``tests/cases``
with the model's frame generator, runs the RTL on it under Verilator,
and compares every egress word and register read with the model. The
words that leave the pipeline while the tracker first goes in frame are
not compared. A case runs in the single-stage slot order unless it names
the multi-stage order, which its scenario then writes to CONFIG before
the first loop and keeps in every CONFIG write. The cases
``slot_order_single`` and ``slot_order_multi`` carry the same STS-12c,
STS-48c and STS-3c groups at their own pointers, one in each order.
``frame_moved_after_burst`` moves the frame start to frame 4, row 4,
word 600 after a justification of every channel, and justifies again in
frames 10, 14 and 18. Two cases must fail: ``altered_leak_slots`` moves
one leak slot in the model, and in ``slot_order_wrong`` the model walks
the multi-stage order while the line and the RTL use the single-stage
one.

At commit 3dfc103 ``make model-check`` gives ``24 passed, 0 failed``,
and so does the CI run of a clean clone of commit 99f620b.
Every egress word and register read equals the model's in the 22 cases
that must pass, and the two that must fail differ in 60 and 18,646
egress words. The RTL of release 1.1 (section 2.1) fails
``frame_moved_after_burst`` at the assertion that lane 1, channel 0
leaves its window at offset 17.

The pointer jitter measure of the specification (section 7.5) runs
outside CI. ``make jitter`` measures the spread leak plan (section 7.6)
in two parts. Its table runs every sequence of the specification's
Table 8, the 87-3 pattern included, through the model's interpreter and
the plan, through the demapper smoothing and at the block's output, and
its sweep drives the plan over periods, change positions, pair spacings
and drain phases and judges each family on its worst run. It fails
while any sequence or family misses its limit through the smoothing, or
slips, or a periodic run ends with its estimate more than one frame
from the period. ``make jitter-current`` gives the table of the leak cap plan that
the RTL implements. ``make jitter-case`` must see the measure fail a
justification passed on as one byte step
(``tests/cases/leak_plan_step.txt``) and two leaks in one span against
the single-adjustment limit (``tests/cases/leak_plan_two_bits.txt``),
pass the same byte as eight leaks 50 ms apart
(``tests/cases/leak_plan_spread.txt``) and one isolated leak
(``tests/cases/leak_plan_one_bit.txt``), and see the sweep fail behind a
smoothing of 9 Hz (``tests/cases/leak_sweep_wide.txt``). It then runs
the spread plan at its range edges and on the restarts of its estimate
(``model/jitter.py hazards``), where every case must keep its range
without a slip and the edge case must slip. At commit 8cc69b1 ``make
jitter`` gave ``18 passed, 0 failed`` and ``10 families passed, 0
failed``, and ``make jitter-case`` gave ``4 passed, 0 failed``, the
expected failure of the wide smoothing, and ``12 passed, 0 failed``.
With the estimate check added, the sweep gave ``10 families passed, 0
failed`` at commit 75391fb, the largest distance from the period being
0.48 frame.
``make jitter-rtl`` runs the case ``jitter_bursts`` on the RTL and
compares the emissions of every STS-1 with the model's leak cap plan,
one by one, with the filtered phase of each. The RTL does not implement
the spread plan, so no RTL comparison covers it.

The spread plan is built in level ``ppd_lane`` (section 7). Its RTL
gets the bench tests that the design review names (noia-PPD Design
Review, Table 5), none of which has run yet: ``spread_edges`` (a burst of four and one adjustment every
fourth frame in both directions, the backlog at 32 bits after S),
``spread_states`` (regrouping and a slot order change in mid-leak,
``egr_count`` equal across the members of a group in every word), a
directed slip with the backlog forced past 24 bits at X, ``overrun`` and
``reacquire`` with the plan, a 9-bit leak at each row start at every
backlog, and an assertion that the backlog at X stays within 24 bits.

4. Unit benches
===============

Table 4 lists the unit benches under ``tests/unit``. They are run by
hand and are not part of CI.

.. table:: Table 4. Unit benches

   ====================  ===========================================================
   Bench                 Content
   ====================  ===========================================================
   ppd_loop_tb           Loop order in both slot orders, initialization, every
                         transition of specification Table 5 over random
                         frames, each in a random slot order, results and
                         contexts against a model in the bench, status access
                         against the loop
   ppd_datapath_tb       Fourteen frames of all 192 channels on the datapath with
                         results written by the bench, and on the whole top
   ppd_bridge_tb         2,132 reset cases over every phase of a register transfer
   ====================  ===========================================================

5. Mutants
==========

The sign-off mutation check draws 30 mutants over all modules and 20
more in control logic, and needs 26 and 14 of them caught. The draw
follows the RTL, so a change of the RTL draws other mutants. The check
first runs every run with no mutant on the RTL as Yosys reads it, a flat
netlist, and every run passes there at commit 99f620b. In the check of
that commit (Table 3) it catches 26 of 30, the bar itself, and 20 of 20.
Mutant 24 (``stage_at_s`` of lane 3 never reset) and control mutant 95
(``lane_advance[lane] && stage_emission`` stuck at 1 in the enable of
the state gate of lane 8, channel 15) are proved equivalent.

Two runs aim at mechanisms that the others leave alone. After a core
reset the read side carries each channel's j1 field unchanged through
the all-ones emissions, and the first X that finds a result judges the
bytes X - 1 and X by it, so ``reacquire`` resets the core while every
channel has J1 at X or on H3. ``overrun`` covers the take at X, the
missed flag and the flag clear of every channel that misses its result
at a full-rate row 3. A missed result changes no port when the channel
is centred already, or when the captured H1 and H2 bytes read as the
frame's own result, so every channel justifies in that frame and again
two frames later. Which channels miss follows from the loop order, and
every channel carries the same schedule. Copies of the RTL of commit
aff33fb with the take, the missed flag or the flag clear of time slot 15
broken by hand fail ``overrun``.

Table 5 lists the survivors of the check of commit 99f620b and why no
input reaches a port with them. Every surviving mutant gets a better
test, and the RTL is not changed to remove one. Loop step ``k`` writes
its result ``2k + 6`` cycles after the loop start, and X of local
channel ``c`` comes ``321 + c`` words after it, so the take of local
channel ``c`` comes ``315 + c - 2k`` cycles after the loop writes step
``k`` when every cycle carries a word. The loop start can be held back
by 3 cycles at most (a status access granted just before it), a loop
cannot start twice within 390 cycles, and the ingress accepts one word a
cycle at most, so these margins hold at full rate. A moved frame start
sets the position to row 0, so every path to a channel's X passes its H1
capture and the loop start. The margins follow from the loop order and
schedule (specification, sections 8.1 and 8.4). The mutants in
``ppd_capture`` apply to ``ppd_lane`` as well, since it shares that
unit.

.. table:: Table 5. Surviving mutants of ppd

   ======  ================================  ==============================  ==========================================
   Number  Source                            Mutant                          Why no port shows it
   ======  ================================  ==============================  ==========================================
   0       ``rtl/ppd_capture.sv`` line 172   bit 0 of the constant inverted  The flag then differs only at a take that
                                             in ``flag_q <= 1'b0``, the      finds no loop write since the H1 capture.
                                             clear at the take and the H1    The tracker reaches X only through row 3,
                                             capture, lane 1 channel 0       word 31, which starts the loop, and slot 1
                                             (slot 1)                        is written 219 cycles (multi-stage order)
                                                                             or 309 cycles (single-stage order) before
                                                                             its take
   19      ``rtl/ppd_readside.sv`` line 221  ``state_q`` of lane 5, channel  Only the j1 field can reach a port. The
                                             15 (slot 185) never reset       first emission after a core reset is all
                                                                             ones and rewrites liveness, action and
                                                                             offset, and the leak plan and the flag of
                                                                             J1 at X are replaced at X before an
                                                                             emission reads them. After a core reset
                                                                             the pointer needs three frames to reach
                                                                             NORM, so every X before a result rewrites
                                                                             j1. Cutting those frames by a moved frame
                                                                             start forces the next take to count as
                                                                             missed, which sets j1 to none, so no input
                                                                             reaches the take of a result before j1 is
                                                                             rewritten
   27      ``rtl/ppd_readside.sv`` line 334  ``leaks`` of lane 4's fetch     Loaded at every lane advance and taken into
                                             stage never reset               a channel's state only at a later advance
                                                                             with an emission staged. The reset clears
                                                                             the staged emission, so a load always
                                                                             comes first
   30      ``rtl/ppd_readside.sv`` line 361  bit 0 of ``J1_NONE`` inverted   ``j1`` is compared only with span offsets
                                             in ``fetch_taken ? fetch_j1 :   0 to 782 and with 783 (H3), which match
                                             J1_NONE``, lane 5               neither 1022 nor 1023
   ======  ================================  ==============================  ==========================================

Mutants 0, 27 and 30 also survive the release run of ``ppd`` (sign-off
of a fresh clone at commit c05768b). Mutant 19 follows from the
resynchronization after a moved frame start, which leaves no take of a
result ahead of the rewrite of j1.

Every check that the bench added for mutants was seen to fail on a
mutant or on a deliberately altered copy of the RTL: ALARM read and
cleared every frame, missed results and the centring after them, the
majority boundaries of the pointer word, leaks of one on every lane, the
words in flight at the first frame start with idle cycles, a core reset
with every channel live, and the runs ``reacquire`` and ``overrun``.

6. Checks of the layout and netlists
====================================

The sign-off command runs the bench on the synthesized and final
netlists and judges the layout. The checks in Table 6 cover what it does
not measure. Each has a committed bad input or a script step that breaks
a copy of its input, and its make target expects that case to fail.
``make ci`` runs the chain, scan shift, floorplan and utilization checks
with their cases on the stitched database, and ``make signoff`` runs all
of them on the final database and netlist.

.. table:: Table 6. Checks of the layout and netlists

   =====================  ================================  ==========================================
   Check                  Script                            Case that must fail
   =====================  ================================  ==========================================
   Floorplan and pins     ``flow/check_floorplan.tcl``      ``tests/cases/floorplan_wrong.def``
   Scan chains            ``flow/check_chains.tcl``         a link, a lockup and a synchronizer pair
                                                            broken in copies (``tests/scan``)
   Scan shift             ``tests/scan/run_shift.sh``       the stitched chain list with chain 5
                                                            one flop too long, and a bypassed
                                                            flip-flop
   Four-state run         ``tests/xsim/run_xsim.py``        ``egr_frame``'s reset cut
                                                            (``tests/cases/xsim_unreset.txt``)
   Starting utilization   ``flow/report_utilization.tcl``   ``tests/cases/utilization_low.def`` and
                                                            ``utilization_tall.def``
   Clock tree             ``flow/report_clock.tcl``         three delay cells behind one clock gate
                                                            (``tests/cases/clock_late_gate.tcl``)
   Clock trunks           ``flow/report_trunks.tcl``        the routed clock of a stock flow run
                                                            (``tests/cases/trunks_gcd.sh``), and a
                                                            foreign wire, and a foreign patch
                                                            alone, 0.25 um beside a trunk of a
                                                            rerouted run
                                                            (``tests/cases/trunks_spacing.tcl``),
                                                            and the trunk into the most clock gates
                                                            drawn again without its rule at minimum
                                                            width on Metal2 and Metal3
                                                            (``tests/cases/trunks_gate.tcl``)
   =====================  ================================  ==========================================

The scan shift simulation runs the gate netlist under Verilator with
zero delays, in shift mode with both clocks at 40 ns, and shifts a
pseudo-random pattern through every chain, comparing every bit at
``scan_out`` after exactly the chain's length. The four-state run
simulates the netlist in Icarus with the kit's cell models, a 0.1 ns
clock-to-output on flip-flops and latches, and one frame of traffic and
register reads, and fails if ``egr_valid``, ``egr_frame``, ``egr_spe``,
``egr_count`` or ``reg_ack`` is unknown after reset, or ``reg_rdata``
while ``reg_ack`` is high. The clock report measures the tree after hold
repair, one corner a session, against the targets of specification 13.1
(insertion, skew, gate-to-register skew, macro lead, depth and hold
buffers).

The trunk report takes the trunks of specification 13.1. A clock net
that drives a buffer, an inverter or the clock pin of a clock gate is a
trunk, and only a net whose loads are all clock pins of flip-flops,
latches or macros is a leaf. The report fails on any trunk wire off
Metal4 and Metal5, narrower than twice the layer's minimum width, or
closer than twice the layer's minimum spacing to a shape of another net
on its layer (wires, vias, power straps, macro pins and obstructions,
block obstructions and ports). Only a landing pad on Metal2 or Metal3 of
at most 1.0 um within 1.0 um of a pin of the net is counted apart, and
the router's patches on Metal4 and Metal5 are counted apart and held to
the spacing only (specification 13.1). Patches, of the trunks and of
every other net, are read from the wires' RECT entries, which the
database's path iterator skips. ``make signoff`` runs the report on the
trunk stage's database and on the final one. The report does not check
that a trunk's wires connect its pins, which only sign-off's LVS and
routing checks do (run r10's trunk report passed a layout with 428 open
trunks).

The spacing case adds the foreign wire, and in a second database a
foreign net made of one patch alone, to the gcd run whose trunks were
rerouted on Metal4 and Metal5, and passes only when the spacing failures
of each rise above those of the unmodified database and the layer and
width failures do not. A report that reads no patches (commit 101c292)
passes the patch alone with 2 spacing failures, as on the unmodified
database, where the report of commit c90e7ca finds 3. The gate case
(``make trunks-gate-case``) takes the trunk stage's database, draws the
trunk with the most clock gates and nothing else among its loads again
without its rule at minimum width on Metal2 and Metal3, and passes only
when the report fails with failing Metal2 or Metal3 segments of that net.
On the trunk stage's database of ``make route`` at commit 3d50b66 the
case redraws ``clknet_leaf_107_clk`` (8 gates), and the report, unchanged
since that commit, fails on its 16 segments. The report of release 1.1, which takes a net into clock gates
for a leaf, passes the same database.

On run r23's database (release 1.2, ``make signoff`` in a fresh clone at
commit 094aac9) sign-off passes, and every own check and case passes
(noia-PPD Runs, run r23). The trunk report reads 0 of 16,522 trunk
segments off the rule on the trunk stage's and the final database, and
its gate case fails the redrawn ``clknet_leaf_118_clk`` on 15 segments.

7. Level ppd_lane
=================

7.1 Approach
------------

``ppd_lane`` is verified as ``ppd`` is, at the same three levels, and
against its own specification (noia-PPD ppd_lane: Lane-Cut Window
Derivative). Its top-level testbench ``ppd_lane_tb`` is written from
that specification without reference to its RTL and shares its package
and its pointer, port and reset files with ``ppd_tb``. Its checker rebuilds every channel's bit stream under the spread leak
plan, with leaks of 7 and 9 bits at any backlog and up to 8 a span, and
checks the latency of 374 words in every egress word. The
sign-off configuration ``signoff/ppd_lane.toml`` runs it on the RTL and
draws mutants from the RTL.

7.2 Bench runs
--------------

Table 7 lists the twelve runs of ``ppd_lane_tb`` in the sign-off's list,
the most that it allows, with the processor time of each in the CI run
of a clean clone of commit 99f620b (``make ci``, whose function step is
``signoff run signoff/ppd_lane.toml --only
lock,design,bench,coverage,mutants -j 4``). Each checks every emission
of every channel byte for byte against the bench's own spread leak plan
and data streams, so none reads a model file.

.. table:: Table 7. Runs of ppd_lane_tb

   ===================  ==================================================================  ========
   Run                  Content                                                             Time (s)
   ===================  ==================================================================  ========
   workload             The sustained workload, with ``FIGURE throughput`` and ``FIGURE     7.1
                        latency_words``
   states               Every interpreter state and transition as in ``ppd``, with the      12.7
                        burst count under the plan and under CONFIG.force_ais, and a
                        frame start one word late in frame 7
   concat               Concatenated groups in the single-stage order                       6.9
   concat               The same in the multi-stage order                                   8.2
   ``+order=multi``
   resets               Each reset alone at its minimum length in mid-traffic with an       1.4
                        access in the first cycle after it, in every phase of a transfer,
                        both from random states, and released in test mode
   reset_phases         Each reset and both together in every ``clk`` cycle around a        3.5
                        register transfer (interface Table 9)
   reacquire            ``reg_rst_n`` and then ``rst_n`` in mid-leak, each with an access   6.6
                        in the first cycle after it, then two frames cut by a moved frame
                        start between the loop start and X - 2
   overrun              The loop at full rate in both time-slot orders, with the channels   8.7
                        that miss their results: every slot written 24 or more cycles
                        after its take must miss, and none written 24 or more before it
   edges                The backlog taken to +32 and -32 after S, a burst each way after    8.2
                        an edge, and in every lane all sixteen junction cases of the
                        specification of ``ppd_lane`` (Table 3.2): two increments four
                        frames apart and justifications at backlogs -24, -16, +8, +16
                        and +24, with J1 at and around X, S and H3
   mid_leak             Regrouping and AIS in mid-leak: joins of a leaking group and of a   5.6
                        centred one, CONFIG.force_ais while a span leaks, AIS with 24
                        bits held and the return by a new data flag
   jitter_bursts        The sequence of the case ``jitter_bursts``: increments on STS-1     11.1
                        1 to 96 and decrements on 97 to 192 in frames 4, 8 and 12
   estimate             Justifications 32 and 33 frames apart confirm the interval          99.3
   ``+moved``           estimate at frame 67, and the channels leak at its rate from
                        frame 70 in both directions, with a burst between agreeing
                        intervals, a turn of direction, and a member that joins a
                        leaking master with an equal backlog but no estimate; CHAN_STATUS
                        bit 24 of local channel 11 read after a decrement and after AIS,
                        LOP by invalid pointers and LOP by NDF; six CHAN_STATUS writes
                        withdrawn by ``reg_rst_n`` in frames 13 to 18 (the series of
                        ``withdrawn_write``); local channels 6 and 7 justify again in
                        frame 108, their estimate moves from 32.5 to 32.625 frames, and
                        the run lasts to frame 125
   All runs                                                                                 179
   ===================  ==================================================================  ========

In ``concat``, ``edges``, ``mid_leak`` and ``estimate``, as in
``reacquire`` and ``overrun``, frames 0 and 1 end at row 3, word 100,
after their loops have read the pointers, so that the pointers are
acquired in 21,800 words instead of 38,880. The frame start that follows
each of them is a moved one, so every channel emits all ones up to its
take of frame 2, which counts as missed, and its plan starts centred, as
after a reset. Each of these runs is 125 us shorter.

After a moved frame start the bench expects every channel to emit all
ones from the word tagged with the move to the X - 3 after its next
take, and that take to count as missed without ALARM.loop_overrun
(specification of ``ppd_lane``, section 4.4). In ``reacquire`` 384
takes count as missed, and 192 in ``states`` and in every other run
that cuts frames 0 and 1.

``ppd_lane_tb`` also has the run ``withdrawn_write`` of ``ppd``, which is
not in the sign-off's list. It makes the series of section 2 after three
frames of acquisition, with the last two resets 392 and 394 ``clk``
cycles after the loop start, at the grant and two cycles after it, where
the two withdrawals cannot be judged at the ports either (section 2.3).
``estimate`` makes the same series in its frames 13 to 18 at no cost in
frames, so the sign-off covers it. On the RTL before the repair of the
withdrawn write (commit 326df29) both fail with the four early writes
made (in ``withdrawn_write`` CHAN_STATUS of slot 5 reads 0x01000674 for
0x01002674). On the RTL of commit 99f620b both report none of the six
writes made, and ``withdrawn_write``, run alone
(``+test=withdrawn_write``) with the bench that the sign-off of the CI
run above built, passes in 7.5 s.

A slip cannot be reached from the ports, since the plan holds the
backlog within 24 bits at X (specification of ``ppd_lane``, section
4.4), so no run slips a justification. ``edges`` covers the backlog at
+32 and -32, where a slip would be decided. The slip itself is covered
only by the loop's unit bench (section 7.5), with a forced backlog. The
centring every 2,048 and 512 frames lies beyond the length of every
run.

All twelve runs print ``BENCH PASS``, and ``workload`` prints ``FIGURE
throughput 1.0000`` and ``FIGURE latency_words 374``. The runs take 179
s together against the 40 s that the requirements allow, so the
requirement is not met, and the sign-off notes that its gate-level and
mutant checks slow down beyond it. ``estimate +moved`` alone takes 99 s.

Nearly all of the time goes to the evaluation of the design. In a
profile of ``workload`` on a build of commit 0f99c5a with the sign-off's
options and Verilator's ``--prof-cfuncs`` (gprof), the model of the 747
integrated clock gates takes 34% of the time, its latch being evaluated
545 million times in 114,504 cycles (6.4 times per gate and cycle),
``ppd_capture`` 13% and the read side's readers 5%, and most of the rest
is Verilator's scheduling of the active region, in which the gated
clocks are evaluated. A sampling profile (perf) of the sign-off build
puts 4% of the time in the bench's clock process, which holds every
check. A run costs about 70 us per ``clk`` cycle, about 0.9 s per frame
of 12,960 words, so no cheaper checking brings the runs under 40 s, and
only fewer frames shorten a run. ``estimate`` needs 71 frames, because
an estimate forms only from two intervals of at least 32 frames each
(specification of ``ppd_lane``, section 5.2), and 125 with ``+moved``
(section 7.3). ``workload``, ``states`` and ``jitter_bursts`` still
acquire in three full frames, the first so that its figures come from a
plain start, the second for its checks in frames 0 to 2, and the third to
keep the sequence of its model case. The bench of ``ppd`` misses the
same requirement (section 2.3).

7.3 Bars
--------

Table 8 gives the bars of ``ppd_lane``, which are those of ``ppd``,
with the figures of the CI run of a clean clone of commit 99f620b
(section 7.2).

.. table:: Table 8. Bench, coverage and mutant figures of ppd_lane

   ==========================  ============  ================================================
   Measure                     Bar           Commit 99f620b (CI)
   ==========================  ============  ================================================
   Bench runs passing          all, at most  12 of 12
                               12
   Run time of all runs        40 s          179 s, not met
   Line coverage of the RTL    90%           99.53% (1,262 of 1,268)
   Branch coverage of the RTL  90%           97.59% (527 of 540)
   Mutants over all modules    26 of 30      28 of 30, 3 more proved equivalent, 1 set aside
   Mutants in control logic    14 of 20      20 of 20
   ==========================  ============  ================================================

Every bar of Table 8 is met except the run time. The two ``default``
arms of the loop's mode and the context's state are excluded as in
``ppd``. Six lines and 13 branches stay uncovered: the slip
(``ppd_lane_loop.sv`` line 543, ``ppd_spread_planner.sv`` lines 308 to
315 and 331), the timeout of an estimate (planner line 252) and a netted
count beyond 8 leaks (planner lines 562 to 565). The moved estimate is
reached only with ``+moved``, which the sign-off runs of ``estimate``
use.

The check also set aside 12 mutants by its rule and drew them again,
since each changes only a macro's idle pins, unused reads, the order of
words or scan mode. Table 9 gives the two survivors. Every surviving
mutant gets a better test, and the RTL is not changed to remove one.

.. table:: Table 9. Surviving mutants of ppd_lane

   ======  ========================================  ==============================  ==========================================
   Number  Source                                    Mutant                          Why no port shows it
   ======  ========================================  ==============================  ==========================================
   1       ``rtl/ppd_capture.sv`` line 172           bit 0 of the constant inverted  Mutant 0 of ``ppd`` in the shared unit.
                                                     in ``flag_q <= 1'b0``, lane 1   Slot 1 is written at least 186 cycles
                                                     channel 0 (slot 1)              before its take in either order, and the
                                                                                     loop start moves by 3 cycles at most
   32      ``rtl/ppd_spread_planner.sv`` line 204    ``size_down > BACKLOG_RANGE``   The slip is not reachable from the ports
                                                     stuck at 0 (``slip_down_2``)    (interface section 6.2). The loop's unit
                                                                                     bench covers the slip
   ======  ========================================  ==============================  ==========================================

Bit 31 of the plan word (bit 3 of the rate phase R, an eighth of a
frame) is set only after a moved estimate, which needs a fourth
justification at least 32 frames after the third. The bench's plan, run
for justifications from frame 3 with intervals of 32 to 48 frames and a
fourth interval of up to 99 frames, shows the bit in no emission before
frame 124, so ``estimate`` runs with ``+moved`` to frame 125 in the
sign-off. Local channels 6 and 7 justify again in frame 108 there, and
on the RTL of commits 0f99c5a and 435a8a5 a copy with bit 31 written as
0 fails at frame 124, where a rate leak comes a frame late (code 2 where
1 is due, position 652).

7.4 Model comparison and jitter
-------------------------------

``make model-check-lane`` runs the RTL of ``ppd_lane`` against the
block model on the cases ``tests/cases/lane_*.json`` and compares every
egress word and register read. The cases cover a double adjustment, a
burst each way, the backlog at +24 and -24 taken to +32 and -32
(``lane_range_edge``), justifications against the backlog
(``lane_opposite``), AIS in mid-leak, regrouping, the burst sequence of
``jitter_bursts``, the loop at full rate, irregular ``ing_valid``, the
multi-stage slot order, a rate from an estimate over 84 frames
(``lane_rate``), the plan under CONFIG.force_ais and moved frame starts
(``lane_frame_moved``). In ``lane_altered_slots`` the model makes its
leaks one emission late, and the comparison must fail.

``lane_frame_moved`` runs 30 frames. Frame 4 is cut so that frame 5
starts just after S + 3 of local channel 0, following a justification
at backlog 0, and bursts of four the other way take the backlog to the
range edge. A frame start comes one word late in frame 24, frame 25 is
cut before a full-rate frame, so that 46 first takes after that move
find the result flag clear and raise ALARM.loop_overrun, and frame 27 is
cut while the takes of local channels 0 and 1 are still in the read
side's stages. J1 falls at span offset 781 or 782 in four dropped spans,
so the missing SPE-start flag of their bytes is compared.

In the CI run of a clean clone of commit 99f620b ``make
model-check-lane`` gives ``14 passed, 0 failed``: every egress word and
register read is equal in the thirteen cases that must pass
(``lane_frame_moved`` 368,689 words and 788 reads), and 160 words differ
in ``lane_altered_slots``. On the RTL of commit 54c7199, without the
resynchronization, 28,735 of the first 268,629 words of
``lane_frame_moved`` differ, from the first all-ones word on, until the
reader's own assertion stops the run with a backlog of 32 at X.
``lane_regroup`` covers a join
(STS-1 14 to 20 at frame 11, with an all-ones span).

The comparison does not cover a reset in mid-leak (the harness resets
once), the centring every 2,048 and 512 frames (beyond the harness's
run length), a slip (not reachable from the ports), two moved frame
starts with no take of a channel between them, or a register read that
overlaps the loop, whose order against the loop the model does not
decide. The self-check of ``lane_frame_moved`` checks the model's own
faults and its backlog at every take, not the emitted streams against
the transmitted SPEs.

``make jitter-lane`` gives the pointer jitter of ``ppd_lane`` from the
model's emitted byte stream, not from leak counts alone: every sequence
of the specification's Table 8 in both directions, through the 8 Hz
first-order smoothing and at the block's output, with slips counted, and
the sweep. ``make jitter-lane-case`` must see that measure fail behind a
smoothing of 9 Hz and on a read side without H3, and pass one
decrement. ``make jitter-rtl-lane`` runs the burst and rate sequences of
the lane cases on the RTL and compares every emission of every STS-1
with the model's, with the filtered phase of each, and in a clean clone
of commit 143f359 it agrees on every emission of all 192 STS-1s in both
sequences. ``make jitter-lane`` at commit 34ef34f passes every one of
the 18 sequences and the 10 sweep families through the 8 Hz smoothing,
with no slip and no fault of the emitted stream, and its figures equal
those of the specification's Table 9 (specification of ``ppd_lane``,
section 9). It takes about an hour, so it runs outside CI. ``make
jitter-lane-case`` gave ``3 passed``. No jitter sequence contains a
moved frame start, so these figures do not change with it.

7.5 Loop deadline and unit benches
----------------------------------

``make loop-deadline`` gives the loop's margins with the read lead of 2
bytes and the plan-state macro in the loop step (specification of
``ppd_lane``, section 6.3). Since each single-port macro reads at cycle
``1 + 2k`` and writes at ``6 + 2k`` in ``ppd``, added loop depth comes in
steps of two cycles. The loop of ``ppd_lane`` writes at ``8 + 2k``, and
at commit bc4074d ``make loop-deadline`` gives it 5 cycles of margin at
the binding step (specification of ``ppd_lane``, Table 6.2). The
planner changes of commits 4182c72 and cda30da keep that depth.

Table 10 lists the unit benches of ``ppd_lane`` under ``tests/unit``.
Like those of ``ppd`` they are run by hand and are not part of CI.

.. table:: Table 10. Unit benches of ppd_lane

   ========================  ===================================================  =============================
   Bench                     Content                                              Result
   ========================  ===================================================  =============================
   ppd_lane_loop_tb          Every write of 4,200 loops against a plan model in   pass, ``FIGURE loop_cycles
                             the bench: a single adjustment, a burst each way,    390`` (388 in ``ppd``), 6.7 s
                             periodic confirmation, AIS restart, a slip at the    (commit 531cf66); from zeros
                             range edge, a missed result, a concatenated group    and from random starts with
                             with a joining member, and CONFIG writes during a    seeds 1 to 4 (commit 81e891c,
                             loop                                                 and with the loop of commit
                                                                                  cda30da)
   ppd_spread_planner_tb     The spread planner against the block model's plan,   300,000 vectors, 0
                             on plan states drawn at the edges of its rule        differences (seed 1, commits
                             (``spread_plan_vectors.py``)                         82b4088 and cda30da); 108
                                                                                  with the rounding of the 1/64
                                                                                  step broken
   ppd_lane_readside_tb      The read side and aligners of the twelve lanes, 192  1,591,440 fields pass on 3
                             channels over 12 frames, every field against the     seeds, and a corrupted stored
                             data stream of the specification's sections 3 and    byte fails with 170 errors
                             4 (cases from ``ppd_lane_readside_case.py``), and a  (commit befcbe5); the move
                             moved frame start right after S + 3 of channel 0     passes on seeds 1 to 3 and
                             followed by bursts to the range edge                 from random starts with seeds
                             (``tests/unit/run_lane_readside.sh BUILD SEED 12``)  1 to 4 with exactly 192 takes
                                                                                  counted as missed (commit
                                                                                  24f1842), and fails with the
                                                                                  resynchronization disabled
   ========================  ===================================================  =============================

The loop bench and the planner bench compare the RTL with models of the
plan. The loop's rules for missed results, joins, bursts and slaves are
compared with the block model by the model comparison (section 7.4).

7.6 ppd netlist
---------------

The shared units take parameters whose defaults must keep the netlist of
``ppd``. ``make ppd-netlist`` synthesizes ``ppd`` and compares the
netlist's checksum with that of run r22's synthesized netlist (sha256
7ad9053...), whose RTL holds the repairs of the moved frame start, the
withdrawn write and the leak cap, and ``make ppd-netlist-case`` must see
the check reject ``ppd`` synthesized with a 17-bit capture result. In
the CI run of a clean clone of commit 99f620b the check passes and the
case is rejected, so the netlist of ``ppd`` is kept, not only proved
equivalent.

7.7 Floorplan, scan and early sign-off
--------------------------------------

The checks of Table 6 run on ``ppd_lane`` with its own targets. Table 11
gives those that differ from ``ppd``.

.. table:: Table 11. Targets of the layout checks of ppd_lane

   =====================  ================================  ==========================================
   Check                  ppd                               ppd_lane
   =====================  ================================  ==========================================
   Starting utilization   53% in the frozen outline         60.26%, the figure that run r16 measures
                                                            for the RTL of commit 0caa17e in the
                                                            outline of ``ppd`` (commit 3cbf5b9;
                                                            specification of ppd_lane, section 11.1)
   Macros                 ten, two stacks of five           fourteen: two stacks of window macros,
                                                            the 256 x 64 at the south end of the east
                                                            stack, the 256 x 48 on the south edge
   Pin sides and order    as in integration Table 1         the same sides and order, west pins at
                                                            3.36 um (integration Table 12)
   Scan chains            8 of 1,532 or 1,533               8 chains of about 2,000 flip-flops,
                                                            balanced within 10%
   =====================  ================================  ==========================================

Keep-outs, macro orientation, routing layers and the scan shift
simulation are held to the same rules as in ``ppd``. ``make ci`` runs
both levels side by side, each with its bench, its
model comparison, its flow through placement and stitching with the
floorplan, scan and utilization checks and their bad inputs, and
``signoff run --early`` on its placed database, and runs the netlist
check of ``ppd`` and its case after the flow of ``ppd``. A step that
leaves no verdict counts as failed. In the CI run of a clean clone of
commit 99f620b all 13 steps of ``ppd`` pass (the function run, the model
comparison, the flow through stitching with the floorplan, chain, scan
shift and utilization checks and their cases, the early sign-off, and the
netlist check and its case), and so do the function run and the model
comparison of ``ppd_lane``. The flow steps of ``ppd_lane`` in that run
are not recorded here.

The placement trial of the specification of ``ppd_lane`` (section 11.1)
is judged by the first global route's overflow (0), the placed density
by region and the placed setup slack at the slow corner (-0.36 ns or
better). Table 12 gives the trials (noia-PPD Runs, runs r14 to r16).

.. table:: Table 12. Placement trials of ppd_lane in the outline of ppd

   ======  ==========  ===========  ================  ===========  =====================
   Run     RTL         Starting     Density outside   Overflow,    Placed setup at slow
                       utilization  the channels      first route  (ideal clocks)
   ======  ==========  ===========  ================  ===========  =====================
   r14     3ded0ea     57.09%       64.5%             0            -2.484 ns
   r15     54c7199     59.44%       68.9%             0            -1.169 ns
   r16     0caa17e     60.26%       70.5%             0 after 90   -0.892 ns
                                                      rounds
   ======  ==========  ===========  ================  ===========  =====================

Run r16, on the RTL that holds the fixes of run r15's paths, misses
the placed setup target by 0.53 ns. Its first global route does not
clear its overflow in 50 extra iterations, and reaches 0 only after 40
more, with the non-default rule taken off one clock net. The fall-back outline
of 53% starting utilization was not run, so the outline of ``ppd_lane``
is not confirmed (specification of ppd_lane, section 11.1).

7.8 Not run and not met
-----------------------

Every bar of the bench, coverage and mutants of ``ppd_lane`` is met in
the CI run of a clean clone of commit 99f620b except the run time,
which is 179 s against 40 s (60 s for ``ppd``, section 2.2).

These have not run: a gate-level simulation of ``ppd_lane``, a run that
reaches the centring every 2,048 or 512 frames, a slip from the ports,
two moved frame starts with no take of a channel between them, a
register read that overlaps the loop in the model comparison, and the
CHAN_STATUS read of bit 24 after a loss of pointer that follows a
decrement (review finding V5). The flow of ``ppd_lane`` beyond global
route (detailed routing, extraction, sign-off timing, IR drop, DRC and
LVS) and its hand-off views have not run, so the read-back of the pin
order from its LEF has not run either.
