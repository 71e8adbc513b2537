==========================================================
noia-PPD ppd_lane: Lane-Cut Window Derivative
==========================================================

1. Design
=========

``ppd_lane`` is a second memory configuration of noia-PPD, the STS-192
receive pointer processor and desynchronizer, for the same place on the
chip's datapath spine in a wider die of its own (section 11.1). Its
payload window is cut by lane: twelve two-port 256 x 16 macros, one per
lane, each hold 32 positions of the lane's 16 channels,
and each lane reads its own macro at a row that follows the backlog of
the channel that it emits. A 16-bit pair register per channel keeps the
two bytes read before, so that every field at a backlog of -32 to +32
bits is at hand. The context loop carries the spread leak plan (noia-PPD
STS-192 Pointer Processor and Desynchronizer, section 7.6), which turns
each justification into one-bit leaks at the rate of a running estimate
of the justification interval and keeps each channel's plan state in a
single-port 256 x 48 macro, read and written with its context. The block
has fourteen macros, a constant latency of 374 words, and the ports,
register map, clocks, modes and targets of ``ppd``. Where this
document is silent, the specification of ``ppd`` applies.

2. Payload window
=================

The window holds 32 stored positions of each of the 192 channels in
twelve two-port macros ``RM_IHPSG13_2P_256x16_c2_bm_bist``, one per
lane. Port A writes the bytes of every payload word into all twelve
macros at one row. Port B reads one row per lane and word, at a row of
the channel that the lane emits in that word, chosen from the channel's
backlog. Together with the channel's pair register the row read gives
four consecutive stored positions.

2.1 Position map and byte write
-------------------------------

The stored-position counter ``p`` of the ingress counts modulo 32 (the
``ppd`` specification, noia-PPD STS-192 Pointer Processor and
Desynchronizer, section 3.3, with 32 in place of 48). Position ``p`` of
local channel ``c`` of lane ``L`` is held in macro ``L`` at row
``{c[3:0], p[4:1]}``. A row holds the two positions ``2R`` and
``2R + 1`` of one channel (``R = p[4:1]``), so each channel has 16 rows.
Table 2.1 gives the map.

.. table:: Table 2.1. Window map

   ===========================  ===========================================
   Item                         Value
   ===========================  ===========================================
   Macro of lane ``L``          window macro ``L`` (``u_window.g_lane[L]``)
   Row of position ``p``        ``{c[3:0], p[4:1]}``
   Byte of position ``p``       bits 7:0 for even ``p``, bits 15:8 for odd
   Positions per channel        32, in 16 rows of two
   Read data of row ``R``       ``{B[2R + 1], B[2R]}``
   ===========================  ===========================================

Port A writes every accepted word of a payload column at the edge that
moves the word from the tag register to the address stage (section
10.2). All twelve macros take the row of ``p`` and ``c``, each with its
lane's byte on both halves of ``A_DIN``. The byte mask ``A_BM`` is
0x00FF for an even ``p`` and 0xFF00 for an odd one, so the other
position of the row is kept. Transport overhead words are not written.

The read position of the word in the tag register is ``P = (p - N) mod
32``, with ``N`` from 20 to 23 as in ``ppd`` specification 4.2, so the
read side follows the ingress at ``W = 368`` words as in ``ppd``.

2.2 Read rows
-------------

Each lane reads, for every payload word, the row ``{c, R}`` of the
channel ``c`` that it emits. ``R`` follows from the first stored
position ``lo`` that the emission's field needs (section 3.1), H3
excluded:

``R = (lo div 2) + 1`` (modulo 16).

With the pair register, which holds row ``R - 1``, the emission sees
the stored positions ``2R - 2`` to ``2R + 1``. They always contain
``lo``, ``lo + 1`` and ``lo + 2``: two positions for any field, and a
third for the field that skips the stuff byte of an increment. H3 comes
from the pointer capture register. When H3 is the first byte of the
field, ``lo`` is the position of S.

The address stage forms the row of each emission from the read
position, the channel's backlog and the action of its span, all known
before the word reaches it (section 10.2), so no read address waits for
a loop result. The row of the emission at X - 2 is formed as for action
none, before the result is taken. It also serves the other actions: an
increment needs ``lo + 1`` in place of ``lo`` (at backlog +24, X + 2 in
place of X + 1), which the row holds, and a decrement needs H3 in place
of a stored position. From X - 1 on the row follows the action taken at
X - 2.

Every position that an emission at ``P`` reads from the macro lies from
``P - 3`` to ``P + 7``, since ``lo`` lies from ``P - 4`` to ``P + 4``
(section 3.1). Table 2.2 gives the distances to the write position
``p`` of the read word.

.. table:: Table 2.2. Write and read distances, in stored positions

   =====================================  ==============  ==========================================
   Quantity                               Value           Derivation
   =====================================  ==============  ==========================================
   Read distance ``N``                    20 to 23        ``ppd`` specification 4.2
   Positions read from the macro          ``P - 3`` to    ``2R`` from ``lo + 1``, ``2R + 1`` up
                                          ``P + 7``       to ``lo + 3``
   The same against the write position    ``p - 26`` to   ``P = p - N``
                                          ``p - 13``
   Newest position written at the read    ``p``           written one edge before the read
   Oldest position intact at the read     ``p - 31``      the write at the read's edge is ``p + 1``
                                                          at most
   Spare before a position is             5 positions     ``p - 26`` against ``p - 31``
   overwritten after its last read
   Spare before a position is read        13 positions    ``p - 13`` against ``p``
   =====================================  ==============  ==========================================

Ports A and B never address one row in the same cycle. At an edge, port
B reads for the word in the address stage and port A writes the word
behind it, which is the next channel (``c + 1`` modulo 16), so the rows
differ in their channel bits. Only after a moved frame start can both
words carry channel 0. The rows then differ in their position bits,
since the read row is formed from the read position of its own word
and its positions lie 13 to 27 positions behind the write position of
the word behind it, 6 to 14 rows.

2.3 Pair registers
------------------

Every channel has a 16-bit pair register in its lane's read side, which
holds row ``R - 1`` of the channel's next emission. After each emission
the pair register takes the row just read when the row of the channel's
next emission (at ``P + 1``) differs from it, and keeps its content
otherwise. ``lo`` moves by 0, 1 or 2 positions from one emission of a
channel to the next (Table 2.3), so the row moves by 0 or 1, and the
row loaded is always the row before the next one. The pair register
needs no read of its own.

.. table:: Table 2.3. Step of ``lo`` from one emission of a channel to the next

   ============================================================  ======
   Emission, followed by the channel's next emission             Step
   ============================================================  ======
   Any 8-bit emission outside the junction                       1
   7-bit leak at ``b mod 8 = 0``                                 0
   9-bit leak at ``b mod 8 = 7``                                 2
   Other 7-bit and 9-bit leaks                                   1
   Increment: the emission whose data bytes are X and S + 1      2
   Decrement: the emission whose first data byte is H3           0
   X - 2, whose row is formed for action none                    0 to 2
   ============================================================  ======

The refill needs no port cycle and no spare word. The pair register is
loaded from the read that its channel's own emission makes, in the
update stage that follows the read capture stage, and the channel's next
emission uses it 16 accepted words later. It therefore works alike at
the contract's fill of 3 words in 4 and at full rate, one word in every
cycle. A lane meets its 16 channels in turn, one per accepted word, so
its pair registers are built as a ring of sixteen that moves one step per
accepted word, transport overhead words included, and brings each pair
register to the read capture stage with its channel's next word (section
10.2).

A row that moves by more than one, when an action-3 result sets the
backlog, at a core reset or at a moved frame start, leaves the pair
register on a wrong row until the channel's row next moves by one. In
each case the channel emits all ones until then (section 4.4).

3. Emission
===========

Every egress payload word carries one emission per lane for the lane's
channel, a field of 7, 8 or 9 bits, as in ``ppd`` (``ppd``
specification 7.1). ``ppd_lane`` takes every field from the channel's
data stream, so that the stuff byte removed in an increment frame and
H3 inserted in a decrement frame stand in the field at every backlog,
whichever emission reaches them.

3.1 Window at every backlog
---------------------------

The data stream of a channel is its SPE bytes in order: every stored
position, except S in an increment frame, plus H3 after X in a
decrement frame. Data bytes are numbered by stored position. Away from
the junction of a frame, data byte ``n`` is the stored byte ``B[n]``. At
the junction the bytes up to X keep their numbers and the bytes after X
are numbered on from X, as Table 3.1 gives.

.. table:: Table 3.1. Data byte X + m at the junction of a frame

   =========  ==================  ==================  ==================
   ``m``      Action none         Increment           Decrement
   =========  ==================  ==================  ==================
   0 or less  ``B[X + m]``        ``B[X + m]``        ``B[X + m]``
   1          ``B[S]``            ``B[S + 1]``        H3
   2 or more  ``B[S + m - 1]``    ``B[S + m]``        ``B[S + m - 2]``
   =========  ==================  ==================  ==================

The backlog ``b`` of a channel, -32 to +32 bits, places its fields. The
emission at stored position ``P`` takes ``k`` bits (7, 8 or 9) of the
data stream starting at bit ``r = b mod 8`` of data byte ``n = P +
floor(b / 8)``, with bit 0 the most significant bit of a byte. Its field
therefore lies in data bytes ``n`` and ``n + 1``, and the channel's next
emission has the backlog ``b + k - 8``. A backlog of -32 to +32 bits
keeps every field within data bytes ``P - 4`` to ``P + 4``.

