========================
noia-PPD Interface
========================

1. Ports
========

All ports are synchronous to ``clk`` except the register port, which is
synchronous to ``reg_clk``. Table 1 lists them.

.. table:: Table 1. Ports

   ==================  =====  =====  ========  ================================================
   Port                Dir    Width  Clock     Function
   ==================  =====  =====  ========  ================================================
   clk                 in     1      -         Core clock, 138.24 MHz
   rst_n               in     1      async     Core reset, active low
   reg_clk             in     1      -         Register port clock, 50 MHz, asynchronous
   reg_rst_n           in     1      async     Register port reset, active low
   ing_data            in     96     clk       Ingress word, lane L in bits 8L+7:8L
   ing_valid           in     1      clk       Ingress word valid
   ing_frame           in     1      clk       First word of a frame, with ing_valid
   egr_data            out    108    clk       Egress fields, lane L in bits 9L+8:9L
   egr_count           out    24     clk       Field length code, lane L in bits 2L+1:2L
   egr_spe             out    12     clk       SPE-start flag, lane L in bit L
   egr_valid           out    1      clk       Egress word valid
   egr_frame           out    1      clk       First egress word of a frame
   reg_req             in     1      reg_clk   Request (four-phase)
   reg_we              in     1      reg_clk   Write when 1, read when 0
   reg_addr            in     16     reg_clk   Register address
   reg_wdata           in     32     reg_clk   Write data
   reg_ack             out    1      reg_clk   Acknowledge (four-phase)
   reg_rdata           out    32     reg_clk   Read data, valid while reg_ack is 1
   scan_en             in     1      clk       Scan shift enable, 0 in function
   scan_mode           in     1      -         Test mode, 0 in function
   scan_in             in     8      clk       Scan chain inputs
   scan_out            out    8      clk       Scan chain outputs
   ==================  =====  =====  ========  ================================================

Byte and bit order follow the line: the most significant bit of a byte is
transmitted first.

2. Ingress
==========

A word is accepted at every rising edge of ``clk`` at which ``ing_valid``
is 1. ``ing_frame`` with ``ing_valid`` marks row 0, word 0. The contract,
its breaches and the frame alarms are given in the specification
(noia-PPD STS-192 Pointer Processor and Desynchronizer, section 3).
``ing_data`` and ``ing_frame`` are ignored while ``ing_valid`` is 0, and
all ingress ports are ignored while ``rst_n`` is 0.

3. Egress
=========

3.1 Word timing
---------------

``egr_valid`` is ``ing_valid`` delayed by two ``clk`` cycles, whatever
the ingress pattern. In a cycle with ``egr_valid`` = 1 the egress ports
carry egress word ``k``, whose row and word position equal those of
ingress word ``k``. It is presented two cycles after the cycle in which
ingress word ``k + 373`` is accepted.
The egress ports hold their value while ``egr_valid`` is 0.
``egr_frame`` is 1 with egress word 0 of row 0 only, and 0 until the
ingress tracker is in frame. All egress outputs are 0 during ``rst_n``.

3.2 Lane field
--------------

Each lane carries one emission of its channel, coded as in Table 2. The
first bit of the field in time is ``egr_data[9L+8]``; the field's bits
follow toward the least significant bit, and unused low bits are 0.

.. table:: Table 2. Field length code

   ==========  ======  ==============================  ====================
   egr_count   Bits    Valid egr_data bits of lane L   Use
   ==========  ======  ==============================  ====================
   0           0       none                            overhead words
   1           7       9L+8 to 9L+2                    leak, offset above 8
   2           8       9L+8 to 9L+1                    normal
   3           9       9L+8 to 9L                      leak, offset below 8
   ==========  ======  ==============================  ====================

The leak rules of ``ppd_lane`` differ (section 6.2). Egress words of transport overhead
columns (0 to 2 of each row) carry code 0 in every lane. Egress words of payload columns carry codes 1 to 3
in every lane while the tracker is in frame, so that each channel has
783 emissions per frame. A channel that is in AIS, LOP, AISC or LOPC, a
slave without a master in NORM, and every channel while CONFIG.force_ais
is set, emits eight ones (code 2) with ``egr_spe`` = 0.

