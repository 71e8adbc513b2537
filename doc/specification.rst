==========================================================
noia-PPD STS-192 Pointer Processor and Desynchronizer
==========================================================

1. Design
=========

noia-PPD receives the byte-interleaved STS-192 signal from the line
framer as 12-byte bus words, stores the last 48 payload bytes of every
STS-1 in a payload window, interprets each STS-1 pointer once per frame
and hands each STS-1 payload to the low-order demapper as a bit stream.
Pointer justifications are spread over later frames as one-bit leaks.
The egress frame follows the ingress frame by a constant number of words.

The block is one flat level, ``ppd``, on IHP SG13G2 at 138.24 MHz with
ten SRAM macros. Ports and registers are specified in the interface
document (noia-PPD Interface). Sections 2 to 9 define the function,
sections 10 to 14 the implementation.

The standards cited are Telcordia GR-253-CORE (SONET Transport Systems:
Common Generic Criteria), section 3 (SONET frame and pointer formats) and
section 5 (jitter), ITU-T G.707/Y.1322 (Network node interface for the
synchronous digital hierarchy), clause 7 (multiplexing method) and clause
8 (pointers), ITU-T G.783 (Characteristics of SDH equipment functional
blocks), Annex C (pointer interpretation algorithm) and clause 10 (jitter
and wander), and ITU-T O.171 (Timing jitter and wander measuring
equipment for digital systems which are based on the plesiochronous
digital hierarchy (PDH)).

2. Frame arithmetic
===================

Rows are numbered 0 to 8 and columns 0 to 89 within each STS-1. Table 1
gives the figures that every unit uses.

.. table:: Table 1. Frame arithmetic

   ==============================  ==========  =======================================
   Quantity                        Value       Derivation
   ==============================  ==========  =======================================
   Bytes per frame                 155,520     9 rows x 17,280 bytes
   Words per row                   1,440       12 bytes per word
   Words per frame                 12,960      9 x 1,440
   Core cycles per frame           17,280      138.24 MHz x 125 us
   Line fill                       3 in 4      12,960 / 17,280
   Column of word w                w div 16    16 words per column
   Local channel of word w         w mod 16    lane L carries slot t = 12c + L
   Transport overhead              words 0-47  columns 0 to 2
   H1, H2, H3                      row 3       words 0-15, 16-31, 32-47
   Payload positions per frame     783         9 rows x 87 columns
   ==============================  ==========  =======================================

Byte ``L`` of word ``w`` (lane ``L``) carries time slot ``t = 12c + L``
with ``c = w mod 16``. A lane therefore always carries the same 16
STS-1s.

Time slot ``t`` is written ``t = 64 s + 16 a + 4 b + c``, with ``s``
from 0 to 2 and ``a``, ``b`` and ``c`` from 0 to 3. Which STS-1 a slot
holds depends on how the line's STS-192 was interleaved, and two orders
are in use:

* Single-stage order of STS-3s (Telcordia GR-253-CORE, SONET Transport
  Systems: Common Generic Criteria, section 3, the STS-N frame and its
  byte interleave). Each STS-3 is three byte-interleaved STS-1s, and the
  64 STS-3s are byte interleaved in one stage. Slot ``t`` carries STS-3
  number ``(t mod 64) + 1`` and STS-1 number
  ``n = 48 a + 12 b + 3 c + s + 1``. STS-1s 1 to 12 are in slots 0 to 3,
  64 to 67 and 128 to 131.
* Multi-stage interleave (ITU-T G.707/Y.1322, Network node interface
  for the synchronous digital hierarchy, clause 7.1, multiplexing of
  administrative units into STM-N). Four STS-48s are interleaved byte
  by byte, each of four STS-12s, each of four STS-3s and each of three
  STS-1s, and the outermost group changes fastest in time. Slot ``t``
  holds STS-1 number ``n = 48 c + 12 b + 3 a + s + 1``. STS-1s 1 to 12
  are in slots 0, 16, 32, 48, 64 and so on up to 176.

Both orders give an STS-12 line the order 1, 4, 7, 10, 2, 5, 8, 11, 3,
6, 9, 12, so they agree for an STS-12 and differ for STS-48 and STS-192.
In either order every STS-3c, STS-12c, STS-48c or STS-192c occupies
consecutive STS-1 numbers with its master first, but an STS-12c or
STS-48c occupies different time slots in the two orders.
CONFIG.slot_order selects the order (noia-PPD Interface, Table 4): 0 for
the single-stage order, 1 for the multi-stage interleave. It resets to 0
because the block terminates an OC-192 SONET line, whose STS-N is built
by single-stage interleave of STS-3s. The multi-stage order serves
STM-64 lines. The loop order (section 8.1) is the only function that
depends on the numbering. Contexts, results and CHAN_STATUS are kept by
time slot.

3. Ingress
==========

3.1 Contract
------------

A word is accepted in every cycle in which ``ing_valid`` is high. The
line contract is that ``ing_valid`` is high in at most 3 of any 4
consecutive cycles and that exactly 12,960 words lie between two frame
starts. ``ing_frame`` marks the first word of a frame (row 0, word 0) and
is read only with ``ing_valid``. The block never stalls.

3.2 Frame tracking
------------------

After reset the tracker is out of frame. The first accepted word with
``ing_frame`` sets the position to row 0, word 0 and puts the tracker in
frame. Each further accepted word advances the position (word 0 to
1,439, then the next row, row 8 wrapping to row 0). When ``ing_frame``
arrives at any other position, the position is set to row 0, word 0 and
the alarm FRAME_MOVED is raised. When the position reaches row 0, word 0
without ``ing_frame``, the tracker continues and raises FRAME_MISSING. A
frame start that is one word late therefore raises both alarms. The
tracker leaves the in-frame state only through reset.

A moved frame start changes every channel's read position by a jump. The
jump can drop or repeat a channel's take, leak slots and offset step at
S, shift the capture of H1, H2 and H3 against the spans, and read a
channel again before its state is written back. The read side therefore
resynchronizes every channel with the loop. From the word that carries
the moved frame start on, every channel emits all ones, and its next
take at X (section 5) counts as missed whatever the result flag: the
capture sets the channel's missed flag, the offset is set to 8, and the
channel emits all ones to the next frame's X - 1. The loop plans the
next span from ``o_x = 8``, as for any missed result (section 7.4,
step 1), so the read side and the plan both start it centred, and the
channel's fields are fixed again from that take on. LOOP_OVERRUN is
raised only when the result flag was clear. The J1 of the span whose
result was dropped is not known to the read side, so the bytes of that
span that are emitted from the next take on carry no SPE-start flag.
Words already in the read side's stages when the moved frame start
arrives keep their emissions. A further moved frame start before the
take sets the channel to wait again, so each channel resynchronizes at
its first take after the last move.

A fourth consecutive cycle with ``ing_valid`` high raises CONTRACT. Such
words are still accepted and processed, but the context loop can then
miss its deadline (section 8.4).

3.3 Stored positions
--------------------

Columns 3 to 89 of every row are payload columns. Their words are
stored. H3 is a transport overhead byte and is not stored in the
window. Its byte is kept in the pointer capture register (section 5).

The stored-position counter ``p`` counts modulo 48. All 16 words of one
payload column share the value of ``p``, and ``p`` advances by one after
the word with ``c = 15`` of every payload column. Frame starts never
clear it, since 783 is not a multiple of 48. During a transport overhead
column ``p`` therefore holds the position of the next payload column.

The per-frame position of a payload byte is ``q = 87 r + (col - 3)``,
0 to 782. It is used only to locate J1, X and S. Position X (row 2,
column 89, ``q = 260``) is the last payload position before H3, and
position S (row 3, column 3, ``q = 261``) is the positive stuff
opportunity. The span of a frame is the 783 positions from its S to the
next frame's X. The span offset of a position is ``e = (q - 261) mod
783``, so S has offset 0 and X offset 782.

4. Payload window
=================

4.1 Mapping
-----------

The window holds 48 stored positions of each of the 192 channels in nine
two-port macros of 256 x 32 bits. Position ``p`` of local channel ``c``
is held in slot ``p mod 3`` at row address ``{c[3:0], (p mod 48) div
3}``. Macro ``(g, s)`` holds slot ``s`` of lanes ``4g`` to ``4g+3``, with
lane ``4g+j`` in bits ``8j+7:8j``. Table 2 lists the instances.

.. table:: Table 2. Window macros

   ========  ==========  ============  =========================
   Macro     Lane group  Slot          Lanes
   ========  ==========  ============  =========================
   (0, s)    0           s = 0, 1, 2   0 to 3
   (1, s)    1           s = 0, 1, 2   4 to 7
   (2, s)    2           s = 0, 1, 2   8 to 11
   ========  ==========  ============  =========================

Port A writes. On every accepted payload word the three macros of slot
``p mod 3`` take the word's 12 bytes at the address of ``p`` and ``c``.
Port B reads. For every egress payload word all nine macros are read at
the addresses of positions ``P - 1``, ``P`` and ``P + 1`` (one position
per slot), which gives three consecutive stored positions of every lane.

4.2 Read position
-----------------

The read side follows the ingress at a distance of ``W = 368`` words
(23 columns), so its word serves the same local channel. If the ingress
word is at row ``r``, column ``col``, the read word is at column ``col -
23`` of row ``r``, or at column ``col + 67`` of row ``r - 1`` (modulo 9)
when ``col < 23``. The read position is

``P = (p - N) mod 48``, with ``N = 23 - min(col, 3)`` for ``col <= 22``
and ``N = 23`` for ``col >= 26``.

Ingress columns 23 to 25 read transport overhead columns 0 to 2 and have
no read position. ``N`` is the number of payload columns from the read
column up to the ingress column, 20 to 23, so ports A and B never
address the same row (the macros have no conflict handling), and a
stored position is overwritten 47 positions after it was written, long
after its last read at ``P + 1``.

5. Pointer capture
==================