The emissions from X - 3 to S + 3 (span offsets 779 to 782 and 0 to 3)
are the junction. They use the numbering of Table 3.1 and the backlog
that the channel has at X, which no leak changes there (section 4.2).
After the emission at S + 3 the backlog becomes ``b + 8`` after an
increment and ``b - 8`` after a decrement, and data bytes are numbered
by stored position again. The first stored position ``lo`` that a field
needs (section 2.2) is ``n`` away from the junction, and within it the
stored position of data byte ``n``, or of ``n + 1`` when data byte ``n``
is H3.

Table 3.2 gives, for the backlogs that are whole bytes, the byte that
each emission of the junction takes, and the backlog after S + 3. Its
rows include the cases of the first two justifications of a burst (an
increment at +8 after an increment four frames earlier), a decrement at
+16, an increment at -24, and justifications at -24, -16, +8, +16 and
+24. At other backlogs each field takes the last ``8 - r`` bits of the
byte given and the first bits of the next data byte along the row.

.. table:: Table 3.2. Data byte taken by each emission of the junction at whole-byte backlogs

   =======  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======
   ``b``    Act.   X - 3   X - 2   X - 1   X       S       S + 1   S + 2   S + 3   ``b``
   at X                                                                            after
   =======  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======
   +24      inc    X       S + 1   S + 2   S + 3   S + 4   S + 5   S + 6   S + 7   +32
   +24      dec    X       H3      S       S + 1   S + 2   S + 3   S + 4   S + 5   +16
   +16      inc    X - 1   X       S + 1   S + 2   S + 3   S + 4   S + 5   S + 6   +24
   +16      dec    X - 1   X       H3      S       S + 1   S + 2   S + 3   S + 4   +8
   +8       inc    X - 2   X - 1   X       S + 1   S + 2   S + 3   S + 4   S + 5   +16
   +8       dec    X - 2   X - 1   X       H3      S       S + 1   S + 2   S + 3   0
   0        inc    X - 3   X - 2   X - 1   X       S + 1   S + 2   S + 3   S + 4   +8
   0        dec    X - 3   X - 2   X - 1   X       H3      S       S + 1   S + 2   -8
   -8       inc    X - 4   X - 3   X - 2   X - 1   X       S + 1   S + 2   S + 3   0
   -8       dec    X - 4   X - 3   X - 2   X - 1   X       H3      S       S + 1   -16
   -16      inc    X - 5   X - 4   X - 3   X - 2   X - 1   X       S + 1   S + 2   -8
   -16      dec    X - 5   X - 4   X - 3   X - 2   X - 1   X       H3      S       -24
   -24      inc    X - 6   X - 5   X - 4   X - 3   X - 2   X - 1   X       S + 1   -16
   -24      dec    X - 6   X - 5   X - 4   X - 3   X - 2   X - 1   X       H3      -32
   =======  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======

With action none every emission takes the stored position of its own
column shifted by ``b / 8``, and ``b`` is unchanged.

3.2 X and S
-----------

Table 3.3 gives what the read side does at each emission of the
junction.

.. table:: Table 3.3. Emissions of the junction

   ==========  ===========  ==============================================================
   Emission    Span offset  Read side
   ==========  ===========  ==============================================================
   X - 3       779          No field reaches past X (``b`` at most +24 at X)
   X - 2       780          Takes the loop result and the missed decision (section 4.1);
                            the row was formed as for action none; the field uses the
                            action and j1 just taken
   X - 1       781          Row formed with the action taken
   X           782
   S           0
   S + 1       1
   S + 2       2
   S + 3       3            Last emission that can take H3 (``b = -24``); after it the
                            backlog moves by 8 bits in the direction of the action
   ==========  ===========  ==============================================================

Data bytes up to X belong to the span that ends at X, and H3 and the
data bytes after X to the span that begins there. A field of the
junction may hold bytes of both (section 4.3).

3.3 Read lead
-------------

With a backlog ``b`` at X, the first emission whose field needs a data
byte after X, and so the action, is the emission at X + u with the
smallest ``u`` for which ``8u + b > 0``. Table 3.4 gives it.

.. table:: Table 3.4. First emission that needs the action

   ===============  ========================
   ``b`` at X       Emission
   ===============  ========================
   +17 to +24       X - 2
   +9 to +16        X - 1
   +1 to +8         X
   -7 to 0          S
   -15 to -8        S + 1
   -23 to -16       S + 2
   -24              S + 3
   ===============  ========================

The loop holds the backlog within -24 to +24 at every X (``ppd``
specification 7.6.3, step 6), so the action is needed two bytes before
X at the earliest, a read lead of two bytes (``ppd`` specification 8.4),
and the read side takes every channel's result at X - 2, whatever its
backlog. The rows are formed so that the read address of X - 2 does
not depend on the result (section 2.2), and the result is first used in
the read capture stage of X - 2 (section 7).

4. Loop result and read side
============================

The read side keeps for each channel its backlog, the action of its
span or all ones, a deferred-leak flag, the distance from X back to the
J1 of its span, and its pair register (section 10.2). It takes the
loop's result for the next span from the pointer capture register at
the channel's emission at X - 2, and reads the j1, leak count and leak
direction of the span from the capture register at every emission
until span offset 756 (section 4.1).

4.1 Result coding
-----------------

The loop writes a 17-bit result into the H1 and H2 bits of the capture
register and the bit beside them (capture parameter ``RESULT_BITS`` =
17). Table 4.1 gives its fields. Bits 11:0 of actions 0 to 2 are those
of ``ppd`` (``ppd`` specification, Table 3).

.. table:: Table 4.1. Loop result

   =======  ===========  ===========================================================
   Bits     Field        Meaning
   =======  ===========  ===========================================================
   9:0      j1           Actions 0 to 2: J1 span offset 0 to 782; 783: J1 on H3 and
                         at offset 782; 1023: no J1 in the span
   6:0      backlog      Action 3: backlog held from X - 2 through the all-ones span
                         and at the next X, two's complement, -24 to +24; bits 16:12
                         and 9:7 are zero
   11:10    action       0 none, 1 increment (S is stuff), 2 decrement (H3 is data),
                         3 all ones
   15:12    leaks        Number of leaks in the span, 0 to 8; 9 to 15 make no leak
   16       direction    0: 7-bit leaks, which lower the backlog; 1: 9-bit leaks,
                         which raise it
   =======  ===========  ===========================================================

A plain AIS result carries backlog 0 (result 0x00C00). A channel that
joins a concatenated group gets action 3 with its master's backlog
(section 5.3).

The read side uses the result bits of the capture register beyond the
take: the j1, leak count and direction of a span are read at every
emission from the take to span offset 756. The result bits of a channel
must therefore be written once per frame, after that frame's H1 and H2
are captured and before its X - 2, and keep their value until the next
frame's H1, which the read side meets at span offset 760. Table 4.2
gives the capture events as the read side meets them.

.. table:: Table 4.2. Capture events against the read side's span offset

   ==============================  =========================================
   Event                           Span offset of the read word
   ==============================  =========================================
   H1 written, result flag and     760
   bit 16 cleared
   H2 written                      761
   H3 written                      762
   Loop result written, flag set   after 761, before 780 (section 6.3)
   Take                            780
   ==============================  =========================================

The take happens at the edge that loads the channel's emission at X - 2
into the read capture stage (section 10.2). At that edge the capture
register clears the result flag and loads the missed flag with the
inverse of the result flag, as in ``ppd`` (``ppd`` specification 5), and
the read side registers the result, the result flag and H3. The first
take of a channel after a moved frame start sets the missed flag
whatever the result flag (section 4.4). Table 4.3 gives the outcome.

.. table:: Table 4.3. Outcome of the take at X - 2

   ===================  =============================================  ===================
   At the take          Emissions from X - 2 to the next X - 3         Backlog
   ===================  =============================================  ===================
   Flag set, action     Data stream with the junction of the action    As at X; +8 or -8
   0, 1 or 2            (section 3), the span's leaks (4.2), J1 flags  after S + 3
                        by the new j1 (4.3)
   Flag set, action 3   All ones                                       Bits 6:0 of the
                                                                       result
   Flag clear           All ones; missed flag set; LOOP_OVERRUN        0
   First take after a   All ones; missed flag set; LOOP_OVERRUN only   0
   moved frame start    if the flag is clear
   ===================  =============================================  ===================

An all-ones emission is the field 0x1FE with 8 bits (count code 2) and
no SPE-start flag, as in ``ppd``. It makes no leak, even at a leak slot.

4.2 Leak slots
--------------

A span whose result gives ``k`` leaks makes them at the emissions whose
span offset is ``783 (2i + 1) / (2k)`` (integer division), ``i = 0`` to
``k - 1``, listed in Table 4.4. With direction 0 each is a 7-bit field
and with direction 1 a 9-bit field, at any backlog, 0 included. The
count and direction taken at X - 2 hold for the emissions from that
take to the next, which contain the span's offsets 0 to 782.

