==========================
noia-PPD Design Review
==========================

1. Scope
========

The plan was reviewed before design work against the requirements, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. A second review of the plan
added the cases S2-1 to S2-5. Each finding is listed with its failing
case, its severity, the fix taken in the specification, and the test or
run that covers it. Bench runs are named by their ``+test`` argument
(noia-PPD Verification, section 2).

2. Findings
===========

Table 1 lists the findings of the first review.

.. table:: Table 1. First review

   =====  ========  ==================================================  ==================================================  ===============================
   No.    Severity  Failing case                                        Fix                                                 Covered by
   =====  ========  ==================================================  ==================================================  ===============================
   R1     serious   With S treated as a hole in every frame, a          S is data except in an increment frame, H3 is       bench ``workload``
                    channel at pointer 0 emits 782 of 783 bytes and     data only in a decrement frame (specification
                    its offset leaves the range in the second frame.    7.1).
   R2     serious   A channel with leaks pending crosses H3: with H3    H3 is not a window position. It is held in the      bench ``workload``; model
                    as a window position the window advances without    capture register and inserted by the aligner        comparison
                    an emission and the field needs a byte outside      (specification 5, Table 6).
                    P-1 to P+1.
   R3     serious   A per-frame position count wraps at 783, which is   Free-running position count modulo 48, never        bench ``workload`` (every row 8
                    not a multiple of 3 or 48, so the last 16 bytes     cleared by a frame start; the read side uses the    checked over frames); bench
                    of a frame are overwritten before they are read.    same count (specification 3.3, 4.2).                ``states``
   R4     serious   64 x STS-3c: a loop walking time slots in order     The loop walks STS-1 number order of the            bench ``concat``
                    gives slot 64 the result of master 63.              standard's interleave, master first
                                                                        (specification 8.1).
   R5     serious   SPE-start flag one emission early or late at        The flag marks the field holding J1's first bit;    bench ``workload``
                    offsets 0 and 16; J1 on H3 after a decrement at     the result carries J1 as a span offset, H3, or
                    pointer 0; the stuff byte flagged after an          none (specification 5, 6.4, 7.3).
                    increment at pointer 782.
   R6     minor     The read-side state was loaded at H3, 16 words      The result takes effect at X (specification 5,      bench ``workload``; model
                    after X, the first emission that needs it.          7.3); a channel whose result is missing at X        comparison
                                                                        emits all ones and raises LOOP_OVERRUN.
   R7     serious   A reg_rst_n pulse while the clk half waits: the     The clk half takes an access only on the rising     bench ``resets`` and
                    reg half restarts, accepts a write and takes the    edge of its synchronized request and drops it       ``reset_phases``
                    old read's late acknowledge for the write.          when the request falls; the reg half starts a
                                                                        request only while the synchronized acknowledge
                                                                        is low (interface 4.4).
   R8     minor     rst_n just after the clk half acknowledged a        An access completed in the clk half finishes with   bench ``resets`` and
                    read: the reg half acknowledges with cleared or     its data; the read-data registers are not reset     ``reset_phases``
                    mixed data.                                         (interface Table 9).
   R9     serious   Channels of 60 um with 40 um halos leave no rows,   Shared channels of at least 100 um with keep-outs   placement run: capture flop
                    so the read capture flops land 770 um from the      of about 10 um at each pin edge; capture flops      distance and B_DOUT
                    macro pins (0.133 pF against 0.064 pF).             along their own pins (specification 12).            capacitance (runs record)
   R10    minor     Lane bands over the stacks reached 72 to 85%        Aligners, read-side state and the loop go to the    floorplan check: region
                    density with read-side state and aligners in        centre column, with an area budget per region       utilization at placement
                    them.                                               (specification 12).
   R11    none      The size check read as 1.5 x 31,000: a netlist of   No change: the limit of 62,000 cells is twice the   first synthesis (runs record)
                    50,000 cells would pass while keeping three         estimate; the slot decision is taken against
                    slots.                                              46,500 logic cells (specification 15).
   =====  ========  ==================================================  ==================================================  ===============================

3. Second review
================

Table 2 lists the cases of the second review and their outcome on the
design as built.

