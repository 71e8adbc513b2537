#!/usr/bin/env python3
# ==========================================================================
# ppd_model.py
# Word-level reference model of the pointer processor
# ==========================================================================

import argparse
import json
import sys
from dataclasses import dataclass
from pathlib import Path

# ==========================================================================
# Frame arithmetic
# ==========================================================================

ROWS                = 9
WORDS_PER_ROW       = 1440
WORDS_PER_FRAME     = ROWS * WORDS_PER_ROW
LANES               = 12
LOCAL_CHANNELS      = 16
SLOTS               = LANES * LOCAL_CHANNELS
COLUMNS             = 90
OVERHEAD_COLUMNS    = 3
PAYLOAD_COLUMNS     = COLUMNS - OVERHEAD_COLUMNS
SPAN                = ROWS * PAYLOAD_COLUMNS
POSITION_X          = 260
POSITION_S          = 261
POINTER_ROW         = 3
LAST_H2_WORD        = 31
WINDOW_POSITIONS    = 48
WINDOW_COLUMNS      = 23
WINDOW_DISTANCE     = WINDOW_COLUMNS * LOCAL_CHANNELS
PIPELINE_WORDS      = 5
LATENCY_WORDS       = WINDOW_DISTANCE + PIPELINE_WORDS

# ==========================================================================
# Codes of the loop result, the states and the lane field
# ==========================================================================

J1_ON_H3            = 783
NO_J1               = 1023
CONCATENATION_VALUE = 0x3FF

ACTION_NONE         = 0
ACTION_INCREMENT    = 1
ACTION_DECREMENT    = 2
ACTION_AIS          = 3

STATE_LOP           = 0
STATE_NORM          = 1
STATE_AIS           = 2
STATE_CONC          = 3
STATE_LOPC          = 4
STATE_AISC          = 5
STATE_NAMES         = ("LOP", "NORM", "AIS", "CONC", "LOPC", "AISC")
SLAVE_STATES        = (STATE_CONC, STATE_LOPC, STATE_AISC)

EVENT_NONE          = "none"
EVENT_INCREMENT     = "increment"
EVENT_DECREMENT     = "decrement"
EVENT_NEW_POINTER   = "new pointer"

CODE_NONE           = 0
CODE_7              = 1
CODE_8              = 2
CODE_9              = 3
CODE_OF_BITS        = {7: CODE_7, 8: CODE_8, 9: CODE_9}
ALL_ONES_FIELD      = 0x1FE

LEAK_SLOTS          = {0: (), 1: (391,), 2: (130, 652), 3: (130, 391, 652)}

# ==========================================================================
# Registers
# ==========================================================================

ADDRESS_ID          = 0x0000
ADDRESS_CONFIG      = 0x0001
ADDRESS_STATUS      = 0x0002
ADDRESS_ALARM       = 0x0003
ADDRESS_FRAME_COUNT = 0x0004
ADDRESS_CHAN_STATUS = 0x0100
ID_VALUE            = 0x00505044
CONFIG_RESET        = 0x00000002
CONFIG_WRITABLE     = 0x00000033
CONFIG_SLOT_ORDER   = 1 << 5

ALARM_FRAME_MOVED   = 1 << 0
ALARM_FRAME_MISSING = 1 << 1
ALARM_CONTRACT      = 1 << 2
ALARM_LOOP_OVERRUN  = 1 << 3
ALARM_SLIP          = 1 << 4
ALARM_LOP           = 1 << 5
ALARM_AIS           = 1 << 6

# ==========================================================================
# Options that the specification leaves to the implementation
# ==========================================================================

# The loop's pipeline depth and the read side's lead are not fixed by the
# specification and matter only when the valid pattern breaks the contract.
# With 8 and 1 the result of loop step i is taken at X when it lands no later
# than 7 + 2i cycles after the word with the last H2 is accepted.
# slave_action: "event" copies the master's action before its slip check
# (spec 6.3), "result" after it. loop_order: None follows CONFIG.slot_order,
# "single" or "multi" overrides it.
DEFAULT_OPTIONS = {
    "loop_first_result_cycles": 8,
    "loop_cycles_per_step":     2,
    "read_take_delay_cycles":   1,
    "register_access_cycles":   12,
    "register_spacing_cycles":  24,
    "slave_action":             "event",
    "leak_slots":               None,
    "loop_order":               None,
}


# ==========================================================================
# Time slots and loop order
# ==========================================================================

# Slot t = 64 s + 16 a + 4 b + c holds STS-1 number 48 a + 12 b + 3 c + s + 1
# in the single-stage order of STS-3s and 48 c + 12 b + 3 a + s + 1 in the
# multi-stage interleave (spec 2).
SINGLE_STAGE        = "single"
MULTI_STAGE         = "multi"
SLOT_ORDERS         = (SINGLE_STAGE, MULTI_STAGE)


def slot_digits(slot):
    return slot // 64, (slot // 16) % 4, (slot // 4) % 4, slot % 4


def sts1_number(slot, order=SINGLE_STAGE):
    s, a, b, c = slot_digits(slot)
    if order == MULTI_STAGE:
        return 48 * c + 12 * b + 3 * a + s + 1
    return 48 * a + 12 * b + 3 * c + s + 1