.. table:: Table 4.4. Leak slots

   =====  ================================================
   Leaks  Span offsets of the slots
   =====  ================================================
   0      none
   1      391
   2      195, 587
   3      130, 391, 652
   4      97, 293, 489, 685
   5      78, 234, 391, 548, 704
   6      65, 195, 326, 456, 587, 717
   7      55, 167, 279, 391, 503, 615, 727
   8      48, 146, 244, 342, 440, 538, 636, 734
   =====  ================================================

A 9-bit leak at a backlog with ``b mod 8 = 0`` starts on a data byte
boundary. When its ninth bit would be the first bit of a J1 byte, it is
emitted as 8 bits, and the leak is made at the channel's next emission
whatever its span offset. A flagged 9-bit field that starts on a byte
boundary thus holds the first bit of J1 in its first bit, as in ``ppd``
(``ppd`` specification 7.2). The last slot is at offset 734 and a
deferred leak falls at 735 at the latest, so no leak falls in the
junction and every emission from X - 3 to S + 3 has 8 bits.

4.3 SPE-start flag
------------------

``egr_spe`` of a lane is set on the emission whose field holds the
first bit of a J1 byte of the data stream (``ppd`` specification 7.3).
A data byte is J1 when its span offset equals its span's j1, or when
that j1 is 783 and the byte is H3 or has span offset 782. Data bytes up
to X belong to the span that ends at X and are judged by its j1, taken
at the X - 2 before. H3 and the data bytes after X belong to the new
span and are judged by the j1 taken at this X - 2. The new span of an
increment frame begins with S + 1 (offset 1), so a j1 of 0 then marks
no byte.

The field of ``k`` bits from bit ``r`` of data byte ``n`` holds the
first bit of byte ``n`` when ``r = 0``, and of byte ``n + 1`` when ``r
+ k`` is 9 or more. An all-ones emission carries no flag. The data
bytes up to X of a span emitted as all ones carry no flag at the next
junction, since that span's j1 is none.

4.4 Slips, AIS and missed results
---------------------------------

The read side never slips by itself. The loop refuses a justification
that would take the backlog past -32 or +32 (``ppd`` specification
7.6.3, step 2) and writes action none, so the data stream then carries
S as data or leaves H3 out, one byte more or less than the line's
justification would give, with the byte alignment kept. Because the
plan holds the backlog within -24 to +24 at every X, a justification in
the direction of a backlog of +24 or -24 is accepted and takes the
backlog to +32 or -32 after S + 3, the edges of the window, where
fields lie in stored positions ``P + 4`` and ``P - 4`` (Table 3.2,
first and last rows). The loop's refusal is reached only with a backlog
forced past 24 at X.

An action-3 result and a clear result flag at X - 2 make every emission
from X - 2 to the next frame's X - 3 all ones, and set the backlog to
the result's bits 6:0, or to 0 when the flag was clear. A clear flag
also sets the channel's missed flag and raises LOOP_OVERRUN (``ppd``
specification 8.4). The loop then plans the next span from a centred
plan state. Rows and pair registers go on through the all-ones span
with the backlog set, so they hold the right rows when the next result
is taken. A channel that leaves the all-ones span emits its data from
X - 2 at the backlog set. A channel in AIS, LOP, AISC or LOPC, a slave
in CONC whose master is not in NORM and every channel under
CONFIG.force_ais get action 3 with backlog 0 in every frame (section
5.2).

A channel that joins a concatenated group in mid-leak gets action 3
with its master's backlog at the next X. It emits that span as all ones
and then holds its master's backlog, actions and leak slots.

After a core reset every channel emits all ones with backlog 0 until
its first take of a result with action 0 to 2. The read side emits for
every payload word from the moment the tracker is in frame, and the
rows of a channel follow its positions from its first emission, so the
pair registers hold the right rows at the first take. A channel's
fields are fixed from its first take.

A moved frame start (FRAME_MOVED) changes every channel's read position
by a jump (``ppd`` specification 3.2). The jump can drop or repeat a
channel's take, leak slots and backlog step after S + 3, leave its pair
register on a wrong row, shift the capture of H1, H2 and H3 against the
spans, and read a channel again fewer than five accepted words after its
previous read, before that read's state is written back. The read side
therefore resynchronizes every channel with the loop. From the word that
carries the moved frame start on, every channel emits all ones, and its
next take counts as missed whatever the result flag: the capture sets
the channel's missed flag, the backlog is set to 0, and the channel
emits all ones to the next frame's X - 3. The loop plans the next span
from the reset plan state, as for any missed result, so the read side
and the plan both start it at backlog 0, and the channel's fields are
fixed again from that take on. LOOP_OVERRUN is raised only when the
result flag was clear. The J1 of the span whose result was
dropped is not known to the read side, so the bytes of that span that
are emitted from the next take on carry no SPE-start flag. Words already
in the read side's stages when the moved frame start arrives keep their
emissions. A further moved frame start before the take sets the channel
to wait again, so each channel resynchronizes at its first take after
the last move.

5. Spread leak plan as built
============================

The loop plans every span by the spread leak plan of ``ppd``
specification 7.6.3 in ``ppd_spread_planner``, one channel per loop
step. Its arithmetic is that of the model's ``SpreadPlan``
(``model/ppd_model.py``) bit for bit, and it uses no divider.

5.1 Plan state
--------------

The plan state takes 70 bits. The plan word of the plan-state macro
(section 6.1) holds 48 of them, and the context word holds E, n and s
in the 23 bits that ``ppd`` gives to ``o_x``, F, the frames since an
event and its spare byte. The other fields of the context word keep
their ``ppd`` positions (``ppd`` specification, Table 12). Table 5.1
gives the layout.

.. table:: Table 5.1. Plan state

   ========  ===========  ======================================================  ========
   Word      Bits         Field                                                   Reset
   ========  ===========  ======================================================  ========
   plan      6:0          b, backlog at X, two's complement                       0
   plan      26:7         P, 14 integer and 6 fractional bits, with flag 1;       0
                          C in 20:7, integer, with flag 0
   plan      27           flag: 1 while there is an estimate                      0
   plan      47:28        R, rate phase in 1/64 frame                             0
   context   37:33        E[4:0], frames since the last justification             31
   context   49:42        E[12:5]                                                 255
   context   55:54        E[14:13]                                                3
   context   61:56        n, rate leaks since the last justification, 0 to 32     0
   context   62           s, 0 increment, 1 decrement                             0
   context   63           (zero)                                                  0
   ========  ===========  ======================================================  ========

The model's direction of 0, which it holds only until the first
justification after a reset or an AIS result, reads as s = 0. It meets
only a channel without an estimate and with E = 32,767, where both
values plan alike.

5.2 Rule
--------

Each step reads the plan state with the context. When the channel's
missed flag is set, the plan starts from the reset state of Table 5.1.
The planner works in five stages beside the pointer interpreter and
takes the span's action in its stage 2, so it computes every quantity
that the action selects before the action is known, and the action
only selects among them. In stage 2 the action and the new pointer
select only b after S and s, which stage 3 computes with first. Every
other field passes into stage 3 with each value that it can take and a
registered selection of its own, so that the action, which is decoded
late from the interpreter's outputs, loads a few flip-flops only. Stage
3 moves b after S by at most one rate leak and one centring leak, so it
ranges all five results of b after S +- 2 side by side, each by a
comparison of b after S with a constant, and the centring and the rate
leak only select among them. Stage
0 takes its inputs from the two macros, which stand at opposite ends of
the loop, so it only adds and compares, and the missed flag is applied
in stage 1. Table 5.2 gives the stages.

.. table:: Table 5.2. Planner stages

   ======  ===================================================================
   Stage   Work
   ======  ===================================================================
   0       E + 1, saturating at 32,767 (the interval I of a justification);
           I - C; R + 512; E below 3, below 31, from 16,383; I against
           P >> 6
   1       Reset state on a missed flag; 8 \|I - C\| <= C; the mean
           (I + C) x 32; the moved estimate; with an estimate, the timeout
           64 I >= 5 P or I = 32,767; b + 8 and b - 8 and whether each
           slips; R + 512 - P; R + 512 less the moved estimate
   2       Slip decision; b after S and s by the action; the plans of E,
           P or C, R and the rate leak, held for stage 3 with their
           selections
   3       E, P or C, R, n and the rate leak by the registered selections;
           b after S +- 2, each ranged; rate leak (n below 32) and
           centring as selections among them; b after S +- 8
   4       Leaks of the span, at most 8, and b at the next X
   ======  ===================================================================

The moved estimate ``P + round((64 I - P) / 64)``, with halves rounded
away from zero as the model does, is computed as ``P - (P >> 6) + I``
less one when the fraction of P exceeds 31, or 32 when ``64 I >= P``.
With P = 0 the planner takes no rate leak and leaves R as it is.

The planner computes, per span:

1. A justification (increment +1, decrement -1) that would take ``|b +
   8 j|`` past 32 is refused: the action becomes none, the slip count
   increments and SLIP is raised. Otherwise ``b = b + 8 j``.
2. A new pointer (every entry into NORM, an NDF in NORM, or a pointer
   accepted in NORM without an action) sets E = 32,767 and P, C, n and
   R to 0. The loop finds it from the interpreter's outputs and the
   context word as read.
3. After an accepted justification E = 0, n = 0 and s = j. The estimate
   follows the interval I in the model's order: a turn of direction or
   I above 16,383 clears P and C, I below 32 leaves them, two intervals
   within one eighth set P to their mean and R to 0, another interval
   without an estimate becomes C, and with an estimate P moves by
   1/64 of the way toward I.