.. table:: Table 2. Second review

   =====  ==================================================  ==================================================  ===============================
   No.    Case                                                Outcome                                             Covered by
   =====  ==================================================  ==================================================  ===============================
   S2-1   A loop with STS-12c and STS-48c groups visits       Fixed: both numberings are in use, the multi-stage  bench ``concat`` in each order;
          foreign channels inside a group.                    interleave and the single-stage order of STS-3s,    model comparison cases in each
                                                              which differ for STS-48 and STS-192. The loop       order and one with the wrong
                                                              walks STS-1 number order of the one that            order, which must fail
                                                              CONFIG.slot_order selects, reset to the
                                                              single-stage order of the OC-192 line
                                                              (specification 2, 8.1).
   S2-2   A backlog of one byte cannot meet the pointer       Confirmed. The minimum leak rate (two per span)     specification 7.5, Table 9
          jitter limits during a legal pointer burst.         keeps the offset in range under a burst, but        (``make jitter``); finding J1;
                                                              every test sequence misses its DS3 jitter limit     open item ``leak_jitter``
                                                              at every leak cap (finding J1).
   S2-3   Re-centring to 8 after a slip loses byte            Fixed in the specification: a slip refuses the      bench ``workload``; model
          alignment at the demapper.                          justification, so exactly one byte is added or      comparison
                                                              dropped and the offset keeps its bit position.
   S2-4   A slave that joins a group in mid-leak never        Fixed: a slave takes its master's pointer result    bench ``states``; model
          returns to the centre.                              but keeps its own offset, leaks and slips           comparison
                                                              (specification 6.3, 7.4).
   S2-5   A 9-bit field that starts on a byte boundary with   Fixed: such a leak is emitted as 8 bits and taken   bench ``workload``; model
          the flag set is ambiguous.                          at the next emission (specification 7.2).           comparison
   =====  ==================================================  ==================================================  ===============================

4. Jitter analysis
==================

The pointer jitter analysis of the specification (section 7.5) calls for
a change of the architecture. Table 3 records it as a finding. The change
is not made, and it needs the same review as the plan.

.. table:: Table 3. Finding of the jitter analysis

   =====  ========  ==================================================  ==================================================  ===============================
   No.    Severity  Failing case                                        Fix                                                 Covered by
   =====  ========  ==================================================  ==================================================  ===============================
   J1     serious   A single increment at leak cap 2 leaks its eight    None made. The limits need each justification       ``make jitter`` (specification
                    bits within four spans: 7.12 DS3 UIpp in 10 Hz to   spread over hundreds of milliseconds, at a leak     Table 9); open item
                    400 kHz against 0.3. A burst of three gives 20.55   rate that follows the offset-frequency estimate,    ``leak_jitter``
                    against 1.3 and a periodic pattern 7.09 against     and so a backlog of several bytes per channel in
                    1.0. One one-bit leak step is itself 0.89 DS3 UI,   the window and the read side instead of one. The
                    and eight leaks 50 ms apart measure 1.01.           single-adjustment limit also needs sub-bit
                                                                        smoothing after the block, which the interface
                                                                        would then require of the demapper.
   =====  ========  ==================================================  ==================================================  ===============================

5. Desynchronizer change
========================

The spread leak plan (specification 7.6) changes the architecture and
takes the same review as the plan. Its hazards at the limits were worked
through the model's plan for one channel, and the structure and the loop
deadline were recomputed from the specification's figures. Table 4
lists the cases. Bench runs marked as planned belong to the RTL of the
change, which is not written, and have not run.

