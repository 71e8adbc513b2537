#!/usr/bin/env python3
# ==========================================================================
# ppd_lane_model.py
# Word-level model of level ppd_lane
# ==========================================================================

from dataclasses import dataclass, field

import ppd_model as model
from ppd_model import (ACTION_AIS, ACTION_DECREMENT, ACTION_INCREMENT, ACTION_NONE, ALARM_AIS, ALARM_FRAME_MOVED,
                       ALARM_LOOP_OVERRUN, ALARM_LOP, ALARM_SLIP, ALL_ONES_FIELD, CODE_8, CODE_OF_BITS, EVENT_DECREMENT,
                       EVENT_INCREMENT, EVENT_NEW_POINTER, J1_ON_H3, LANES, LOCAL_CHANNELS, NO_J1,
                       OVERHEAD_COLUMNS, POINTER_ROW, POSITION_S, POSITION_X, SLOTS, SPAN, SPREAD_SLOTS, STATE_AIS,
                       STATE_CONC, STATE_LOP, STATE_LOPC, STATE_AISC, STATE_NORM, LAST_H2_WORD)

# ==========================================================================
# Level constants
# ==========================================================================

LANE_WINDOW_POSITIONS = 32
LANE_PIPELINE_WORDS   = 6
RESULT_LEAD           = 2
TAKE_POSITION         = POSITION_X - RESULT_LEAD
LANE_CONFIG_RESET     = 0x00000000
LANE_CONFIG_WRITABLE  = 0x00000030
ESTIMATE_STEP         = 128
STREAM_LOOKBACK       = 8
FLAG_REACH            = 6

# The loop writes step k's result 2 cycles later than ppd's (8 + 2k). The
# take at X - 2 happens at the edge after the ingress word three words
# behind the read word's tag word is accepted; with ppd's calibration of
# the loop start this is one cycle before that word's accept cycle.
LANE_OPTIONS = {
    "loop_first_result_cycles": 10,
    "take_words":               3,
    "read_take_delay_cycles":   -1,
    "drain_frame_offset":       0,
}


# ==========================================================================
# Loop result, 17 bits
# ==========================================================================

# Bit 16 is the leak direction: 0 for 7-bit leaks, which lower the backlog,
# 1 for 9-bit leaks, which raise it. The plan's signed count is positive
# for leaks that lower the backlog. An all-ones result carries in bits 6:0
# the backlog that the channel holds from its next X (two's complement).
def lane_result_bits(j1, action, leaks, load=0):
    if action == ACTION_AIS:
        return ACTION_AIS << 10 | (load & 0x7F)
    return j1 | action << 10 | abs(leaks) << 12 | (1 if leaks < 0 else 0) << 16


def lane_result_fields(bits):
    """(j1, action, signed leaks, backlog to load)."""
    action = (bits >> 10) & 0x3
    if action == ACTION_AIS:
        load = bits & 0x7F
        return NO_J1, action, 0, load - 0x80 if load & 0x40 else load
    count = (bits >> 12) & 0xF
    signed = -count if (bits >> 16) & 1 else count
    return bits & 0x3FF, action, signed, 0


def span_of(frame, position):
    """Span and span offset of frame position `position` of `frame`."""
    span = frame if position >= POSITION_S else frame - 1
    return span, (position - POSITION_S) % SPAN


# ==========================================================================
# Context with the plan state
# ==========================================================================

@dataclass
class LaneContext(model.Context):
    plan: model.SpreadPlan = field(default_factory=model.SpreadPlan)

    def chan_status(self):
        estimate = (self.plan.period >> model.PERIOD_FRACTION) // ESTIMATE_STEP
        direction = 1 if self.plan.direction < 0 else 0
        return (self.pointer
                | self.state << 10
                | self.burst << 13
                | estimate << 17
                | direction << 24
                | self.slips << 25)

    def count_burst(self, event):
        """A justification less than 4 frames after the last one, by the plan's E before its increment."""
        if event in (EVENT_INCREMENT, EVENT_DECREMENT) and self.plan.since < 3:
            self.burst = min(self.burst + 1, 15)

    def plan_span(self, action, event, missed, frame):
        """Returns (action, signed leaks, backlog at X, slipped)."""
        plan = self.plan
        if missed:
            plan.reset_to_ais()
        self.count_burst(event)
        if action == ACTION_AIS:
            plan.reset_to_ais()
            return ACTION_AIS, 0, 0, False
        at_x = plan.backlog
        action, signed, slipped = plan.span(action, frame, event == EVENT_NEW_POINTER)
        if slipped:
            self.slips = min(self.slips + 1, 15)
        return action, signed, at_x, slipped