4. Without a justification E = I. A channel with an estimate loses it
   (P = C = 0) at the timeout, when 64 I reaches 5 P or I reaches
   32,767. Without an estimate nothing times out: C stays until the next
   justification, whose interval agrees with it, replaces it or, above
   16,383 frames, clears it.
5. With an estimate R grows by 512 (8 frames), and when it reaches P it
   loses P and, while n is below 32, n increments and one leak is made
   in direction s.
6. Centring uses the loop's own count of loops since the core reset
   (11 bits, 0 in the first loop): without an estimate a backlog not 0
   leaks one bit toward 0 when the count is a multiple of 2,048, and
   with one a backlog beyond 16 bits leaks every 512 loops when it has
   direction s, every 2,048 when it has the other.
7. The backlog is brought within -24 to +24, and the span's leaks are
   the difference from b after S, at most 8. A count above 0 lowers the
   backlog (7-bit leaks, direction 0 in the result).

A channel gets an AIS result (action 3 with backlog 0) in state AIS,
LOP, AISC or LOPC, as a slave in CONC whose master is not in NORM, and
under CONFIG.force_ais. Its plan state returns to the reset state of
Table 5.1, s included, and its span has no leaks. The burst count of ``ppd`` specification 6.5 counts the frame's
justification (the channel's own in NORM, its master's for a slave in
CONC with a master in NORM), also under CONFIG.force_ais, when the
channel's E before the span is below 3. An AIS result, a missed result
and a new pointer leave E at 32,767, so no justification counts in the
frame after them, and under CONFIG.force_ais only a justification in
its first frame can count.

5.3 Groups
----------

A slave whose master is in NORM, with CONFIG.force_ais clear, takes its
master's j1, action, leaks and whole plan state after the master's
span, which the loop holds from the master's last stage. Its burst and
slip counts stay its own. It decides the slip from its own backlog and
the master's action before the master's slip decision, so a slave that
holds its master's backlog slips exactly when its master does.

A slave joins when its backlog at X differs from its master's, taking
0 for either of them whose missed flag is set, so a slave that missed
its result while its master also missed, or holds 0, does not join. A
joining slave writes the master's plan state and gets action 3 with the
master's backlog at the next X (section 4.1), so its read side emits
the span as all ones and then holds the master's backlog. A slave that
already holds it follows without an all-ones span.

6. Context loop
===============

The loop of ``ppd_lane`` (``ppd_lane_loop``) keeps the order,
sequencer, register access and pointer interpreter of ``ppd`` (``ppd``
specification 8) and adds the plan-state macro and the spread planner.
``ppd_loop`` stays as in ``ppd``.

6.1 Plan-state macro
--------------------

One ``RM_IHPSG13_1P_256x48_c2_bm_bist`` behind ``ppd_plan_ram`` holds
channel ``t``'s plan word at word ``t``, with A_DLY tied to 1 and the
built-in self-test port unused, as the context macro. It takes the
context macro's address, read enable and cycle in every access. Its
read is 5.26 to 5.40 ns at the slow corner, 5.85 to 6.01 ns with the
end-of-life derate, so its output goes straight into flip-flops, which
the floorplan places in front of its pins as it does the context
macro's.

Initialization writes the reset plan word (all zeros) with the default
context to words 0 to 191 in the same 194 cycles as ``ppd``. A
CHAN_STATUS read reads both macros, and bits 24:17 return s and P div
128 (``P[19:13]``, 0 without an estimate). A CHAN_STATUS write writes
the context alone, so it clears the burst and slip counts and leaves
the plan state.

6.2 Schedule
------------

The loop reads step ``k`` at cycle ``1 + 2k`` after its start, as
``ppd``, and writes the context, the plan word and the capture result
of that step at cycle ``8 + 2k``, two cycles later than ``ppd``. Each
single-port macro reads on the odd cycles and writes on the even ones,
so the read-to-write depth can only grow in steps of two cycles. Table
6.1 gives the stages of one step. CONFIG.force_ais reaches the loop
through a register of its own, so a write takes effect from the step
whose stage 2 begins at least one cycle after it, which covers every
step read after the write.

.. table:: Table 6.1. Stages of loop step ``k``

   ============  ============================================================
   Cycle         Work
   ============  ============================================================
   1 + 2k        Address to both macros and to the capture unit
   2 + 2k        Macro outputs and H1, H2 and the missed flag
   3 + 2k        Captured; interpreter stage 1; planner stage 0
   4 + 2k        Interpreter stage 2; planner stage 1
   5 + 2k        Result source, master, slip; planner stage 2
   6 + 2k        Planner stage 3
   7 + 2k        Planner stage 4; follow or join; capture write request
   8 + 2k        Context, plan word and result written
   ============  ============================================================

The last write comes 390 cycles after the start in either order
(``FIGURE loop_cycles`` of ``tests/unit/ppd_lane_loop_tb.sv`` at
commit 531cf66, against 388 for ``ppd``).

6.3 Deadline
------------

The loop's result is needed at the take at X - 2 (section 7, Table
7.1), one word later than a read lead of two bytes with the action used
at ``ppd``'s stage R2. ``make loop-deadline`` (``model/deadline.py`` at
commit bc4074d) repeats the step margins of ``ppd`` specification 8.4
with the write at ``8 + 2k``. Table 6.2 gives the margin of the binding
step, 189 (time slot 63) in both orders.

.. table:: Table 6.2. Loop deadline with a read lead of two bytes

   =================================  ===========  =================  ===============
   Result used                        Margin       Loop end after     Full rate:
                                      (cycles)     earliest need      channels missed
   =================================  ===========  =================  ===============
   one word after R2 (as built)       5            5 cycles           46 and 48
   at R2                              4            7 cycles           47 and 48
   one word before R2                 3            8 cycles           47 and 48
   two words before R2                1            9 cycles           48
   =================================  ===========  =================  ===============

The depth of ``ppd`` with the result at R2 leaves 6 cycles, so a loop
of the spread plan could add 6, 4 or 2 cycles with the result used 0, 1
or 2 words before R2. The loop as built adds 2 and keeps 5 cycles at
the binding step. The whole loop ends after the earliest need of any
channel, which is harmless because each channel's own need is later.
The full-rate figures are given for the single-stage and the
multi-stage order, outside the contract, where a missed channel emits
all ones and raises LOOP_OVERRUN (section 4.4).

7. Latency and throughput
=========================

Every datapath stage from the ingress register to the egress register
advances only on an accepted word, as in ``ppd`` (``ppd`` specification
9), so the latency is constant in words. ``ppd_lane`` has one stage
more than ``ppd``, the per-lane address stage that forms each lane's
read row (section 10.2). Egress word ``k`` is presented, with
``egr_valid``, two cycles after the cycle in which ingress word ``k +
374`` is accepted. The latency of 374 words is the window distance ``W
= 368`` plus 6 pipeline words (tag register, address, window read, read
capture, window assembly, bit select) and lies within the limit of 384.
``egr_valid`` is ``ing_valid`` delayed by exactly two cycles, and the
throughput is one egress word per ingress word at any fill. A channel's
data moves within the egress stream by its backlog, up to four bytes
(64 words) either way.

The six egress words that leave the pipeline after the first frame
start is accepted were tagged before it and carry eight ones in every
lane. ``egr_frame`` marks egress word 0 of row 0.

Table 7.1 gives when the read side uses the loop's result, for the
loop's deadline (section 6.3). A word is accepted in the cycle in which
``ing_valid`` is high, and a stage loads at the edge that ends a cycle
in which the input register holds an accepted word.

.. table:: Table 7.1. Need of the loop result of local channel ``c``

   ==========================================  =========================================
   Event                                       Edge
   ==========================================  =========================================
   Emission at X - 2 of channel ``c``          read word row 2, word ``1392 + c``
                                               (column 87), in the tag register with
                                               ingress word row 3, ``320 + c``
   Take: result, result flag and H3            edge that ends the cycle after ingress
   registered, result flag cleared             word row 3, ``323 + c`` is accepted
   Same event in ``ppd`` at its X (R2)         after ingress word row 3, ``354 + c``
   ==========================================  =========================================

The need therefore lies 31 words before ``ppd``'s, one word later than a
read lead of two bytes with the action used at ``ppd``'s stage R2,
because the address stage comes before the read capture.

8. Registers
============

The register map, the register port and its outcomes are those of
``ppd`` (noia-PPD Interface, section 4). The spread leak plan has no
leak cap, and its estimate of the justification interval takes the place
of the offset-frequency estimate ``F`` (noia-PPD STS-192 Pointer
Processor and Desynchronizer, section 6.5), so two registers change.
Table 8.1 gives the changes, and the interface gives their coding
(noia-PPD Interface, section 6.3).

.. table:: Table 8.1. Register changes

   ===========  =================  ===============================  ===================================
   Register     Field              ppd                              ppd_lane
   ===========  =================  ===============================  ===================================
   CONFIG       leak_cap (1:0)     leak slots per span, 2 or 3      reserved, read 0, writes ignored
   CONFIG       reset value        0x0000_0002                      0x0000_0000
   CHAN_STATUS  frequency (24:17)  ``F``, 8-bit two's complement    direction ``s`` (bit 24) and
                                                                    ``P`` div 128 (bits 23:17)
   CHAN_STATUS  burst (16:13)      justification events fewer       justifications 1 to 3 frames
                                   than 3 frames apart, force_ais   after the last accepted one, by
                                   included                         ``E`` (section 5.1)
   CHAN_STATUS  write              clears burst and slip counts     the same; the plan state is kept
   ===========  =================  ===============================  ===================================