Each channel has a 24-bit capture register holding the H1, H2 and H3
bytes of the current frame, a result flag and a missed flag. H1, H2 and
H3 are written as they arrive (row 3, words ``c``, ``16 + c`` and ``32 +
c``), and the capture of H1 clears the result flag, so that a result
written too late for its X is never taken as the next frame's. After the
context loop has read a channel's H1 and H2, it overwrites those 16 bits
with its result for the frame (Table 3) and sets the result flag. The
read side takes the result at the channel's position X and clears the
result flag. At every X it also sets the missed flag when the result
flag was clear, or when the take is the first after a moved frame start
(section 3.2), and clears it otherwise, so the missed flag tells the
loop's next visit whether the last X took a result (section 8.4). H3
stays until the next frame's H3.

.. table:: Table 3. Loop result (H1 and H2 bits of the capture register)

   =======  ===========  ===========================================================
   Bits     Field        Meaning
   =======  ===========  ===========================================================
   9:0      j1           J1 span offset 0 to 782; 783: J1 on H3 and at offset 782;
                         1023: no J1 in the span
   11:10    action       0 none, 1 increment (S is stuff), 2 decrement (H3 is data),
                         3 AIS (all-ones emission)
   13:12    leaks        Number of leak slots used in the span, 0 to 3
   15:14    (zero)
   =======  ===========  ===========================================================

6. Pointer interpretation
=========================

6.1 Pointer word
----------------

The context loop reads H1 and H2 of each channel once per frame. The
pointer word is ``NNNN SS IDIDIDIDID``: the new data flag ``N =
H1[7:4]``, the size bits ``S = H1[3:2]`` (ignored), and the 10-bit value
``v = {H1[1:0], H2}`` whose I bits are ``v[9], v[7], v[5], v[3], v[1]``
and D bits ``v[8], v[6], v[4], v[2], v[0]`` (G.707 clause 8.1).
Table 4 defines the indications. Majorities are 3 of 5 bits for I and D
and 3 of 4 bits for the new data flag.

.. table:: Table 4. Pointer indications, in order of priority

   ===============  ====================================================================
   Indication       Condition
   ===============  ====================================================================
   ais_ind          H1 = H2 = 0xFF
   conc_ind         N matches 1001 in 3 of 4 bits, and v = 0x3FF
   ndf_enable       N matches 1001 in 3 of 4 bits, and v <= 782
   norm_point       state NORM, N matches 0110 in 3 of 4 bits, and v = A
   inc_ind          state NORM, N matches 0110, 3 or more I bits differ from A and
                    fewer than 3 D bits differ
   dec_ind          state NORM, N matches 0110, 3 or more D bits differ from A and
                    fewer than 3 I bits differ
   new_point        N matches 0110, v <= 782, and none of the above
   inv_point        none of the above
   ===============  ====================================================================

``A`` is the active pointer of a channel in NORM. A ``new_point`` also
counts as an invalid pointer toward loss of pointer, as in the G.783
Annex C algorithm.

6.2 States
----------

Each channel is in one of six states. Masters use NORM, AIS and LOP.
Slaves of a concatenated group use CONC, AISC and LOPC. Table 5 gives
the transitions, within each state in order of priority. "3 x new" means the same ``v`` as ``new_point`` in 3
consecutive frames; "3 x conc" means ``conc_ind`` in 3 consecutive
frames; "3 x AIS" and "8 x inv" likewise count consecutive frames.
Every indication not listed for a state leaves the state unchanged.

.. table:: Table 5. Pointer interpreter transitions

   =======  =========================  ========  ====================================
   State    Indication                 Next      Action
   =======  =========================  ========  ====================================
   NORM     inc_ind                    NORM      A = A + 1 mod 783, event increment
   NORM     dec_ind                    NORM      A = A - 1 mod 783, event decrement
   NORM     8 x ndf_enable             LOP
   NORM     ndf_enable                 NORM      A = v, event new pointer
   NORM     3 x new                    NORM      A = v, event new pointer
   NORM     8 x inv                    LOP
   NORM     3 x AIS                    AIS
   NORM     3 x conc                   CONC
   AIS      ndf_enable                 NORM      A = v, event new pointer
   AIS      3 x new                    NORM      A = v, event new pointer
   AIS      8 x inv                    LOP
   AIS      3 x conc                   CONC
   LOP      3 x new                    NORM      A = v, event new pointer
   LOP      3 x AIS                    AIS
   LOP      3 x conc                   CONC
   CONC     ndf_enable                 NORM      A = v, event new pointer
   CONC     3 x new                    NORM      A = v, event new pointer
   CONC     3 x AIS                    AISC
   CONC     8 x inv                    LOPC
   AISC     conc_ind                   CONC
   AISC     3 x new                    NORM      A = v, event new pointer
   AISC     8 x inv                    LOPC
   LOPC     3 x new                    NORM      A = v, event new pointer
   LOPC     3 x conc                   CONC
   LOPC     3 x AIS                    AISC
   =======  =========================  ========  ====================================

In LOP and LOPC a ``ndf_enable`` counts as a ``new_point`` of its value.
In the slave states, ``inv`` is every indication other than ``conc_ind``
and ``ais_ind``, valid pointers included. After reset every channel is
in LOP.

Counters, each kept in the context:

* The candidate pointer and its count (0 to 3). A ``new_point`` (or
  ``conc_ind``, with candidate 0x3FF) equal to the candidate increments
  the count, otherwise it loads the candidate with count 1. Any other
  indication clears the count. Reaching 3 acts and clears the count.
* The invalid count (0 to 7). An ``inv_point`` or ``new_point``
  increments it, any other indication clears it, and the eighth acts.
* The NDF count (0 to 7), for ``ndf_enable`` in NORM, and the AIS count
  (0 to 2), for ``ais_ind``, work alike.

Every count restarts at 0 when the state changes, and the candidate and
invalid counts also restart when a pointer is accepted, so that loss of
pointer follows eight invalid frames after acquisition. The NDF count is
kept across accepted pointers, since every ``ndf_enable`` in NORM
accepts one.

6.3 Concatenation
-----------------

A slave takes the result of its master: the most recent channel in NORM,
AIS or LOP that the loop visited before it in loop order (section 8.1).
A slave copies its master's J1 offset and action, taken before the
master's own slip decision, so its SPE-start flag marks the byte at the
same offset. A slave whose master is in AIS or
LOP, a slave in AISC or LOPC, and a slave with no master emits all ones.
Its offset, leaks and slips are its own (section 7.4), so a channel that
joins a group while it still has leaks pending returns to the centre on
its own.

6.4 Result of a frame
---------------------

The result uses the state after the frame's transition, so the third
all-ones frame already gives an AIS result. For a master in NORM the result follows from the frame's event and the
active pointer ``A`` before it:

* No event: ``j1 = A``, action none.
* New pointer: ``j1 = v``, action none. The offset is kept, so the
  payload continues without a change of byte alignment.
* Increment: ``j1 = A + 1``, or 1023 when ``A = 782``, action increment.
* Decrement: ``j1 = A - 1``, or 783 when ``A = 0``, action decrement.

A channel in AIS or LOP, any channel while CONFIG.force_ais is set, and
a slave as stated in 6.3 gets action AIS, ``j1 = 1023`` and offset 8.

6.5 Burst count and offset-frequency estimate
---------------------------------------------

Each context keeps the frames since the last justification (0 to 3,
saturating), a burst count (0 to 15, saturating) and an offset-frequency
estimate ``F`` (8-bit two's complement, saturating). A justification
event (an increment or decrement received, a slave taking its master's,
counted even when it slips or CONFIG.force_ais is set) with fewer
than 3 frames since the last one increments the burst count, since the
standard allows a pointer adjustment only every fourth frame. Every frame

``F = F - (F >>> 4) + 16 j``,

with ``j = +1`` for an increment, -1 for a decrement and 0 otherwise, and
``>>>`` the arithmetic shift. ``F`` tends to 256 times the justification
rate in events per frame. A register write to the channel clears the
burst and slip counts.

7. Desynchronizer
=================

7.1 Emission
------------

Every egress payload word carries one emission per lane for that lane's
channel: a field of 7, 8 or 9 bits taken from the channel's data stream.
The data stream is the channel's SPE bytes in order: every payload
position, except S in an increment frame, plus H3 between X and S in a
decrement frame. Transport overhead words carry no emission. Each channel
therefore has exactly 783 emissions a frame.

The read side holds for each channel a bit offset ``o`` (0 to 16) into a
24-bit window, 8 when the channel is centred. Window bit 0 is the first
bit (the most significant bit) of the window's first byte. An emission of
``k`` bits takes window bits ``o`` to ``o + k - 1``. Table 6 gives the
window and the next offset. ``B[P]`` is the byte at stored position P.

.. table:: Table 6. Emission window

   =====================  =====================  =================  ===================
   Emission               Window bytes           Next offset        Condition
   =====================  =====================  =================  ===================
   any other position P   B[P-1] B[P] B[P+1]     o + k - 8
   X, decrement frame     B[X-1] B[X] H3         o + k - 8          action decrement
   S, decrement frame     B[X] H3 B[S]           o + k - 16         action decrement
   S, increment frame     B[X] B[S+1] (16 bits)  o + k              action increment
   =====================  =====================  =================  ===================

An increment therefore moves the offset by +8 and a decrement by -8, and
the window absorbs one justification that has not yet leaked in each
direction.

7.2 Leaks
---------

A leak is an emission of 7 bits (when ``o > 8``) or 9 bits (when ``o <
8``), which moves the offset one bit toward 8. Leaks are taken only at
the span offsets of the leak slots that the loop assigns for the span
(Table 7), and never when ``o = 8``. The slots lie far from X and S, so
every emission at X and S has 8 bits. Section 7.6.4 gives the rule of
the spread plan.

.. table:: Table 7. Leak slots

   =====  ============================
   Leaks  Span offsets of the slots
   =====  ============================
   0      none
   1      391
   2      130, 652
   3      130, 391, 652
   =====  ============================

A 9-bit leak whose ninth bit would be the first bit of J1 is emitted as
8 bits, and the leak is taken at the channel's next emission. A flagged
9-bit field that starts on a byte boundary of the data stream therefore
holds the first bit of J1 in its first bit. In any other flagged field
the position of J1 follows from the running bit count.

7.3 SPE-start flag
------------------

``egr_spe`` of a lane is set on the emission whose field holds the first
bit of a J1 byte. A window byte is J1 when its span offset equals the
span's ``j1``, or when ``j1 = 783`` and the byte is H3 or has offset 782.
At X and S the bytes X - 1 and X belong to the previous span and are
judged by the previous span's ``j1``. An SPE therefore starts every 783
data bytes, a span with an increment at ``A = 782`` has no J1 and a span
with a decrement at ``A = 0`` has two.

7.4 Offset, leak planning and slips
-----------------------------------

The RTL plans leaks by the leak cap as below. Section 7.6 gives a plan
that would replace it. The standard permits a pointer adjustment at
most every fourth frame (G.707 clause 8.1), so under the leak cap plan the
read side must be centred again within four spans of a justification,
and eight bits in four spans need two leaks a span. No value of the leak
cap allows fewer.

The loop keeps a copy of each channel's offset at X (``o_x``) and plans
the span:

1. If the read side took no result at the channel's previous X (its
   missed flag is set), it emitted all ones in that span and centred the
   channel, so ``o_x = 8``.
