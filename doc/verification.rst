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
register read against the specification. Table 1 lists its runs.

.. table:: Table 1. Bench runs

   ============  ==================================================================
   Run           Content
   ============  ==================================================================
   workload      Three frames at the contract fill after acquisition; throughput
                 and latency figures; pointers 0 and 782; increments and
                 decrements with leaks at every offset (leak cap changed by
                 register writes); J1 at S, X and H3; slips; the 9-bit J1 rule
   states        Every interpreter state and transition (every LOPC exit, AISC to
                 LOPC and AIS to CONC among them), NDF, three-frame new pointer,
                 AIS, LOP after eight invalid frames, slave states, regrouping
                 with leaks pending, F saturated both ways, frame start missing
                 and one word late, full-rate ingress (loop overrun), force_ais,
                 every register while the loop runs, CHAN_STATUS reads that meet
                 the loop start, all 192 channel status registers
   concat        STS-192c, four STS-48c, mixed STS-48c and STS-12c, sixteen
                 STS-12c and 64 STS-3c, with justifications on the masters, in
                 the single-stage order of STS-3s (CONFIG.slot_order written to
                 1, read back and written to 0 before traffic), and with
                 ``+order=multi`` in the multi-stage interleave; then
                 ``reg_rst_n`` and later ``rst_n`` alone with every channel live
   resets        Each reset alone at its minimum length in mid-traffic with an
                 access in the first cycle after it; ``reg_rst_n`` swept through a
                 write and a waiting status read; ``rst_n`` swept around a read's
                 acknowledge; both resets from random start states; both resets
                 released with ``scan_mode`` at 0 and at 1
   reset_phases  ``rst_n`` alone, ``reg_rst_n`` alone and both together at their
                 minimum lengths, asserted in every ``clk`` cycle from 50 ns
                 before the request of a write or a read of CONFIG to after its
                 acknowledge has fallen, each case judged by interface Table 9
                 and followed by an access in the first cycle after the reset;
                 twelve resets of the three kinds from random start states in
                 mid-traffic, with a random access in flight
   reacquire     ``rst_n`` in mid-span while every channel has J1 at X or on H3
                 and leaks pending; the next two frames cut by a moved frame
                 start after their loop start and before their X, so that the
                 first X after the reset finds a result and must flag no J1
   overrun       Every channel justifies in a frame whose row 3 comes at full
                 rate and again two frames later; each channel that the loop
                 order makes late misses its result, is centred and takes the
                 second justification, every other channel slips it
   ============  ==================================================================

The workload run prints ``FIGURE throughput 1.0000`` and ``FIGURE
latency_words 373``. Acquisition frames outside row 3 run at full
rate, beyond the contract, to shorten the runs, so those runs expect the
CONTRACT alarm. For the same reason reacquire and overrun end their first
two frames with a moved frame start after the loop has started and
before any X, and expect FRAME_MOVED.

The bench numbers the time slots in both orders of CONFIG.slot_order from
the formulas of each order, and its register model follows the field.
Only ``concat`` writes it. The other runs keep the reset value, the
single-stage order. Of these, ``states`` depends on the order, since it
places its groups and its late loop steps by STS-1 number, while
``workload``, ``resets`` and ``reset_phases`` do not.

On the sign-off bench check of commit aff33fb, with the RTL of the
selectable time-slot order, all eight runs pass and take 42 s of
processor time together on a loaded machine (``signoff run
signoff/ppd.toml --only lock,design,bench,coverage,mutants``). The
command notes that over 40 s makes its gate-level and mutant checks slow.
The bench check of commit c78d8e5 reports 46 s for the runs, and run one
at a time with one thread under Verilator 5.046 they take 54.9 s together
on the bench of commit c05768b. The bench is over its time budget, and
this stays listed as a weakness.

On the bench of commit aff33fb the sign-off coverage check reads 100% of
the RTL's lines (955) and 99.7% of its branches (380 of 381). Two
``default`` arms are excluded in the sign-off configuration, since no
input leads to the state codes that they catch. The one branch not
reached is the saturation of a channel's slip count at 15, which needs 16
slips on one channel without a clearing write, about 21 frames, beyond
the run time budget.

3. Reference model comparison
=============================