Bits 23:17 give the estimate ``P`` in steps of 128 frames (16 ms), so
the 7 bits cover every estimate that the rule keeps (up to 16,383
frames). An estimate below 128 frames reads 0 there, as does a channel
without an estimate. Bit 24 is the stored direction ``s``. The burst
count follows ``E``, which an AIS result, a missing result and a new
pointer restart, so the first justification in a later frame is not
counted, and under CONFIG.force_ais only a justification in its first
frame can be. The register file takes a parameter that removes ``leak_cap``,
and at its default it keeps the netlist of ``ppd``.

9. Pointer jitter
=================

The pointer jitter of ``ppd_lane`` is measured on the stream that each
channel emits, with the sequences, limits, measuring band and demapper
smoothing of the ``ppd`` specification, section 7.5 (Table 8). A
channel runs through the model's pointer interpreter, the spread plan
as built (section 5) and the read side of sections 3 and 4, and every
emission is placed at its column time. The phase of an emission is the
position of its first bit in the data stream that the line sent (S
removed in an increment frame, H3 added in a decrement frame) less the
position of an ideal clock at the long-term rate of the sequence. A
field that starts elsewhere than where the previous field ended, or
that takes a byte that the line did not send as data, counts as a
stream fault and fails the sequence, and so does a slip. The phase is
therefore not the sum of the leaks alone, and a junction that skipped
or repeated a byte would show as a step of 8 bits.

The channel run evaluates the emissions from X - 3 to S + 3 of every
frame with a justification or an all-ones change, every leak slot and
the emission after it, and counts every other emission as a plain
8-bit field. Before the table, five sequences of 600 to 3,000 frames
are run once in this way and once with every emission evaluated, and
give the same phase steps. The block model gives the same field
lengths as the channel run on 135,558 emissions (16 leaks) of eight
STS-1s.

``make jitter-lane`` (``model/lane_jitter.py``, table and sweep) at
commit 34ef34f gave Table 9.1. The sweep families are those of the
``ppd`` specification, section 7.5, 984 runs in all, judged on their
worst run through the smoothing. Block figures are taken without the
smoothing.

.. table:: Table 9.1. Pointer jitter of ppd_lane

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
   Sweep: 87-3 cancelled, 10 runs  not run         0.587 (T =      1.3                pass
                                                   8,000)
   Sweep: pairs, 28 runs           not run         0.293 (S = 4)   1.3                pass
   Sweep: single, 128 runs         not run         0.293           0.3                pass
   Sweep: double, burst, 256 runs  not run         0.293           1.3                pass
   ==============================  ==============  ==============  =======  ========  ======

Every sequence and every family meets its limit through the 8 Hz
smoothing, in both directions, with no slip and no stream fault. The
figures equal those of the spread plan in the ``ppd`` specification
(Table 9), which places each leak at its slot: the read side of
``ppd_lane`` emits every leak where the plan puts it and adds no phase
step at the junction. At the block's output the periodic sequences
with a change and the 87-3 pattern exceed their limits, so the
demapper smoothing of the interface (noia-PPD Interface, section 3.3)
is required.

The RTL was compared with the model on two jitter sequences,
``lane_jitter_bursts`` (the burst of Table 8 on every STS-1) and
``lane_rate`` (justifications 32 frames apart, an estimate and four
rate leaks a channel). ``make jitter-rtl-lane`` in a clone of commit
143f359 found every emission of all 192 STS-1s equal in both, with the
same filtered phase. The burst sequence leaks nothing within its 18
frames, so the leaks that the RTL has shown are those of ``lane_rate``
and of the range step in the comparison cases. The slip of the plan cannot be
reached from the ports (section 4.4) and was run in the model only.

10. Implementation
==================

10.1 Units
----------

Table 10.1 lists the units of ``ppd_lane`` in data-flow order. Each is
one module in its own file. Units marked ``ppd`` are those of ``ppd``,
with the parameter given where ``ppd_lane`` sets one.

.. table:: Table 10.1. Units

   ======================  ===================================================================
   Module                  Function
   ======================  ===================================================================
   ppd_ingress             ``ppd``, POSITIONS = 32: input register, frame tracker, positions
                           modulo 32, tag register with a copy for each lane of the
                           moved frame start flag, channel (binary and one-hot),
                           junction tags and read position
   ppd_capture             ``ppd``, RESULT_BITS = 17: H1, H2, H3 and the loop results of
                           every channel, result and missed flags, a take that counts as
                           missed
   ppd_lane_window         The twelve lane macros and their read capture
   ppd_lane_window_ram     Wrapper of one two-port 256 x 16 macro
   ppd_lane_loop           Context loop with the spread plan: order, schedule,
                           initialization, status access
   ppd_spread_planner      Spread plan of one channel a step
   ppd_pointer             ``ppd``: pointer interpreter of one channel
   ppd_context_ram         ``ppd``: wrapper of the single-port 256 x 64 context macro
   ppd_plan_ram            Wrapper of the single-port 256 x 48 plan-state macro
   ppd_lane_readside       Leak slots, J1 anchor and shared stage tags of the read side,
                           the twelve lane readers, loop overrun
   ppd_lane_reader         Read side of one lane: address stage, channel state, take,
                           data byte selects, leaks, J1 flags, update of the channel state
   ppd_lane_pairs          Pair registers of one lane, a ring of sixteen
   ppd_lane_aligner        Data bytes and bit select of one lane
   ppd_egress              ``ppd``: egress register
   ppd_bridge              ``ppd``: register port handshake across the two clocks
   ppd_regs                ``ppd``, LEAK_CAP = 0: register file
   ppd_sync                ``ppd``: two-flop synchronizer
   ppd_reset_sync          ``ppd``: reset synchronizer with test bypass
   ppd_clock_gate          ``ppd``: wrapper of the integrated clock gate
   ppd_lane                Top level
   ======================  ===================================================================

10.2 Datapath pipeline
----------------------

Table 10.2 gives the stages that a word passes. Every stage register
updates only on an accepted word, except the input register, and each
lane has its own copy of the word strobe for its stages.

.. table:: Table 10.2. Datapath stages

   =====  ==================  ===============================================================
   Stage  Register            Content
   =====  ==================  ===============================================================
   I0     Input               ing_data, ing_valid, ing_frame, every cycle
   T1     Tag                 Write data, row and byte, capture enables, span offset; per
                              lane: moved frame start, channel (binary and one-hot),
                              junction tags, read position
   A2     Address             Per lane: read row ``{c, R}`` and read enable, the channel's
                              state, junction tags; shared: leak slots, J1 anchor
   M      Window macros       Port A write of the word in A2, port B read of the word in M;
                              per lane: J1 anchor
   R3     Read capture        Per lane: B_DOUT, pair register, loop result, result flag and
                              H3 of the channel, state and tags, J1 targets, span tags
   R4     Assembly, update    Per lane: two data bytes, bit offset, count, SPE-start flag;
                              the channel's next state, the row just read and the refill
   R5     Bit select          9-bit field per lane
   E      Egress              egr_data, egr_count, egr_spe, egr_frame
   =====  ==================  ===============================================================

The macros read with an output register of their own, so the word in T1
is six words ahead of the word in E, and with ``W = 368`` the latency is
374 words (section 7). Port A writes the word of T1 at the edge that
moves it to A2; port B reads at the edge that moves the word of A2 to M,
with the address that A2 holds.

Every tag that the twelve lanes use is loaded into a register of each
lane before any logic reads it, so that each net across the die runs
from one register to another. The ingress loads each lane's copy of the
channel, the junction tags (X - 3 to S + 3, the step from X, and X - 4)
and ``P`` in T1, on the lane's own word strobe, from registers that
already hold them for the next word (formed with the tracker's next
state) and from the input register's frame flag, which selects the
values of a frame start. The J1 anchor is copied into each lane in M
and the other span tags (leak slots, distance to X, the snapshot and
near-X flags and the read position) in R3. The read side resets only the
emission bit of each stage, since every other stage register is loaded
with its word before it is used.

The address stage forms each lane's row in one cycle. The backlog and
mode of the channel are selected by the lane's one-hot copy of the
channel in T1. The rows for the three shifts, ``(P + floor(b / 8) + 2 +
shift) div 2``, are formed beside the shift itself, which gives ``R =
(lo div 2) + 1`` with ``lo = P + floor(b / 8) + shift`` (section 2.2).
The whole state is selected by the binary copy and registered with the
row, so the channel state is selected once per word and carried down
the stages. Each lane's capture fetch has its own copy of the channel
register in M, loaded from the address register, so that no buffer tree
of another select stands between it and the capture's selects.

The read capture stage takes ``B_DOUT`` straight into flip-flops in
front of the macro pins (the macro leaves about 1.2 ns of the cycle
after its clock-to-output of 5.07 to 5.21 ns at the slow corner) and
registers the fetched result, flag and H3 straight from the capture's
selects. Everything else is chosen after these registers: the take, the
data byte selects of Table 10.3, the leak, the J1 flags and the next
state. The span's J1 falls on data byte ``k`` of the field when ``j1 =
anchor + floor(b / 8) + k - shift`` (shift -1 after the take of an
increment, +1 of a decrement, else 0), so the macro stage forms both
targets (``k`` = 0 and 1) from the state and the anchor, and the read
capture stage compares the fetched j1 with them. The update stage then
forms the row of the channel's next emission, at ``P + 1``, and decides
the pair register's refill.