2. If the action is increment and ``o_x > 8``, or decrement and ``o_x <
   8``, the offset would leave its range. The action becomes none (the
   stuff byte S is then passed as data, or the H3 byte is dropped), the
   slip count increments and SLIP is raised. A slip therefore adds or
   drops exactly one byte and keeps the byte alignment.
3. ``o_s = o_x + 8`` after an increment, ``o_x - 8`` after a decrement,
   else ``o_x``.
4. ``leaks = min(|o_s - 8|, cap)``, where ``cap`` is 3 when
   CONFIG.leak_cap is 3 and 2 otherwise (2 after reset).
5. The next ``o_x`` is ``o_s`` moved ``leaks`` bits toward 8.

An AIS result sets ``o_x`` to 8 and uses no leak slots.

7.5 Leak rate and pointer jitter
--------------------------------

The payload leaves the block as an STS-1 SPE bit stream of 50.112 Mbit/s,
from which the demapper takes a DS3 in the usual mapping. GR-253-CORE
section 5 limits the jitter of that DS3 output (Category I) under a set
of pointer adjustment test sequences, measured in a band of 10 Hz
(high-pass corner) to 400 kHz (low-pass corner). The limits of Table 8
were taken from published summaries of the standard, not from its text,
and are assumed until checked against it. The single-adjustment limit
applies on top of the output's mapping jitter, which the measure here
does not contain. The summaries give no limit for a double adjustment,
which is held to the burst limit (assumed). The filter shapes, a
first-order high-pass and a low-pass falling at 60 dB a decade (a
third-order Butterworth here), are those of measuring equipment to O.171
and are also assumed. The SDH counterparts in G.783 clause 10 were not
used.

.. table:: Table 8. Pointer test sequences and DS3 limits

   ==============================  ======  ========================================  ==========  ===========
   Sequence                        Label   Adjustments (frame numbers)               From frame  Limit, UIpp
   ==============================  ======  ========================================  ==========  ===========
   Single                          A1      40                                        16          0.3
   Double                          none    40, 44                                    16          1.3
   Burst                           A2      40, 44, 48                                16          1.3
   Periodic                        A4      40 + 272 k, for 30 s                      10,920      1.0
   Periodic, one added             A5      periodic, plus 12,284                     10,920      1.3
   Periodic, one cancelled         A5      periodic, without 12,280                  10,920      1.3
   87-3 (assumed)                  A4      40 + 272 k for k mod 90 below 87, ten     24,520      1.0
                                           cycles
   87-3, one added (assumed)       A5      87-3, plus 28,060                         24,520      1.3
   87-3, one cancelled (assumed)   A5      87-3, without 28,056                      24,520      1.3
   ==============================  ======  ========================================  ==========  ===========


Four frames (0.5 ms) are the closest spacing that the pointer rules
allow, and 272 frames (34 ms) are the periodic spacing at an offset of
4.6 ppm, the shortest of the periodic patterns. The 87-3 pattern, 87
adjustments at the periodic spacing followed by 3 missing ones, with its
variants of one added and one cancelled adjustment, is the periodic
pattern with gaps of the standard's STS-1 pointer tests as they are
commonly described. It was not checked against the standard's text, so
its parameters and limits are assumed. The
standard's sequences separate isolated adjustments by about 30 s and
repeat an added or cancelled one no more often than every 30 s, so each
run contains one occurrence. A run of isolated adjustments lasts until
its backlog has leaked and 800 frames (100 ms, 6.3 time constants of the
10 Hz high-pass) more, 18,000, 34,500 and 51,000 frames for one, two and
three adjustments. A periodic run lasts 30 s (240,000 frames) and is
read from its 41st adjustment to the end, and its 46th adjustment is the
one added after or cancelled. An 87-3 run lasts ten cycles of 90
periods, is read from its second cycle, and changes its 101st
adjustment. Every sequence is run with increments and with decrements.

The phase of a channel's emitted bits is taken against an ideal clock at
the long-term rate of the sequence: the nominal SPE rate for isolated
adjustments, that rate moved by one byte per period for the periodic
patterns, and by 87/90 of a byte per period for the 87-3 pattern. An
emission of 8 bits keeps the phase and a leak moves it by one SPE bit,
so the phase is the running sum of the leaks. The overhead columns, in
which no channel emits, are left out, because their gap pattern is the
same in every frame, independent of pointer activity, and smoothed by
the demapper. The phase is held at each column time (6.48 MHz samples)
and filtered by bilinear sections prewarped at both corners. One SPE bit
is 0.893 DS3 UI, since the DS3 bits move by the same time.

The block does not drive the DS3. One leak is a phase step of 0.893 DS3
UI, above the single-adjustment limit, so no plan of one-bit leaks meets
that limit unless the demapper smooths the phase. Through a first-order
low-pass of the phase with corner ``f``, followed by the measuring band,
a unit step peaks at ``r^(1/(1-r))`` with ``r = f / 10 Hz``, which reads
0.3 DS3 UIpp (0.336 SPE UI) at 8.39 Hz, 0.2925 at 8 Hz and 0.249 at 6
Hz. The demapper requirement (noia-PPD Interface, section 3.3) is
therefore stated as a filter form and a test on its measured transfer,
not as a comparison with a corner. The design target is a first-order
low-pass of 6 Hz, which leaves 17% of the single-adjustment limit for
the mapping jitter and the demapper's tolerance. Every sequence below is
judged through a first-order 8 Hz low-pass, the widest smoothing that
the block's figures assume, and the block's own output is given beside
it.

``make jitter`` (``model/jitter.py``) at commit 8cc69b1 gave Table 9 for
the spread leak plan of section 7.6. Its table runs every sequence of
Table 8 through the model's interpreter and the plan for one channel and
places each leak at its slot. Its sweep then drives the plan with
justifications alone and judges each family on its worst run: periodic
patterns at T = 33 to 16,384 frames, non-integer spacings (272.25, 272.5
and 300.7) included, the added and the cancelled adjustment at each of
the positions k = 45 to 172, the 87-3 pattern and its variants at T =
272, 544, 1,000, 2,000 and 8,000 frames over at least four cycles, pairs
of adjustments 4 to 16,384 frames apart, and the isolated sequences
started at every 32nd frame of the 2,048-frame drain cycle. The sweep
takes its smoothed figure from the exact response of the smoothing and
the high-pass, sampled once a frame, which agrees with the table's
filter within 0.001 UIpp on every sequence of the table. The filter's
gain read 0.707 at both corners and 1.000 at 1 kHz, and the bisection of
the smoothing corner gave 8.39 Hz.

.. table:: Table 9. Pointer jitter of the spread leak plan

   ==============================  ==============  ==============  =======  ========  ======
   Sequence                        Block, DS3      Smoothed, DS3   Limit,   Backlog,  Result
                                   UIpp, inc /     UIpp, inc /     UIpp     bits
                                   dec             dec
   ==============================  ==============  ==============  =======  ========  ======
   Single                          0.969 / 0.969   0.293 / 0.293   0.3      8         pass
   Double                          0.969 / 0.969   0.293 / 0.293   1.3      16        pass
   Burst                           0.969 / 0.969   0.293 / 0.293   1.3      24        pass
   Periodic                        0.969 / 0.969   0.024 / 0.024   1.0      24        pass
   Periodic, one added             1.816 / 1.816   0.358 / 0.358   1.3      24        pass
   Periodic, one cancelled         1.901 / 1.901   0.364 / 0.364   1.3      24        pass
   87-3                            2.012 / 2.012   0.507 / 0.507   1.0      24        pass
   87-3, one added                 2.640 / 2.640   0.755 / 0.755   1.3      24        pass
   87-3, one cancelled             2.020 / 2.020   0.511 / 0.511   1.3      24        pass
   Sweep: periodic, 30 runs        not run         0.340 (T =      1.0                pass
                                                   100)
   Sweep: cancelled, 256 runs      not run         0.366 (k =      1.3                pass
                                                   119)
   Sweep: added, 256 runs          not run         0.366 (k =      1.3                pass
                                                   139)
   Sweep: 87-3, 10 runs            not run         0.587 (T =      1.0                pass
                                                   8,000)
   Sweep: 87-3 added, 10 runs      not run         0.755 (T =      1.3                pass
                                                   272)
   Sweep: 87-3 cancelled           not run         0.587 (T =      1.3                pass
                                                   8,000)
   Sweep: pairs, 28 runs           not run         0.293 (S = 4)   1.3                pass
   Sweep: single, 128 phases       not run         0.293           0.3                pass
   Sweep: double, burst            not run         0.293           1.3                pass
   ==============================  ==============  ==============  =======  ========  ======


Every sequence and every family of the sweep meets its limit through the
8 Hz smoothing, in both directions, without a slip and without a leak of
the range step. The largest backlog, 24 bits after S, comes from the
three justifications that precede a confirmed estimate. At the block's
output the periodic sequences with a change and the 87-3 pattern exceed
their limits, so the demapper's smoothing is required, not optional.
Through a first-order smoothing of 6 Hz the sweep's worst cases read
0.249 for the single adjustment, 0.331 for one added periodic adjustment
and 0.659 for the 87-3 pattern with one added (``model/jitter.py sweep
--smoothing 6`` at commit 8cc69b1).