def loop_slot(step, order=SINGLE_STAGE):
    s = step % 3
    sts3 = step // 3
    if order == MULTI_STAGE:
        return 64 * s + 16 * (sts3 % 4) + 4 * ((sts3 // 4) % 4) + sts3 // 16
    return 64 * s + sts3


def slot_of_number(number, order=SINGLE_STAGE):
    return loop_slot(number - 1, order)


# ==========================================================================
# Positions
# ==========================================================================

def frame_position(row, column):
    return PAYLOAD_COLUMNS * row + column - OVERHEAD_COLUMNS


def span_offset(position):
    return (position - POSITION_S) % SPAN


def read_word(row, column):
    # Read word of spec 4.2: 23 columns behind, one row back below column 23
    if column >= WINDOW_COLUMNS:
        return row, column - WINDOW_COLUMNS
    return (row - 1) % ROWS, column + COLUMNS - WINDOW_COLUMNS


def read_distance(column):
    if column <= 22:
        return WINDOW_COLUMNS - min(column, OVERHEAD_COLUMNS)
    if column >= 26:
        return WINDOW_COLUMNS
    return None


# ==========================================================================
# Ingress tracker (spec 3.2 and 3.3)
# ==========================================================================

class Tracker:
    def __init__(self):
        self.in_frame = False
        self.row = 0
        self.word = 0
        self.frame_count = 0
        self.stored_position = 0

    def accept(self, frame_flag):
        alarms = 0

        # Out of frame
        if not self.in_frame:
            if frame_flag:
                self.in_frame = True
                self.row = 0
                self.word = 0
                self.frame_count += 1
            return alarms

        # Advance
        word = self.word + 1
        row = self.row
        if word == WORDS_PER_ROW:
            word = 0
            row = (row + 1) % ROWS
        at_start = row == 0 and word == 0

        # Frame start checks
        if frame_flag:
            if not at_start:
                alarms |= ALARM_FRAME_MOVED
            row = 0
            word = 0
            self.frame_count += 1
        elif at_start:
            alarms |= ALARM_FRAME_MISSING
            self.frame_count += 1
        self.row = row
        self.word = word
        return alarms

    def advance_stored_position(self):
        column = self.word // LOCAL_CHANNELS
        channel = self.word % LOCAL_CHANNELS
        if column >= OVERHEAD_COLUMNS and channel == LOCAL_CHANNELS - 1:
            self.stored_position = (self.stored_position + 1) % WINDOW_POSITIONS


# ==========================================================================
# Pointer word and indications (spec 6.1, Table 4)
# ==========================================================================

I_BITS = (9, 7, 5, 3, 1)
D_BITS = (8, 6, 4, 2, 0)


def pointer_fields(h1, h2):
    new_data_flag = h1 >> 4
    value = ((h1 & 0x3) << 8) | h2
    return new_data_flag, value


def flag_matches(new_data_flag, pattern):
    agree = ~(new_data_flag ^ pattern) & 0xF
    return bin(agree).count("1") >= 3


def bits_differing(value, active, positions):
    return sum(((value ^ active) >> bit) & 1 for bit in positions)


def indication(state, active, h1, h2):
    new_data_flag, value = pointer_fields(h1, h2)
    enabled = flag_matches(new_data_flag, 0b1001)
    normal = flag_matches(new_data_flag, 0b0110)
    in_norm = state == STATE_NORM
    i_differ = bits_differing(value, active, I_BITS)
    d_differ = bits_differing(value, active, D_BITS)

    if h1 == 0xFF and h2 == 0xFF:
        return "ais_ind", value
    if enabled and value == CONCATENATION_VALUE:
        return "conc_ind", value
    if enabled and value <= SPAN - 1:
        return "ndf_enable", value
    if in_norm and normal and value == active:
        return "norm_point", value
    if in_norm and normal and i_differ >= 3 and d_differ < 3:
        return "inc_ind", value
    if in_norm and normal and d_differ >= 3 and i_differ < 3:
        return "dec_ind", value
    if normal and value <= SPAN - 1:
        return "new_point", value
    return "inv_point", value


# ==========================================================================
# Context (spec 8.2, Table 8)
# ==========================================================================

@dataclass
class Context:
    pointer: int = 0
    state: int = STATE_LOP
    candidate: int = 0
    candidate_count: int = 0
    invalid_count: int = 0
    ndf_count: int = 0
    ais_count: int = 0
    offset_x: int = 8
    burst: int = 0
    frequency: int = 0
    slips: int = 0
    frames_since: int = 3

    def chan_status(self):
        return (self.pointer
                | self.state << 10
                | self.burst << 13
                | (self.frequency & 0xFF) << 17
                | self.slips << 25)


# ==========================================================================
# Pointer interpreter (spec 6.2, Table 5 and counters)
# ==========================================================================

def count_candidate(context, value):
    if context.candidate_count > 0 and context.candidate == value:
        context.candidate_count += 1
    else:
        context.candidate = value
        context.candidate_count = 1
    if context.candidate_count == 3:
        context.candidate_count = 0
        return True
    return False


def count_up(count, limit):
    count += 1
    if count == limit:
        return 0, True
    return count, False


def interpret_pointer(context, h1, h2):
    """Apply one frame's H1/H2. Returns (event, pointer before, value, state entered or None)."""
    state = context.state
    name, value = indication(state, context.pointer, h1, h2)

    # A new data flag counts as a new pointer in LOP and LOPC
    if state in (STATE_LOP, STATE_LOPC) and name == "ndf_enable":
        name = "new_point"

    # Candidate
    three_new = False
    three_conc = False
    if name == "new_point":
        three_new = count_candidate(context, value)
    elif name == "conc_ind":
        three_conc = count_candidate(context, CONCATENATION_VALUE)
    else:
        context.candidate_count = 0

    # Invalid count
    if state in SLAVE_STATES:
        invalid = name not in ("conc_ind", "ais_ind")
    else:
        invalid = name in ("inv_point", "new_point")
    eight_invalid = False
    if invalid:
        context.invalid_count, eight_invalid = count_up(context.invalid_count, 8)
    else:
        context.invalid_count = 0

    # NDF count
    eight_ndf = False
    if name == "ndf_enable" and state == STATE_NORM:
        context.ndf_count, eight_ndf = count_up(context.ndf_count, 8)
    else:
        context.ndf_count = 0

    # AIS count
    three_ais = False
    if name == "ais_ind":
        context.ais_count, three_ais = count_up(context.ais_count, 3)
    else:
        context.ais_count = 0

    # Transitions
    event = EVENT_NONE
    next_state = state
    acquire = (name == "ndf_enable" and state in (STATE_NORM, STATE_AIS, STATE_CONC)) or three_new

    if state == STATE_NORM and name == "inc_ind":
        event = EVENT_INCREMENT
    elif state == STATE_NORM and name == "dec_ind":
        event = EVENT_DECREMENT
    elif state == STATE_NORM and eight_ndf:
        next_state = STATE_LOP
    elif acquire:
        next_state = STATE_NORM
        event = EVENT_NEW_POINTER
    elif eight_invalid and state in (STATE_NORM, STATE_AIS):
        next_state = STATE_LOP
    elif eight_invalid and state in (STATE_CONC, STATE_AISC):
        next_state = STATE_LOPC
    elif three_ais and state in (STATE_NORM, STATE_LOP):
        next_state = STATE_AIS
    elif three_ais and state in (STATE_CONC, STATE_LOPC):
        next_state = STATE_AISC
    elif three_conc and state in (STATE_NORM, STATE_AIS, STATE_LOP, STATE_LOPC):
        next_state = STATE_CONC
    elif name == "conc_ind" and state == STATE_AISC:
        next_state = STATE_CONC

    # Counts restart on a state change, candidate and invalid also on an accepted pointer
    if next_state != state:
        context.candidate_count = 0
        context.invalid_count = 0
        context.ndf_count = 0
        context.ais_count = 0
    if event == EVENT_NEW_POINTER:
        context.candidate_count = 0
        context.invalid_count = 0

    # Active pointer
    before = context.pointer
    if event == EVENT_INCREMENT:
        context.pointer = (before + 1) % SPAN
    elif event == EVENT_DECREMENT:
        context.pointer = (before - 1) % SPAN
    elif event == EVENT_NEW_POINTER:
        context.pointer = value

    entered = next_state if next_state != state else None
    context.state = next_state
    return event, before, value, entered


# ==========================================================================
# Result of a frame (spec 6.3 and 6.4)
# ==========================================================================

def master_result(event, before, value):
    if event == EVENT_INCREMENT:
        j1 = NO_J1 if before == SPAN - 1 else before + 1
        return j1, ACTION_INCREMENT
    if event == EVENT_DECREMENT:
        j1 = J1_ON_H3 if before == 0 else before - 1
        return j1, ACTION_DECREMENT
    if event == EVENT_NEW_POINTER:
        return value, ACTION_NONE
    return before, ACTION_NONE


# ==========================================================================
# Burst count and offset-frequency estimate (spec 6.5)
# ==========================================================================

def update_burst_and_frequency(context, justification):
    if justification != 0:
        if context.frames_since < 3:
            context.burst = min(context.burst + 1, 15)
        context.frames_since = 0
    else:
        context.frames_since = min(context.frames_since + 1, 3)
    frequency = context.frequency - (context.frequency >> 4) + 16 * justification
    context.frequency = max(-128, min(127, frequency))


# ==========================================================================
# Offset, leak planning and slips (spec 7.4)
# ==========================================================================

def plan_span(context, action, previous_not_taken, leak_cap):
    """Returns (action, leaks, offset at X used, slipped)."""
    offset_x = 8 if previous_not_taken else context.offset_x

    # AIS
    if action == ACTION_AIS:
        context.offset_x = 8
        return ACTION_AIS, 0, offset_x, False

    # Slip
    slipped = False
    if (action == ACTION_INCREMENT and offset_x > 8) or (action == ACTION_DECREMENT and offset_x < 8):
        action = ACTION_NONE
        slipped = True
        context.slips = min(context.slips + 1, 15)

    # Offset after S
    offset_s = offset_x
    if action == ACTION_INCREMENT:
        offset_s = offset_x + 8
    elif action == ACTION_DECREMENT:
        offset_s = offset_x - 8

    # Leaks
    cap = max(leak_cap, 2)
    leaks = min(abs(offset_s - 8), cap)
    if offset_s > 8:
        context.offset_x = offset_s - leaks
    else:
        context.offset_x = offset_s + leaks
    return action, leaks, offset_x, slipped


# ==========================================================================
# Leak plan from the offset-frequency estimate (spec 7.4, planned)
# ==========================================================================

# The backlog b counts the bits that the read side still owes the line:
# +8 after an increment, -8 after a decrement, each leak one bit toward 0.
BACKLOG_RANGE       = 32
BACKLOG_AT_X        = 24
SPREAD_MINIMUM      = 32
SPREAD_FRAMES_MAX   = 32767
SPREAD_PERIOD_MAX   = 16383
PERIOD_FRACTION     = 6
PERIOD_GAIN_SHIFT   = 6
SPREAD_BRIDGE       = 32
SPREAD_TIMEOUT      = 5
DRAIN_FRAMES        = 2048
CENTRE_FRAMES       = 512
CENTRE_BAND         = 16
SPAN_LEAKS          = 8
SPREAD_SLOTS        = {count: tuple(SPAN * (2 * index + 1) // (2 * count) for index in range(count))
                       for count in range(1, SPAN_LEAKS + 1)}


def toward_zero(value):
    return (value > 0) - (value < 0)


@dataclass
class SpreadPlan:
    backlog: int = 0
    since: int = SPREAD_FRAMES_MAX
    period: int = 0
    candidate: int = 0
    direction: int = 0
    estimate_leaks: int = 0
    phase: int = 0
    slips: int = 0
    range_leaks: int = 0

    def restart(self):
        """No interval spans an AIS, a loss of pointer or a new pointer."""
        self.since = SPREAD_FRAMES_MAX
        self.period = 0
        self.candidate = 0
        self.estimate_leaks = 0
        self.phase = 0

    def adjustment(self, step):
        """Estimate after one accepted justification of direction `step`."""
        interval = self.since
        one = 1 << PERIOD_FRACTION
        if step != self.direction:
            self.period = 0
            self.candidate = 0
            self.direction = step
        elif interval < SPREAD_MINIMUM:
            pass
        elif interval > SPREAD_PERIOD_MAX:
            self.period = 0
            self.candidate = 0
        elif self.period == 0:
            # Two consecutive intervals that agree within one eighth
            if self.candidate and 8 * abs(interval - self.candidate) <= self.candidate:
                self.period = (interval + self.candidate) * one // 2
                self.phase = 0
            else:
                self.candidate = interval
        else:
            # Mean interval, missing adjustments included, so the rate is the long-term one
            difference = interval * one - self.period
            half = 1 << (PERIOD_GAIN_SHIFT - 1)
            if difference >= 0:
                self.period += (difference + half) >> PERIOD_GAIN_SHIFT
            else:
                self.period -= (-difference + half) >> PERIOD_GAIN_SHIFT
        self.since = 0
        self.estimate_leaks = 0

    def span(self, action, frame_number, restart=False):
        """Plan one span: returns (action, signed leaks, slipped); leaks > 0 lower the backlog."""
        step = {ACTION_INCREMENT: 1, ACTION_DECREMENT: -1}.get(action, 0)
        self.since = min(self.since + 1, SPREAD_FRAMES_MAX)
        if restart:
            self.restart()

        # Justification, or a slip that leaves the estimate as it is
        slipped = False
        if step:
            if abs(self.backlog + 8 * step) > BACKLOG_RANGE:
                slipped = True
                self.slips = min(self.slips + 1, 15)
                action = ACTION_NONE
            else:
                self.backlog += 8 * step
                self.adjustment(step)
        limit = min(SPREAD_TIMEOUT * self.period, SPREAD_FRAMES_MAX << PERIOD_FRACTION)
        if self.period and self.since << PERIOD_FRACTION >= limit:
            self.period = 0
            self.candidate = 0
        after_s = self.backlog
        backlog = after_s

        # Rate: one leak every P/8 frames, bridging up to three missing justifications
        if self.period:
            self.phase += 8 << PERIOD_FRACTION
            if self.phase >= self.period:
                self.phase -= self.period
                if self.estimate_leaks < SPREAD_BRIDGE:
                    self.estimate_leaks += 1
                    backlog -= self.direction

        # Centring
        sign = toward_zero(backlog)
        if not self.period:
            if sign and frame_number % DRAIN_FRAMES == 0:
                backlog -= sign
        elif abs(backlog) > CENTRE_BAND:
            along = sign == self.direction
            if frame_number % (CENTRE_FRAMES if along else DRAIN_FRAMES) == 0:
                backlog -= sign

        # Back within range at the next X
        while abs(backlog) > BACKLOG_AT_X:
            backlog -= toward_zero(backlog)
            self.range_leaks += 1

        # One signed count a span
        leaks = max(-SPAN_LEAKS, min(SPAN_LEAKS, after_s - backlog))
        self.backlog = after_s - leaks
        return action, leaks, slipped

    def follow(self, master):
        """A slave takes its master's plan state, so the members leak alike."""
        slips = self.slips
        self.__dict__.update(master.__dict__)
        self.slips = slips

    def reset_to_ais(self):
        self.backlog = 0
        self.direction = 0
        self.restart()


def result_bits(j1, action, leaks):
    return j1 | action << 10 | leaks << 12


def result_fields(bits):
    return bits & 0x3FF, (bits >> 10) & 0x3, (bits >> 12) & 0x3


# ==========================================================================
# Read side of one channel (spec 7.1 to 7.3)
# ==========================================================================

def byte_is_j1(span_j1, offset):
    return offset == span_j1 or (span_j1 == J1_ON_H3 and offset == SPAN - 1)


class ReadChannel:
    __slots__ = ("offset", "j1", "previous_j1", "action", "leaks", "deferred_leak")

    def __init__(self):
        self.offset = 8
        self.j1 = NO_J1
        self.previous_j1 = NO_J1
        self.action = ACTION_AIS
        self.leaks = 0
        self.deferred_leak = False

    def take_result(self, j1, action, leaks):
        self.previous_j1 = self.j1
        self.j1 = j1
        self.action = action
        self.leaks = leaks
        if action == ACTION_AIS:
            self.offset = 8
            self.deferred_leak = False

    def emission_window(self, offset, before, here, after, h3):
        """Table 6: window bytes, their J1 marks and the advance in bits."""
        current = self.j1
        previous = self.previous_j1

        # X
        if offset == SPAN - 1:
            marks = [byte_is_j1(previous, SPAN - 2), byte_is_j1(previous, SPAN - 1)]
            if self.action == ACTION_DECREMENT:
                return [before, here, h3], marks + [current == J1_ON_H3], 8
            return [before, here, after], marks + [byte_is_j1(current, 0)], 8

        # S
        if offset == 0:
            mark_x = byte_is_j1(previous, SPAN - 1)
            if self.action == ACTION_DECREMENT:
                return [before, h3, here], [mark_x, current == J1_ON_H3, byte_is_j1(current, 0)], 16
            if self.action == ACTION_INCREMENT:
                return [before, after], [mark_x, byte_is_j1(current, 1)], 0
            return [before, here, after], [mark_x, byte_is_j1(current, 0), byte_is_j1(current, 1)], 8

        # Any other position
        marks = [byte_is_j1(current, offset - 1), byte_is_j1(current, offset), byte_is_j1(current, offset + 1)]
        return [before, here, after], marks, 8

    def field_length(self, offset, marks, leak_slots):
        """Table 7 and the 9-bit/J1 rule: bits of this emission."""
        o = self.offset

        # Deferred 9-bit leak
        if self.deferred_leak:
            self.deferred_leak = False
            return 9 if o < 8 else 7

        # Leak slot
        if o == 8 or offset not in leak_slots:
            return 8
        if o > 8:
            return 7
        if o == 0 and marks[1]:
            self.deferred_leak = True
            return 8
        return 9

    def emit(self, offset, before, here, after, h3, leak_table):
        """One emission: (field, code, spe)."""
        if self.action == ACTION_AIS:
            return ALL_ONES_FIELD, CODE_8, 0

        window, marks, advance = self.emission_window(offset, before, here, after, h3)
        bits = self.field_length(offset, marks, leak_table[self.leaks])
        o = self.offset

        # Field
        width = 8 * len(window)
        value = 0
        for byte in window:
            value = (value << 8) | byte
        field_bits = (value >> (width - o - bits)) & ((1 << bits) - 1)

        # SPE-start flag
        spe = 0
        for index, mark in enumerate(marks):
            if mark and o <= 8 * index <= o + bits - 1:
                spe = 1

        self.offset = o + bits - advance
        if not 0 <= self.offset <= 16:
            raise AssertionError("offset %d left its range" % self.offset)
        return field_bits << (9 - bits), CODE_OF_BITS[bits], spe


# ==========================================================================
# Model of the block
# ==========================================================================

@dataclass
class Egress:
    frame: int = 0
    spe: int = 0
    count: int = 0
    data: int = 0

    def line(self):
        return "%x %03x %06x %027x" % (self.frame, self.spe, self.count, self.data)


@dataclass
class Result:
    bits: int = 0
    ready_cycle: int = 0
    planned_offset_x: int = 8


class CaptureRegister:
    """H1/H2 bits, H3, the result flag and the missed flag of one channel (spec 5).

    The loop's write lands when its pipeline delivers it. The next frame's
    H1 capture clears the result flag, so a late result is never taken."""

    __slots__ = ("bits", "h3", "flag", "missed", "from_loop", "planned_offset_x", "pending")

    def __init__(self):
        self.bits = 0
        self.h3 = 0
        self.flag = False
        self.missed = False
        self.from_loop = False
        self.planned_offset_x = 8
        self.pending = None

    def settle(self, cycle):
        pending = self.pending
        if pending is not None and pending.ready_cycle <= cycle:
            self.bits = pending.bits
            self.planned_offset_x = pending.planned_offset_x
            self.flag = True
            self.from_loop = True
            self.pending = None

    def capture(self, column, value, cycle):
        self.settle(cycle)
        if column == 0:
            self.bits = (self.bits & 0x00FF) | value << 8
            self.flag = False
            self.from_loop = False
        elif column == 1:
            self.bits = (self.bits & 0xFF00) | value
            self.from_loop = False
        else:
            self.h3 = value

    def pointer_bytes(self):
        return self.bits >> 8, self.bits & 0xFF


@dataclass
class SpanRecord:
    frame: int
    slot: int
    state: int
    event: str
    j1: int
    requested: int
    action: int
    leaks: int
    offset_x: int
    slipped: bool


class PointerProcessor:
    level = "ppd"
    pipeline_words = PIPELINE_WORDS
    take_position = POSITION_X
    flag_reach = 2

    def __init__(self, options=None):
        self.options = dict(DEFAULT_OPTIONS)
        if options:
            self.options.update(options)
        self.leak_table = dict(LEAK_SLOTS)
        if self.options["leak_slots"]:
            for leaks, slots in self.options["leak_slots"].items():
                self.leak_table[int(leaks)] = tuple(slots)

        self.tracker = Tracker()
        self.config = CONFIG_RESET
        self.alarm = 0
        self.contexts = [Context() for _ in range(SLOTS)]
        self.window = [bytearray(WINDOW_POSITIONS) for _ in range(SLOTS)]
        self.capture = [CaptureRegister() for _ in range(SLOTS)]
        self.read_side = [ReadChannel() for _ in range(SLOTS)]
        self.valid_run = 0
        self.loop_busy_until = -1
        self.spans = []
        self.missed = []
        self.stale = []
        self.offset_errors = []
        self.backlogs = []
        self.resync = [False] * SLOTS
        self.dropped = []

    # ----------------------------------------------------------------------
    # Registers
    # ----------------------------------------------------------------------

    def leak_cap(self):
        return self.config & 0x3

    def force_ais(self):
        return (self.config >> 4) & 1

    def slot_order(self):
        if self.options["loop_order"]:
            return self.options["loop_order"]
        return MULTI_STAGE if self.config & CONFIG_SLOT_ORDER else SINGLE_STAGE

    def register_read(self, address, cycle):
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_CONFIG:
            return self.config
        if address == ADDRESS_STATUS:
            busy = 1 if cycle <= self.loop_busy_until else 0
            return int(self.tracker.in_frame) | 1 << 1 | busy << 2
        if address == ADDRESS_ALARM:
            return self.alarm
        if address == ADDRESS_FRAME_COUNT:
            return self.tracker.frame_count & 0xFFFF
        if ADDRESS_CHAN_STATUS <= address < ADDRESS_CHAN_STATUS + SLOTS:
            return self.contexts[address - ADDRESS_CHAN_STATUS].chan_status()
        return 0

    def register_write(self, address, data):
        if address == ADDRESS_CONFIG:
            self.config = data & CONFIG_WRITABLE
        elif address == ADDRESS_ALARM:
            self.alarm &= ~data & 0x7F
        elif ADDRESS_CHAN_STATUS <= address < ADDRESS_CHAN_STATUS + SLOTS:
            context = self.contexts[address - ADDRESS_CHAN_STATUS]
            context.burst = 0
            context.slips = 0

    # ----------------------------------------------------------------------
    # Context loop (spec 8)
    # ----------------------------------------------------------------------

    def run_loop(self, cycle, frame):
        master = None
        first = self.options["loop_first_result_cycles"]
        per_step = self.options["loop_cycles_per_step"]
        order = self.slot_order()

        for step in range(SLOTS):
            slot = loop_slot(step, order)
            context = self.contexts[slot]
            register = self.capture[slot]
            register.settle(cycle + per_step * step)
            h1, h2 = register.pointer_bytes()

            # Interpretation
            event, before, value, entered = interpret_pointer(context, h1, h2)
            if entered in (STATE_LOP, STATE_LOPC):
                self.alarm |= ALARM_LOP
            if entered in (STATE_AIS, STATE_AISC):
                self.alarm |= ALARM_AIS

            # Result
            state = context.state
            if state == STATE_NORM:
                j1, action = master_result(event, before, value)
                master = (state, j1, action, event)
            elif state in (STATE_AIS, STATE_LOP):
                j1, action = NO_J1, ACTION_AIS
                master = (state, j1, action, event)
            elif state == STATE_CONC and master is not None and master[0] == STATE_NORM:
                j1, action = master[1], master[2]
                event = master[3]
            else:
                j1, action = NO_J1, ACTION_AIS
            if self.force_ais():
                j1, action = NO_J1, ACTION_AIS

            # Burst and frequency
            justification = {EVENT_INCREMENT: 1, EVENT_DECREMENT: -1}.get(event, 0)
            update_burst_and_frequency(context, justification)

            # Planning
            requested = action
            not_taken = register.missed
            action, leaks, offset_x, slipped = plan_span(context, action, not_taken, self.leak_cap())
            if slipped:
                self.alarm |= ALARM_SLIP

            # Result into the capture register
            register.pending = Result(result_bits(j1, action, leaks), cycle + first + per_step * step, offset_x)
            self.spans.append(SpanRecord(frame, slot, state, event, j1, requested, action, leaks, offset_x, slipped))

            # Slaves may follow the master's refused action
            if state == STATE_NORM and self.options["slave_action"] == "result":
                master = (state, j1, action, event)

        self.loop_busy_until = cycle + first + per_step * SLOTS

    # ----------------------------------------------------------------------
    # Read side at X (spec 5 and 8.4)
    # ----------------------------------------------------------------------

    def take_at_x(self, slot, cycle, frame):
        channel = self.read_side[slot]
        register = self.capture[slot]
        register.settle(cycle + self.options["read_take_delay_cycles"])

        # First take after a moved frame start: missed whatever the flag
        if self.resync[slot]:
            self.resync[slot] = False
            if register.flag:
                self.dropped.append((frame, slot))
            else:
                self.alarm |= ALARM_LOOP_OVERRUN
                self.missed.append((frame, slot))
            register.flag = False
            register.missed = True
            channel.take_result(NO_J1, ACTION_AIS, 0)
            return

        if register.flag:
            j1, action, leaks = result_fields(register.bits)
            if not register.from_loop:
                self.stale.append((frame, slot, register.bits))
            elif action != ACTION_AIS:
                self.backlogs.append((frame, slot, channel.offset))
                if channel.offset != register.planned_offset_x:
                    self.offset_errors.append((frame, slot, channel.offset, register.planned_offset_x))
            register.flag = False
            register.missed = False
            channel.take_result(j1, action, leaks)
            return

        # Result missing
        self.alarm |= ALARM_LOOP_OVERRUN
        self.missed.append((frame, slot))
        register.missed = True
        channel.take_result(NO_J1, ACTION_AIS, 0)

    # ----------------------------------------------------------------------
    # One accepted word
    # ----------------------------------------------------------------------

    def read_emissions(self, row, column, channel, cycle, frame):
        read_row, read_column = read_word(row, column)
        distance = read_distance(column)
        read_frame = frame - 1 if read_row > row else frame
        egress = Egress()
        egress.frame = 1 if (read_row == 0 and read_column == 0 and channel == 0) else 0
        position = (read_frame, read_row, read_column * LOCAL_CHANNELS + channel)
        if distance is None:
            return egress, position, None

        read = (self.tracker.stored_position - distance) % WINDOW_POSITIONS
        q = frame_position(read_row, read_column)
        offset = span_offset(q)
        for lane in range(LANES):
            slot = 12 * channel + lane
            if q == POSITION_X:
                self.take_at_x(slot, cycle, read_frame)
            window = self.window[slot]
            before = window[(read - 1) % WINDOW_POSITIONS]
            here = window[read]
            after = window[(read + 1) % WINDOW_POSITIONS]
            h3 = self.capture[slot].h3
            if self.resync[slot]:
                data, code, spe = ALL_ONES_FIELD, CODE_8, 0
            else:
                data, code, spe = self.read_side[slot].emit(offset, before, here, after, h3, self.leak_table)
            egress.data |= data << (9 * lane)
            egress.count |= code << (2 * lane)
            egress.spe |= spe << lane
        return egress, position, q

    def accept(self, data, frame_flag, cycle):
        tracker = self.tracker
        alarms = tracker.accept(frame_flag)
        self.alarm |= alarms
        if not tracker.in_frame:
            return Egress(), None, None

        row = tracker.row
        column = tracker.word // LOCAL_CHANNELS
        channel = tracker.word % LOCAL_CHANNELS
        frame = tracker.frame_count - 1

        # Capture and window write
        if row == POINTER_ROW and column < OVERHEAD_COLUMNS:
            for lane in range(LANES):
                self.capture[12 * channel + lane].capture(column, (data >> (8 * lane)) & 0xFF, cycle)
        if column >= OVERHEAD_COLUMNS:
            address = tracker.stored_position
            for lane in range(LANES):
                self.window[12 * channel + lane][address] = (data >> (8 * lane)) & 0xFF

        # Every channel waits for its next take from the word with a moved
        # frame start on, so that its read side and the loop's plan restart
        # together at offset 8. Words accepted before it keep their emissions.
        if alarms & ALARM_FRAME_MOVED:
            self.resync = [True] * SLOTS

        # Read side
        egress, position, q = self.read_emissions(row, column, channel, cycle, frame)

        # Loop start after the last H2
        if row == POINTER_ROW and tracker.word == LAST_H2_WORD:
            self.run_loop(cycle, frame)

        tracker.advance_stored_position()
        return egress, position, q

    # ----------------------------------------------------------------------
    # Whole stimulus
    # ----------------------------------------------------------------------

    def run(self, cycles, operations):
        """cycles: list of (valid, frame, data); operations: list of (cycle, write, address, data)."""
        egress = []
        positions = []
        first_in_frame = None
        reads = []
        pending = schedule_operations(operations, self.options)
        next_operation = 0
        history = [Egress()] * self.pipeline_words
        history_positions = [None] * self.pipeline_words

        for cycle, (valid, frame_flag, data) in enumerate(cycles):

            # Register accesses
            while next_operation < len(pending) and pending[next_operation][0] <= cycle:
                _, index, write, address, value = pending[next_operation]
                if write:
                    self.register_write(address, value)
                else:
                    reads.append((index, address, self.register_read(address, cycle)))
                next_operation += 1

            # Contract
            if valid:
                self.valid_run += 1
                if self.valid_run >= 4:
                    self.alarm |= ALARM_CONTRACT
            else:
                self.valid_run = 0
            if not valid:
                continue

            # Word
            word, position, _ = self.accept(data, frame_flag, cycle)
            if first_in_frame is None and self.tracker.in_frame:
                first_in_frame = len(egress)
            history.append(word)
            history_positions.append(position)
            egress.append(history.pop(0))
            positions.append(history_positions.pop(0))

        while next_operation < len(pending):
            _, index, write, address, value = pending[next_operation]
            if write:
                self.register_write(address, value)
            else:
                reads.append((index, address, self.register_read(address, len(cycles))))
            next_operation += 1

        care = compare_classes(egress, positions, first_in_frame, self.pipeline_words, self.take_position)
        return egress, positions, care, reads

    def model_errors(self):
        return []


def schedule_operations(operations, options):
    """Estimated cycle at which each register access takes effect."""
    pending = []
    free = 0
    for index, (cycle, write, address, value) in enumerate(operations):
        start = max(cycle, free)
        effect = start + options["register_access_cycles"]
        free = start + options["register_spacing_cycles"]
        pending.append((effect, index, write, address, value))
    pending.sort(key=lambda item: (item[0], item[1]))
    return pending


# ==========================================================================
# Which egress words the specification fixes
# ==========================================================================

# F: every bit. C: length code class only (zero on overhead, non-zero on
# payload). X: not fixed. Before a channel's first X the read side holds
# its reset state and the window holds unwritten positions, and the
# words that leave the pipeline while the tracker goes in frame are a
# pipeline detail.
def compare_classes(egress, positions, first_in_frame, pipeline_words=PIPELINE_WORDS, take_position=POSITION_X):
    care = []
    fixed = False
    take_row, take_column = divmod(take_position, PAYLOAD_COLUMNS)
    take_column += OVERHEAD_COLUMNS
    for index, position in enumerate(positions):
        if position is None:
            in_transition = first_in_frame is not None and first_in_frame <= index < first_in_frame + pipeline_words
            care.append("X" if in_transition else "F")
            continue
        frame, row, word = position
        column = word // LOCAL_CHANNELS
        if not fixed and frame >= 0 and row == take_row and column == take_column:
            fixed = True
        if fixed or column < OVERHEAD_COLUMNS:
            care.append("F")
        else:
            care.append("C")
    return care


# ==========================================================================
# Stimulus and result files
# ==========================================================================

def read_stimulus(directory):
    directory = Path(directory)
    cycles = []
    for line in (directory / "ingress.hex").read_text().split():
        value = int(line, 16)
        cycles.append(((value >> 97) & 1, (value >> 96) & 1, value & ((1 << 96) - 1)))
    operations = []
    registers = directory / "registers.hex"
    if registers.exists():
        for line in registers.read_text().split():
            value = int(line, 16)
            operations.append(((value >> 52) & 0xFFFFFFFF, (value >> 48) & 0xF,
                               (value >> 32) & 0xFFFF, value & 0xFFFFFFFF))
    return cycles, operations


def write_expected(directory, egress, positions, care, reads):
    directory = Path(directory)
    lines = []
    for word, position, mark in zip(egress, positions, care):
        where = "-" if position is None else "%d %d %d" % position
        lines.append("%s %s %s" % (mark, word.line(), where))
    (directory / "expected.txt").write_text("\n".join(lines) + "\n")
    (directory / "expected_reads.txt").write_text(
        "".join("%d %04x %08x\n" % read for read in reads))


def make_processor(options=None, level="ppd"):
    if level == "ppd_lane":
        import ppd_lane_model
        return ppd_lane_model.LaneProcessor(options)
    if level != "ppd":
        raise ValueError("unknown level %s" % level)
    return PointerProcessor(options)


def run_files(directory, options=None, level="ppd"):
    cycles, operations = read_stimulus(directory)
    model = make_processor(options, level)
    egress, positions, care, reads = model.run(cycles, operations)
    write_expected(directory, egress, positions, care, reads)
    return model, egress, positions, care, reads


# ==========================================================================
# Command line
# ==========================================================================

def main(arguments=None):
    parser = argparse.ArgumentParser(description="noia-PPD reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    generate = commands.add_parser("generate", help="build the stimulus of a case and the model's expected output")
    generate.add_argument("case")
    generate.add_argument("directory")

    run = commands.add_parser("run", help="run the model on a stimulus directory")
    run.add_argument("directory")
    run.add_argument("--options", default=None, help="JSON object of model options")
    run.add_argument("--level", default="ppd", choices=("ppd", "ppd_lane"))

    check = commands.add_parser("selfcheck", help="check the model's egress against the generated SPE content")
    check.add_argument("cases", nargs="+")
    check.add_argument("--build", default="build/model")

    arguments = parser.parse_args(arguments)
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import scenario

    if arguments.command == "generate":
        case = scenario.load_case(arguments.case)
        scenario.build_case(case, arguments.directory)
        return 0
    if arguments.command == "run":
        options = json.loads(arguments.options) if arguments.options else None
        run_files(arguments.directory, options, arguments.level)
        return 0
    failures = 0
    for path in arguments.cases:
        case = scenario.load_case(path)
        directory = Path(arguments.build) / case["name"]
        failures += 0 if scenario.self_check(case, directory) else 1
    print("%d passed, %d failed" % (len(arguments.cases) - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