.. table:: Table 10.3. Data byte selects of the aligner

   ======  ==================================
   Code    Byte
   ======  ==================================
   0       pair register bits 7:0, ``2R - 2``
   1       pair register bits 15:8, ``2R - 1``
   2       row read bits 7:0, ``2R``
   3       row read bits 15:8, ``2R + 1``
   4       H3 of the channel
   ======  ==================================

Each channel has the state of Table 10.4 behind one clock gate, written
in the update stage of each of its emissions. The reset value of every
field is 0, so a channel after reset emits all ones with no J1 near X.
The clock gates of the read side and the aligners stay open while the
core reset is asserted, so that every register behind them takes its
reset value at a clock edge even when the reset begins without an edge,
as in a simulation from a random start. The frame tags of the egress,
whose unframed tag resets to 1, are held on the free clock with an
enable.

.. table:: Table 10.4. Channel state of the read side

   ===========  ====  ==================================================================
   Field        Bits  Content
   ===========  ====  ==================================================================
   backlog      7     ``b``, two's complement, -32 to +32
   mode         2     0 all ones, 1 action none, 2 increment, 3 decrement (the action
                      of the span, taken at X - 2)
   deferred     1     A 9-bit leak waits for this emission (section 4.2)
   x_distance   5     X minus the span offset of the span's J1, plus 1, when J1 lies
                      from offset 753 to X (783 counting as X); 0 for none; taken at
                      span offset 756 and used from 757 to S + 3
   ===========  ====  ==================================================================

The pair registers of a lane are a ring of sixteen 16-bit registers:
the register of the word in R3, that of the word in R4, and fourteen
more. The ring moves one step on every accepted word, so each register
comes back to R3 with its channel's next word, 16 words later. At R4 the
register takes the row just read when the row of the channel's next
emission differs from the row just read. That decision and the row are
registered and take effect one step further round the ring, so that the
row comparison drives one flip-flop and not sixteen selects. The ring
needs no channel select, at the cost of clocking the lane's 256 pair
flip-flops and the 17 refill flip-flops on every accepted word.

A channel's state is written at the edge that loads the stage after R4
with its word, and the address stage selects it for the channel's next
word 16 words later. A channel read again fewer than five words after
its previous read takes its state from before that read (section 4.4).

Each lane holds a resynchronization bit for each of its channels. The
word that carries a moved frame start (a tag of the lane's own copy in
T1) sets all sixteen as it enters A2, and the channel's next take clears
its bit. The bit travels down the stages with each word read while it
is set, makes that word's emission all ones, and at the take drives the
lane's second take line to the capture, which then loads the missed
flag with 1.

10.3 Size by unit
-----------------

The size was planned from that of ``ppd``, whose release RTL synthesizes
to 39,235 logic cells (noia-PPD STS-192 Pointer Processor and
Desynchronizer, section 15), with what the lane-cut window and the
spread plan add. Table 10.5 gives the additions by unit. The locked cell
ceiling of ``ppd_lane`` is 90,000, twice the planned 45,000 logic cells.

.. table:: Table 10.5. Planned size by unit

   =============================  ==========  ============  ==================================
   Unit                           Flip-flops  Cells         Addition
   =============================  ==========  ============  ==================================
   ppd, release RTL               12,263      39,235        (base)
   Read side                      3,072       3,072         pair registers, 16 bits a channel
   Pointer capture and read side  768         768           result and leak count, 4 bits
                                                            wider a channel
   Read side and aligners                     1,600         wider channel selects and bit
                                                            selects (four-input selects)
   Context loop                               about 330     spread planner, one for all
                                                            channels
   Total                          16,103      about 45,000
   =============================  ==========  ============  ==================================

The flip-flops and selects are those of the lane-cut window in the
storage study of ``ppd`` (noia-PPD STS-192 Pointer Processor and
Desynchronizer, section 7.6.2, Table 11): 3,840 flip-flops and about
1,600 four-input selects, which together give 44,675 cells. The spread
planner is a single unit, because the loop visits the channels in turn,
and the plan allows it the rest of the 45,000. The per-lane read rows and
the per-lane copies of the channel select are not counted, so the plan
is a lower bound for the read side. At the growth of ``ppd`` from
synthesis to placement (61,998 placed cells for 39,261 logic cells, run
r13) the plan gives about 71,000 placed cells.

The synthesis of the committed RTL (commit 683fa6c, ``make synth
LEVEL=ppd_lane``) gives 49,871 logic cells and 16,030 flip-flops, 10.8%
above the plan, and replaces the plan as the size of the level. The
first synthesis, of the same units before the read side was reduced,
gave 65,096 logic cells and 18,526 flip-flops. Table 10.6 gives both by
unit beside ``ppd``. Each unit is synthesized alone with the flow's
mapping, so the totals by unit exceed the flat figures by the
optimization across units that the flat synthesis makes.

.. table:: Table 10.6. Logic cells by unit

   ====================  ==========  ===========  ===========  ==========  ==========  ==========
   Unit                  ppd         Planned      First        683fa6c     54c7199     0caa17e
                                     change       synthesis                (run r15)   (run r16)
   ====================  ==========  ===========  ===========  ==========  ==========  ==========
   Read side             16,439      +5,440       39,348       22,436      25,440      26,631
   Pointer capture       19,039      (read side)  19,427       19,434      19,415      19,669
   Context loop          1,775       +330         4,750        4,750       4,765       4,894
   Aligners              4,836       (read side)  2,664        2,664       2,676       2,676
   Ingress               882         0            1,101        1,098       2,058       2,193
   Egress                391         0            391          391         391         391
   Register bridge       356         0            356          356         356         356
   Registers             319         0            336          302         303         311
   Window capture        321         0            253          253         253         253
   Reset synchronizers   12          0            12           12          12          12
   Total by unit         44,370      +5,770       68,638       51,696      55,669      57,386
   Total, flat           39,235      +5,765       65,096       49,871      53,593      55,254
   Flip-flops by unit    12,294      +3,840       18,596       16,100      17,265      17,589
   Flip-flops, flat      12,263      +3,840       18,526       16,030      17,195      17,519
   ====================  ==========  ===========  ===========  ==========  ==========  ==========

The flat totals of commits 54c7199 and 0caa17e are those of the
synthesis of runs r15 and r16 (``make LEVEL=ppd_lane grt`` in fresh
clones). Their columns by unit come from clean archives of the two
commits synthesized with the hierarchy kept and the flow's mapping, the
method of the other columns.

The read side of commit 683fa6c takes 5,997 logic cells more than that of
``ppd``, against the 5,440 that the plan gave it with the capture and
the aligners, and the aligners take 2,172 fewer. It reads the span's
j1, leak count and direction from the capture register at every
emission, selects a channel's state once in the address stage, and
turns its pair registers in a ring of sixteen in step with the lane's
channels, so that no 16-to-1 select remains on them (section 10.2). The
first synthesis kept those fields per channel and selected them at the
macro stage, which cost 16,912 more logic cells and 2,494 more
flip-flops. The context loop grows by 2,975 cells, of which the spread
planner is 2,431, against about 330 planned.

The RTL of commit 54c7199 gives 53,593 logic cells (run r15). Every
lane takes its own registered copies of the tags that its address stage
decodes, which shortens the paths that failed in run r14 (section 11.1),
so the read side grows by 3,004 logic cells and the ingress by 960. The
RTL of commit 0caa17e gives 55,254 logic cells (run r16). It adds the
resynchronization after a moved frame start (section 4.4), the
ingress's registers of the next word's tags (section 10.2) and the
planner's registered selections (section 5.2), so the read side grows
by 1,191 logic cells, the capture by 254, the ingress by 135 and the
loop by 129.

The RTL of commit a77ac62 gives 55,388 logic cells of 110,091 cells in
all in the flow's count (run r18), after the ingress's next-word
position and the planner's rate phase were reformed (section 11.1), and
that of commit bfacbd3 55,434 of 110,188 (run r20), with the planner's
terms formed a stage earlier.

The sign-off size check holds the synthesized netlist, buffers and ties
aside, to 1.5 times the locked ceiling of 90,000 cells, at most 135,000.
On the synthesis of commit a77ac62 (the netlist of run r18) it passes
with 55,374 cells, and it counts 110,080 cells in all and 17,556
registers (``signoff run signoff/ppd_lane.toml --only size``, sign-off
1.6d). Earlier readings were 62,443 cells on the netlist of commit
683fa6c and 132,350 on the first synthesis. The synthesis of run r16
holds 109,753 cells, of which 54,497 are buffers, against 68,062 cells
with 14,467 buffers in run r15. The area that the mapping sees, 327,109
um2 against 316,215 um2 in run r15, passes the step of the kit's wire
load table at 317,520 um2 from the 50k to the 100k table, so the mapping
assumes longer wires and buffers far more. The floorplan removes those
buffers, so placement sees the same kind of netlist.

11. Floorplan
=============

11.1 Outline and utilization
----------------------------