The leak cap plan of section 7.4 that the RTL implements was measured
with ``make jitter-current`` at commit f5d3d55 (leak caps 2 and 3). It
leaks a justification within three or four spans and reads 7.1 to 20.6
DS3 UIpp at the block's output, 6 to 24 times the limits (noia-PPD
Design Review, finding J1). Its burst sequence was also run on the RTL
(``make jitter-rtl``, case ``jitter_bursts``, leak cap 2), where all
233,280 egress words equal the model's. The RTL does not implement the
spread plan, so that comparison does not apply to Table 9.

7.6 Spread leak plan (planned)
------------------------------

The plan of this section would replace the leak cap plan of section
7.4. The model implements it beside the leak cap plan (``SpreadPlan`` in
``model/ppd_model.py``), and the block model keeps the leak cap plan of
the RTL. No storage within the ten macros and the frozen outline holds
its backlog (section 7.6.2), so the RTL does not follow it.

7.6.1 Backlog range
~~~~~~~~~~~~~~~~~~~

The backlog ``b`` of a channel is the number of bits that its read side
owes the line: +8 after an increment, -8 after a decrement, and each
leak moves it one bit toward 0. It replaces the offset ``o_x`` (``b =
o_x - 8``). The limits call for the leaks of an isolated adjustment to
be spread over about two seconds, one leak in 256 ms, so nothing leaks
during a burst, and a legal adjustment can follow four frames after the
last. A periodic pattern holds three justifications before its estimate
is confirmed. Table 10 gives the backlog that each case holds and what
the next legal adjustment adds.

.. table:: Table 10. Backlog to hold

   =========================  ===========  ===================  ==================
   Case                       Held, bits   Next adjustment,     Source
                                           bits
   =========================  ===========  ===================  ==================
   Single                     8            16                   arithmetic
   Double                     16           24                   arithmetic
   Burst                      24           32                   arithmetic
   Periodic, estimate start   24           32                   Table 9
   Periodic changed, 87-3     24           32                   Table 9
   =========================  ===========  ===================  ==================

The burst decides the range: a backlog of -32 to +32 bits, four bytes in
each direction, taken after the emission at S. The read side must know
the frame's action before its field reaches the byte after X, which
happens one column earlier for every byte of read lead (section 8.4).
A lead of two bytes (24 bits at X) still meets the loop deadline and
three do not, so the backlog at X is held within -24 to +24 bits and only
the adjustment of a frame takes it past that, until the next X.

7.6.2 Storage structure
~~~~~~~~~~~~~~~~~~~~~~~

A field of up to 9 bits at any backlog of -32 to +32 bits lies within the
nine stored positions ``P - 4`` to ``P + 4``. The requirements fix the
storage that may hold them: nine two-port 256 x 32 window macros read at
three byte slots per lane per word, one single-port 256 x 64 context
macro, ten macros in all, and the outline frozen at RTL freeze for 53%
starting utilization. The floorplan check holds the starting utilization
within 0.5 points of 53%, which leaves 17,124 um2 of cells on the frozen
core of 3,424,753 um2 (section 12.1). Table 11 gives the structures that
were worked out within these bounds, and the window cut by lane, which
needs a change of the requirements, for comparison. Areas take the scan
flip-flop of the netlist (``sg13g2_sdfrbpq_1``, 63.50 um2) and
``sg13g2_mux4_1`` (38.10 um2), and macro areas the LEF sizes of the kit.
Backlog registers join the read side's channel state behind its
existing per-channel clock gates, so they need no hold multiplexers.
Every register structure also widens the read offset, the 16-to-1
channel select of each lane and the bit select of each aligner, and it
widens the result and the leak count by 4 bits a channel (768
flip-flops, 48,771 um2).

.. table:: Table 11. Storage structures for the backlog

   ========================  ============================  ==========  ===========  ==================================
   Structure                 Storage added                 Area added  Starting     Outcome
                                                           (um2)       utilization
   ========================  ============================  ==========  ===========  ==================================
   (a) Deeper window         none: the window uses all     0           53.0%        does not work: one read address
                             256 words (16 channels by 16                           serves the four lanes of a macro
                             addresses), and a deeper                               and the three macros of a slot,
                             macro is another type                                  where each lane needs its own
                                                                                    position
   (b) Registers, 16 bits    2 bytes a channel, 3,072      313,202     62.2%        misses the outline, and its range
                             flip-flops                                             fails the burst (below)
   (b) Registers, 24 bits    4 bytes a channel, 6,144      581,747     70.0%        misses the outline
                             flip-flops
   (b) Registers, 32 bits    6 bytes a channel, 9,216      833,985     77.4%        misses the outline
                             flip-flops
   (c) Spare read cycles     prefetch registers as in (b)  as (b)      as (b)       does not work: 3 spare macro reads
                                                                                    a word at the contract's fill and
                                                                                    none at full rate, against up to
                                                                                    12 lanes at positions of their own
   (c) Spare context words   the plan state, 47 bits a     573,060 as  69.7%        does not work: 64 spare words hold
                             channel beyond the context    flip-flops               21 bits a channel, and a second
                             word                                                   access per channel breaks the loop
                                                                                    schedule
   Lane-cut window           twelve 2P 256 x 16 and two    221,847     59.5%        needs a change of the requirements
                             context macros, 3,072 pair
                             flip-flops
   ========================  ============================  ==========  ===========  ==================================


The window uses all 256 words of its macros already, 16 addresses for
each of 16 local channels. The 48 positions that it holds include ``P -
4`` to ``P + 4`` of every channel, since a position is overwritten only
47 positions after it was written. They cannot be read, because one read
address serves the four lanes of a macro and the three macros of a
slot, and every lane needs the positions of its own backlog. A deeper
window needs another macro type, which the requirements exclude.

The smallest register backlog, 16 bits either way, keeps at most 8 bits
at X, so the range step must return a second byte within the four frames
before the next legal adjustment. Run through the plan of section 7.6.3
with those limits, the sweep's worst cases read 4.97 DS3 UIpp for the
burst against 1.3, 2.63 for the double adjustment and for a pair 2,000
frames apart, 2.36 for one added periodic adjustment, and 3.30 for the
87-3 pattern against 1.0 (``model/jitter.py sweep --backlog 16`` at
commit 8cc69b1). A backlog of 24 bits either way is the least that
holds a burst, and 4 register bytes a channel take the frozen core to
70.0%.

Keeping the window of today (8 bits either way) with the leak cap plan
would need the demapper to smooth at a first-order corner of 0.49 Hz for
the single adjustment alone, 16 times narrower than 8 Hz (``model/jitter.py
corner`` at commit 8cc69b1, leak cap 2). That is a requirement on
another block, not a structure of this one.

No structure within the ten macros and the frozen outline holds the
backlog of the plan, and the plan state of section 7.6.3 does not fit
the context word either. The plan is therefore not taken into the RTL,
and the pointer jitter item stays open with the figures of Table 9. The
window cut by lane is the smallest structure found: twelve
``RM_IHPSG13_2P_256x16_c2_bm_bist`` (419.95 x 136.97 um each, with a
byte mask) in place of the nine window macros, one per lane, so that
each channel's read address follows its own backlog, a pair register of
16 bits a channel for the pair read before, and a second context macro.
It takes 221,847 um2 (macros -176,153, flip-flops and selects 304,819,
second context macro 93,181) and 59.5% starting utilization, and 61.1%
if the pair registers need hold multiplexers. It changes the macro count
from ten to fourteen and the window organisation, so it needs a change
of the requirements before its placement in the outline, its position
map, byte write and pair policy are worked out.

7.6.3 Leak rule
~~~~~~~~~~~~~~~

The loop plans each span from the channel's plan state: the backlog
``b`` (7 bits), the frames ``E`` since the last justification (15 bits),
the estimate ``P`` of frames per justification (14 bits and 6 fractional
bits, 0 when there is none), the last interval ``C`` while there is no
estimate (held in the bits of ``P`` with a flag), the direction ``s``,
the count ``n`` of rate leaks since the last justification (6 bits) and
the rate phase ``R`` (20 bits). That is 70 bits in place of ``o_x``,
``F`` and the frames since event (15 bits), so the context needs 111
bits, 47 beyond its word. ``E`` also takes the place of the frames since
event in the burst count of section 6.5. The leak rate follows a long-term estimate of
the interval between justifications, taken as the running mean of the
intervals once two of them agree, so that missing and added
justifications move the rate only a little and the leaks run on through
a gap. Isolated justifications leak at one bit every 2,048 frames. Per
span, in this order:

1. ``E`` counts the frames since the last justification (saturating at
   32,767). An AIS result, a loss of pointer and a new pointer (a new
   data flag or three equal new pointers) restart the estimate: ``E =
   32,767``, ``P = 0``, ``C = 0`` and ``n = 0``.
2. A justification of direction ``j`` (+1 increment, -1 decrement) that
   would take ``|b + 8 j|`` past 32 is refused as a slip (the slip count
   increments and SLIP is raised) and leaves ``E``, ``P`` and ``C`` as
   they are. Otherwise ``b = b + 8 j`` and the estimate follows from the
   interval ``E``. In the other direction than ``s`` it sets ``P = C =
   0`` and ``s = j``. An interval below 32 frames (a burst) leaves the
   estimate, and one above 16,383 frames sets ``P = C = 0``. Without an
   estimate, an interval within one eighth of ``C`` sets ``P`` to the
   mean of the two, and any other becomes ``C``. With an estimate, ``P``
   moves 1/64 of the way toward the interval, rounded to its 6
   fractional bits. ``E`` and ``n`` then restart at 0.
3. ``E`` reaching ``5 P`` (or 32,767, whichever is smaller) sets ``P =
   C = 0``.
4. Rate: with an estimate, the phase ``R`` grows by 8 frames a span, and
   each time it reaches ``P`` it loses ``P`` and one leak is made in
   direction ``s``, up to ``n = 32`` leaks after the last justification
   (four periods, three of them missing).
5. Centring: without an estimate, a channel with ``b`` not 0 makes one
   leak toward 0 in every frame whose number is a multiple of 2,048 (the
   frame counter of all channels). With an estimate, only a backlog
   beyond 16 bits is centred, by one leak toward 0 every 512 frames when
   it has the direction ``s`` and every 2,048 frames when it has the
   other.
6. Range: while ``|b|`` exceeds 24, one more leak toward 0 is made.
7. The leaks of steps 4 to 6 are netted to one signed count of at most
   8, so a span leaks in one direction only.