``make model-check`` builds a scenario for each case in ``tests/cases``
with the model's frame generator, runs the RTL on it under Verilator,
and compares every egress word and register read with the model. The
case ``altered_leak_slots`` moves one leak slot in the model and must
fail. On the RTL of commit 6421f35 the comparison gave ``19 passed, 0
failed``, with every egress word equal in the 18 cases that must pass.
At commit 1758ae3, with the case ``jitter_bursts`` added, it gave ``20
passed, 0 failed``. At commit 1603260, with the spread plan reworked in
the model beside the leak cap plan of the block model, it gave ``23
passed, 0 failed`` (run with one job of 4 threads instead of the
target's two jobs, to stay within 4 cores). The words that leave the
pipeline while the tracker first goes in frame are not compared.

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

A case runs in the single-stage slot order unless it names the
multi-stage order, which its scenario then writes to CONFIG before the
first loop and keeps in every CONFIG write. The cases
``slot_order_single`` and ``slot_order_multi`` carry the same STS-12c,
STS-48c and STS-3c groups at their own pointers, one in each order. In
``slot_order_wrong`` the model walks the multi-stage order while the
line and the RTL use the single-stage one, and the comparison must
fail. On the RTL of commit a018af2 the comparison gave ``22 passed, 0
failed``, with every egress word equal in the 20 cases that must pass.

4. Unit benches
===============

Table 2 lists the unit benches under ``tests/unit``. They are run by
hand and are not part of CI.

.. table:: Table 2. Unit benches

   ====================  ===========================================================
   Bench                 Content
   ====================  ===========================================================
   ppd_loop_tb           Loop order in both slot orders, initialization, every
                         transition of Table 5 over random frames, each in a
                         random slot order, results and contexts against a model
                         in the bench, status access against the loop
   ppd_datapath_tb       Fourteen frames of all 192 channels on the datapath with
                         results written by the bench, and on the whole top
   ppd_bridge_tb         2,132 reset cases over every phase of a register transfer
   ====================  ===========================================================

5. Mutants
==========

The sign-off mutation check draws 30 mutants over all modules and 20
more in control logic. With the bench and RTL of commit aff33fb it
catches 27 of the 30 (26 are needed) and 18 of the 20 (14 are needed), in
``signoff run signoff/ppd.toml --only lock,design,bench,coverage,mutants``.
With the bench of commit b7b5cf2 on the RTL before the time-slot order
select it caught 26 of 30. The draw is
repeated on every landing in CI, and a change of the RTL can move it.

Two runs aim at the mechanisms that the earlier bench left alive. After a
core reset the read side carries each channel's j1 field unchanged
through the all-ones emissions, and the first X that finds a result
judges the bytes X - 1 and X by it. Of the other fields, liveness,
action and offset are rewritten by the first all-ones emission, and the
leak plan and the flag of J1 at X, carried like j1, are replaced at that
X before an emission reads them. Acquisition takes three frames, and each X before
it replaces j1 with the code of an AIS result, so ``reacquire`` cuts the
two frames after the reset before their X. It catches the lost reset of
one channel's j1 field (mutant 18 of the draw). ``overrun`` covers the
take at X, the missed flag and the flag clear of every channel that
misses its result at a full-rate row 3. A missed result changes no port
when the channel is centred already, or when the captured H1 and H2 bytes
read as the frame's own result, so every channel justifies in that frame
and again two frames later. Which channels miss follows from the loop
order, and every channel carries the same schedule. Copies of the RTL with
the take, the missed flag or the flag clear of time slot 15 (loop step
180) broken by hand fail the run. When the loop walks the single-stage
order of the selectable time-slot order (CONFIG.slot_order, reset
value), slot 120 is loop step 169 and misses at full rate, so the run
catches mutant 16 on the RTL of commit aff33fb.

Table 3 lists the survivors of commit aff33fb and why no input reaches a
port with them. The loop step numbers are those of the multi-stage order
in which the survivors were argued. The single-stage order, which is the
reset value, was measured later (section 7.4).
Loop step ``k`` writes its result ``2k + 6`` cycles after the loop start,
and X of local channel ``c`` comes ``321 + c`` words after it, so the
cycle counts below hold at a word in every cycle. A CHAN_STATUS access
granted before the start delays the loop by three cycles at most, and a
moved frame start sets the position to row 0, so every path to a
channel's X passes its H1 capture and the loop start.

.. table:: Table 3. Surviving mutants

   ======  ==================================  ====================================================
   Number  Mutant                              Why no port shows it
   ======  ==================================  ====================================================
   0       Slot 1's result flag set instead    The flag differs only at an X reached with no loop
           of cleared by the take at X and     write since the H1 capture. The tracker reaches X
           the H1 capture                      only through row 3, word 31, which starts the loop,
                                               and slot 1 (step 48) is written 219 cycles before
                                               its X
   28      Lane 4's leak field of the fetch    Loaded at every lane advance and taken into a
           stage never reset                   channel's state only at a later advance with an
                                               emission staged. The reset clears the staged
                                               emission, so a load always comes first
   30      J1 code of a missing result 1022    A j1 is compared only with span offsets 0 to 782 and
           instead of 1023                     with 783, and neither code matches them
   98, 99  Missed flag of slots 131 and 14     Shows only when the slot misses its result, and at
           not updated at X                    steps 146 and 132 they are written 33 and 52 cycles
                                               before their X
   ======  ==================================  ====================================================

Every check that the bench added for the mutants was seen to fail on a
mutant or on a deliberately altered copy of the RTL: ALARM read and
cleared every frame, missed results and the centring after them, the
majority boundaries of the pointer word, leaks of one on every lane, the
words in flight at the first frame start with idle cycles, a core reset
with every channel live, and the two runs above. On the sign-off bench
check of commit b7b5cf2 the runs take 5.5 s (workload), 9.9 s (states),
7.9 s (concat), 1.9 s (resets), 3.4 s (reacquire) and 3.6 s (overrun).

6. Checks of the layout and netlists
====================================

The sign-off command runs the bench on the synthesized and final
netlists and judges the layout. The checks in Table 4 cover what it does
not measure. Each has a committed bad input or a script step that breaks
a copy of its input, and its make target expects that case to fail.
``make ci`` runs the chain, scan shift, floorplan and utilization checks
with their cases on the stitched database, and ``make signoff`` runs all
of them on the final database and netlist.

.. table:: Table 4. Checks of the layout and netlists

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
                                                            (``tests/cases/trunks_spacing.tcl``)
   =====================  ================================  ==========================================

The scan shift simulation runs the gate netlist under Verilator with
zero delays, in shift mode with both clocks at 40 ns, and shifts a
pseudo-random pattern through every chain, comparing every bit at
``scan_out`` after exactly the chain's length. The four-state run
simulates the netlist in Icarus with the kit's cell models, a 0.1 ns
clock-to-output on flip-flops and latches, and one frame of traffic and
register reads, and fails if ``egr_valid``, ``egr_frame``, ``egr_spe``,
``egr_count`` or ``reg_ack`` is unknown after reset, or ``reg_rdata``
while ``reg_ack`` is high. The trunk report counts as trunks the clock
nets with no clock pin among their loads, and fails on any trunk wire off
Metal4 and Metal5, narrower than twice the layer's minimum width, or
closer than twice the layer's minimum spacing to a shape of another net on
its layer (wires, vias, power straps, macro pins and obstructions, block
obstructions and ports). Only a landing pad on Metal2 or Metal3 of at
most 1.0 um within 1.0 um of a pin of the net is counted apart, and the
router's patches on Metal4 and Metal5 are counted apart and held to the
spacing only (specification 13.1). Patches, of the trunks and of every
other net, are read from the wires' RECT entries, which the database's
path iterator skips; before commit c90e7ca the report read only that
iterator and so passed run r09's trunks, where sign-off's routing check
found 525 markers beside them. It runs on the trunk stage's database and
on the final one. It does not check that a trunk's wires connect its
pins: run r10's trunk report passed on a layout whose 428 open trunks
only sign-off's LVS and routing checks found. The spacing case adds the foreign wire, and in a second
database a foreign net made of one patch alone, to the gcd run whose
trunks were rerouted on Metal4 and Metal5, and passes only when the
spacing failures of each rise above those of the unmodified database and
the layer and width failures do not. The report of commit 101c292, which
did not read patches, passes the patch alone (2 spacing failures, as on
the unmodified database; the current report finds 3). The clock report
measures the tree after hold repair, one corner a session, against the
targets of specification 13.1 (insertion, skew, gate-to-register skew,
macro lead, depth and hold buffers).

On run r13's database (``make signoff`` in a fresh clone at commit
95e779b) sign-off passes and every own check and case passes, the trunk
report included (noia-PPD Runs, run r13). The script's last line failed
that run's ``make signoff`` on the passing verdict, and was fixed after it
(commit 27500e3).