``ppd_lane`` has an outline of its own: a core of 2502.24 x 1557.36 um
(412 rows, 3,896,888 um2) in a die of 2525.28 x 1580.04 um, 1.598:1 with
the long edge north (commit e59c3c9). It is the outline that 53%
starting utilization gives at 1.6:1 with the cells of commit a77ac62,
and its core size is frozen with the RTL in the level's flow settings.
The die is 155.04 um wider and 98.28 um taller than that of ``ppd``
(2370.24 x 1481.76 um), so ``ppd_lane`` does not drop into the slot of
``ppd`` (noia-PPD Integration Notes, section 11.1). The outline of
``ppd`` was the aim until run r16 showed it at its limit, and the trials
that decided between the two are given below.

Starting utilization is measured as in ``ppd`` (noia-PPD STS-192
Pointer Processor and Desynchronizer, section 12.1): the synthesized
cells, without the buffers that the floorplan stage removes and before
the scan flip-flops are swapped in, plus the macros, over the core area.
Measured this way, run r13's synthesized netlist holds 39,227 cells of
856,671 um2, which with the 959,580 um2 of its ten macros reads 53.03%,
the figure of its floorplan. Table 11.1 derives the planned figure of
``ppd_lane`` in the outline of ``ppd`` from the kit's LEF sizes.

.. table:: Table 11.1. Planned starting utilization in the outline of ppd

   ==============================================  ============  ============
   Item                                            Count         Area (um2)
   ==============================================  ============  ============
   Cells of ppd, run r13 without buffers           39,227        856,671
   Flip-flops (sg13g2_dfrbpq_1, 48.99 um2)         3,840         188,117
   Four-input selects (sg13g2_mux4_1, 38.10 um2)   1,600         60,964
   Spread planner (21.84 um2, the mean of ppd)     about 333     7,272
   Cells                                           about 45,000  1,113,024
   RM_IHPSG13_2P_256x16_c2_bm_bist, 419.95 x       12            690,247
   136.97 um
   RM_IHPSG13_1P_256x64_c2_bm_bist, 784.48 x       1             93,181
   118.78 um
   RM_IHPSG13_1P_256x48_c2_bm_bist, 596.48 x       1             70,850
   118.78 um
   Macros                                          14            854,277
   Starting utilization                                          57.4%
   ==============================================  ============  ============

The planned starting utilization is 57.4% (57.2% without the spread
planner). The storage study of ``ppd`` gave 58.8% for the same structure
with the 256 x 48 (59.5% with a second 256 x 64), because it counted the
added flip-flops at the area of the scan flip-flop (63.50 um2), which the
floorplan's measure does not yet see.

In the core of ``ppd`` the measured figure rose with the RTL: 57.09% for
commit 683fa6c (1,100,865 um2 of cells, as the floorplan of run r14
measures too), 59.44% for commit 54c7199 (1,181,296 um2, run r15) and
60.26% for commit 0caa17e (1,209,383 um2, run r16). In its own outline the synthesis of
commit a77ac62 holds 1,211,030 um2 of cells, which with the 854,277 um2
of macros reads 53.00% (commit e59c3c9, floorplan of run r18), and
that of commit bfacbd3 53.10% (1,214,991 um2, run r20). The
floorplan check and the utilization report of ``ppd_lane`` hold 53.0
+- 0.5% since commit e59c3c9, and they held the measured 60.26% before.

The placed design grows beyond its synthesized cells by scan flip-flops,
design repair, the clock tree, hold buffers and ties. In run r13 the
856,671 um2 at the floorplan became 1,404,204 um2 of placed cells, 1.64
times as much. Table 11.2 applies that growth to ``ppd_lane`` in the
outline of ``ppd`` and compares the placed density with that of
``ppd``, taken over the core outside the macro stacks (macros, channels,
gaps and the 10 um keep-out around every macro). The cells in the
channels (read capture flip-flops and macro input buffers) are taken out
at the channel budget of ``ppd`` (40,000 um2).

.. table:: Table 11.2. Placed density outside the macro stacks, outline of ppd

   ==============================  ============  ============  ============
   Item                            ppd, run      ppd_lane,     ppd_lane,
                                   r13           planned       683fa6c
   ==============================  ============  ============  ============
   Cells at the floorplan (um2)    856,671       1,113,024     1,100,865
   Placed cells (um2)              1,404,204     1,824,403     1,804,473
   Macro stacks (um2)              1,319,399     1,208,809     1,207,229
   Core outside the stacks (um2)   2,105,353     2,215,943     2,217,524
   Placed density outside stacks   64.8%         80.5%         79.6%
   ==============================  ============  ============  ============

About 80% is well above the 65% at which ``ppd`` closed, so the outline
was decided by a trial of synthesis, floorplan, placement and global
route in the outline of ``ppd``. It was judged by the global route's
overflow (0), the placed density by region and the placed setup slack
at the slow corner, which must be -0.36 ns or better (5% of the period).
If the outline of ``ppd`` could not close, the level was to take the
outline that 53% starting utilization gives at 1.6:1 with the long edge
north.

Runs r14, r15 and r16 placed the RTL of commits 3ded0ea, 54c7199 and
0caa17e in the outline of ``ppd``, run r17 the netlist of run r16 in
the 53% outline, and runs r18 and r20 the RTL of commits a77ac62 and
bfacbd3 in the level's own outline. Every trial ran with the clock at 7.234 ns, scan
flip-flops, clock gates, OCV, the end-of-life derate and the
uncertainty, with ideal clocks and placement parasitics at placement.
Table 11.3 gives the placed density by region (rows outside macros and
keep-outs, at placement, before the clock tree and repair) beside that
of ``ppd`` at the same stage, with the placed setup at the slow corner.
The regions of runs r18 and r20 are those of their own outline, with a centre
column 155 um wider and lane bands 98 um deeper than in the outline of
``ppd``.

.. table:: Table 11.3. Placed density by region and setup at placement

   =================================  ==========  ==========  ==========  ==========  ==========  ==========
   Region                             ppd         ppd_lane,   ppd_lane,   ppd_lane,   ppd_lane,   ppd_lane,
                                                  run r14     run r15     run r16     run r18     run r20
   =================================  ==========  ==========  ==========  ==========  ==========  ==========
   Outline                            ppd         ppd         ppd         ppd         own, 53%    own, 53%
   Core outside the channels          54.4%       64.5%       68.9%       70.5%       58.6%       58.8%
   Centre column                      53.0%       65.1%       69.0%       70.4%       60.6%       60.7%
   Lane band, west                    50.8%       57.2%       66.5%       70.1%       42.4%       42.7%
   Lane band, centre                  64.3%       66.1%       69.7%       71.3%       61.0%       61.3%
   Lane band, east                    48.3%       57.5%       69.5%       71.8%       40.2%       40.9%
   Channels                           13.9%       13.7%       13.3%       13.3%       13.4%       13.5%
   Whole core                         50.3%       60.4%       64.4%       65.9%       55.5%       55.7%
   Setup WNS, slow (ns)               +0.185      -2.484      -1.169      -0.892      -0.511      +0.144
   Setup TNS, slow (ns)                           -280.0      -25.65      -13.68      -2.969      0
   =================================  ==========  ==========  ==========  ==========  ==========  ==========

In the outline of ``ppd`` placed setup at the slow corner rose from
-2.484 ns (run r14) through -1.169 ns (run r15) to -0.892 ns (run r16)
as the RTL took out the long paths of each trial. After run r14 each
lane took its own registered copy of the tags that its address stage
decodes, in place of a die-wide repair tree from the read side's shared
decode, and the planner's stages were rebalanced. After run r15 every
lane copy was loaded from registers of the next word's tags (commit
237f9ab), and the pointer's late action selected fewer planner fields
(commit cda30da). Run r16 failed on the ingress's next-word position
(-0.89 ns) and the planner's ``along_phase_3`` (-0.72 ns), which
commits 9cdb691 and a77ac62 take out. The macro reads met timing in
every trial (run r16: plan state +0.81 ns, context +0.92 ns, every
window +1.01 ns).

The first global route ended with no overflow after 5 (run r14) and 6
(run r15) of its 50 extra iterations. In run r16, at 60.26%, hold repair
left the north-west corner of the core so full that the legalizer moved
cells by up to 430 um, and the global route cleared its overflow only
after 89 extra iterations, with the non-default rule taken off one clock
net of the read side. Table 11.4 gives the timing after the clock tree
and at the global route, and the use of the routing layers at the end of
the first global route, beside those of ``ppd`` (run r13, whose layer use is that of its final
global route).

.. table:: Table 11.4. Clock tree and first global route

   =================================  ==========  ==========  ==========  ==========  ==========  ==========
   Figure                             ppd, r13    ppd_lane,   ppd_lane,   ppd_lane,   ppd_lane,   ppd_lane,
                                                  run r14     run r15     run r16     run r18     run r20
   =================================  ==========  ==========  ==========  ==========  ==========  ==========
   Setup after hold repair (ns)       +0.042      -3.588      +0.055      -1.047      +0.053      +0.064
   Hold after hold repair (ns)                    +0.052      +0.051      +0.051      +0.051      +0.050
   Legalization after hold repair                                         430 um      38.5 um     40.8 um
   Extra iterations to 0 overflow                 5           6           89          5           5
   Setup at route, before repair      -0.471      -4.433      -1.019      -3.363      -0.904      -0.674
   Setup at route, after repair       +0.073      not run     -0.316      not run     -0.248      -0.031
   Metal2 use                         56.31%      62.86%      65.16%      66.98%      58.11%      57.90%
   Metal3 use                         57.17%      61.14%      63.66%      66.31%      57.85%      57.87%
   Metal4 use                         30.76%      29.85%      31.16%      35.45%      26.56%      26.22%
   Metal5 use                         23.17%      22.90%      25.12%      29.08%      20.48%      20.72%
   All layers, use                    36.80%      38.17%      40.19%      43.70%      35.03%      34.99%
   =================================  ==========  ==========  ==========  ==========  ==========  ==========