After a moved frame start (ALARM.frame_moved) every channel emits eight
ones from the word accepted with ``ing_frame`` to the X - 1 after its
next take of a result, whatever the result, and that take counts as a
missed result: the offset returns to 8 and the loop plans the next span
from 8, so the read side and the loop start it together. Words already
in the read side's stages keep their emissions. ALARM.loop_overrun is
raised only when the result was really missing. The bytes of the
dropped span that are emitted after the all-ones span carry no
``egr_spe``, and a further moved frame start before the take makes the
channel wait for the next one (specification, section 3.2).

``egr_spe[L]`` is 1 on the emission whose field holds the first bit of a
J1 byte. A flagged 9-bit field that starts on a byte boundary of the
channel's stream holds that bit in its first bit. The
demapper recovers the SPE as the channel's bit stream from the flagged
bit on. The emission rules are in the specification, section 7.

3.3 Demapper smoothing
----------------------

The block's leaks are one-bit phase steps of the SPE stream, each 0.893
DS3 UI. The pointer jitter limits apply at the demapper's DS3 output,
so the demapper must smooth the phase of each recovered channel. The
requirement on the demapper is stated on its measured transfer from the
phase of the SPE stream to the phase of its DS3 output:

* The transfer is a low-pass of the phase without gain above 0 dB.
* A one-bit phase step at its input reads at most 0.25 DS3 UIpp at its
  output in the measuring band of 10 Hz to 400 kHz. A first-order
  low-pass of 6 Hz, the design target, reads 0.249, one of 8 Hz 0.2925
  and one of 8.39 Hz the limit of 0.3.
* Every test sequence of the specification (noia-PPD STS-192 Pointer
  Processor and Desynchronizer, Table 8), run through the block's model
  and then through the measured transfer, meets its limit with a margin
  of 10%.

The block's figures are given at its output and through a first-order
8 Hz low-pass, the widest smoothing that they assume (specification,
sections 7.5 and 7.6). The model takes a first-order transfer of any
corner (``model/jitter.py sweep --smoothing``). A measured transfer of
another form is not yet supported, so the third test is open until it
is. The requirement belongs to the chip, and its owner and the
demapper's owner accept it there. The leak cap plan of ``ppd`` misses
the limits with or without the smoothing. ``ppd_lane`` carries the
spread leak plan, whose figures rest on this requirement (section 6.2).

4. Register port
================

4.1 Protocol
------------

The register port is a four-phase handshake on ``reg_clk``. The requester
sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``,
and holds all four steady until it sees ``reg_ack`` = 1. ``reg_rdata``
is valid while ``reg_ack`` is 1. The requester then lowers ``reg_req``,
and the port lowers ``reg_ack``. A new request may start once
``reg_ack`` is 0. A request that starts while ``reg_ack`` is still 1
waits until ``reg_ack`` has fallen.

The register access itself is made in the ``clk`` domain, which takes
address and data only on the rising edge of its synchronized request.
An access takes about 2 ``reg_clk`` cycles plus 4 ``clk`` cycles, and up
to about 450 ``clk`` cycles more when it must wait for the context loop
or for initialization (4.4).

4.2 Registers
-------------

Addresses count 32-bit registers. Table 3 gives the register map. Other
addresses read 0 and ignore writes, and are acknowledged. All registers
are reset by ``rst_n``.

.. table:: Table 3. Register map

   ==============  ===========  ======  ==========================================
   Address         Name         Access  Reset
   ==============  ===========  ======  ==========================================
   0x0000          ID           RO      0x0050_5044
   0x0001          CONFIG       RW      0x0000_0002
   0x0002          STATUS       RO      0x0000_0000
   0x0003          ALARM        RW1C    0x0000_0000
   0x0004          FRAME_COUNT  RO      0x0000_0000
   0x0100-0x01BF   CHAN_STATUS  RO, W   state LOP, all else 0
   ==============  ===========  ======  ==========================================

Bits that Tables 4 to 7 do not list read 0 and ignore writes.

.. table:: Table 4. CONFIG

   =====  ==========  ======================================================
   Bits   Field       Function
   =====  ==========  ======================================================
   1:0    leak_cap    Leak slots per span at most: 2 for the values 0, 1
                      and 2, and 3 for the value 3. Reads back as written.
                      Reserved in ppd_lane (section 6.3)
   4      force_ais   Every channel emits all ones from its next X
   5      slot_order  Time-slot numbering of the loop: 0 single-stage order
                      of STS-3s (SONET OC-192 line), 1 multi-stage
                      interleave (STM-64 line); reset 0
   =====  ==========  ======================================================