# ==========================================================================
# Read side of one channel
# ==========================================================================

class LaneReadChannel:
    """Emission of one channel from its data stream.

    The stream is kept as pieces: runs of consecutive stored positions
    (counted without wrap) and single H3 bytes. A piece past X exists only
    once the frame's result has been taken, so a field that reaches past X
    earlier is reported. `pointer` is the bit position of the next field on
    the stream's index axis."""

    def __init__(self, slots=None):
        self.slots = slots or SPREAD_SLOTS
        self.all_ones = True
        self.load = 0
        self.pointer = 0
        self.pieces = []
        self.end_count = None
        self.reference = (0, 0)
        self.span_j1 = {}
        self.span_leaks = {}
        self.deferred = False
        self.errors = []

    # ----------------------------------------------------------------------
    # Stream pieces
    # ----------------------------------------------------------------------

    def piece_end(self, number):
        if number + 1 < len(self.pieces):
            following = self.pieces[number + 1]
            first_index, kind, first_count, _ = self.pieces[number]
            return first_count + following[0] - first_index - 1
        return self.end_count

    def index_of(self, count):
        for number in range(len(self.pieces) - 1, -1, -1):
            first_index, kind, first_count, _ = self.pieces[number]
            if kind == "run" and first_count <= count <= self.piece_end(number):
                return first_index + count - first_count
        return None

    def cell(self, index):
        """(kind, count or frame) of stream index `index`, or None past the taken results."""
        for number in range(len(self.pieces) - 1, -1, -1):
            first_index, kind, first_count, frame = self.pieces[number]
            if first_index > index:
                continue
            if kind == "h3":
                return ("h3", frame) if index == first_index else None
            count = first_count + index - first_index
            return ("run", count) if count <= self.piece_end(number) else None
        return None

    def where(self, count):
        reference_count, reference_position = self.reference
        return divmod(reference_position + count - reference_count, SPAN)

    def restart(self, count, backlog, x_count):
        first = count - STREAM_LOOKBACK
        self.pieces = [(0, "run", first, None)]
        self.end_count = x_count
        self.pointer = 8 * STREAM_LOOKBACK + backlog
        self.deferred = False

    def resolve(self, x_count, action, frame):
        """Extend the stream past X of `frame` by its action."""
        if self.end_count != x_count:
            self.errors.append("frame %d: stream ends at count %s, X is %d" % (frame, self.end_count, x_count))
        self.end_count = x_count
        after_x = self.index_of(x_count) + 1
        if action == ACTION_DECREMENT:
            self.pieces.append((after_x, "h3", None, frame))
            self.pieces.append((after_x + 1, "run", x_count + 1, None))
        elif action == ACTION_INCREMENT:
            self.pieces.append((after_x, "run", x_count + 2, None))
        else:
            self.pieces.append((after_x, "run", x_count + 1, None))
        self.end_count = x_count + SPAN

        # Pieces far behind the pointer
        keep = (self.pointer >> 3) - 2 * STREAM_LOOKBACK
        while len(self.pieces) > 1 and self.pieces[1][0] <= keep:
            self.pieces.pop(0)

    # ----------------------------------------------------------------------
    # Bytes, marks and identities
    # ----------------------------------------------------------------------

    def identity(self, index):
        """(frame, position) of a stored byte, or (frame, "H3")."""
        found = self.cell(index)
        if found is None:
            return None
        kind, value = found
        if kind == "h3":
            return value, "H3"
        return self.where(value)

    def mark(self, index):
        found = self.cell(index)
        if found is None:
            return False
        kind, value = found
        if kind == "h3":
            return self.span_j1.get(value, NO_J1) == J1_ON_H3
        frame, position = self.where(value)
        span, offset = span_of(frame, position)
        return model.byte_is_j1(self.span_j1.get(span, NO_J1), offset)

    def byte(self, index, source):
        found = self.cell(index)
        if found is None:
            frame, position = self.where(self.reference[0])
            self.errors.append("frame %d position %d: field needs stream byte %d before its result" % (
                frame, position, index))
            return 0
        kind, value = found
        if kind == "h3":
            return source.h3(value)
        return source.byte(value)

    def backlog(self, count, position):
        if position == POSITION_S:
            return self.pointer - 8 * (self.index_of(count - 1) + 1)
        return self.pointer - 8 * self.index_of(count)

    # ----------------------------------------------------------------------
    # Result at X - 2
    # ----------------------------------------------------------------------

    def take(self, frame, count, j1, action, leaks, load=0):
        """Result of `frame` taken at its X - 2 (stored count `count`).

        An all-ones result holds the backlog from which the next result
        emits (`load`)."""
        x_count = count + RESULT_LEAD
        for table in (self.span_j1, self.span_leaks):
            for old in [span for span in table if span < frame - 2]:
                del table[old]
        if action == ACTION_AIS:
            self.span_j1[frame] = NO_J1
            self.span_leaks[frame] = 0
            self.all_ones = True
            self.load = load
            self.deferred = False
            self.pieces = []
            return
        self.span_j1[frame] = j1
        self.span_leaks[frame] = leaks
        if self.all_ones:
            self.all_ones = False
            self.restart(count, self.load, x_count)
        self.resolve(x_count, action, frame)

    # ----------------------------------------------------------------------
    # One emission
    # ----------------------------------------------------------------------

    def field_length(self, offset, span):
        if self.deferred:
            self.deferred = False
            return 9
        leaks = self.span_leaks.get(span, 0)
        if leaks and offset in self.slots[abs(leaks)]:
            return 7 if leaks > 0 else 9
        return 8

    def emit(self, count, frame, position, source):
        """One emission at stored count `count`: (field, code, spe)."""
        self.reference = (count, SPAN * frame + position)
        if self.all_ones:
            return ALL_ONES_FIELD, CODE_8, 0
        span, offset = span_of(frame, position)
        bits = self.field_length(offset, span)
        pointer = self.pointer
        first = pointer >> 3
        shift = pointer & 7

        # A 9-bit field whose ninth bit starts J1 is sent as 8 bits and the leak moves on
        if bits == 9 and shift == 0 and self.mark(first + 1):
            bits = 8
            self.deferred = True

        last = (pointer + bits - 1) >> 3
        value = self.byte(first, source) << 8
        if last > first:
            value |= self.byte(last, source)
        data = (value >> (16 - shift - bits)) & ((1 << bits) - 1)
        spe = 0
        for index in sorted({first, last}):
            if self.mark(index) and pointer <= 8 * index <= pointer + bits - 1:
                spe = 1
        self.pointer = pointer + bits
        return data << (9 - bits), CODE_OF_BITS[bits], spe

    def skip(self, emissions):
        """Plain 8-bit emissions, for runs that need only the leaks."""
        self.pointer += 8 * emissions