The outline of ``ppd`` is therefore not kept. At 59.44% (run r15) it
routed the level in 6 extra iterations, but at 60.26% (run r16) only by
dropping a clock trunk's rule, and it leaves no room in the north-west
corner, where the register port, the read side of lane 5 and the lane
band meet. In run r17 the same netlist as run r16 places in the 53%
outline with the same setup (-0.883 ns, set by the RTL) and 58.6%
density outside the channels against 70.5%, and the west lane band at
42.5% against 70.1%. The level takes the 53% outline from commit
e59c3c9, sized with the cells of commit a77ac62.

Run r18 places the RTL of commit a77ac62 in that outline (a fresh clone
of commit a6a56d0). The floorplan check passes on its placed database.
The first global route ends with no overflow after 5 of its 50 extra
iterations, on 7,450,178 um of wire and 35.03% of the routing resources
(43.70% in run r16), and legalization after hold repair moves cells by
38.5 um at most. After the clock tree and hold repair at both corners
setup reads +0.053 ns and hold +0.051 ns (Table 11.4).

Placed setup in run r18 misses the trial's target of -0.36 ns by 0.15
ns, on three endpoints of the spread planner (``phase_over_moved``
-0.511 ns, ``phase_less_moved_2[19]`` -0.448 ns and
``phase_less_moved_2[18]`` -0.264 ns), and every other path meets
-0.21 ns. The path runs from ``period_1[0]`` through the five-term sum
of the rate phase less the moved estimate in the planner's stage 1,
about 20 gates deep, and the same three endpoints are the only ones
below zero after the global route's repair. Commits 316eb3a and bfacbd3
form two of the five terms in stage 0, with the planner's outputs
proved equal to those of commit a6a56d0 by temporal induction.

Run r20 places the RTL of commit bfacbd3 in the same outline. Placed
setup at the slow corner reads +0.144 ns, on bits 16 to 19 of the
planner's new stage-0 base, and every other endpoint has +0.54 ns or
more. The first global route ends with no overflow after 5 of its 50
extra iterations, on 7,442,632 um of wire and 34.99% of the routing
resources. After the global route's repair setup reads -0.031 ns on one
read-side endpoint of lane 0 and hold -0.015 ns (Table 11.4). The
outline of 53% therefore meets both targets of the trial, and its die
area of 3,990,044 um2 at most is a sign-off goal of the level since
commit 8c73c3e.

11.2 Macros and channels
------------------------

The twelve window macros stand in two stacks of six on the west and east
core edges, lanes 0 to 5 west and 6 to 11 east, so that each lane's write
byte, read row and read data stay on the side of its north pins. The
lanes follow the north pins clockwise, up the west stack and down the
east stack, so that the lanes whose pins lie nearest the die's centre
sit at the top of their stacks and the longest wire from a lane's pins
to its macro is as short as the stacks allow. The 256 x 64 context
macro does not fit beside the south pins in the centre column, so it
sits at the south end of the east stack with its pins north, where the
east edge has no pins. The 256 x 48 plan-state macro stands on the south
edge, pins north, back to back with the west stack, so that no strip of
rows is left between them that the power grid cannot reach. Its east
edge is 125.9 um west of ``scan_in[0]``. Table 11.5 gives the macros in
the level's own outline as the floorplan of run r18 places them
(lower-left corners in die coordinates), from south to north.

.. table:: Table 11.5. Macros in the outline of ppd_lane, floorplan of run r18

   ==========  =====  ===========  =======  ========  ========  ===========
   Macro       Stack  Pins         Orient.  x (um)    y (um)    Top y (um)
   ==========  =====  ===========  =======  ========  ========  ===========
   lane 0      west   north        MX       11.52     11.34     148.31
   lane 1      west   south        R0       11.52     249.48    386.45
   lane 2      west   north        MX       11.52     396.90    533.87
   lane 3      west   south        R0       11.52     635.04    772.01
   lane 4      west   north        MX       11.52     782.46    919.43
   lane 5      west   south        R0       11.52     1020.60   1157.57
   plan state  south  north        MX       439.20    11.34     130.12
   context     east   north        R180     1729.28   11.34     130.12
   lane 11     east   south        MY       2093.81   230.58    367.55
   lane 10     east   north        R180     2093.81   378.00    514.97
   lane 9      east   south        MY       2093.81   616.14    753.11
   lane 8      east   north        R180     2093.81   763.56    900.53
   lane 7      east   south        MY       2093.81   1001.70   1138.67
   lane 6      east   north        R180     2093.81   1149.12   1286.09
   ==========  =====  ===========  =======  ========  ========  ===========

Facing pin edges share a channel of at least 100 um with a keep-out of
10 um at each pin edge, and back-to-back macros stand at least 7.56 um
apart, as in ``ppd``. Each level starts on a row, so the channels are
101.17 um wide (100.46 um between the context macro and lane 11) and the
gaps 10.45 um. The stacks stand on the south core edge, so their heights
do not depend on the outline. The west stack has three channels and two
gaps and reaches y = 1,157.57 um. The east stack has three channels and
three gaps and reaches y = 1,286.09 um. Against the trial floorplan in
the outline of ``ppd`` the east stack and the context macro move 155.04
um east with the core's east edge, and the west stack and the plan-state
macro keep their positions. The centre column between the stacks'
keep-outs is therefore 1,642 um wide (x = 441.47 to 2,083.81 um), against
1,487 um in the outline of ``ppd`` and about 914 um in ``ppd``. The lane
band north of the stacks, up to the core's north edge at y = 1,568.70
um, is 401 um deep on the west side and 273 um on the east side, against
303 and 174 um in the outline of ``ppd`` and about 540 um in ``ppd``.

The 304 read capture flip-flops (192 on the window outputs, 64 on the
context and 48 on the plan state) sit directly on the macro outputs and
are placed in front of their pins, and each of the 600 switching window
inputs (50 a macro, the byte mask included) has a buffer of its own 20
um in front of its pin, as in ``ppd``. The plan-state macro's capture
must sit at its pins because its read takes 5.85 to 6.01 ns derated at
the slow corner, as much as the window read of ``ppd``. The window macro
of ``ppd_lane`` reads in 5.07 to 5.21 ns at the slow corner, about 0.18
ns faster than the 256 x 32, and its read data is 192 bits in all
against 288. Soft placement blockages keep global placement out of the
channels, as in ``ppd``.

11.3 Pins
---------

The pins keep the sides, order and layers of ``ppd`` (noia-PPD
Integration Notes, section 2), and the north and south pins keep its
pitch. Their positions change: the die of ``ppd_lane`` is 155.04 um
wider, and the pins of each edge are centred on it, so the north pins
stand 77.76 um and the south pins 77.28 um east of those of ``ppd``
(each edge rounded to its own track grid). The register port pins keep
the west edge and their order, but not their pitch or positions. The
west stack reaches y = 1,167.57 um with its keep-out, where the 83 pins
of ``ppd`` run from y = 994.14 to 1,407.42 um at 5.04 um, so 33 of them
would face the top window macro. Table 11.6 gives the pins by edge from
the level's pin order source (commit e59c3c9), which the floorplan of
run r18 places.

.. table:: Table 11.6. Pins by edge

   =====  =====  ======  ==========  ==============================  ===================================
   Edge   Pins   Layer   Pitch (um)  Centres (um)                    Change against ppd
   =====  =====  ======  ==========  ==============================  ===================================
   North  244    Metal2  9.12        x = 154.56 to 2370.72           positions, 77.76 um east; pitch
                                                                     and order kept
   West   83     Metal3  3.36        y = 1506.54 to 1231.02          pitch and positions; order kept
   South  22     Metal2  9.60        x = 1161.60 to 1363.20          positions, 77.28 um east; pitch
                                                                     and order kept
   =====  =====  ======  ==========  ==============================  ===================================

The west pins are centred between the top of the west stack and the
die's north edge, ``reg_req`` northmost and ``reg_rdata[31]``
southmost, so that the lowest stands 73.5 um above the top of the stack
and the highest 73.5 um below the die's north edge. The register port
region, which holds every ``reg_clk`` register beside the pins, moves
north with them. The pitch must be a whole number of Metal3 tracks
(0.42 um). It was set to 8 tracks (3.36 um, 275.5 um for the 82 steps)
in the outline of ``ppd``, where 302.9 um of edge remained above the
stack and 9 tracks (3.78 um) would have taken 310.0 um. The level keeps
it in its own outline, although the 401.1 um of edge there would take
up to 11 tracks (4.62 um, 378.8 um in all). Six strips need three
channels of 100 um and two gaps, at least 1,136.94 um, so no shorter
west stack keeps the channel rule of ``ppd``. The pin order source of
the level holds these positions, and the pin order is to be read back
from its LEF when the level's views are built.