7. Level ppd_lane
=================

7.1 Approach
------------

``ppd_lane`` is verified as ``ppd`` is, at the same three levels, and
against its own specification (noia-PPD ppd_lane: Lane-Cut Window
Derivative). Its top-level testbench ``ppd_lane_tb`` is written from
that specification without reference to its RTL and shares what it can
with ``ppd_tb``.
Its checker rebuilds every channel's bit stream under the spread leak
plan, with leaks of 7 and 9 bits at any backlog and up to 8 a span, and
checks the latency of 374 words in every egress word. The
sign-off configuration ``signoff/ppd_lane.toml`` runs it on the RTL and
draws mutants from the RTL.

7.2 Bench runs
--------------

Table 5 lists the twelve runs of ``ppd_lane_tb`` (commit 5afd56c). Each
checks every emission of every channel byte for byte against the bench's
own spread leak plan and data streams, so none reads a model file.

.. table:: Table 5. Runs of ppd_lane_tb

   ===================  ==================================================================
   Run                  Content
   ===================  ==================================================================
   workload             The sustained workload, with ``FIGURE throughput`` and ``FIGURE
                        latency_words``
   states               Every interpreter state and transition as in ``ppd``, with the
                        burst count under the plan and under CONFIG.force_ais
   concat               Concatenated groups in the single-stage order, and with
                        ``+order=multi`` in the multi-stage order (two runs)
   resets               Each reset alone at its minimum length in mid-traffic with an
                        access in the first cycle after it, in every phase of a transfer,
                        both from random states, and released in test mode
   reset_phases         Each reset and both together in every ``clk`` cycle around a
                        register transfer (interface Table 9)
   reacquire            ``reg_rst_n`` and then ``rst_n`` in mid-leak, each with an access
                        in the first cycle after it, then two frames cut by a moved frame
                        start between the loop start and X - 2
   overrun              The loop at full rate, with the channels that miss their results,
                        in the single-stage order and with ``+order=multi`` in the
                        multi-stage order (two runs); every slot written 24 or more
                        cycles after its take must miss, and none written 24 or more
                        before it
   edges                The backlog taken to +32 and -32 after S, a burst each way after
                        an edge, and in every lane all sixteen junction cases of the
                        specification of ``ppd_lane`` (Table 3.2): two increments four
                        frames apart and justifications at backlogs -24, -16, +8, +16
                        and +24, with J1 at and around X, S and H3
   mid_leak             Regrouping and AIS in mid-leak: joins of a leaking group and of a
                        centred one, CONFIG.force_ais while a span leaks, AIS with 24
                        bits held and the return by a new data flag
   jitter_bursts        The sequence of the case ``jitter_bursts``: increments on STS-1
                        1 to 96 and decrements on 97 to 192 in frames 4, 8 and 12
   ===================  ==================================================================