.. table:: Table 5. STATUS

   =====  ==========  ======================================================
   Bits   Field       Function
   =====  ==========  ======================================================
   0      in_frame    The ingress tracker is in frame
   1      init_done   Context initialization has ended
   2      loop_busy   The context loop owns the context macro
   =====  ==========  ======================================================

.. table:: Table 6. ALARM (sticky, write 1 to clear)

   =====  =============  ===================================================
   Bits   Field          Set when
   =====  =============  ===================================================
   0      frame_moved    ing_frame arrives away from row 0, word 0
   1      frame_missing  row 0, word 0 passes without ing_frame
   2      contract       ing_valid is 1 in four consecutive cycles
   3      loop_overrun   a channel reaches X before its loop result
   4      slip           a justification is refused (a slip)
   5      lop            a channel enters LOP or LOPC
   6      ais            a channel enters AIS or AISC
   =====  =============  ===================================================

A bit that is set in the same cycle as a write clears it stays set.
FRAME_COUNT counts the accepted words that the tracker places at row 0,
word 0, with or without ``ing_frame``, the first and every moved frame
start included, modulo 2^16.

CHAN_STATUS at ``0x0100 + t`` is the status of time slot ``t`` (lane ``t
mod 12``, local channel ``t div 12``) in either slot order, read from its
context (Table 7).
A write of any data clears its burst and slip counts.

.. table:: Table 7. CHAN_STATUS

   =======  ==========  ======================================================
   Bits     Field       Function
   =======  ==========  ======================================================
   9:0      pointer     Active pointer A
   12:10    state       0 LOP, 1 NORM, 2 AIS, 3 CONC, 4 LOPC, 5 AISC
   16:13    burst       Burst count, saturating at 15
   24:17    frequency   Offset-frequency estimate F, two's complement
   28:25    slips       Slip count, saturating at 15
   31:29    (zero)
   =======  ==========  ======================================================

4.3 Requests that meet
----------------------

Table 8 gives the outcome wherever a register access and other activity
meet on one register or resource.

.. table:: Table 8. Outcomes

   ====================================================  ======================================================
   Case                                                  Outcome
   ====================================================  ======================================================
   CHAN_STATUS access while the loop runs                Waits until the loop has written its last context, then
                                                         returns or clears the status after this frame's update
   CHAN_STATUS access when the loop start arrives        An access already granted the port completes first
                                                         (at most 2 cycles); the loop start waits for it
   Any access during initialization                      Waits until initialization has ended
   Other register access during the loop                 Completes at once
   Read data of a write                                  The register's content before the write
   ALARM write and alarm set in the same cycle           The set wins
   CONFIG write during the loop                          Steps after the write use the new leak_cap and
                                                         force_ais; the order against the loop is free
   CONFIG.slot_order write                               Takes effect at the next loop start; a running loop
                                                         ends in the order it started with. For a write that
                                                         meets the start, which loop takes it first is free
   A reset during a register transfer                    By the phase of the transfer (Table 9)
   ====================================================  ======================================================

4.4 Resets
----------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Each is asserted asynchronously and released through a two-flop
synchronizer of its own clock. Each must be held low for at least 2
cycles of its own clock (14.5 ns for ``rst_n``, 40 ns for
``reg_rst_n``), which covers the synchronizers and lets the ``clk`` half
see a withdrawn request. After ``rst_n`` is released the loop
initializes the contexts, which takes 194 cycles after the synchronized
release. No port accepts a transfer
while the logic behind it is in reset. Table 9 gives the outcome of a
reset in each phase of a transfer.