.. table:: Table 4. Desynchronizer change

   =====  ========  ==================================================  ==================================================  ======================================
   No.    Severity  Failing case                                        Fix                                                 Covered by
   =====  ========  ==================================================  ==================================================  ======================================
   D1     serious   A fourth increment four frames after a burst of     The backlog at X stays within 24 bits: after an     ``make jitter-case``, burst of four
                    three meets a backlog of 24 bits: at 32 bits the    adjustment past 24, up to 8 leaks in the span       (model, run); bench ``spread_edges``
                    read side would need the action three columns       bring it back (specification 7.6.3, step 5).        (planned, not yet run)
                    before X, 15 cycles before the loop delivers it.
   D2     serious   One adjustment every fourth frame, the fastest      The range step keeps every channel free of slips    ``make jitter-case``, every fourth
                    legal rate, adds 2 bits a frame, more than the      at that rate: 32 bits after S, 24 at X.             frame (model, run); bench
                    rate plan and the drain leak.                                                                           ``spread_edges`` (planned, not yet
                                                                                                                            run)
   D3     minor     An adjustment that finds the backlog past 24 bits   Refused as a slip: the action becomes none, the     ``make jitter-case``, slip at the
                    (only after a span whose range leaks were cut       slip count increments and SLIP is raised, so        range edge (model, run); bench
                    short) would take it past 32.                       exactly one byte is added or dropped                ``spread_edges`` (planned, not yet
                                                                        (specification 7.6.3, step 1).                      run)
   D4     serious   A burst of three increments followed four frames    A justification in the other direction drops the    ``make jitter-case``, burst then
                    later by three decrements swings the backlog from   estimate, so only the drain acts on what remains.   opposite burst (model, run); bench
                    +24 bits to 0 within 12 frames.                     Read: no slip, 24 bits at X at most, centred at     ``spread_edges`` (planned, not yet
                                                                        the end.                                            run)
   D5     minor     A periodic pattern that stops while rate leaks are  Rate leaks stop after 16, one missing               ``make jitter-case``, periodic that
                    due.                                                justification; the estimate is dropped at three     stops (model, run)
                                                                        periods, and the drain centres the rest.
   D6     serious   Regrouping in mid-leak: a channel that becomes a    A slave takes its master's action and keeps its     bench ``states`` with the spread plan
                    slave with backlog pending must not take its        own plan state (specification 6.3, 7.6.3).          (planned, not yet run); no model case
                    master's backlog.                                                                                       yet
   D7     minor     AIS, or a missing result at full rate, in           Both clear the backlog and the estimate with the    ``make jitter-case``, AIS in mid-leak
                    mid-leak: the read side centres the channel while   centring (specification 7.6.3).                     (model, run); bench ``overrun`` with
                    the plan still holds backlog and an estimate.                                                           the spread plan (planned, not yet run)
   D8     minor     Core reset in mid-leak, with backlog and an         Initialization writes the plan state's reset        ``make jitter-case``, reset in
                    estimate in every context.                          values (specification 7.6.3).                       mid-leak (model, run); bench
                                                                                                                            ``reacquire`` with the spread plan
                                                                                                                            (planned, not yet run)
   D9     serious   Loop deadline at the contract's fill with a read    The backlog at X is held within 24 bits (D1), and   specification 8.4 (computed from the
                    lead of two bytes: the binding step 189 keeps 6     the loop depth may grow by 6 cycles at most. At     schedule); bench ``overrun`` with the
                    cycles; a lead of three bytes leaves -15.           full rate the loop misses as today and              spread plan (planned, not yet run)
                                                                        LOOP_OVERRUN is raised.
   D10    serious   Four bytes of backlog as byte registers beside the  The window cut by lane keeps the backlog in SRAM    first synthesis of the new RTL
                    window: 9,216 flip-flops and 0.77 mm2 take the      (twelve 2P 256 x 16, about 0.02 mm2 added); it      (planned, not yet run)
                    frozen core's starting utilization to 78.1%.        changes the window macros and the macro count.
   D11    serious   The plan state makes the context 83 bits, beyond    A second context macro read and written with the    first synthesis of the new RTL
                    the 64-bit word.                                    first, in the same port cycles, so the loop         (planned, not yet run)
                                                                        schedule is kept.
   =====  ========  ==================================================  ==================================================  ======================================

The S2-2 case and finding J1 are answered by this plan in the model:
every sequence of the specification's Table 9 and every family of its
sweep meets its limit through the demapper smoothing, in both directions
and without a slip (``make jitter`` at commit 8cc69b1). No storage for
its backlog fits the ten macros and the frozen outline (finding D14), so
they stay open.

The design review of the change worked concrete cases through the
specification's sections 7.4 to 7.6, 8.4, 9 and 15 and the interface's
section 3.3, and recomputed the jitter figures with a model of its own
built from the text of the leak rule. That model gave back every figure
of the specification's Table 9. Table 5 lists the faults that it showed.
A blocker stops the change until it is fixed, a major finding breaks a
stated limit or behaviour, and a minor one leaves the documents
inconsistent or a check unreachable. Model runs marked as not yet run
and bench tests of the change's RTL have not run. Findings D1 to D11
were taken on the plan before these findings, and D10 and D11 are
replaced by D14. The model runs named in Table 5 were made at commit
8cc69b1 (``make jitter``, ``make jitter-case``, ``make loop-deadline``
and ``model/jitter.py sweep --smoothing 6``), and the estimate check of
D12 at commit 75391fb (``model/jitter.py sweep``).