A slip cannot be reached from the ports, since the plan holds the
backlog within 24 bits at X (specification of ``ppd_lane``, section
4.4), so no run slips a justification. ``edges`` covers the backlog at
+32 and -32, where a slip would be decided. The slip itself is covered
only by the loop's unit bench (section 7.6), with a forced backlog.

On a work tree at commit 683fa6c (Verilator 5.046, one thread a run)
every run except ``reset_phases`` failed on one fault: after the first
accepted frame start, egress words 1 and 2 carried eight ones in every
lane, but words 3, 4 and 5 carried no emission (``egr_count`` 0), where
the specification gives eight ones in all six words (36 failures, three
words in twelve lanes). Apart from it every check passed. The words
came from the read side's shared tag stages of the unframed state,
whose reset value is 1 and whose clock is gated. In simulation the
internal core reset starts low and never falls, so a register with an
asynchronous reset sees no reset edge, and behind a clock gate that is
closed during reset it keeps its start value of 0. Commit bd32164 puts
these tags on the free clock with an enable, as the read side of
``ppd`` has them. On a work tree with it all eleven runs of that time
passed, and ``workload`` printed ``FIGURE throughput 1.0000`` and
``FIGURE latency_words 374``. A simulation that starts every register
at random, as the sign-off's gate-level runs do, showed the same fault
in the other gated registers of the read side, which kept their random
start values although their reset value is 0. Commit 27921c4 opens the
read side's and aligners' clock gates while the core reset is asserted,
and with it all eleven runs passed from zeros and ``resets`` from two
random starts.