An AIS result and a missing result at X centre the channel, set ``b =
0`` and restart the estimate. A core reset writes ``b = 0``, ``E =
32,767`` and every other field 0, ``s`` included.

The rate is the running mean, not the last interval, because the 87-3
pattern must see a constant rate through its three missing
justifications: a plan that stops in the gap reads about 3.3 UIpp
against 1.0, and one whose rate follows the last interval loses it in
each gap. The mean of the intervals, the long gap included, is the
long-term interval, and the rounding to 6 fractional bits keeps it free
of a dead band. The rate's own drift when one justification is missing
or added returns the eight bits of that justification, so the centring
of step 5 acts only on what acquisition leaves. The confirmation by a
second interval keeps two lone justifications, at any spacing, on the
drain of one bit in 2,048 frames.

Step 2's slip cannot be reached under this rule: step 6 holds ``|b|``
within 24 at every X, so ``|b + 8 j|`` never exceeds 32. It is kept as
a guard of the read side's range, and the model reaches it only with a
backlog forced past 24 (``make jitter-case``, slip at the range edge).

CONFIG.leak_cap has no function under this plan. When the RTL follows,
its bits become reserved (read as 0) and CONFIG resets to
0x0000_0000. CHAN_STATUS.frequency then reads the estimate, with ``s``
in its bit 24 and ``P`` in steps of 128 frames (``P`` div 128) in its
bits 23:17, 0 when there is none, and a write to CHAN_STATUS clears the
burst and slip counts and leaves the plan state.

7.6.4 Emission, result and groups under the plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Under the plan the rules of sections 7.1 and 7.2 change as follows when
the RTL follows.

* The window is 72 bits, the bytes ``P - 4`` to ``P + 4``, and the bit
  offset is ``o = b + 32`` (0 to 64). At X in a decrement frame H3
  replaces ``P + 1`` and at S it is inserted before ``B[S]``, as in Table
  6, with the four bytes on either side taken from the same positions
  as at any other emission.
* A span carries one signed leak count of 0 to 8. A leak that lowers the
  backlog is a 7-bit field and one that raises it is a 9-bit field,
  whatever the offset. A leak may therefore fall at ``b = 0``, and a
  span never holds leaks of both lengths.
* The leaks of a span are placed at the span offsets ``783 (2 i + 1) /
  (2 k)`` (integer division), ``i = 0`` to ``k - 1``, for ``k`` leaks.
  For ``k`` up to 8 the first slot is at offset 48 and the last at 734,
  so every emission at X and S keeps 8 bits.
* The result needs the count and its sign beside ``j1`` and the action,
  17 bits, one more than the 16 bits of Table 3. The coding is open until
  the RTL follows.
* A slave takes its master's action and its master's plan state, so all
  members of a group hold the same backlog and leak in the same slots.
  The loop holds the master's state while it walks the group. A channel
  that joins a group takes the master's backlog in the span in which it
  joins, and its read side emits that span as all ones and loads the
  master's offset at X, as it centres a channel on an AIS result.

The range step is sized for the read lead. A backlog of 24 bits at X
needs the action two columns early (section 8.4), and each further byte
would need one more column.

8. Context loop
===============

8.1 Order
---------

The loop visits the 192 channels once per frame in STS-1 number order
of the selected numbering (section 2), so that every concatenated group
is visited consecutively, master first. Loop step ``i`` (0 to 191)
visits STS-1 number ``i + 1``. With ``s = i mod 3`` and ``k = i div 3``
(the STS-3 index, 0 to 63), its time slot is

``t = 64 s + k`` with CONFIG.slot_order = 0 (single-stage order), and

``t = 64 s + 16 (k mod 4) + 4 ((k div 4) mod 4) + (k div 16)`` with
CONFIG.slot_order = 1 (multi-stage interleave).

In both orders the STS-1 within its STS-3 is innermost. They differ only
in which two bits of ``t`` count next: bits 1:0 in the single-stage
order and bits 5:4 in the multi-stage order, while bits 3:2 count third
in both. The loop's slot counters therefore exchange these two bit pairs
before and after their increment when the multi-stage order is
selected. Step 191 is slot 191 in both orders. The channel is in lane
``t mod 12`` at local index ``t div 12``.

The loop takes CONFIG.slot_order at its start and keeps it for all 192
steps, so a CONFIG write changes the order from the next loop start on.
A change of order moves no context or result, since both are kept by
time slot. It changes which channels the loop treats as a group, and
each channel then follows its new group (section 6.3).

8.2 Contexts
------------

The context macro (256 x 64) holds channel ``t``'s context at word
``t``. Table 12 gives its layout. After a core reset the loop writes the
default context of Table 12 (state LOP, ``o_x = 8``, frames since event 3,
every other field 0) to words 0
to 191, then sets STATUS.init_done. Nothing reads a context before it is
written.

.. table:: Table 12. Context word

   =======  ====================  ====================================
   Bits     Field                 Reset
   =======  ====================  ====================================
   9:0      Active pointer A      0
   12:10    State                 0 LOP, 1 NORM, 2 AIS, 3 CONC,
                                  4 LOPC, 5 AISC
   22:13    Candidate pointer     0
   24:23    Candidate count       0
   27:25    Invalid count         0
   30:28    NDF count             0
   32:31    AIS count             0
   37:33    Offset at X (o_x)     8
   41:38    Burst count           0
   49:42    Offset-frequency F    0
   53:50    Slip count            0 (saturates at 15)
   55:54    Frames since event    3
   63:56    (zero)                0
   =======  ====================  ====================================

The plan state of the spread plan (section 7.6.3) is not in Table 12.
If the plan is built, ``b``, ``E``, ``P`` with ``C``, ``s``, ``n`` and
``R`` replace ``o_x``, ``F`` and the frames since event, with reset
values ``b = 0``, ``E = 32,767`` and 0 for the rest, and initialization
writes them with the rest of the default context.

8.3 Schedule
------------

The loop starts once the capture of the last H2 (row 3, word 31) has
been written and initialization has ended. It owns the macro port until
it has written the last context and result, at two port cycles per
channel (a read and a write), 384 cycles plus its pipeline. The register
bridge uses the port only while the loop is idle.

8.4 Deadline
------------

The read side takes a channel's result at X, which it reaches when the
ingress is near row 3, word ``352 + c`` for local channel ``c``. The
loop starts after row 3, word 31, so ``320 + c`` words lie between the
start and the need of channel ``c``. Under the ingress contract 320
words take at least 426 cycles, and each step of ``c`` adds one word.
The loop as built reads loop step ``k`` at cycle ``1 + 2k`` after start
and writes it 5 cycles later, so its last write is 388 cycles after
start in either order (``FIGURE loop_cycles`` of the loop's unit
testbench at commit a018af2). The whole loop therefore ends 38 cycles
before the earliest need of any channel, whatever the order.

A step's own margin is the time to its channel's need less ``2k + d``,
where ``d`` is the depth from a channel's read to its write (6 as
built). It is smallest for a late step with a low local index. In both
orders the binding step is 189 (STS-1 190). Its STS-3 index 63 has every
base-4 digit at 3, so both orders place it at time slot 63 (lane 3,
local index 5). Its 325 words take at least 433 cycles against its write
at 384, a margin of 49 cycles, so every deadline is met for ``d`` up to
55 cycles. Next come step 186 (slot 47, 52 cycles) in the multi-stage
order and step 190 (slot 127, 53 cycles) in the single-stage order.

Under the spread plan of section 7.6 the read side must know a
channel's action when its field first reaches the byte after X. A
backlog of up to ``8 (m + 1)`` bits at X reaches it ``m`` columns before
X, a read lead of ``m`` bytes that moves the need ``16 m`` words earlier,
and each word takes at least 4/3 cycles of the margin. The action is
consumed where the read side takes the result today (stage R2, Table
14). A structure that uses the action earlier, for example to form a
read address, moves the need by one more word for each stage. ``make
loop-deadline`` (``model/deadline.py``, at commit 8cc69b1) repeats the
step margins above with the need moved, and gives for the binding step
189 in both orders:

* lead 0: 49 cycles, as above;
* lead 2 bytes (24 bits at X), action at R2: 6 cycles;
* lead 2 bytes, action one word before R2: 5 cycles, and two words
  before: 3 cycles;
* lead 3 bytes (32 bits at X): -15 cycles.

The plan therefore holds the backlog at X within 24 bits, and a loop of
the plan may add ``d_max = 6 - w`` cycles to its read-to-write depth,
where ``w`` is the number of words by which its structure uses the
action before R2. With a lead of two bytes the whole loop ends 5 cycles
after the earliest need of any channel (6 and 7 cycles with one and two
words earlier), which is harmless because each channel's own need is
later. These figures are computed from the schedule above; the loop of
the spread plan is not built.

At full rate (a word every cycle, outside the contract) the loop can
miss, and which channels miss depends on the order: 29 channels in the
single-stage order and 31 in the multi-stage order, and 46 and 47 with a
read lead of two bytes (``make loop-deadline``). A channel whose
result flag is still clear at X emits all ones for that span, its offset
is set to 8, its missed flag is set and LOOP_OVERRUN is raised, in every
frame in which this happens. A result written after its X is discarded
by the next capture of H1.

9. Latency and throughput
=========================

Every datapath stage from the ingress register to the egress register
advances only on an accepted word, so the latency is constant in words.
Egress word ``k`` (the word at the same row and word position as ingress
word ``k``) is presented, with ``egr_valid``, two cycles after the cycle
in which ingress word ``k + 373`` is accepted. ``egr_valid`` is
``ing_valid`` delayed by exactly two cycles. The latency of 373 words is
the window distance ``W = 368`` plus 5 pipeline words (tag register,
window read, read capture, window alignment, bit select), and lies within
the limit of 384. The throughput is one egress word per ingress word.
A storage for the spread plan (section 7.6.2) would add one stage for
its wider select or its per-lane read address, 374 words, constant and
within the limit. The limit of 384 words applies to the word and frame
timing. The data of a channel moves within the egress stream by its
backlog, up to four bytes or 64 words either way under the spread plan,
as it moves by up to one byte today.