.. table:: Table 5. Findings on the desynchronizer change

   =====  ========  ==================================================  ==================================================  ======================================
   No.    Severity  Failing case                                        Fix                                                 Covered by
   =====  ========  ==================================================  ==================================================  ======================================
   D12    blocker   Periodic increments at 40 + 272 k with the          Fixed in the plan: the drain stops while an         make jitter sweep, cancelled
                    adjustment k = 89 cancelled: 1.403 DS3 UIpp         estimate is active, P keeps 6 fractional bits and   adjustment at k = 45 to 172 in both
                    against 1.3 over the Table 9 window and 1.544 over  is rounded, and the rate leaks are bounded by       directions, each 30 s after it: worst
                    150 periods, and 43 of the 84 positions k = 89 to   their count n alone (specification 7.6.3).          0.366, no range leak, no slip, and the
                    172 above 1.3. The drain leaks against the                                                              estimate within 0.48 frame of the
                    estimate and settles the backlog at -3, the bridge                                                      period at the end (model, run)
                    stops after 5 of 8 leaks at s b = -8, and P
                    truncates to 278, so 7 leaks a period follow and
                    the range step makes 356 leaks in 30 s.
   D13    blocker   The 87-3 periodic pattern (87 adjustments at T =    Fixed in the plan: the rate follows the running     make jitter table, 87-3 rows: 0.507,
                    272 frames, 3 missing) is not in Table 8 and reads  mean of confirmed intervals and leaks on through    0.755 and 0.511 in both directions;
                    3.82 DS3 UIpp against 1.0: in the gap E reaches 3   up to three missing justifications. The 87-3        sweep at T = 272 to 8,000 over at
                    P and drops the estimate, the next adjustment sets  pattern, plain, added and cancelled, is in Table 8  least four cycles: worst 0.587, 0.755
                    P = 1,087, and the range step makes 1,187 leaks. T  with its parameters marked as assumed.              and 0.587 (model, run)
                    = 544, 1,000 and 2,000 read 2.52, 1.93 and 1.73. A
                    plan that leaks per adjustment and stops in the
                    gap reads 3.28, a constant long-term rate 0.03.
   D14    blocker   The plan takes fourteen macros (twelve 2P 256 x 16  Open. The storage was planned again within the ten  specification Table 11 (computed);
                    and two context macros) and 56.3% starting          macros and the frozen outline: a deeper window,     floorplan check of a chosen structure
                    utilization on the frozen outline, where the        backlog registers of 16, 24 and 32 bits and the     (not yet run)
                    requirements fix ten macros (nine 2P 256 x 32       spare read cycles and context words all miss
                    window macros and one context macro), the window    (specification Table 11), so the plan is not built
                    organisation and 53% on an outline fixed at RTL     and the pointer jitter item stays open. The lane-
                    freeze. It also adds a demapper requirement         cut window remains an alternative that needs a
                    outside the block.                                  change of the requirements.
   D15    major     Two adjustments 33 frames apart in the same         Fixed in the plan: an estimate needs two            make jitter sweep, pairs 4 to 16,384
                    direction read 4.64 DS3 UIpp (1,000 frames apart    consecutive intervals that agree within one         frames apart: worst 0.293 (model,
                    1.52, 2,000 apart 1.04), and a burst of three with  eighth, and AIS, loss of pointer and a new pointer  run); make jitter-case hazards, new
                    a fourth 64 frames later 6.68: one interval sets P  restart it. The limit of the rate leaks to the      data flag and AIS between adjustments
                    and both bytes leak within 2 P. E is not restarted  backlog and one byte was not taken, since the 87-3  (model, run)
                    by AIS, loss of pointer or a new data flag, so an   pattern needs three missing justifications
                    estimate can span an AIS.                           bridged; the confirmation keeps lone pairs on the
                                                                        drain.
   D16    major     Table 9 was read over one short window at one       Fixed: periodic runs last 30 s and 87-3 runs ten    make jitter table and sweep, 18
                    drain phase. Periodic at T = 272 over 30 s reads    cycles, and make jitter sweeps the period (non-     sequences and 10 families, all within
                    0.613 (Table 9: 0.321), the worst T over 30-s runs  integer ones included), the change position, the    their limits (model, run)
                    0.876 at T = 16,000, two adjustments 2 s apart      pair spacing and the drain phase, and judges each
                    0.872, and the cancelled case 0.53 to 1.03 with     family on its worst run (specification 7.5, Table
                    the start frame moved over 40 to 2,024.             9).
   D17    major     Periodic increments every 113 frames: at frame      Fixed in the specification (7.6.4, interface 3.2):  make jitter-case hazards, periodic T =
                    47,104 step 3 makes a 7-bit leak at o = 8 and the   one signed count of at most 8 leaks a span, a       113 (one direction and at most 8 a
                    drain a 9-bit leak in the same span. Specification  7-bit field lowers and a 9-bit field raises the     span), burst of four and one
                    7.2 and interface Table 2 forbid a leak at o = 8    backlog at any offset, a 72-bit window, slots for   adjustment every fourth frame in both
                    and fix its length by o, Table 6 still shows a      k = 1 to 8. The result needs 17 bits against 16,    directions at 32 bits after S (model,
                    24-bit window, and a span can hold at most 8        and its coding is open until the RTL follows.       run)
                    leaks, not 10.
   D18    major     A master with an increment at frame 100 before an   Fixed in the plan: a slave takes its master's       make jitter-case hazards, slave
                    STS-3c forms, and a common increment at frame       action and plan state, and a joining slave emits    follows its master (model, run); the
                    1,100: master and slaves plan from their own state  one span of all ones and loads its master's offset  read side of a join is not modelled;
                    and their backlogs differ by up to 8 bits for       at X (specification 7.6.4).                         bench spread_states asserting equal
                    15,159 frames, so egr_count differs within a word                                                       egr_count across members (planned, not
                    and the byte interleave of the concatenated SPE                                                         yet run)
                    breaks.
   D19    major     The demapper requirement (at least as much          Fixed in the interface (3.3): a low-pass transfer   make jitter sweep at 6 Hz: every
                    smoothing as a first-order 8 Hz low-pass) is        without gain, a one-bit step at most 0.25 DS3 UIpp  family within its limit, single 0.249
                    ambiguous: a type-2 loop of 4 Hz reads 0.323 for    in the measuring band, and every Table 8 sequence   (model, run); sweep through a measured
                    one step, one of 2 Hz reads 0.195 to 0.220 but      through the measured transfer within its limit      transfer (not yet run)
                    exceeds the first-order magnitude at 1 Hz, and the  with 10% margin, accepted at chip level. Design
                    margin of 0.2925 against 0.3 rests on the mapping   target 6 Hz first order. A measured transfer of
                    jitter being outside the limit.                     another form is not yet taken by the model.
   D20    major     The lane-cut figure (about 3,100 cells, 18,931      Fixed in the figures: with the kit's LEF sizes (2P  specification Table 11 (computed);
                    um2, 56.3%) omits load enables of the pair          256 x 16 with byte mask, 419.95 x 136.97 um) and    trial synthesis and floorplan only
                    registers, the per-lane select, the wider read      the items left out, the lane-cut window adds        after a change of the requirements
                    offset and result, and the macro placement: about   221,847 um2 and reaches 59.5% (61.1% with hold      (not yet run)
                    141,000 um2 more, 60.4%, and 63% without byte       multiplexers). It stays an alternative that needs
                    masking.                                            a change of the requirements; its placement in the
                                                                        outline is not worked out.
   D21    minor     Step 5 holds the backlog within 24 at X, so the     Fixed in the specification: the slip is a guard     make jitter-case, slip at the range
                    slip of step 1 is never reached and its logic and   that the rule cannot reach, and a refused           edge with the backlog forced past 24,
                    count are dead. Whether a refused adjustment        adjustment leaves E, P and C unchanged (7.6.3).     estimate unchanged (model, run); no
                    updates the estimate is not stated.                                                                     slip in any table or sweep run (model,
                                                                                                                            run); RTL assertion that the backlog
                                                                                                                            at X stays within 24 (planned, not yet
                                                                                                                            run)
   D22    minor     A periodic pattern at T = 12,000 that stops: 3 P =  Fixed in the plan: the timeout compares E with the  make jitter-case hazards, T = 12,000
                    35,997 exceeds the largest E of 32,767, so the      smaller of 5 P and 32,767.                          that stops (model, run)
                    estimate is never cleared and
                    CHAN_STATUS.frequency stays stale.
   D23    minor     Table 12 and its default context still show o_x, F  Partly fixed: the specification states the planned  document check with the RTL change
                    and frames since event; the reset value of s, the   plan state, its reset values (s = 0) and its        (not yet run)
                    second macro's initialization, CONFIG's reset       initialization (8.2), CONFIG's reset value and the
                    value, the coding of CHAN_STATUS.frequency, the     coding of CHAN_STATUS.frequency once built
                    latency (373 or 374 words) and the area of section  (7.6.3), the latency of 373 words as built and 374
                    15 disagree or are missing.                         planned (9), and the areas of section 15. Table 12
                                                                        and the result coding change with the RTL.
   D24    minor     The lead of two bytes keeps 6 cycles on step 189    Fixed in the specification (8.4): the action is     make loop-deadline (run); loop unit
                    only if the action is used at the stage that takes  consumed at R2; margins of 6, 5 and 3 cycles for    testbench loop_cycles with the lead
                    the result today. Selecting a read address by the   the action at R2 and one and two words earlier,     applied (planned, not yet run)
                    action moves it one or two words earlier (5 or 3    d_max = 6 - w, the loop ends 5 cycles after the
                    cycles), the whole loop ends 5 cycles after the     earliest need, and 46 and 47 channels miss at full
                    earliest need, not 4, and at full rate 46 and 47    rate.
                    channels miss, not 29 and 31.
   D25    minor     The lane-cut read scheme leaves the position map,   Open with the lane-cut alternative: its position    directed test of a 9-bit leak at each
                    the byte write and the pair policy open: a 9-bit    map, byte write and pair policy are worked out      row start at b = -8 to -32 (planned
                    field at the first payload byte after the overhead  only if the requirements change. Section 9 states   with the alternative, not yet run)
                    gap needs pairs that are not held, and the data     that the 384-word limit applies to word timing and
                    delay reaches 438 words at b = -32.                 that data moves by up to 64 words with the
                                                                        backlog.
   =====  ========  ==================================================  ==================================================  ======================================