.. table:: Table 9. Reset during a register transfer

   ================================  ==========================================  ================================================  ==========================================
   Phase                             reg_rst_n alone                             rst_n alone                                       Both together
   ================================  ==========================================  ================================================  ==========================================
   Idle                              reg_ack stays 0                             Registers return to reset values                  Registers return to reset values
   Request raised during the reset   Taken as a new request after release        Access made after release and initialization;     Access made after both releases and
   and held                                                                      reg_ack follows                                   initialization; reg_ack follows
   Request raised, access not made   Request withdrawn, no access made           Access made after release and initialization;     Request withdrawn, no access made
                                                                                 reg_ack follows
   Access made, ack not yet seen     Write stays made; no acknowledge            reg_ack may rise with the access's read data, or  No acknowledge; registers return to
                                                                                 the access is made again after initialization     reset values
   reg_ack = 1                       reg_ack falls at once                       reg_ack stays 1 with its read data                reg_ack falls at once
   Request lowered, ack not yet low  reg_ack falls at once                       reg_ack falls                                     reg_ack falls at once
   ================================  ==========================================  ================================================  ==========================================

A CHAN_STATUS read is made in the ``clk`` cycle in which the loop reads
the context, and a write in the cycle in which it writes the context
back, three cycles later. An access that waits for the loop or for
initialization is therefore still in the phase "Request raised, access
not made", and a write withdrawn there leaves the context unchanged.

While ``reg_rst_n`` is 0, ``reg_ack`` is 0 and requests are ignored.
After ``reg_rst_n`` is released the port starts a new request once the
``clk`` half has lowered its acknowledge, so an old acknowledge is never
taken as that of a new access. A request raised in the first cycle after
either reset ends waits and completes normally. ``reg_rdata`` is not
reset.

5. Scan
=======

Full scan in 8 chains is inserted by the flow. In the RTL, ``scan_out``
is tied to 0 and ``scan_in`` is unused. ``scan_en`` enables the clock
gates' test input, and ``scan_mode`` bypasses the reset synchronizers.
Both are 0 in function.

6. Level ppd_lane
=================

``ppd_lane`` is the second memory configuration of the block, with the
payload window cut by lane and the spread leak plan (noia-PPD ppd_lane:
Lane-Cut Window Derivative, sections 1 and 5). It has the ports, clocks,
resets, modes and register map of ``ppd`` given in sections 1 to 5.
Table 10 lists what is seen differently at its ports and registers.
Everything that the table does not name is the same at both levels.

.. table:: Table 10. Differences between the levels

   ==========================  =============================  ===================================
   Item                        ppd                            ppd_lane
   ==========================  =============================  ===================================
   Latency (3.1)               373 words                      374 words
   Leak plan                   leak cap (CONFIG.leak_cap)     spread leak plan
   Leak fields (3.2)           7 bits above offset 8, 9       7 bits lower the backlog, 9 bits
                               bits below                     raise it, at any backlog
   Leaks in a span             up to 2, or 3 at leak_cap 3    0 to 8, all of one length
   Move of a channel's data    up to 1 byte either way        up to 4 bytes either way
   CONFIG bits 1:0             leak_cap, read and write       reserved, read 0
   CONFIG reset                0x0000_0002                    0x0000_0000
   CHAN_STATUS bits 24:17      estimate F                     estimate of the spread plan
   CHAN_STATUS burst count     any justification event        timed by the spread plan (6.3)
   ==========================  =============================  ===================================

6.1 Word timing
---------------

Egress word ``k`` is presented two cycles after the cycle in which
ingress word ``k + 374`` is accepted, one word later than in ``ppd``,
because the per-lane read address adds one stage. The latency is
constant and ``egr_valid`` is ``ing_valid`` delayed by two cycles, as in
section 3.1. The six egress words that leave the pipeline after the
first frame start is accepted carry eight ones in every lane. The
low-order demapper's frame timing must take the level's own latency.

6.2 Lane field
--------------

The field coding of Table 2 holds, but the leaks follow the spread leak
plan (noia-PPD STS-192 Pointer Processor and Desynchronizer, section
7.6). Each channel keeps a backlog of -32 to +32 bits, the bits that its
read side owes the line: a justification adds 8 bits in its direction,
and each leak moves the backlog by one bit. A 7-bit field lowers the
backlog and a 9-bit field raises it, whatever the backlog. Centring and
range leaks move it toward 0, but the rate leaks of an estimate go on
in the estimate's direction through a gap in the justifications, so
they may cross 0 and move the backlog away from it. A span carries 0 to 8 leaks, all of one
length, at the span offsets ``783 (2 i + 1) / (2 k)`` (integer division,
``i = 0`` to ``k - 1`` for ``k`` leaks). No slot lies before offset 48
or after 734, and a leak deferred from a J1 byte falls at 735 at the
latest, so every emission from X - 3 to S + 3 keeps 8 bits.