Until the tracker is in frame every lane carries no emission and
``egr_frame`` stays low. The five egress words that leave the pipeline
after the first frame start is accepted were tagged before it, and carry
eight ones in every lane. ``egr_frame`` marks egress word 0 of row 0.
After reset every channel emits all ones until its first X that finds a
loop result. A result of action AIS, and a missing result, take effect
with the emission at X, so the byte at X is then emitted as a one. Such
a span has no J1, and bytes X - 1 and X carry no SPE-start flag at the
next X.

10. Implementation
==================

10.1 Units
----------

Table 13 lists the units in data-flow order. Each is one module in its own
file. The SRAMs, the clock gates and the synchronizers sit behind
wrappers.

.. table:: Table 13. Units

   ====================  =================================================================
   Module                Function
   ====================  =================================================================
   ppd_ingress           Input register, frame tracker, position counters, tag register
   ppd_capture           H1, H2 and H3 of every channel, loop results and result flags
   ppd_window            Window addressing and the nine window macros
   ppd_window_ram        Wrapper of one two-port 256 x 32 macro
   ppd_loop              Context loop: order, schedule, initialization, status access
   ppd_pointer           Pointer interpreter of one channel
   ppd_context_ram       Wrapper of the single-port 256 x 64 context macro
   ppd_readside          Read-side state of every channel, leak slots, J1 flags
   ppd_aligner           Window alignment and bit select of one lane
   ppd_egress            Egress register
   ppd_bridge            Register port handshake across the two clocks
   ppd_regs              Register file
   ppd_sync              Two-flop synchronizer
   ppd_reset_sync        Reset synchronizer with test bypass
   ppd_clock_gate        Wrapper of the integrated clock gate
   ====================  =================================================================

10.2 Datapath pipeline
----------------------

Table 14 gives the stages that a word passes. Each stage register updates
only on an accepted word, except the input register.

.. table:: Table 14. Datapath stages

   =====  ==================  ======================================================
   Stage  Register            Content
   =====  ==================  ======================================================
   I0     Input               ing_data, ing_valid, ing_frame, every cycle
   T1     Tag                 Write data and address, capture enables, read
                              addresses, channel, span offset, X and S flags
   M      Window macros       Port A write and port B read of the same word
   R2     Read capture        B_DOUT of the nine macros, read-side state, result
   R3     Alignment           24-bit window per lane, count, SPE-start flag
   R4     Bit select          9-bit field per lane
   E      Egress              egr_data, egr_count, egr_spe, egr_frame
   =====  ==================  ======================================================

The macros read with an output register of their own, so the word in T1
is five words ahead of the word in E. With ``W = 368`` this gives the
latency of 373 words.

11. Clocks, resets and modes
============================

Table 15 gives the clocks in each mode. ``reg_clk`` is asynchronous to
``clk`` in function. In shift mode both run at 25 MHz with the same
waveform.

.. table:: Table 15. Clocks

   =========  =========  ==================  ============
   Clock      Port       func                shift
   =========  =========  ==================  ============
   clk        clk        7.234 ns            40 ns
   reg_clk    reg_clk    20 ns               40 ns
   =========  =========  ==================  ============

The only crossings are the register bridge's request and acknowledge,
each through a two-flop synchronizer, the access fields and read data,
which are held steady by the handshake while they are sampled, and the
two reset synchronizers. In shift mode (``scan_en`` = 1, ``scan_mode`` =
1) the clock gates are open and the resets bypass their synchronizers.
Full scan is inserted by the flow. Every flip-flop is swapped for its
scan twin at the floorplan, and after placement the flip-flops are
stitched by location into 8 chains of 1,532 or 1,533 flip-flops, in a
serpentine over bands 24 um high from south to north. The 35 ``reg_clk``
flip-flops form one run inside chain 1, with a lockup latch
(``sg13g2_dllrq_1``) at each end of the run, gated by the clock of the
flip-flop that launches into it. Each synchronizer's first stage is
followed in its chain by its own second stage, so no chain ends on a
first stage. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``.

12. Floorplan
=============

12.1 Outline
------------

The core is sized for 53% starting utilization, which is the synthesized
standard-cell area plus the macro area over the core area, at an aspect
ratio of 1.6:1 with the long edge north. The frozen RTL gives 855,637
um2 of cells and 959,580 um2 of macros, so the core is 2347.20 x 1459.08
um (3,424,753 um2) and the die 2370.24 x 1481.76 um (3,512,127 um2),
with a core margin of 11.52 um in x and 11.34 um in y. The floorplan's
own measure reads 53.00% (run r03, noia-PPD Runs).

12.2 Macros and channels
------------------------

A window macro is 702.83 x 136.97 um with its signal pins on one long
edge. Three side by side would fill the core's width, so the macros are
stacked on the west and east core edges, flush with the edge, and leave
a centre column of about 914 um. Table 16 gives the stacks from south to
north. Macros whose pin edges face each other share a channel of 100 um,
with a keep-out of 10 um at each pin edge, so that each macro's read
capture flip-flops can sit in rows along its own pins. Macros back to
back are 7.56 um apart.

.. table:: Table 16. Macro stacks, south to north

   =====  ======================  ======================
   Level  West stack              East stack
   =====  ======================  ======================
   1      (1, 1), pins north      context, pins north
   2      (1, 0), pins south      (1, 2), pins south
   3      (0, 2), pins north      (2, 2), pins north
   4      (0, 1), pins south      (2, 1), pins south
   5      (0, 0), pins north      (2, 0), pins north
   =====  ======================  ======================

Macro (1, 2) in the east stack puts lane group 1's slot 2 far from its
other two slots. The flow therefore places every read capture flip-flop
in the channel in front of its macro pin, so that the long wire to the
aligners follows the capture register (noia-PPD Runs, run r02). The
context macro's read capture is placed the same way.

A channel has no vertical routing over its macros, so logic in a channel
can leave it only through its mouth at the centre column. Soft placement
blockages therefore keep global placement out of the four channels, and
only the read capture flip-flops, their buffers and clock buffers are
placed there. Without them the global route overflowed 21,165 times,
mostly over the east stack, and with them 3,095 times after three
rounds (run r03).

The write side reaches the macros as a distribution per stack. Write data
(32 bits a lane group), the write address and the enables of a lane
group go to its three macros, which lie in one stack for groups 0 and 2
and in both stacks for group 1, and the read address of a slot goes to
three macros in both stacks. Every switching macro input (A_MEN, A_ADDR,
A_DIN, B_MEN, B_ADDR, 50 a macro) has a buffer of its own 20 um in front
of its pin, 450 in all, so that the pin sees 20 um of wire from a buffer,
far inside the pins' transition limits, 0.595 ns at the slow corner and
0.38 ns at the fast corner, as sign-off reads them. Repair then distributes each net only to those
buffers, over at most about 900 um within a stack and 2,400 um across
the die for the read address. The write path has about 5 ns to spare
(section 13), so the two buffer stages that this adds cost no timing.

12.3 Regions
------------

Table 17 gives each region's content and area budget. The budgets are
the regions' shares of the synthesized cell area of run r01, at no more
than 70% local density.

.. table:: Table 17. Region budgets

   ===============  ========================  ================================  ==============
   Region           Extent                    Content                           Budget (um2)
   ===============  ========================  ================================  ==============
   Lane band        north of the stacks,      Ingress register, pointer         400,000
                    full width, about 520 um  capture, egress register
   Centre column    between the stacks,       Window addressing, read           330,000
                    about 890 x 900 um        pipeline, read-side state,
                                              aligners, context loop
   Channels         100 um between facing     Read capture flip-flops, a        40,000
                    pin edges                 buffer for every switching
                                              window macro input
   Register port    120 x 120 um at the west  Every reg_clk register, with      10,000
                    edge by the register      the register bridge's reg_clk
                    pins                      half and its reset synchronizer
   South edge       below the stacks          Core reset synchronizer, the      30,000
                                              bridge's clk half, scan ports
   ===============  ========================  ================================  ==============

The read capture flip-flops and the macro input buffers are placed by
script 20 um in front of their macro pins. A port buffer stands at the core
edge in front of each switching port pin. The register port region is an
exclusive placement region, so that reg_clk gets a local tree of its own.

12.4 Pins
---------

Ingress and egress pins are on the north edge, interleaved lane by lane
from west to east (ingress lane 0, egress lane 0, ingress lane 1, and so
on), with ``ing_valid``, ``ing_frame``, ``egr_valid`` and ``egr_frame``
between lanes 5 and 6. The register port is on the west edge above the
stack. Clocks, resets and scan are on the south edge.

13. Timing budget
=================

The setup budget at the slow corner is 7.234 - 0.22 = 7.014 ns, with
late cell delays derated by 1.113 (5% OCV and 6% end-of-life). Hold is
checked at the fast corner with 5% OCV and no ageing. The window read
path binds: the macro's clock-to-output is 5.84 to 6.04 ns derated, which
leaves about 0.8 ns for the wire to the capture flip-flop, its setup and
the skew. The macro clocks may be advanced, since the macro inputs have
about 5 ns to spare. Table 18 gives the port budgets.

.. table:: Table 18. Port budgets

   ===========  =========  ========  ===================================
   Ports        Clock      Budget    Origin
   ===========  =========  ========  ===================================
   ing_*        clk        2.9 ns    line framer, adjacent on the spine
   egr_*        clk        3.3 ns    demapper, farther along the spine
   reg_*        reg_clk    10 ns     register port, each way
   ===========  =========  ========  ===================================

Maximum transition is 0.6 ns on data nets and 0.4 ns on clock nets.
Clock trunks, everything above the leaf buffers, run on Metal4 and
Metal5 only at twice the minimum width and spacing.

13.1 Clock tree
---------------

Both clocks enter on the south edge (``clk`` at x = 1199.4 um,
``reg_clk`` at 1189.8 um), and every buffer of their trees is an
``sg13g2_buf_4``, ``_8`` or ``_16``. Table 19 gives the parts of the
tree, which one script builds in the clock tree stage.

.. table:: Table 19. Clock tree

   ============  ===========================  ==========================================
   Part          Sinks                        Structure
   ============  ===========================  ==========================================
   Trunk         the leaf buffers             H-tree from the ``clk`` pin, a buffer at
                                              least every 400 um
   Leaves        1,786 ungated flip-flops,    clusters of at most 8 sinks within 60 um
                 707 clock gates              (flip-flops) or 100 um (gates)
   Clock gates   10,441 flip-flops            each gate at the median of its flip-flops,
                                              its own tree below it
   Macros        19 clock pins of 10 macros   two buffers for each macro, tapped from
                                              the ungated tree 0.5 ns ahead of the
                                              flip-flops' mean arrival
   ``reg_clk``   36 cells                     trunk from the pin to a region of 120 x
                                              120 um at the west edge, local leaves
   ============  ===========================  ==========================================