6. Derivative ppd_lane
======================

The derivative level ``ppd_lane`` (noia-PPD ppd_lane: Lane-Cut Window
Derivative) answers finding D14 with a second memory configuration of
the block: twelve two-port 256 x 16 window macros, one per lane, and a
second context macro for the plan state, fourteen macros in all, while
``ppd`` keeps its ten. Finding D25 is answered by its position map, byte
write and pair registers (specification of ``ppd_lane``, section 2).

Its plan was reviewed against the requirements by working the lane-cut
window at its limits and against its budgets. Table 6 gives the cases
with the fixes taken and the checks that cover them.

.. table:: Table 6. Plan review of ppd_lane

   =====  ========  ==================================================  ==================================================  ======================================
   No.    Severity  Failing case                                        Fix                                                 Covered by
   =====  ========  ==================================================  ==================================================  ======================================
   L1     serious   Six window macros of 136.97 um with three 100 um    The register port pins keep the west edge and       pin script's stack check in runs r14
                    channels reach y = 1,157.57 um (1,167.57 um with    their order and move north at 3.36 um, 8 tracks of  to r18 (r18 in the level's outline,
                    the keep-out), where the 83 register port pins of   Metal3, centred above the west stack: y = 1,506.54  pins placed as the pin order source
                    ppd run from y = 994.14 to 1,407.42 um at 5.04 um,  to 1,231.02 um in the level's own outline           gives them); LEF read-back of the pin
                    so 33 of them face the top macro and the pin        (e59c3c9). Six strips need at least 1,136.94 um,    order (not yet run, no views built)
                    script's stack check stops the flow.                so no shorter west stack was found (specification
                                                                        of ppd_lane 11.3; integration notes 11.3).
   L2     serious   The 256 x 64 context macro (784.48 um) fits on      The 256 x 64 stands at the south end of the east    run r14 (macros legal at placement);
                    neither side of the south pins (x = 1,084 to 1,286  stack, pins north. The 256 x 48 stands on the       floorplan check with the level's
                    um) in the centre column.                           south edge, pins north, back to back with the west  targets (result not yet recorded)
                                                                        stack, since 20 um west of the south pins it left
                                                                        a strip of rows that the power grid could not
                                                                        reach (specification of ppd_lane 11.2).
   L3     serious   The ingress counts positions modulo 48 and the      Parameters whose defaults keep the netlist of ppd:  make ppd-netlist: the netlist of ppd
                    capture register holds a 16-bit result, so a        the ingress counts modulo 32 with the row {c,       equals run r13's (8464133, 3ded0ea,
                    32-position ring reads position 3 where 35 was      p[4:1]}, the byte select p[0] and per-lane copies   55af491, 237f9ab); make
                    wanted and the spread plan's result does not fit.   of the read position, and the capture register      ppd-netlist-case rejects the 17-bit
                                                                        carries a 17-bit result (commits a4c3b77, 78c4e50,  result; ppd_lane_tb, 12 runs pass
                                                                        a50b14e).                                           (2609b6e)
   L4     serious   The emission rule of ppd specification 7.6.4        Every emission from X - 3 to S + 3 takes its bytes  bench edges (the junction cases byte
                    changes its window only at X and S: increments at   from the data stream (S removed, or H3 inserted     for byte); model comparison of the
                    frames 40 and 44 emit X, S and S + 2 at frame 44,   after X), the result and the missed decision are    lane cases, every egress word equal;
                    a decrement at +16 emits B[S] where H3 belongs, an  taken at X - 2, and the row of X + 2 is read        read-side unit bench, 1,591,440 fields
                    increment at -24 skips X - 1. The jitter model      whatever the action (specification of ppd_lane 3
                    counts leaks, not bytes.                            and 4, Table 3.2).
   L5     minor     The estimate of 40,000 cells left out at least      Planned 45,000 logic cells. The first synthesis     synthesis by unit of commits 683fa6c,
                    3,840 flip-flops and 1,600 selects.                 gave 65,096 and, after the read side was reduced,   54c7199 and 0caa17e (specification of
                                                                        the committed RTL 49,871; the per-lane tag copies   ppd_lane, Table 10.6); runs r14, r15
                                                                        and the resynchronization of V1 bring it to 53,593  and r16
                                                                        (run r15) and 55,254 (run r16) (specification of
                                                                        ppd_lane 10.3).
   L6     minor     About 58.8% starting utilization gives about 83%    The level has its own starting utilization,         runs r14 to r16 in the outline of ppd
                    placed density outside macros and channels at the   derived (57.4% planned) and measured (60.26% in     (70.5% outside the channels in r16, 0
                    growth of ppd, against 65% in ppd, while the        the outline of ppd, run r16). The trial in the      overflow only after 89 extra rounds);
                    floorplan check holds 53 +- 0.5%.                   outline of ppd did not close, so the level takes    run r18 in the level's outline: 58.6%
                                                                        the outline of 53% at 1.6:1: core 2502.24 x         outside the channels, 0 overflow after
                                                                        1557.36 um, die 2525.28 x 1580.04 um, 53.00% with   5 rounds at 35.03%, floorplan check
                                                                        the cells of a77ac62, and its floorplan check       passes; placed setup -0.511 ns; run
                                                                        holds 53.0 +- 0.5% (e59c3c9; specification of       r20 (bfacbd3): placed setup +0.144 ns,
                                                                        ppd_lane 11.1).                                     0 overflow after 5 rounds at 34.99%
   L7     minor     The 1P 256 x 48 reads in 5.85 to 6.01 ns derated    Its 48 read capture flip-flops sit directly on its  run r15 at placement, ideal clocks:
                    at the slow corner, as tight as the window read of  outputs and are placed in front of its pins, as     plan-state A_DOUT to u_loop.phase[13]
                    ppd.                                                for the window (specification of ppd_lane 11.2).    +0.81 ns (context +0.93 ns, window
                                                                                                                            +1.01 ns)
   L8     minor     Each single-port macro reads at cycle 1 + 2k and    The loop writes at 8 + 2k, two cycles deeper, and   make loop-deadline (bc4074d); loop
                    writes at 6 + 2k, so added loop depth comes in      keeps 5 cycles at the binding step 189 with the     unit bench, FIGURE loop_cycles 390
                    steps of two cycles (6, 4 and 2 usable).            take one word after R2 (specification of ppd_lane   (531cf66, 81e891c)
                                                                        6.3).
   =====  ========  ==================================================  ==================================================  ======================================