The runs take 103 to 113 s together, over the 40 s at which the
sign-off notes that its gate-level and mutant checks slow down, because
every frame of 192 channels takes about 1 s with every byte checked.
This stays listed as a weakness.

7.3 Bars
--------

Table 6 gives the bars of ``ppd_lane``, which are those of ``ppd``, and
the first sign-off coverage and mutation checks of the level, run on the
bench and RTL of commit d17811b with read-side edits that were committed
later, so the figures are not those of a commit. The bench's eleven runs
of that time passed there and took 113 s together.

.. table:: Table 6. Coverage and mutant bars

   ====================================  ==============  =================
   Measure                               Bar             First check
   ====================================  ==============  =================
   Line coverage of the RTL              90%             97.58% (1,129 of
                                                         1,157)
   Branch coverage of the RTL            90%             93.82% (440 of
                                                         469)
   Mutants over all modules              26 of 30        24 of 30, missed
   Mutants in control logic              14 of 20        18 of 20
   ====================================  ==============  =================

Table 7 gives the six survivors of the 30 and what followed. Every
surviving mutant gets a better test, and the RTL is not changed to
remove one. A test that fails stays in the bench as a listed miss. Three
of the survivors need a rate estimate, which needs three justifications
at least 32 frames apart and about 70 s of simulation, so no run of the
bench reaches the planner's estimate, rate, centring and slip paths. The
loop's unit bench exercises them (section 7.6), and this stays listed as
a weakness of the bench. The checks of the clean commit 5afd56c are not
yet recorded.

.. table:: Table 7. Survivors of the first mutant check of ppd_lane

   ======  ================================================  ==============================================
   Number  Mutant                                            Outcome
   ======  ================================================  ==============================================
   22      Reader, ``taken_action == ACTION_INCREMENT`` in   Caught by ``edges`` since commit 5afd56c, which
           lane 10                                           gives every lane all sixteen junction cases
   98      Capture, missed flag of slot 131 (lane 11,        Caught by ``overrun +order=multi``: slot 131 is
           channel 10)                                       written at its take's cycle in that order
   25      Reader, ``j1_distance <= 7`` with bit 0 stuck     Equivalent: a value with bit 0 cleared is at
           at 0, lane 5                                      most 7 exactly when the value is
   1, 100  Capture, result flag of slot 1 and missed flag    No port shows them: slot 1 is written at least
           of slot 14                                        186 cycles and slot 14 at least 19 cycles
                                                             before its take in either order (as in section 7.4)
   24      Loop, bit 31 of the plan word (a bit of R)        Needs a rate estimate, which no bench run
                                                             reaches (weakness)
   26      Planner, ``renew`` held constant                  Needs a rate estimate (weakness)
   28      Loop, the leaks of a follower taken from its      Needs a rate estimate, since without one a
           own plan                                          slave's plan equals its master's (weakness)
   ======  ================================================  ==============================================

7.4 Survivors of ppd
--------------------

The release run of ``ppd`` (sign-off of a fresh clone at commit c05768b)
left five mutants alive within the bars, those of Table 3. None of them
changes a port for any input sequence, so no test can catch them, and
they stay listed as survivors with their reasons in Table 8. The
mutation check leaves them alive because its bounded proof reaches its
limit of time frames before the invariant that hides each one. The
mutants in ``ppd_capture`` apply to ``ppd_lane`` as well, since it
shares that unit. The sign-off mutation check on the bench and RTL of
commit c78d8e5 passes with the same five survivors, the capture's lines
being 171 and 186 since commit a50b14e.