The Liberty fanout limit of 8 binds clock nets too, so no leaf drives
more than 8 sinks. The builder takes the clock gates as sinks of their
own and balances the flip-flops behind them against the ungated ones
with delay buffers. A clock gate's clock pin leads its flip-flops by its
own delay and its tree, and its enable path loses that lead. The gate is
therefore placed at the median of its flip-flops before the tree is
built, which keeps its tree to two or three levels.

The builder's balance leaves whole branches well ahead of the latest
flip-flop, so a trim after the tree delays them with ``sg13g2_buf_4``
cells. A branch is the set of flip-flops behind one clock gate, or the
flip-flops that one leaf buffer drives directly. Each round of the trim
measures the tree as built at both corners. The fast corner's arrivals
are read as early arrivals in the session that holds both corners and
are scaled by 1.05/0.95 to the late arrival that the clock report reads.
The trim threshold is 0.35 ns at the slow corner and 0.175 ns at the
fast corner, 70% of each skew target of Table 20. A branch whose
earliest flip-flop leads the ceiling by more than the threshold at
either corner gets one buffer, ahead of its clock gate or between its
leaf buffer and its own flip-flops. A buffer ahead of the leaf buffer
itself would also delay the lower buffers that it drives. The ceiling
starts at the latest flip-flop as the builder left it. It rises with the
earliest flip-flop to at most 85% of the skew target above it, and never
past the insertion target less 0.2 ns (slow) or 0.1 ns (fast). A branch
keeps its clock when the latest flip-flop that the buffer would delay
would then pass the ceiling at either corner, taken with the largest
delay of the buffers already placed. Up to six rounds run.

The trim cannot take out all of the fast corner's spread. The tree's
spread is mostly wire between the die centre and its edges. The
earliest flip-flops are the window read capture rows beside the macro
pins near the centre of the die, and the latest are the ingress port
flip-flops along the north edge, whose leaf buffers receive the clock
about 0.28 ns later at the fast corner. A trim buffer's delay is about
2.8 times as long at the slow corner with ageing as at the fast corner,
while the wire-dominated spread of the tree is only about twice as long.
A buffer that brings a centre branch up to the fast threshold therefore
takes it past the slow ceiling. Those branches keep their clock, and
they set the spread that remains at the fast corner.

The window read path binds (section 13), while the macro inputs have
about 5 ns to spare, so every macro clock is advanced. The builder
ignores a clock latency set on a pin, so the macro clock pins are taken
off the clock net while the tree is built. Each macro is then fed by two
``sg13g2_buf_16``, one beside a buffer of the ungated tree and one at its
clock pins. The tapped buffer is the nearest one at which the estimated
arrival at the macro pins, at the slow corner, is the flip-flops' mean
less 0.5 ns. The estimate adds to the tap's arrival 0.16 ns for the two
buffers and 0.49 ps for each micron between tap and pins, as fitted on a
first build (0.19 ns at 80 um, 0.53 ns at 755 um). The lead adds to the
read path's budget and to hold at the macro inputs, and it is taken from
their setup margin.

Every cell clocked by ``reg_clk``, the register port reset synchronizer
included, belongs to an inclusive region of 120 x 120 um against the west
core edge, centred on the register port pins and clear of the west
stack. Placement moves them into it after global placement, and the
clock tree stage moves any that stand outside. The region cannot be set
before global placement, where the placer gave it a target density of
zero and diverged. The ``reg_clk`` trunk runs from its pin to the
region, and its leaves are local, so that no leaf buffer stands far from
its sinks. The builder can leave the tree's root buffer at one side of
its leaf buffers, and the wire to the nearest leaf is then about 50 ps
shorter than to the farthest at both corners. After the trim, the root
buffer is therefore moved to the point whose farthest leaf buffer is
nearest in Manhattan distance, the centre of the leaves' extent along
the two diagonals.

A clock net that drives a buffer, an inverter or the clock pin of a
clock gate is a trunk, whatever else it drives. Only a net whose loads
are all clock pins of flip-flops, latches or macros is a leaf. The nets
that the builder forms as leaf clusters of clock gates (Table 19) carry
the ungated clock above the gated trees, so they are trunks, and so is a
leaf net that also drives a macro tap or a lower buffer. A cell that
drives no net is not a load, such as an antenna diode or an inverter that
the builder hangs on a leaf to balance it. The clock tree stage and the
trunk report class the nets by one walk from the clock pins, and the
trunk stage stops if a trunk has lost its rule by then.

Every trunk carries the non-default rule ``clock_trunk_2x`` of 0.40 um
width and 0.42 um spacing on Metal4 and Metal5, twice the kit's minimum
width (0.20 um) and spacing (0.21 um) on those layers. Global routing
keeps a clock net on those two layers when none of its loads is a
register clock pin. A clock gate's clock pin is not one, since the kit's
library times the gate from CLK to GCLK by a combinational arc, so the
nets into clock gates stay on the trunk layers there. A trunk that also drove a
flip-flop would be globally routed as a leaf, on every signal layer, but
the tree that ``make cts`` builds at commit 3d50b66 has no such net. A trunk segment is any wire of
a trunk net, and it must lie on Metal4 or Metal5 at the rule's width and
at least 0.42 um from every shape of another net on its layer. A cell
pin on Metal1 is reached by a stack of Via1 to Via3, whose landing pads
on Metal2 and Metal3 may be at most 1.0 um long on each side and lie
within 1.0 um of the pin. The router's patches, rectangles that fill a
via landing to the layer's minimum area, are wires of the net too: on
Metal2 and Metal3 they follow the landing-pad rule, and on Metal4 and
Metal5 they are landings of the vias between the trunk layers or down to
a pin, held to the rule's spacing but not to its width. The project's
trunk report counts pads and patches apart and fails on every other wire
of a trunk net. It runs on the database of the trunk stage and on the
final one.

The trunks are routed in a stage of their own after global routing. In
that stage every other signal net is set aside, and the router takes
each trunk on Metal4 and Metal5 alone to the pins of its buffers and
clock gates by via stacks. The full route then holds the trunks. A held trunk is marked
special, and its shapes are copied as special wires, so that the router
reads them as obstructions and writes nothing back to the net. The
copies on Metal4 and Metal5 are grown by the rule's extra spacing of
0.21 um, which keeps other nets 0.42 um from the trunk rather than the
LEF's 0.21 um. Regular wiring marked FIXED does not hold a trunk: the
router reads it at the layer's default width and can still rip it.
Trunks held that way came out of a full route on the global route of run
r03 with 15 trunk nets unrouted and 48 segments closer than 0.21 um to
other nets (noia-PPD Runs, runs r07 and r09). A held trunk also gives up
its global route, since the router stops on a special net that has one.
The copies include the router's patches, which the database's path
iterator skips and which are read from the wire's own RECT entries: held
without them in run r09, the full route laid other nets over them (100
shorts and 525 routing markers, each between a trunk and another net).

The full route's antenna rounds never see a held trunk, and the global
route's repair judges a trunk at the layer's minimum width, half the
rule's. The trunks' diodes therefore go in in a stage of their own after
the trunk pass, in a session of its own, with every other net set aside
as in the trunk pass (run r09 left ``delaynet_51_clk`` at a ratio of
207.03 on Metal4 against 200). Each round destroys the wires of every
trunk and routes them all again from scratch with the diodes in place,
as in the trunk pass. A detailed route over the routed trunks, as run
r10's diode round was, wrote back 428 trunks in two pieces each, which
sign-off's LVS check found open. Routing only the trunks that got a
diode, with the others held, left one short on Metal4 in run r21, where
a held trunk into clock gates covered the access to a diode's pin, and a
held trunk has no global route left for a second attempt.
A last trunk stage measures the spacing between trunks, wires and
patches, and routes again, alone and with the other trunks held at the
rule's spacing, one trunk of each pair closer than 0.42 um.

Hold is repaired after the tree, one corner a session, as sign-off
judges it: first the fast corner with 5% OCV and no ageing, then the
slow corner with ageing, followed there by a setup pass. The delay cells
``sg13g2_dlygate4sd1_1`` to ``sd3_1`` are allowed in these sessions
only.

Table 20 gives the targets that the clock report checks on the database
that the clock tree stage writes, one corner a session, at the latest
rising arrival.
Skew is the spread of the flip-flops' arrivals, and the gate skew is
the mean arrival of a gate's flip-flops less its clock pin's arrival.

.. table:: Table 20. Clock tree targets

   ==========================  ========  ========  =======================================
   Figure                      Slow      Fast      Origin
   ==========================  ========  ========  =======================================
   ``clk`` insertion, latest   3.00 ns   1.50 ns   trunk, gate and balancing, see below
   ``clk`` skew                0.50 ns   0.25 ns   7% of the period at the slow corner
   Gate skew, largest          0.80 ns   0.40 ns   gate, two levels and 350 um of wire
   Macro lead, least           0.30 ns   0.10 ns   0.5 ns planned, less the buffers' spread
   ``reg_clk`` insertion       2.00 ns   1.00 ns   trunk of about 2,100 um
   ``reg_clk`` skew            0.10 ns   0.05 ns   one region of 120 um
   Hold buffers                1,500     1,500     one for every eight flip-flops
   ==========================  ========  ========  =======================================

The farthest flip-flop is about 2,600 um from the ``clk`` pin. At a
buffer every 400 um that is seven trunk stages of about 0.12 ns at the
slow corner with ageing, 0.85 ns. The pin's own transition (driven by
``sg13g2_buf_4`` in the constraints) and the root buffer add about 0.55
ns, the branch and leaf levels inside a region about 0.5 ns, and a gated
branch its gate and tree, about 0.6 ns, so the longest branch takes
about 2.5 ns. The target leaves 0.5 ns for the delay buffers that
balance the ungated flip-flops against the gated ones. The fast corner's
clock delays are about half the slow corner's. The gate skew allows
``sg13g2_slgcp_1`` driving the root of its tree, two buffer levels and
the wire along a window macro's read capture row (683 um with the gate
at its centre), so an enable path keeps at least 7.014 - 0.80 = 6.2 ns.
Sign-off further holds the flip-flops on port paths to 300 ps of the
mean arrival at every corner.