The changed specification sections and the interface and integration
sections of ``ppd_lane`` were then reviewed as they were written,
beside the RTL, hunting faults at the limits: each backlog edge and its
slip, bursts in opposite directions, regrouping and AIS in mid-leak,
resets in mid-leak, the loop at full rate, the rows of ports A and B, a
position overwritten before its last read, and the refill of the pair
registers. Table 7 gives the findings. Those worked through and found
sound include the emission at every backlog of the junction, rows and
pair registers at every step, the ring of 32 positions, the ports'
rows, the leak slots and the deferred leak, the SPE-start flag, the
result coding, the loop schedule and deadline, groups, resets, and the
floorplan and pin arithmetic. Checks marked as planned or not yet run
have not run.

.. table:: Table 7. Specification review of ppd_lane

   =====  ========  ==================================================  ==================================================  ======================================
   No.    Severity  Failing case                                        Fix                                                 Covered by
   =====  ========  ==================================================  ==================================================  ======================================
   V1     serious   A moved frame start right after a decrement reads   Fixed in commits 24f1842 (RTL) and 8f7cfcb          read-side unit bench at 24f1842: a
                    a channel in two consecutive words, so its step of  (specification): after a moved frame start every    moved frame start right after S + 3,
                    -8 bits after S + 3 is lost and its read side       channel emits all ones to the X - 3 after its next  then bursts to the range edge,
                    stays 8 bits above the loop's plan. A later burst   take, and that take counts as missed, so the loop   byte-exact, 192 takes counted as
                    to +24 at X then takes the read side to +32 at X    restarts the plan and both sides hold backlog 0     missed, fails with the
                    and +40 after S + 3: a payload byte is replaced by  (specification of ppd_lane 4.4; interface 6.2).     resynchronization disabled;
                    the stuff byte, the window is left, and nothing                                                         ppd_lane_tb states, reacquire and
                    resynchronizes in NORM.                                                                                 overrun at 2609b6e (192, 384 and 192
                                                                                                                            takes missed); model case
                                                                                                                            lane_frame_moved (7157684, d12379d),
                                                                                                                            every word equal, 28,735 words differ
                                                                                                                            without the fix
   V2     minor     The timeout of the plan (64 E >= 5 P or E =         The text gives the planner's rule: only a channel   planner unit bench against the model's
                    32,767) read as written applies without an          with an estimate times out; without one C stays     plan, 300,000 vectors, 0 differences;
                    estimate too, so it erases the candidate interval   until the next justification (specification of      lane_rate comparison case
                    C every frame and no estimate ever forms.           ppd_lane 5.2).
   V3     minor     The interface gave egr_count equal across the       Equal only across the members that follow their     bench mid_leak (joins while the master
                    members of a group in every word, but a member      master (interface 6.2).                             leaks); model comparison lane_regroup
                    that joins in mid-leak, or one in AISC or LOPC,
                    emits all ones while its master leaks.
   V4     minor     The interface said that every leak moves the        A 7-bit field lowers the backlog and a 9-bit field  model comparison lane_rate (rate leaks
                    backlog toward 0, but rate leaks go on in the       raises it; only centring and range leaks move it    from an estimate)
                    estimate's direction through a gap and cross 0.     toward 0 (interface 6.2).
   V5     minor     The interface kept CHAN_STATUS bit 24 over a loss   The interface lists the AIS results (AIS, LOP,      ppd_lane_tb estimate since 0f99c5a:
                    of pointer, while the loop writes the reset state,  AISC, LOPC, a slave without a master in NORM,       CHAN_STATUS of local channel 11 read
                    s = 0, on every AIS result, LOP included.           force_ais) and says that they clear bit 24          with bit 24 set after a decrement and
                                                                        (interface 6.3).                                    clear after AIS, LOP by invalid
                                                                                                                            pointers and LOP by NDF
   V6     minor     The integration notes gave the top of the west      Corrected to y = 1,157.57 um (1,167.57 um with the  text; trial floorplan of ppd_lane
                    stack in core coordinates as the die's, about 10    keep-out).
                    um low.
   V7     minor     The floorplan check holds 57.1% starting            The trial in the outline of ppd (runs r14 to r16)   runs r16 (60.26%, 0 overflow only
                    utilization in the outline of ppd, where the        did not close, so the level takes the outline of    after 89 extra rounds, placed -0.892
                    requirements give 53%.                              53% at 1.6:1, die 2525.28 x 1580.04 um, frozen      ns), r17 (r16's netlist at 53%: 58.6%
                                                                        with the RTL (e59c3c9), and does not drop into the  against 70.5% outside the channels)
                                                                        slot of ppd. The floorplan check holds 53.0%        r18 (53.00%, 0 overflow after 5
                                                                        (specification of ppd_lane 11.1; integration notes  rounds, placed -0.511 ns, floorplan
                                                                        11.1).                                              check passes) and r20 (53.10%, 0
                                                                                                                            overflow after 5 rounds, placed
                                                                                                                            +0.144 ns)
   V8     minor     After a moved frame start a channel's third         Fixed with V1 (24f1842, 8f7cfcb): the all-ones      the unit bench case of V1; model case
                    emission can also be wrong: a 7-bit leak at b mod   span after a moved frame start lasts until the      lane_frame_moved, every word after
                    8 = 0 keeps the row, and the pair register still    pair register holds the right row, so no emission   each move compared
                    holds a stale row.                                  after a move is left unfixed.
   V9     minor     The channels that get an AIS result were listed     Fixed: one list in sections 4.4 and 5.2 (67b5d41,   text
                    differently in sections 4.4 and 5.2, the planner's  8f7cfcb); the stage count, the burst count and the
                    stage count and the burst count under force_ais     slip text were corrected.
                    differed between sections, and the interface
                    called a slip a fault of the line.
   =====  ========  ==================================================  ==================================================  ======================================


7. Faults found after release 1.1
=================================

Four faults were found in release 1.1 by working cases through the
interface and the requirements. Their fixes change the RTL of both
levels and the clock-trunk rule of the flow, so ``ppd`` is laid out
again in its frozen outline (runs r21 to r23). Table 8 lists them.

.. table:: Table 8. Faults found after release 1.1

   =====  ========  ==================================================  ==================================================  ======================================
   No.    Severity  Failing case                                        Fix                                                 Covered by
   =====  ========  ==================================================  ==================================================  ======================================
   E1     serious   In ``ppd``, a moved frame start at row 4, word 600  After a moved frame start every channel of ``ppd``  bench moved_resync, states, reacquire
                    to 720 of a frame in which every STS-1 justified    emits all ones, its next take counts as missed,     and overrun; model case
                    makes the read side skip the leak slot at offset    and the loop and the read side restart the span     frame_moved_after_burst, every word
                    130. Its offset then stays one bit from the loop's  centred, as in ``ppd_lane`` (specification 3.2;     equal, which the RTL of release 1.1
                    plan, and after the next increment the offset       interface 3.2).                                     fails at offset 17 on lane 1
                    leaves the window and the channel stays shifted by
                    one bit.
   E2     serious   A CHAN_STATUS write that waits for the loop and is  A withdrawn request clears its write enable, and    bench withdrawn_write (``ppd``) and
                    withdrawn by ``reg_rst_n`` is still made when the   the loop takes the enable in its write cycle, so    estimate (``ppd_lane``); unit benches
                    loop ends, and clears the burst and slip counts,    that a cancel up to the cycle before the write      of the register bridge and of both
                    at both levels.                                     withdraws it (interface 4.4).                       loops
   E3     serious   CONFIG.leak_cap 1 or 0 leaks one bit a span, so     Values 0, 1 and 2 give at most two leak slots a     bench leak_cap_one; model cases
                    the second increment of a legal burst in frames f,  span and 3 gives three (interface Table 4;          leak_cap and regroup_mid_leak
                    f + 4 and f + 8 finds the offset at 12 and is       specification 7.4).
                    refused, and every channel slips.
   E4     serious   The clock-trunk rule was applied only to nets       A trunk is every clock net that drives a buffer,    trunk report on the trunk stage's and
                    whose loads were all buffers and inverters, so the  an inverter or a clock gate. Only a net whose       the final database of runs r21 to
                    nets from the tree into the clock gates (89 or      loads are all clock pins of flip-flops, latches or  r23; trunks-gate-case, a net into
                    more) carried the ungated clock at minimum width    macros is a leaf (specification 13.1). The tree     clock gates drawn again at minimum
                    and were not measured by the trunk report.          stage, the trunk routing and the report use one     width on Metal2 and Metal3, which the
                                                                        walk.                                               report must reject
   =====  ========  ==================================================  ==================================================  ======================================