An isolated justification leaks at one bit every 2,048 frames. Once two
intervals between justifications agree, the channel leaks at the rate of
their running mean, so a periodic pattern leaks evenly through its gaps.
The data of a channel therefore moves within the egress stream by up to
four bytes (64 words) either way, where ``ppd`` moves it by up to one
byte. The backlog at X stays within 24 bits either way. A justification
that would take the backlog past 32 bits would be refused as a slip,
which adds or drops exactly one byte and raises ALARM.slip. Since the
backlog at X is never beyond 24 bits, no sequence at the ports reaches
a slip, and the slip counts and ALARM.slip stay 0 unless the state is
forced.

The members of a concatenated group that follow their master take its
action and plan state, hold the same backlog and leak in the same slots,
so ``egr_count`` is equal across them in every word. A member that joins
in mid-leak, and one in AISC or LOPC, emits all ones while its master
leaks.

A result of action AIS, a missing result (ALARM.loop_overrun) and a
join of a group in mid-leak make every emission of the channel
from X - 2 to the next frame's X - 3 eight ones (code 2, no
``egr_spe``), where ``ppd`` starts such a span at X. After an AIS or a
missing result the backlog returns to 0 and the estimate restarts. A
joining channel then holds its master's backlog. The noia-PPD ppd_lane
specification gives the emission rules (sections 3 and 4).

A moved frame start resynchronizes every channel as in section 3.2,
with the all-ones span up to the X - 3 after the take, the backlog
returned to 0 and the plan restarted (section 4.4 of that
specification).

The block's pointer jitter figures hold only through the demapper
smoothing of section 3.3, which applies to ``ppd_lane`` unchanged. At
the block's output alone the periodic sequences with a change and the
87-3 pattern exceed their limits.

6.3 Registers
-------------

The register map of Table 3 holds, and so do the reset values of every
register except CONFIG. Table 11 gives the fields of ``ppd_lane`` that
differ from Tables 4 and 7.

.. table:: Table 11. Register fields of ppd_lane

   ===========  =======  ==========  =====================================================
   Register     Bits     Field       Function in ppd_lane
   ===========  =======  ==========  =====================================================
   CONFIG       1:0      (reserved)  Read 0, writes ignored. The spread leak plan has no
                                     leak cap
   CONFIG       31:0     (reset)     0x0000_0000 (force_ais 0, slot_order 0)
   CHAN_STATUS  23:17    frequency   Estimate ``P`` of frames per justification in steps
                                     of 128 frames (``P`` div 128)
   CHAN_STATUS  24       frequency   Direction ``s`` of the last accepted justification:
                                     0 increment, 1 decrement
   ===========  =======  ==========  =====================================================

An AIS result is the result of a channel in state AIS, LOP, AISC or
LOPC, of a slave whose master is not in NORM, and of every channel
while CONFIG.force_ais is set. Bits 23:17 read 0 while the channel has
no estimate (``P`` = 0): after a reset, an AIS result, a new pointer or
a missing result, and until two intervals between justifications agree.
An estimate below 128 frames also reads 0 there. Bit 24 keeps its value
when the estimate times out or a new pointer restarts it, and is
cleared by a reset, an AIS result (a loss of pointer included) and a
missing result.

The burst count of bits 16:13 counts a justification that comes 1 to 3
frames after the last accepted one, timed by the plan's count of frames
since the last justification. An AIS result, a missing result and a new
pointer restart that count, so the first justification in a later frame
is not counted. CONFIG.force_ais gives every channel an AIS result in
every frame, so while it is set only a justification in its first frame
can be counted, where ``ppd`` counts them all. A write to CHAN_STATUS
clears the burst and slip counts and leaves the backlog and the estimate
as they are. A CONFIG write that meets the loop changes only
``force_ais`` in the steps after it (Table 8), and the order against
the loop remains free.

``rst_n`` writes every channel's plan state with its context during
initialization, backlog 0 and no estimate, and the outcomes of Tables 8
and 9 hold unchanged.