.. table:: Table 8. Survivors of the release run of ppd

   ================================  ==============================  ==========================================
   Source                            Mutant                          Why no port shows it
   ================================  ==============================  ==========================================
   ``rtl/ppd_capture.sv`` line 169   ``flag_q <= 1'b0`` inverted,    Differs only at a missed result of slot 1,
                                     lane 1 channel 0 (slot 1)       whose result is written 219 cycles
                                                                     (multi-stage order) or 309 cycles
                                                                     (single-stage order) before its take
   ``rtl/ppd_readside.sv`` line 289  ``leaks`` of lane 4 never       Reloaded at every lane advance and
                                     reset                           stored only with a staged emission, which
                                                                     first rises at the second lane advance
                                                                     after reset
   ``rtl/ppd_readside.sv`` line 315  bit 0 of ``J1_NONE`` inverted,  ``j1`` is compared only with span offsets
                                     ``span_j1`` of lane 5           0 to 782 and with 783, which match
                                                                     neither 1022 nor 1023
   ``rtl/ppd_capture.sv`` line 184   ``take_select`` stuck at 0 for  Differs only at a missed result of slot
                                     ``missed_q``, lane 11 channel   131, written 33 or 303 cycles before its
                                     10 (slot 131)                   take
   ``rtl/ppd_capture.sv`` line 184   ``take_select`` stuck at 0 for  Differs only at a missed result of slot
                                     ``missed_q``, lane 2 channel 1  14, written 52 or 232 cycles before its
                                     (slot 14)                       take
   ================================  ==============================  ==========================================

The take of local channel ``c`` comes ``315 + c - 2k`` cycles after the
loop writes step ``k`` when every cycle carries a word, so these margins
hold at full rate. The loop start can be held back by 3 cycles at most
(a status access granted just before it), a loop cannot start twice
within 390 cycles, and the ingress accepts one word a cycle at most, so
slots 1, 14 and 131 never miss their results. The margins follow from
the loop order and schedule (specification, sections 8.1 and 8.4), and a
probe on the overrun and states runs, in a copy of the bench and RTL that
is not committed, measured the same figures.

7.5 Model comparison and jitter
-------------------------------

``make model-check-lane`` runs the RTL of ``ppd_lane`` against the
block model on the cases ``tests/cases/lane_*.json`` and compares every
egress word and register read. The cases cover a double adjustment, a
burst each way, the backlog at +24 and -24 taken to +32 and -32
(``lane_range_edge``), justifications against the backlog
(``lane_opposite``), AIS in mid-leak, regrouping, the burst sequence of
``jitter_bursts``, the loop at full rate, irregular ``ing_valid``, the
multi-stage slot order and a rate from an estimate over 84 frames
(``lane_rate``). In ``lane_altered_slots`` the model makes its leaks one
emission late, and the comparison must fail (160 words differ at commit
143f359).