# ==========================================================================
# Window bytes of one channel, with the position written
# ==========================================================================

class WindowSource:
    __slots__ = ("bytes", "written", "capture", "errors", "slot")

    def __init__(self, slot, capture):
        self.slot = slot
        self.bytes = bytearray(LANE_WINDOW_POSITIONS)
        self.written = [None] * LANE_WINDOW_POSITIONS
        self.capture = capture
        self.errors = []

    def write(self, count, value):
        self.bytes[count % LANE_WINDOW_POSITIONS] = value
        self.written[count % LANE_WINDOW_POSITIONS] = count

    def byte(self, count):
        held = self.written[count % LANE_WINDOW_POSITIONS]
        if held != count and held is not None:
            state = "overwritten" if held > count else "not yet written"
            self.errors.append("slot %d: stored position %d %s (holds %d)" % (self.slot, count, state, held))
        return self.bytes[count % LANE_WINDOW_POSITIONS]

    def h3(self, frame):
        return self.capture.h3


# ==========================================================================
# Model of the block at level ppd_lane
# ==========================================================================

class LaneProcessor(model.PointerProcessor):
    level = "ppd_lane"
    pipeline_words = LANE_PIPELINE_WORDS
    take_position = TAKE_POSITION
    flag_reach = FLAG_REACH

    def __init__(self, options=None):
        merged = dict(LANE_OPTIONS)
        merged.update(options or {})
        super().__init__(merged)
        self.config = LANE_CONFIG_RESET
        self.contexts = [LaneContext() for _ in range(SLOTS)]
        slots = dict(SPREAD_SLOTS)
        for leaks, offsets in (self.options["leak_slots"] or {}).items():
            slots[int(leaks)] = tuple(offsets)
        self.read_side = [LaneReadChannel(slots) for _ in range(SLOTS)]
        self.sources = [WindowSource(slot, self.capture[slot]) for slot in range(SLOTS)]
        self.window = None
        self.column_count = 0
        self.loop_runs = 0

    # ----------------------------------------------------------------------
    # Registers
    # ----------------------------------------------------------------------

    def leak_cap(self):
        return 0

    def register_write(self, address, data):
        if address == model.ADDRESS_CONFIG:
            self.config = data & LANE_CONFIG_WRITABLE
            return
        super().register_write(address, data)

    # ----------------------------------------------------------------------
    # Context loop with the spread plan
    # ----------------------------------------------------------------------

    def run_loop(self, cycle, frame):
        master = None
        first = self.options["loop_first_result_cycles"]
        per_step = self.options["loop_cycles_per_step"]
        order = self.slot_order()
        drain_frame = self.loop_runs + self.options["drain_frame_offset"]
        self.loop_runs += 1

        for step in range(SLOTS):
            slot = model.loop_slot(step, order)
            context = self.contexts[slot]
            register = self.capture[slot]
            register.settle(cycle + per_step * step)
            h1, h2 = register.pointer_bytes()
            ready = cycle + first + per_step * step

            # Interpretation
            event, before, value, entered = model.interpret_pointer(context, h1, h2)
            if entered in (STATE_LOP, STATE_LOPC):
                self.alarm |= ALARM_LOP
            if entered in (STATE_AIS, STATE_AISC):
                self.alarm |= ALARM_AIS
            state = context.state
            missed = register.missed

            # Slave of a master in NORM: the master's result and plan state
            if state == STATE_CONC and master is not None and master["state"] == STATE_NORM and not self.force_ais():
                self.follow(context, register, master, missed, frame, slot, ready)
                continue

            # Master or channel of its own
            if state == STATE_NORM:
                j1, action = model.master_result(event, before, value)
            else:
                j1, action = NO_J1, ACTION_AIS
            if self.force_ais():
                j1, action = NO_J1, ACTION_AIS
            requested = action
            action, leaks, at_x, slipped = context.plan_span(action, event, missed, drain_frame)
            if slipped:
                self.alarm |= ALARM_SLIP
            if action == ACTION_AIS:
                j1 = NO_J1

            register.pending = model.Result(lane_result_bits(j1, action, leaks), ready, at_x)
            self.spans.append(model.SpanRecord(frame, slot, state, event, j1, requested, action, leaks, at_x,
                                               slipped))
            if state in (STATE_NORM, STATE_AIS, STATE_LOP):
                master = {"state": state, "event": event, "j1": j1, "requested": requested, "action": action,
                          "leaks": leaks, "at_x": at_x, "plan": context.plan}

        self.loop_busy_until = cycle + first + per_step * SLOTS

    def follow(self, context, register, master, missed, frame, slot, ready):
        """A slave takes its master's final action, leaks and plan state; its burst and slip counts stay its own."""
        plan = context.plan
        event = master["event"]
        step = {EVENT_INCREMENT: 1, EVENT_DECREMENT: -1}.get(event, 0)
        if not missed:
            context.count_burst(event)

        # Slip from its own backlog and the master's action before the slip
        own = 0 if missed else plan.backlog
        slipped = master["requested"] in (ACTION_INCREMENT, ACTION_DECREMENT) and \
            abs(own + 8 * step) > model.BACKLOG_RANGE
        if slipped:
            context.slips = min(context.slips + 1, 15)
            self.alarm |= ALARM_SLIP

        # A slave whose backlog differs from the master's joins: a span of ones, then the master's backlog.
        # A missed result counts as backlog 0 on either side.
        joining = own != master["at_x"]
        plan.follow(master["plan"])
        if joining:
            bits = lane_result_bits(NO_J1, ACTION_AIS, 0, plan.backlog)
            j1, action = NO_J1, ACTION_AIS
        else:
            bits = lane_result_bits(master["j1"], master["action"], master["leaks"])
            j1, action = master["j1"], master["action"]
        register.pending = model.Result(bits, ready, master["at_x"])
        self.spans.append(model.SpanRecord(frame, slot, context.state, event, j1, master["requested"], action,
                                           0 if joining else master["leaks"], master["at_x"], slipped))

    # ----------------------------------------------------------------------
    # Read side at X - 2
    # ----------------------------------------------------------------------

    def take_cycle(self, cycle):
        later = self.word_index + self.options["take_words"]
        if later < len(self.accept_cycles):
            return self.accept_cycles[later] + self.options["read_take_delay_cycles"]
        return cycle + self.options["take_words"] + self.options["read_take_delay_cycles"]

    def take_at_x(self, slot, cycle, frame, count=None):
        channel = self.read_side[slot]
        register = self.capture[slot]
        register.settle(self.take_cycle(cycle))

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
            channel.take(frame, count, NO_J1, ACTION_AIS, 0, 0)
            return

        if register.flag:
            j1, action, leaks, load = lane_result_fields(register.bits)
            if not register.from_loop:
                self.stale.append((frame, slot, register.bits))
            resumed = channel.all_ones
            register.flag = False
            register.missed = False
            channel.take(frame, count, j1, action, leaks, load)
            if action != ACTION_AIS and not resumed:
                backlog = channel.backlog(count, TAKE_POSITION)
                self.backlogs.append((frame, slot, backlog))
                if backlog != register.planned_offset_x:
                    self.offset_errors.append((frame, slot, backlog, register.planned_offset_x))
            return

        # Result missing
        self.alarm |= ALARM_LOOP_OVERRUN
        self.missed.append((frame, slot))
        register.missed = True
        channel.take(frame, count, NO_J1, ACTION_AIS, 0, 0)

    # ----------------------------------------------------------------------
    # One accepted word
    # ----------------------------------------------------------------------

    def read_emissions(self, row, column, channel, cycle, frame):
        read_row, read_column = model.read_word(row, column)
        distance = model.read_distance(column)
        read_frame = frame - 1 if read_row > row else frame
        egress = model.Egress()
        egress.frame = 1 if (read_row == 0 and read_column == 0 and channel == 0) else 0
        position = (read_frame, read_row, read_column * LOCAL_CHANNELS + channel)
        if distance is None:
            return egress, position, None

        count = self.column_count - distance
        q = model.frame_position(read_row, read_column)
        for lane in range(LANES):
            slot = 12 * channel + lane
            if q == TAKE_POSITION:
                self.take_at_x(slot, cycle, read_frame, count)
            if self.resync[slot]:
                data, code, spe = ALL_ONES_FIELD, CODE_8, 0
            else:
                data, code, spe = self.read_side[slot].emit(count, read_frame, q, self.sources[slot])
            egress.data |= data << (9 * lane)
            egress.count |= code << (2 * lane)
            egress.spe |= spe << lane
        return egress, position, q

    def run(self, cycles, operations):
        self.accept_cycles = [index for index, (valid, _, _) in enumerate(cycles) if valid]
        self.word_index = -1
        return super().run(cycles, operations)

    def accept(self, data, frame_flag, cycle):
        self.word_index += 1
        tracker = self.tracker
        alarms = tracker.accept(frame_flag)
        self.alarm |= alarms
        if not tracker.in_frame:
            return model.Egress(), None, None

        row = tracker.row
        column = tracker.word // LOCAL_CHANNELS
        channel = tracker.word % LOCAL_CHANNELS
        frame = tracker.frame_count - 1

        # Capture and window write
        if row == POINTER_ROW and column < OVERHEAD_COLUMNS:
            for lane in range(LANES):
                self.capture[12 * channel + lane].capture(column, (data >> (8 * lane)) & 0xFF, cycle)
        if column >= OVERHEAD_COLUMNS:
            for lane in range(LANES):
                self.sources[12 * channel + lane].write(self.column_count, (data >> (8 * lane)) & 0xFF)

        # Every channel waits for its next take from the word with a moved
        # frame start on, so that its read side and the loop's plan restart
        # together at backlog 0. Words accepted before it keep their emissions.
        if alarms & ALARM_FRAME_MOVED:
            self.resync = [True] * SLOTS

        # Read side
        egress, position, q = self.read_emissions(row, column, channel, cycle, frame)

        # Loop start after the last H2
        if row == POINTER_ROW and tracker.word == LAST_H2_WORD:
            self.run_loop(cycle, frame)

        if column >= OVERHEAD_COLUMNS and channel == LOCAL_CHANNELS - 1:
            self.column_count += 1
        return egress, position, q

    def model_errors(self):
        """Faults that the model finds in its own rule: bytes out of the window or before their result."""
        found = []
        for slot in range(SLOTS):
            found += ["slot %d: %s" % (slot, text) for text in self.read_side[slot].errors]
            found += self.sources[slot].errors
        return found