13.2 Estimates and extraction
-----------------------------

Every stage from placement on estimates its nets with the kit's
resistance and an extraction-fitted capacitance, set for each corner.
Table 21 gives the values. Wire resistance is the kit's sheet resistance
over the minimum width, and each cut has the kit's resistance of 20 ohm
(Via1 to Via4). Capacitance is the platform's per-layer table scaled by
1.09, the ratio of the kit's extraction to that table on the routed nets
of run r03 (827.4 pF against 758.8 pF on the same wire lengths). Sign-off
scales extracted capacitance by 1.12 at the slow corner and by 0.88 at
the fast corner, and the estimates do the same. Placement estimates have
no vias of their own, so their resistance carries the cuts of an average
routed net of run r03 (0.1125 cuts per um).

.. table:: Table 21. Estimated parasitics at the typical corner

   ==================  ==================  ===================
   Layer or net        Resistance          Capacitance
   ==================  ==================  ===================
   Metal1              0.844 ohm/um        (pin access only)
   Metal2, Metal3      0.515 ohm/um        0.184, 0.199 fF/um
   Metal4, Metal5      0.515 ohm/um        0.181, 0.093 fF/um
   Via1 to Via4        20 ohm a cut
   Placement, signal   2.765 ohm/um        0.169 fF/um
   Placement, clock    2.486 ohm/um        0.158 fF/um
   ==================  ==================  ===================

The platform's own table gives the cuts a tenth of the kit's resistance,
which made the estimates of run r03 read setup +0.296 ns and no slew
miss where sign-off read -0.785 ns and 353 slew pins. The final stage
extracts the routed design with the kit's rules and cut resistances, in
a session that has already written the database, since extraction drops
the router's patches. Its corner reports read the scaled SPEF one corner
a session, as sign-off does. On the routed layout of run r03 they read
setup -0.944 ns, hold -0.124 ns and 387 slew pins at the slow corner,
against sign-off's -0.785 ns, -0.086 ns and 353, and 19 slew pins at the
fast corner on both. The flow's mode leaves the scan enable free, so a
scan flip-flop's setup is the worse of its two enable states, which
makes the flow about 0.16 ns more pessimistic on the worst endpoints.
The stage after detailed routing repairs the design on this extraction
(section 13.4).

13.3 Clock tree figures
-----------------------

Table 22 compares the clock report on two builds from the stitched
placement of run r03: the clock tree stage of commit 56b83ed (the stock
builder with clusters of 8 at 60 um, a buffer every 100 um and hold
repaired with both corners in one session), and the clock tree and hold
stages of commit 0e7ec84. Both ran as ``openroad flow/cts.tcl``, the
second followed by ``openroad flow/hold.tcl`` with ``HOLD_CORNER`` set to
fast and then slow, each with ``PPD_BUILD_DIR`` set to a folder holding a
copy of that database. The clock report (``make clock-report``) measured
them. Figures are in ns at the latest rising arrival, on placement
estimates.

.. table:: Table 22. Clock report before and after

   ==========================  ========  ========  ========  ========
   Figure                      56b83ed   56b83ed   0e7ec84   0e7ec84
                               slow      fast      slow      fast
   ==========================  ========  ========  ========  ========
   ``clk`` insertion, mean     3.315     1.487     2.573     1.166
   ``clk`` insertion, latest   3.526     1.583     2.763     1.296
   ``clk`` skew                0.473     0.233     0.349     0.225
   Buffer levels to a sink     16-22     16-22     10-15     10-15
   Gate skew, mean             0.593     0.244     0.581     0.238
   Gate skew, largest          0.837     0.354     0.714     0.321
   Macro lead, least           -0.125    -0.092    0.458     0.131
   ``reg_clk`` insertion       1.883     0.962     1.418     0.743
   ``reg_clk`` skew            0.280     0.149     0.011     0.011
   Clock pin slew, largest     0.487     0.385     0.249     0.199
   Hold buffers                6,444     6,444     708       708
   Setup slack, worst          -0.074    2.957     0.041     3.116
   Hold slack, worst           0.056     0.044     0.085     0.048
   ==========================  ========  ========  ========  ========

The second build meets every target of Table 20 at both corners. All its
hold buffers are ``sg13g2_dlygate4sd3_1``. The largest clock pin slew is
on ungated flip-flops at the slow corner.

The global route stage (``openroad flow/grt.tcl``) ran once on that
build, with no overflow, and ended at +0.017 ns of setup slack, +0.047 ns
of hold slack and 6 slew misses. Its hold repair still loads both corners
in one session and added 359 ``sg13g2_buf_1``. Table 23 gives the clock
report on its database with global route parasitics
(``CLOCK_PARASITICS=global_routing``).

.. table:: Table 23. Clock report after global route (commit 0e7ec84)

   ==========================  ========  ========
   Figure                      Slow      Fast
   ==========================  ========  ========
   ``clk`` insertion, latest   2.640     1.075
   ``clk`` skew                0.473     0.191
   Gate skew, largest          0.683     0.278
   Macro lead, least           0.522     0.187
   ``reg_clk`` skew            0.006     0.004
   Hold buffers                1,067     1,067
   ==========================  ========  ========

13.4 Repair on the routed design
--------------------------------

Detailed routing moves wires that global routing placed, so the ECO
stage between detailed routing and fill repairs the routed database on
the kit's extraction. Each round extracts a copy of the database in a
session of its own, since extraction rewrites the wires that it reads,
and reads the slow and fast copies of the SPEF. It then repairs, in this
order:

1. slew and capacitance with a 10% margin, with the slow role's derates;
   repair judges the nets that it touches on placement estimates, so the
   driver of each net that the extraction still reads over the limit and
   that repair left as it was is sized up one step within its family, or,
   where it is the largest of its family, given an ``sg13g2_buf_4`` beside
   it that drives the net;
2. setup with a 0.05 ns margin, by sizing cells up, swapping pins and
   adding buffers;
3. hold with a 0.03 ns margin, with the fast role's derates and no
   ageing, where the delay cells are allowed.

The new and resized cells are legalized alone, with every other cell
locked in place. Every net with a pin that changed, moved or was
reconnected loses its wires and is routed again, globally and then in
detail with the trunks held, and antennas are repaired. The round is
judged on a new extraction. The rounds stop when one finds nothing to
repair, when one leaves more misses than it found, or after three
rounds, and the stage writes a table of the misses before and after each
round.

14. Power
=========

The grid uses Metal1 rails, Metal5 horizontal straps and TopMetal1
vertical straps, with the supply pins on TopMetal1. TopMetal2 belongs to
the chip. Metal5 straps cross every macro's Metal4 supply bars in a macro
grid. Static IR drop must stay within 3% on each rail, the block's share
of the chip's budget. The analysis feeds each rail where the chip's
TopMetal2 straps cross the block's TopMetal1 straps of the same net, as
the integration notes state.

15. Size
========

The first synthesis (run r01) gave 35,251 logic cells without buffers
and ties, against the planned 31,000 and the 46,500 above which two
window slots would be considered. The design keeps three slots. The
pipelined RTL of run r02 gives 39,094 logic cells: the loop's capture
read became a registered 16-to-1 select in each lane and a 12-to-1
select, and the word strobe and the broadcast enables are copied per
lane. The pointer capture unit is about twice the plan's estimate,
mostly those selects and the read side's fetch selects. The slot order
select of CONFIG.slot_order gives 39,235 logic cells against 39,094 for
the RTL before it, in the same synthesis (``make synth``, commits
a018af2 and 56b83ed). It adds two flip-flops and a swap of two bit pairs
on each of the loop's two slot counters, and the rest of the difference
is spread over the netlist by the delay-oriented mapping.

The spread leak plan (section 7.6) needs four bytes of backlog per
channel. Backlog registers beside the window add 313,202 to 833,985 um2
for 16 to 32 bits either way and take the starting utilization of the
frozen core to 62.2% to 77.4%, against the 53.0% that the floorplan
check holds within 0.5 points. The window cut by lane adds 221,847 um2
(59.5%) and changes the macro count from ten to fourteen (Table 11).

The placed design has more cells than its logic. Table 24 gives the cells
of the final database of run r13 by class, as the flow's cell report
counts them from the names that each tool gives its cells. The skew
trim's buffers (``clock_trim_*``) and the ECO's slew buffer, which the
report counts as logic, are given apart.

.. table:: Table 24. Placed cells by class, run r13

   ===============  ======  ============  ==============================================
   Class            Cells   Area (um2)    Cause
   ===============  ======  ============  ==============================================
   Logic            39,261  1,042,200     synthesis, with scan flip-flops swapped in
   Design repair    14,249    152,217     the Liberty fanout limit of 8 and long nets
   Clock tree        4,327    166,977     leaves of at most 8 sinks, 12,284 clock pins
   Skew trim           729     10,582     buffers ahead of the early branches
   Ties              1,690     12,265     reset pins of the flip-flops without a reset
   Hold                748     12,215     hold repair after the tree, at global route
                                          and in the ECO
   Macro inputs        450      4,082     one buffer in front of every switching pin
   Port buffers        303      2,277     one at each switching port
   Antenna diodes      233      1,268     antenna repair at global route, of the
                                          trunks and in the full route
   Other                 8        120     two lockup latches, five timing repair
                                          buffers, one ECO slew buffer
   Total            61,998  1,404,204
   ===============  ======  ============  ==============================================

Run r03 placed 72,027 cells (1,470,811 um2). The difference comes from
three causes. The estimates now carry the kit's parasitics, so the tree
and hold repair no longer chase skew that the estimates hid, and hold
repair runs one corner a session with that corner's own derates (5,904
hold cells in run r03). Tie cells are shared within 40 um up to the
fanout limit (8,796 in run r03). The fanout limit of the kit's Liberty
binds every net with more than eight loads, so the repair buffers of
the broadcast enables, resets and selects remain the largest overhead.
Every scan flip-flop of the kit has a reset pin, which is why a flip-flop
without a reset needs a tie.