In a clean clone of commit fea3e1d ``make model-check-lane`` gave ``13
passed, 0 failed``: every egress word and register read equal in the
twelve cases that must pass, between 103,680 (``lane_full_rate``) and
1,088,640 (``lane_rate``) words a case, and 160 words different in
``lane_altered_slots``. ``lane_regroup`` covers a join (STS-1 14 to 20
at frame 11, with an all-ones span) and ``lane_force_ais`` the plan under
CONFIG.force_ais. The comparison does not cover a moved frame start
(the specification leaves the emissions after it unfixed and the model
does not mark them), a reset in mid-leak (the harness resets once), the
centring every 2,048 and 512 frames (beyond the harness's run length)
or a slip (not reachable from the ports).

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
jitter-lane-case`` gave ``3 passed``.

7.6 Loop deadline and unit benches
----------------------------------

``make loop-deadline`` gives the loop's margins with the read lead of 2
bytes and the plan-state macro in the loop step (specification of
``ppd_lane``, section 6.3). Since each single-port macro reads at cycle
``1 + 2k`` and writes at ``6 + 2k`` in ``ppd``, added loop depth comes in
steps of two cycles. The loop of ``ppd_lane`` writes at ``8 + 2k``, and
at commit bc4074d ``make loop-deadline`` gives it 5 cycles of margin at
the binding step (specification of ``ppd_lane``, Table 6.2).

Table 9 lists the unit benches of ``ppd_lane`` under ``tests/unit``.
Like those of ``ppd`` they are run by hand and are not part of CI.

.. table:: Table 9. Unit benches of ppd_lane

   ========================  ===================================================  =============================
   Bench                     Content                                              Result
   ========================  ===================================================  =============================
   ppd_lane_loop_tb          Every write of 4,200 loops against a plan model in   pass, ``FIGURE loop_cycles
                             the bench: a single adjustment, a burst each way,    390`` (388 in ``ppd``), 6.7 s
                             periodic confirmation, AIS restart, a slip at the    (commit 531cf66)
                             range edge, a missed result and a concatenated
                             group with a joining member
   ppd_spread_planner_tb     The spread planner against the block model's plan,   300,000 vectors, 0
                             on plan states drawn at the edges of its rule        differences (seed 1, commit
                             (``spread_plan_vectors.py``)                         82b4088); 108 with the
                                                                                  rounding of the 1/64 step
                                                                                  broken
   ppd_lane_readside_tb      The read side and aligners of the twelve lanes, 192  1,591,440 fields pass on 3
                             channels over 12 frames, every field against the     seeds, and a corrupted stored
                             data stream of the specification's sections 3 and    byte fails with 170 errors
                             4 (cases from ``ppd_lane_readside_case.py``)         (commit befcbe5)
   ========================  ===================================================  =============================

The loop bench and the planner bench compare the RTL with models of the
plan, and the loop's rules for missed results, joins, bursts and slaves
are checked only against the loop bench's own model until the model
comparison of section 7.5 runs.

7.7 ppd netlist
---------------

The shared units take parameters whose defaults must keep the netlist of
``ppd``. ``make ppd-netlist`` synthesizes ``ppd`` and compares the
netlist's checksum with that of run r13's synthesized netlist, and
``make ppd-netlist-case`` must see the check reject ``ppd`` synthesized
with a 17-bit capture result. At commit 8464133 the check passed and the
case was rejected. At commit 82b4088, with the ingress, capture and
register file parameters in, ``ppd`` synthesized from a clean copy of the
commit again gives the netlist of run r13 (the same checksum), so the
netlist of ``ppd`` is kept, not only proved equivalent.

7.8 Floorplan, scan and early sign-off
--------------------------------------

The checks of Table 4 run on ``ppd_lane`` with its own targets. Table 10
gives those that differ from ``ppd``.

.. table:: Table 10. Targets of the layout checks of ppd_lane

   =====================  ================================  ==========================================
   Check                  ppd                               ppd_lane
   =====================  ================================  ==========================================
   Starting utilization   53% in the frozen outline         57.1%, the figure of its first floorplan
                                                            in the outline of ``ppd`` (specification
                                                            of ppd_lane, section 11.1)
   Macros                 ten, two stacks of five           fourteen: two stacks of window macros,
                                                            the 256 x 64 at the south end of the east
                                                            stack, the 256 x 48 on the south edge
   Pin sides and order    as in integration Table 1         the same sides and order, west pins at
                                                            3.36 um (integration Table 12)
   Scan chains            8 of 1,532 or 1,533               8 chains of about 2,000 flip-flops,
                                                            balanced within 10%
   =====================  ================================  ==========================================

Keep-outs, macro orientation, routing layers and the scan shift
simulation are held to the same rules as in ``ppd``. Since commit
b4a95f1 CI runs both levels side by side, each with its bench, its
model comparison, its flow through placement and stitching with the
floorplan, scan and utilization checks and their bad inputs, and
``signoff run --early`` on its placed database, and runs the netlist
check of ``ppd`` and its case after the flow of ``ppd``. A step that
leaves no verdict counts as failed. In a fresh clone of commit 39c18ff
it took 1,668 s and gave 21 steps passed and 3 failed. Every step of
``ppd`` passed. Of ``ppd_lane`` the model comparison, the flow through
placement, the chain, scan shift and utilization cases and the early
sign-off passed, and three failed: the function run, whose mutation
check caught 25 of 30 against the bar of 26, and the floorplan and
utilization checks, which measured 59.40% against their target of
57.1%. The target follows the RTL's measured figure when the level
lands. The placement trial of the specification of ``ppd_lane`` (section
11.1) is judged by the global route's overflow (0), the placed density
by region and the placed setup slack at the slow corner (-0.36 ns or
better). Its first run, r14, routed without overflow and placed at
-2.484 ns (noia-PPD Runs, run r14).

7.9 Not run yet
---------------

Of the checks of ``ppd_lane``, the loop deadline, the three unit benches
of Table 9, the netlist check of ``ppd``, the bench (with the miss of
section 7.2, since fixed), a first coverage and mutation check on a
work tree (section 7.3), the model comparison and the jitter measure
have run. The coverage and mutation checks of a clean commit, the
floorplan, scan and early sign-off checks and the placement trial have
not finished yet. The bench takes over 100 s against its budget of 40
s, no run reaches a slip or a rate estimate from the ports, and the
mutant bar of 26 of 30 was missed in the first check. The flow of ``ppd_lane`` beyond global route (routing, timing
with parasitics, IR drop, DRC and LVS) follows once the trial has chosen
the outline.
