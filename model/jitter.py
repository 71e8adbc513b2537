#!/usr/bin/env python3
# ==========================================================================
# jitter.py
# Pointer jitter of each channel's emitted bit stream
# ==========================================================================

import argparse
import json
import math
import multiprocessing
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ppd_model as model
import scenario
from ppd_model import (ACTION_AIS, ACTION_DECREMENT, ACTION_INCREMENT, SPREAD_SLOTS, LANES, LEAK_SLOTS, LOCAL_CHANNELS, OVERHEAD_COLUMNS, PAYLOAD_COLUMNS, POSITION_S,
                       SPAN)

# ==========================================================================
# Measurement
# ==========================================================================

FRAME_SECONDS       = 125e-6
COLUMNS_PER_FRAME   = model.ROWS * model.COLUMNS
SAMPLE_SECONDS      = FRAME_SECONDS / COLUMNS_PER_FRAME
SPE_BIT_RATE        = SPAN * 8 / FRAME_SECONDS
DS3_BIT_RATE        = 44.736e6
DS3_PER_SPE_UI      = DS3_BIT_RATE / SPE_BIT_RATE

# Band of the DS3 payload output measurement. The filter shapes, a
# first-order high-pass and a third-order Butterworth low-pass (60 dB a
# decade), are those of the measuring equipment and assumed here.
HIGH_PASS_HZ        = 10.0
LOW_PASS_HZ         = 400e3

# Demapper smoothing: a first-order low-pass of the phase. One isolated
# one-bit step meets the single-adjustment limit up to about 8.38 Hz, and
# the demapper is held to 8 Hz.
SMOOTHING_HZ        = 8.0

# Limits in DS3 UI peak-to-peak, by the standard's sequence label
LIMITS = {
    "A1": 0.3,
    "A2": 1.3,
    "A4": 1.0,
    "A5": 1.3,
}

# ==========================================================================
# Test sequences
# ==========================================================================

# Frames are 125 us, so 0.5 ms is the 4 frames that the pointer rules allow
# between two adjustments, and 34 ms (272 frames) is the spacing of a
# periodic pattern at 4.6 ppm. The first adjustment comes at frame START.
START               = 40
SETTLE_FRAMES       = 16
AFTER_FRAMES        = 800
MINIMUM_SPACING     = 4
PERIOD              = 272
PERIODIC_EVENTS     = 10
PERIODIC_SETTLED    = 3
PERIODIC_CHANGED    = 5
POINTER             = 400


def sequence(name, limit, polarity, frames, total, measured_from, period=None):
    return {"name": name, "limit": limit, "polarity": polarity, "frames": frames,
            "total": total, "from": measured_from, "period": period}


def test_sequences():
    sequences = []
    single_total = START + AFTER_FRAMES
    regular = [START + PERIOD * index for index in range(PERIODIC_EVENTS)]
    periodic_total = regular[-1] + PERIOD
    settled = regular[PERIODIC_SETTLED]
    changed = regular[PERIODIC_CHANGED]
    for polarity in ("inc", "dec"):
        spaced = [START + MINIMUM_SPACING * index for index in range(3)]
        sequences += [
            sequence("single %s" % polarity, "A1", polarity, [START], single_total, SETTLE_FRAMES),
            sequence("double %s" % polarity, "A2", polarity, spaced[:2], single_total, SETTLE_FRAMES),
            sequence("burst %s" % polarity, "A2", polarity, spaced, single_total, SETTLE_FRAMES),
            sequence("periodic %s" % polarity, "A4", polarity, regular, periodic_total, settled, PERIOD),
            sequence("periodic add %s" % polarity, "A5", polarity, sorted(regular + [changed + MINIMUM_SPACING]),
                     periodic_total, settled, PERIOD),
            sequence("periodic cancel %s" % polarity, "A5", polarity, [frame for frame in regular if frame != changed],
                     periodic_total, settled, PERIOD),
        ]
    return sequences


# The spread plan leaks an isolated byte over about 2 s, so each isolated
# run ends 800 frames after its last drain leak. Periodic runs last 30 s
# and are read from the 41st adjustment; the 46th is the one added after
# or cancelled. The 87-3 pattern (87 adjustments, then 3 missing) runs
# ten cycles, is read from its second cycle and changes adjustment 100.
# Its parameters are assumed, like the limits.
SPREAD_PERIODIC_FRAMES = 240000
SPREAD_SETTLED      = 40
SPREAD_CHANGED      = 45
SPREAD_TOTALS       = {1: 18000, 2: 34500, 3: 51000}
CYCLE_PRESENT       = 87
CYCLE_LENGTH        = 90
CYCLE_COUNT         = 10
CYCLE_CHANGED       = 100


def periodic_frames(period, frames, start=START, pattern=None):
    """Adjustment frames at `period` (may be fractional); `pattern` keeps the first p[1] of every p[0]."""
    found = []
    index = 0
    while True:
        frame = int(round(start + index * period))
        if frame >= frames:
            return found
        if pattern is None or index % pattern[0] < pattern[1]:
            found.append(frame)
        index += 1


def cycle_slope(period):
    return 8.0 * CYCLE_PRESENT / CYCLE_LENGTH / period


def spread_sequences():
    sequences = []
    regular = periodic_frames(PERIOD, SPREAD_PERIODIC_FRAMES)
    settled = regular[SPREAD_SETTLED]
    changed = regular[SPREAD_CHANGED]
    cycle_total = START + CYCLE_COUNT * CYCLE_LENGTH * PERIOD
    cycled = periodic_frames(PERIOD, cycle_total, pattern=(CYCLE_LENGTH, CYCLE_PRESENT))
    cycle_from = cycled[CYCLE_PRESENT]
    for polarity in ("inc", "dec"):
        spaced = [START + MINIMUM_SPACING * index for index in range(3)]
        cycle = [("87-3 %s" % polarity, cycled),
                 ("87-3 add %s" % polarity, sorted(cycled + [cycled[CYCLE_CHANGED] + MINIMUM_SPACING])),
                 ("87-3 cancel %s" % polarity, [frame for index, frame in enumerate(cycled) if index != CYCLE_CHANGED])]
        sequences += [
            sequence("single %s" % polarity, "A1", polarity, spaced[:1], SPREAD_TOTALS[1], SETTLE_FRAMES),
            sequence("double %s" % polarity, "A2", polarity, spaced[:2], SPREAD_TOTALS[2], SETTLE_FRAMES),
            sequence("burst %s" % polarity, "A2", polarity, spaced, SPREAD_TOTALS[3], SETTLE_FRAMES),
            sequence("periodic %s" % polarity, "A4", polarity, regular, SPREAD_PERIODIC_FRAMES, settled, PERIOD),
            sequence("periodic add %s" % polarity, "A5", polarity, sorted(regular + [changed + MINIMUM_SPACING]),
                     SPREAD_PERIODIC_FRAMES, settled, PERIOD),
            sequence("periodic cancel %s" % polarity, "A5", polarity, [frame for frame in regular if frame != changed],
                     SPREAD_PERIODIC_FRAMES, settled, PERIOD),
        ]
        for name, frames in cycle:
            item = sequence(name, "A4" if name == "87-3 %s" % polarity else "A5", polarity, frames, cycle_total,
                            cycle_from, PERIOD)
            item["slope"] = cycle_slope(PERIOD)
            sequences.append(item)
    return sequences


# ==========================================================================
# One channel through the model's loop and read side
# ==========================================================================

def pointer_word(kind, pointer):
    if kind == "inc":
        return scenario.normal_pointer(pointer ^ scenario.I_MASK)
    if kind == "dec":
        return scenario.normal_pointer(pointer ^ scenario.D_MASK)
    return scenario.normal_pointer(pointer)


def emission_place(span, offset):
    """Frame and frame position of span offset `offset` in span `span` (X is offset 782, emitted first)."""
    if offset == SPAN - 1:
        return span, model.POSITION_X
    position = POSITION_S + offset
    if position < SPAN:
        return span, position
    return span + 1, position - SPAN


def emission_order():
    return [SPAN - 1] + list(range(SPAN - 1))


def run_channel(events, frames, leak_cap, pointer=POINTER, leak_slots=None):
    """Emissions of one channel: list of (frame, position, bits), and the slips."""
    context = model.Context()
    read = model.ReadChannel()
    table = dict(LEAK_SLOTS)
    if leak_slots:
        table.update(leak_slots)
    emissions = []
    slips = 0
    order = emission_order()

    for span in range(frames):
        kind = events.get(span, "none")
        h1, h2 = pointer_word(kind, pointer)

        # Loop
        event, before, value, _ = model.interpret_pointer(context, h1, h2)
        if context.state == model.STATE_NORM:
            j1, action = model.master_result(event, before, value)
        else:
            j1, action = model.NO_J1, ACTION_AIS
        justification = {model.EVENT_INCREMENT: 1, model.EVENT_DECREMENT: -1}.get(event, 0)
        model.update_burst_and_frequency(context, justification)
        action, leaks, offset_x, slipped = model.plan_span(context, action, False, leak_cap)
        slips += 1 if slipped else 0
        if action != ACTION_AIS and read.offset != offset_x:
            raise AssertionError("span %d: read offset %d, loop planned %d" % (span, read.offset, offset_x))

        # Read side from X on
        read.take_result(j1, action, leaks)
        for offset in order:
            _, code, _ = read.emit(offset, 0, 0, 0, 0, table)
            frame, position = emission_place(span, offset)
            emissions.append((frame, position, {1: 7, 2: 8, 3: 9}[code]))

        # Transmitter's pointer after the frame
        if kind == "inc":
            pointer = (pointer + 1) % SPAN
        elif kind == "dec":
            pointer = (pointer - 1) % SPAN
    return emissions, slips


def run_spread(events, frames, pointer=POINTER):
    """Leaks of one channel under the spread plan: list of (frame, position, step), slips, largest backlog."""
    context = model.Context()
    plan = model.SpreadPlan()
    leaks = []
    largest = 0
    for span in range(frames):
        kind = events.get(span, "none")
        h1, h2 = pointer_word(kind, pointer)

        # Loop
        event, before, value, _ = model.interpret_pointer(context, h1, h2)
        if context.state == model.STATE_NORM:
            _, action = model.master_result(event, before, value)
        else:
            action = ACTION_AIS
        if action == ACTION_AIS:
            plan.reset_to_ais()
            continue
        action, signed, _ = plan.span(action, span, event == model.EVENT_NEW_POINTER)
        largest = max(largest, abs(plan.backlog + signed))
        leaks += span_leaks(span, signed)

        # Transmitter's pointer after the frame
        if kind == "inc":
            pointer = (pointer + 1) % SPAN
        elif kind == "dec":
            pointer = (pointer - 1) % SPAN
    return leaks, plan.slips, largest


def span_leaks(span, signed):
    """Leak slots of a span; a leak that lowers a positive backlog is a 7-bit field."""
    found = []
    count = abs(signed)
    for offset in (SPREAD_SLOTS[count] if count else ()):
        frame, position = emission_place(span, offset)
        found.append((frame, position, -1 if signed > 0 else 1))
    return found


# ==========================================================================
# Phase against the ideal clock
# ==========================================================================

def sample_of(frame, position):
    row, column = divmod(position, PAYLOAD_COLUMNS)
    return frame * COLUMNS_PER_FRAME + row * model.COLUMNS + column + OVERHEAD_COLUMNS


def phase(emissions, frames, slope_per_frame=0.0):
    """Phase in SPE UI at every column time, held between emissions.

    Every emission of 8 bits keeps the phase, so the overhead columns, in
    which nothing is emitted, do not show: the demapper smooths that gap
    pattern, which is the same in every frame."""
    steps = numpy.zeros(frames * COLUMNS_PER_FRAME + COLUMNS_PER_FRAME)
    for frame, position, bits in emissions:
        if bits != 8:
            steps[sample_of(frame, position)] += bits - 8
    held = numpy.cumsum(steps)[:frames * COLUMNS_PER_FRAME]
    ramp = slope_per_frame * numpy.arange(held.size) / COLUMNS_PER_FRAME
    return held - ramp


# ==========================================================================
# Measurement filter
# ==========================================================================

def smoothing_section(hertz, sample_seconds=SAMPLE_SECONDS):
    corner = 2 * math.pi * hertz
    warp = corner / math.tan(corner * sample_seconds / 2)
    norm = warp + corner
    return ([corner / norm, corner / norm], [1.0, (corner - warp) / norm])


def sections(sample_seconds=SAMPLE_SECONDS, smoothing_hz=None):
    """Bilinear sections, prewarped at each corner: (b, a) pairs."""
    smoothing = [smoothing_section(smoothing_hz, sample_seconds)] if smoothing_hz else []
    high = 2 * math.pi * HIGH_PASS_HZ
    low = 2 * math.pi * LOW_PASS_HZ
    warp_high = high / math.tan(high * sample_seconds / 2)
    warp_low = low / math.tan(low * sample_seconds / 2)

    # High-pass s / (s + w)
    norm = warp_high + high
    high_pass = ([warp_high / norm, -warp_high / norm], [1.0, (high - warp_high) / norm])

    # Butterworth low-pass: w / (s + w) and w^2 / (s^2 + w s + w^2)
    norm = warp_low + low
    first = ([low / norm, low / norm], [1.0, (low - warp_low) / norm])
    norm = warp_low ** 2 + low * warp_low + low ** 2
    gain = low ** 2 / norm
    second = ([gain, 2 * gain, gain],
              [1.0, (2 * low ** 2 - 2 * warp_low ** 2) / norm, (warp_low ** 2 - low * warp_low + low ** 2) / norm])
    return smoothing + [high_pass, first, second]


# ==========================================================================
# Measurement filter on long runs, streamed
# ==========================================================================

class StreamSection:
    """One bilinear section as a short FIR and one or two one-pole recursions.

    A recursion y[n] = p y[n-1] + x[n] is summed in blocks with numpy, as
    p^n (sum of p^-m x[m]); the block length keeps p^-m far from overflow."""

    def __init__(self, b, a):
        self.b = numpy.array(b, dtype=float)
        self.history = numpy.zeros(len(b) - 1)
        poles = numpy.roots(a) if len(a) > 2 else numpy.array([-a[1]])
        self.poles = [complex(pole) for pole in poles]
        self.states = [0j for _ in self.poles]
        self.powers = []
        for pole in self.poles:
            decay = -math.log(abs(pole))
            length = int(min(1 << 20, max(64, 230 / decay)))
            index = numpy.arange(length)
            log = numpy.log(complex(pole))
            self.powers.append((numpy.exp(-index * log), numpy.exp(index * log)))

    def run(self, values):
        joined = numpy.concatenate([self.history, values])
        taps = len(self.b)
        fir = numpy.zeros(len(values))
        for tap in range(taps):
            fir += self.b[tap] * joined[taps - 1 - tap:taps - 1 - tap + len(values)]
        self.history = joined[len(joined) - (taps - 1):] if taps > 1 else self.history
        out = fir.astype(complex)
        for number, pole in enumerate(self.poles):
            inverse, forward = self.powers[number]
            length = len(inverse)
            state = self.states[number]
            result = numpy.empty(len(out), dtype=complex)
            for start in range(0, len(out), length):
                block = out[start:start + length]
                count = len(block)
                summed = numpy.cumsum(block * inverse[:count])
                result[start:start + count] = forward[:count] * (summed + pole * state)
                state = result[start + count - 1]
            self.states[number] = state
            out = result
        return out.real


def stream_peak_to_peak(steps, samples, first_sample, slope_per_sample, smoothing_hz=None, chunk=1 << 20):
    """Filtered peak-to-peak of a held phase given as sorted (sample, step) pairs."""
    chain = [StreamSection(b, a) for b, a in sections(SAMPLE_SECONDS, smoothing_hz)]
    indices = numpy.array([sample for sample, _ in steps], dtype=numpy.int64)
    deltas = numpy.array([step for _, step in steps], dtype=float)
    level = 0.0
    high = -math.inf
    low = math.inf
    for start in range(0, samples, chunk):
        stop = min(samples, start + chunk)
        held = numpy.zeros(stop - start)
        inside = (indices >= start) & (indices < stop)
        numpy.add.at(held, indices[inside] - start, deltas[inside])
        held = numpy.cumsum(held) + level
        level = held[-1]
        values = held - slope_per_sample * numpy.arange(start, stop)
        for section in chain:
            values = section.run(values)
        if stop > first_sample:
            window = values[max(0, first_sample - start):]
            high = max(high, float(window.max()))
            low = min(low, float(window.min()))
    return high - low


def recursion(values, pole, block=2048):
    """y[n] = pole y[n-1] + values[n], summed in blocks."""
    out = numpy.empty_like(values)
    index = numpy.arange(block)
    inverse = pole ** (-index)
    forward = pole ** index
    state = 0.0
    for start in range(0, len(values), block):
        part = values[start:start + block]
        count = len(part)
        result = forward[:count] * (numpy.cumsum(part * inverse[:count]) + pole * state)
        out[start:start + count] = result
        state = result[-1]
    return out


def frame_peak_to_peak(steps, frames, first_frame, slope_per_frame, smoothing_hz=SMOOTHING_HZ):
    """Smoothed peak-to-peak from the exact response of the smoothing and the 10 Hz high-pass.

    Steps are (time in frames, bits). The output is sampled once a frame,
    which is fine beside time constants of 16 ms and more; the 400 kHz
    low-pass is left out, since it does not act after the smoothing."""
    low = 2 * math.pi * smoothing_hz
    high = 2 * math.pi * HIGH_PASS_HZ
    gain = low / (high - low)
    into_low = numpy.zeros(frames)
    into_high = numpy.zeros(frames)
    if steps:
        times = numpy.array([time for time, _ in steps])
        sizes = numpy.array([size for _, size in steps], dtype=float)
        index = numpy.floor(times).astype(numpy.int64)
        inside = index < frames
        rest = (index[inside] + 1 - times[inside]) * FRAME_SECONDS
        numpy.add.at(into_low, index[inside], sizes[inside] * numpy.exp(-low * rest))
        numpy.add.at(into_high, index[inside], sizes[inside] * numpy.exp(-high * rest))

    # Ideal clock as one step a frame, at mid-frame
    into_low -= slope_per_frame * math.exp(-low * FRAME_SECONDS / 2)
    into_high -= slope_per_frame * math.exp(-high * FRAME_SECONDS / 2)
    output = gain * (recursion(into_low, math.exp(-low * FRAME_SECONDS))
                     - recursion(into_high, math.exp(-high * FRAME_SECONDS)))
    window = output[first_frame:]
    return float(window.max() - window.min())


def frame_time(frame, position):
    return sample_of(frame, position) / COLUMNS_PER_FRAME


def run_section(b, a, values):
    out = [0.0] * len(values)
    b = list(b) + [0.0] * (3 - len(b))
    a = list(a) + [0.0] * (3 - len(a))
    b0, b1, b2 = b
    _, a1, a2 = a
    x1 = x2 = y1 = y2 = 0.0
    for index, x in enumerate(values):
        y = b0 * x + b1 * x1 + b2 * x2 - a1 * y1 - a2 * y2
        out[index] = y
        x2, x1 = x1, x
        y2, y1 = y1, y
    return out


def measurement_filter(values):
    values = values.tolist() if isinstance(values, numpy.ndarray) else list(values)
    for b, a in sections():
        values = run_section(b, a, values)
    return numpy.array(values)


def filter_check():
    """Gain of the measurement filter at its corners and in its band."""
    results = []
    for hertz in (HIGH_PASS_HZ, 1e3, LOW_PASS_HZ):
        cycles = 6
        count = int(cycles / (hertz * SAMPLE_SECONDS))
        time = numpy.arange(count) * SAMPLE_SECONDS
        filtered = measurement_filter(numpy.sin(2 * math.pi * hertz * time))
        tail = filtered[count // 2:]
        results.append((hertz, (tail.max() - tail.min()) / 2))
    return results


# ==========================================================================
# One sequence
# ==========================================================================

def slope_of(item):
    if item["period"] is None:
        return 0.0
    rate = item.get("slope", 8.0 / item["period"])
    return -rate if item["polarity"] == "inc" else rate


def peak_to_peak(emissions, frames, first_frame, slope_per_frame=0.0):
    filtered = measurement_filter(phase(emissions, frames, slope_per_frame))
    window = filtered[first_frame * COLUMNS_PER_FRAME:]
    return float(window.max() - window.min())


def measure(item, leak_cap):
    events = {frame: item["polarity"] for frame in item["frames"]}
    emissions, slips = run_channel(events, item["total"], leak_cap)
    spe = peak_to_peak(emissions, item["total"], item["from"], slope_of(item))
    ds3 = spe * DS3_PER_SPE_UI
    limit = LIMITS[item["limit"]]
    verdict = "pass" if ds3 <= limit and slips == 0 else "FAIL"
    return {"sequence": item["name"], "cap": leak_cap, "spe": spe, "ds3": ds3, "limit": limit,
            "sequence_limit": item["limit"], "slips": slips, "verdict": verdict}


def measure_spread(item):
    events = {frame: item["polarity"] for frame in item["frames"]}
    leaks, slips, largest = run_spread(events, item["total"])
    steps = sorted((sample_of(frame, position), step) for frame, position, step in leaks)
    samples = item["total"] * COLUMNS_PER_FRAME
    first = item["from"] * COLUMNS_PER_FRAME
    slope = slope_of(item) / COLUMNS_PER_FRAME
    block = stream_peak_to_peak(steps, samples, first, slope)
    smoothed = stream_peak_to_peak(steps, samples, first, slope, SMOOTHING_HZ)
    by_frame = frame_peak_to_peak([(frame_time(frame, position), step) for frame, position, step in leaks],
                                  item["total"], item["from"], slope_of(item))
    limit = LIMITS[item["limit"]]
    verdict = "pass" if smoothed * DS3_PER_SPE_UI <= limit and slips == 0 else "FAIL"
    return {"sequence": item["name"], "spe": block, "ds3": block * DS3_PER_SPE_UI,
            "smoothed": smoothed * DS3_PER_SPE_UI, "by_frame": by_frame * DS3_PER_SPE_UI, "limit": limit,
            "slips": slips, "backlog": largest, "leaks": len(leaks), "verdict": verdict}


def widest_smoothing():
    """Corner at which one isolated one-bit step reads the single-adjustment limit."""
    low, high = 1.0, 20.0
    step = [(1000 * COLUMNS_PER_FRAME, 1.0)]
    samples = 6000 * COLUMNS_PER_FRAME
    for _ in range(24):
        middle = (low + high) / 2
        reading = stream_peak_to_peak(step, samples, 0, 0.0, middle) * DS3_PER_SPE_UI
        if reading <= LIMITS["A1"]:
            low = middle
        else:
            high = middle
    at_requirement = stream_peak_to_peak(step, samples, 0, 0.0, SMOOTHING_HZ) * DS3_PER_SPE_UI
    return low, at_requirement


def leak_cap_corner(leak_cap):
    """Corner at which the leak cap plan's single adjustment reads the single-adjustment limit."""
    emissions, _ = run_channel({START: "inc"}, START + 100, leak_cap)
    steps = [(frame_time(frame, position), bits - 8) for frame, position, bits in emissions if bits != 8]
    low, high = 0.05, SMOOTHING_HZ
    for _ in range(30):
        middle = (low + high) / 2
        reading = frame_peak_to_peak(steps, 200000, SETTLE_FRAMES, 0.0, middle) * DS3_PER_SPE_UI
        if reading <= LIMITS["A1"]:
            low = middle
        else:
            high = middle
    return low


# ==========================================================================
# Cross-check of the channel run against the block model
# ==========================================================================

CROSS_FRAMES = 24
CROSS_PATTERNS = {
    "single inc": [5], "single dec": [5],
    "double inc": [5, 9], "double dec": [5, 9],
    "burst inc": [5, 9, 13], "burst dec": [5, 9, 13],
    "periodic add inc": [5, 9, 15, 21], "periodic add dec": [5, 9, 15, 21],
}


def cross_case(leak_cap, build):
    pointers = {}
    events = []
    for index, (name, frames) in enumerate(CROSS_PATTERNS.items()):
        number = index + 1
        pointers["sts1:%d" % number] = POINTER
        for frame in frames:
            events.append({"frame": frame, "select": "sts1:%d" % number, "event": name.split()[-1]})
    case = {"name": "jitter_cross_cap%d" % leak_cap, "frames": CROSS_FRAMES, "pointer": "spread",
            "pointers": pointers, "events": events,
            "registers": [{"frame": 0, "row": 0, "write": "CONFIG", "data": leak_cap}]}
    path = Path(build) / ("%s.json" % case["name"])
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(case, indent=1) + "\n")
    return scenario.load_case(path)


def egress_emissions(lines, slot):
    """(frame, position) -> bits of one slot from expected.txt or egress.txt lines with positions."""
    lane = slot % LANES
    channel = slot // LANES
    found = {}
    for text, where in lines:
        if where is None:
            continue
        frame, row, word = where
        column = word // LOCAL_CHANNELS
        if word % LOCAL_CHANNELS != channel or column < OVERHEAD_COLUMNS:
            continue
        count = int(text.split()[2], 16)
        code = (count >> (2 * lane)) & 3
        found[(frame, model.frame_position(row, column))] = {0: 0, 1: 7, 2: 8, 3: 9}[code]
    return found


def model_lines(directory):
    lines = []
    for line in (Path(directory) / "expected.txt").read_text().splitlines():
        parts = line.split()
        where = None if parts[0] != "F" or parts[5] == "-" else tuple(int(value) for value in parts[5:8])
        lines.append((" ".join(parts[1:5]), where))
    return lines


def cross_check(leak_cap, build):
    case = cross_case(leak_cap, build)
    directory = Path(build) / case["name"]
    scenario.build_case(case, directory)
    block = model_lines(directory)
    differing = 0
    compared = 0
    leaks = 0
    for index, (name, frames) in enumerate(CROSS_PATTERNS.items()):
        slot = model.slot_of_number(index + 1)
        seen = egress_emissions(block, slot)
        events = {frame: name.split()[-1] for frame in frames}
        emissions, _ = run_channel(events, CROSS_FRAMES, leak_cap)
        for frame, position, bits in emissions:
            if (frame, position) not in seen:
                continue
            compared += 1
            leaks += 1 if bits != 8 else 0
            if seen[(frame, position)] != bits:
                differing += 1
                if differing <= 4:
                    print("cross-check cap %d, %s: frame %d position %d, block %d bits, channel %d bits" % (
                        leak_cap, name, frame, position, seen[(frame, position)], bits))
    print("cross-check leak_cap %d: %d emissions (%d leaks) compared on %d STS-1s, %d differ" % (
        leak_cap, compared, leaks, len(CROSS_PATTERNS), differing))
    return differing == 0 and compared > 0


# ==========================================================================
# RTL egress against the model's, with the phase of each
# ==========================================================================

def rtl_lines(directory):
    seen = (Path(directory) / "egress.txt").read_text().splitlines()
    block = model_lines(directory)
    return [(text, where) for text, (_, where) in zip(seen, block)]


def rtl_check(directory, numbers):
    block = model_lines(directory)
    rtl = rtl_lines(directory)
    frames = max(where[0] for _, where in block if where is not None) + 1
    good = True
    for number in numbers:
        slot = model.slot_of_number(number)
        expected = egress_emissions(block, slot)
        seen = egress_emissions(rtl, slot)
        differing = sum(1 for key, bits in expected.items() if seen.get(key) != bits)
        leaks = sum(1 for bits in seen.values() if bits in (7, 9))
        model_pp = peak_to_peak([key + (bits,) for key, bits in expected.items()], frames, 0)
        rtl_pp = peak_to_peak([key + (bits,) for key, bits in seen.items()], frames, 0)
        print("STS-1 %d: %d emissions, %d leaks, %d differ; filtered phase %.3f SPE UI (model), %.3f (RTL)" % (
            number, len(expected), leaks, differing, model_pp, rtl_pp))
        good = good and differing == 0 and len(seen) == len(expected) > 0
    return good


# ==========================================================================
# Leak plans from a file
# ==========================================================================

def read_plan(path):
    """Lines: 'sequence NAME', 'expect pass|FAIL', 'frames N', 'leak FRAME POSITION BITS'."""
    plan = {"leaks": [], "frames": START + AFTER_FRAMES}
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "leak":
            plan["leaks"].append((int(words[1]), int(words[2]), int(words[3])))
        elif words[0] == "frames":
            plan["frames"] = int(words[1])
        else:
            plan[words[0]] = words[1]
    return plan


def measure_plan(path):
    plan = read_plan(path)
    limit = LIMITS[plan["sequence"]]
    steps = sorted((sample_of(frame, position), bits) for frame, position, bits in plan["leaks"])
    samples = plan["frames"] * COLUMNS_PER_FRAME
    first = SETTLE_FRAMES * COLUMNS_PER_FRAME
    block = stream_peak_to_peak(steps, samples, first, 0.0) * DS3_PER_SPE_UI
    smoothed = stream_peak_to_peak(steps, samples, first, 0.0, SMOOTHING_HZ) * DS3_PER_SPE_UI
    verdict = "pass" if smoothed <= limit else "FAIL"
    print("%s: %.3f DS3 UI smoothed (%.3f at the block) against %.1f (%s): %s, expected %s" % (
        Path(path).name, smoothed, block, limit, plan["sequence"], verdict, plan["expect"]))
    return verdict == plan["expect"]


# ==========================================================================
# Command line
# ==========================================================================

# ==========================================================================
# Sweeps of the spread plan, judged on the worst case
# ==========================================================================

SWEEP_FRAMES        = 240000
SWEEP_PERIODS       = [33, 100, 113, 272, 272.25, 272.5, 300.7, 544, 1000, 2000, 4000, 8000, 12000, 16000, 16384]
SWEEP_CYCLE_PERIODS = [272, 544, 1000, 2000, 8000]
SWEEP_PAIRS         = [4, 8, 16, 32, 33, 64, 100, 272, 500, 1000, 2000, 4096, 8192, 16384]
SWEEP_STARTS        = range(START, START + model.DRAIN_FRAMES, 32)
SWEEP_POSITIONS     = range(SPREAD_CHANGED, 173)


def plan_steps(frames, total, polarity, smoothing_hz=SMOOTHING_HZ):
    """Leak steps of the plan driven by justifications alone, without the interpreter."""
    plan = model.SpreadPlan()
    action = ACTION_INCREMENT if polarity == "inc" else ACTION_DECREMENT
    wanted = set(frames)
    steps = []
    for span in range(total):
        _, signed, _ = plan.span(action if span in wanted else model.ACTION_NONE, span)
        steps += [(frame_time(frame, position), step) for frame, position, step in span_leaks(span, signed)]
    return steps, plan


def sweep_case(case):
    family, parameter, polarity, frames, total, first, slope, smoothing_hz = case
    steps, plan = plan_steps(frames, total, polarity)
    signed = -slope if polarity == "inc" else slope
    reading = frame_peak_to_peak(steps, total, first, signed, smoothing_hz) * DS3_PER_SPE_UI

    # Estimate at the end against the long-term interval, where one is expected
    drift = 0.0
    expected = family.startswith("periodic") and 8.0 / slope <= model.SPREAD_PERIOD_MAX
    if expected and plan.period:
        drift = abs(plan.period / (1 << model.PERIOD_FRACTION) - 8.0 / slope)
    elif expected:
        drift = math.inf
    return family, parameter, polarity, reading, plan.range_leaks, plan.slips, drift


def sweep_cases(smoothing_hz):
    cases = []
    for polarity in ("inc", "dec"):
        for period in SWEEP_PERIODS:
            total = max(SWEEP_FRAMES, int(61 * period) + START)
            frames = periodic_frames(period, total)
            cases.append(("periodic, T", period, polarity, frames, total, frames[SPREAD_SETTLED], 8.0 / period,
                          smoothing_hz))
        regular = periodic_frames(PERIOD, SWEEP_FRAMES + 173 * PERIOD)
        for index in SWEEP_POSITIONS:
            total = regular[index] + SWEEP_FRAMES
            cancelled = [frame for frame in regular if frame != regular[index] and frame < total]
            added = sorted([frame for frame in regular if frame < total] + [regular[index] + MINIMUM_SPACING])
            cases.append(("periodic cancelled, k", index, polarity, cancelled, total, regular[SPREAD_SETTLED],
                          8.0 / PERIOD, smoothing_hz))
            cases.append(("periodic added, k", index, polarity, added, total, regular[SPREAD_SETTLED],
                          8.0 / PERIOD, smoothing_hz))
        for period in SWEEP_CYCLE_PERIODS:
            cycles = max(4, math.ceil(SWEEP_FRAMES / (CYCLE_LENGTH * period)))
            total = START + int(cycles * CYCLE_LENGTH * period)
            frames = periodic_frames(period, total, pattern=(CYCLE_LENGTH, CYCLE_PRESENT))
            first = frames[CYCLE_PRESENT]
            changed = frames[CYCLE_CHANGED]
            slope = cycle_slope(period)
            cases.append(("87-3, T", period, polarity, frames, total, first, slope, smoothing_hz))
            cases.append(("87-3 added, T", period, polarity, sorted(frames + [changed + MINIMUM_SPACING]), total,
                          first, slope, smoothing_hz))
            cases.append(("87-3 cancelled, T", period, polarity, [frame for frame in frames if frame != changed],
                          total, first, slope, smoothing_hz))
        for spacing in SWEEP_PAIRS:
            cases.append(("pair, S", spacing, polarity, [START, START + spacing], START + spacing + 36000,
                          SETTLE_FRAMES, 0.0, smoothing_hz))
        for start in SWEEP_STARTS:
            for name, count in (("single", 1), ("double", 2), ("burst", 3)):
                frames = [start + MINIMUM_SPACING * index for index in range(count)]
                cases.append(("%s, start" % name, start, polarity, frames, start + 60000, SETTLE_FRAMES, 0.0,
                              smoothing_hz))
    return cases


SWEEP_LIMITS = {"periodic, T": "A4", "periodic cancelled, k": "A5", "periodic added, k": "A5", "87-3, T": "A4",
                "87-3 added, T": "A5", "87-3 cancelled, T": "A5", "pair, S": "A2", "single, start": "A1",
                "double, start": "A2", "burst, start": "A2"}


def read_sweep_case(path):
    """Lines: 'smoothing HZ', 'family NAME', 'expect pass|FAIL'."""
    found = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split(None, 1)
        if words:
            found[words[0]] = words[1].strip()
    return found


def sweep(arguments):
    expect = "pass"
    if arguments.case:
        case = read_sweep_case(arguments.case)
        arguments.smoothing = float(case.get("smoothing", arguments.smoothing))
        arguments.family = case.get("family", arguments.family)
        expect = case["expect"]
    if arguments.backlog:
        model.BACKLOG_RANGE = arguments.backlog
        model.BACKLOG_AT_X = arguments.backlog - 8
        model.CENTRE_BAND = min(model.CENTRE_BAND, arguments.backlog - 8)
        print("backlog range %d bits, %d at X" % (model.BACKLOG_RANGE, model.BACKLOG_AT_X))
    cases = [case for case in sweep_cases(arguments.smoothing)
             if not arguments.family or case[0] == arguments.family]
    if not cases:
        print("no sweep family %r" % arguments.family)
        return 1
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = pool.map(sweep_case, cases, chunksize=4)
    worst = {}
    for family, parameter, polarity, reading, range_leaks, slips, drift in results:
        entry = worst.setdefault(family, {"reading": -1.0, "runs": 0, "range": 0, "slips": 0, "drift": 0.0})
        entry["runs"] += 1
        entry["range"] = max(entry["range"], range_leaks)
        entry["slips"] += slips
        entry["drift"] = max(entry["drift"], drift)
        if reading > entry["reading"]:
            entry.update(reading=reading, parameter=parameter, polarity=polarity)
    print("smoothing %.1f Hz, first-order" % arguments.smoothing)
    print("%-22s %5s %10s %4s %8s %6s %6s %5s %6s %s" % (
        "family", "runs", "worst at", "dir", "smoothed", "limit", "range", "slips", "P off", "verdict"))
    failed = 0
    for family, entry in worst.items():
        limit = LIMITS[SWEEP_LIMITS[family]]

        # A periodic run must end with its estimate within one frame of the period
        good = entry["reading"] <= limit and entry["slips"] == 0 and entry["drift"] <= 1.0
        failed += 0 if good else 1
        print("%-22s %5d %10s %4s %8.3f %6.1f %6d %5d %6.2f %s" % (
            family, entry["runs"], entry["parameter"], entry["polarity"], entry["reading"], limit, entry["range"],
            entry["slips"], entry["drift"], "pass" if good else "FAIL"))
    print("%d families passed, %d failed" % (len(worst) - failed, failed))
    verdict = "pass" if failed == 0 else "FAIL"
    if arguments.case:
        print("%s: %s, expected %s" % (Path(arguments.case).name, verdict, expect))
    return 0 if verdict == expect else 1


# ==========================================================================
# Hazards of the spread plan at its limits
# ==========================================================================

def run_hazard(kinds, frames, restart=None, watch=None):
    """Plan of one channel for frame -> kind ("inc", "dec", "ais", "ndf"); restart re-creates the channel."""
    context = model.Context()
    plan = model.SpreadPlan()
    pointer = POINTER
    result = {"after_s": 0, "at_x": 0, "widest": 0, "against": 0, "seen": {}}
    for span in range(frames):
        if span == restart:
            context = model.Context()
            plan = model.SpreadPlan()
        kind = kinds.get(span, "none")
        if kind == "ais":
            h1, h2 = scenario.AIS_BYTES
        elif kind == "ndf":
            pointer = (pointer + 100) % SPAN
            h1, h2 = scenario.pointer_bytes(0b1001, pointer)
        else:
            h1, h2 = pointer_word(kind, pointer)
        event, before, value, _ = model.interpret_pointer(context, h1, h2)
        if context.state == model.STATE_NORM:
            _, action = model.master_result(event, before, value)
        else:
            action = ACTION_AIS
        if action == ACTION_AIS:
            plan.reset_to_ais()
        else:
            at_x = plan.backlog
            estimate = plan.period != 0
            action, signed, slipped = plan.span(action, span, event == model.EVENT_NEW_POINTER)
            result["after_s"] = max(result["after_s"], abs(plan.backlog + signed))
            result["at_x"] = max(result["at_x"], abs(at_x), abs(plan.backlog))
            result["widest"] = max(result["widest"], abs(signed))
            if estimate and signed and (signed > 0) != (plan.direction > 0):
                result["against"] += 1
        if watch and span in watch:
            result["seen"][span] = (plan.period, plan.candidate)
        if kind == "inc" and context.state == model.STATE_NORM:
            pointer = (pointer + 1) % SPAN
        elif kind == "dec" and context.state == model.STATE_NORM:
            pointer = (pointer - 1) % SPAN
    result.update(slips=plan.slips, fast=plan.range_leaks, final=plan.backlog, period=plan.period)
    return result


def hazard_cases():
    every = lambda first, count, kind: {first + 4 * index: kind for index in range(count)}
    spaced = lambda first, count, period, kind: {first + period * index: kind for index in range(count)}
    regular = spaced(START, 20, PERIOD, "inc")
    acquire = {frame: "ais" for frame in range(100, 104)}
    ndf_at = START + 10 * PERIOD + 100
    after_ndf = {**spaced(START, 10, PERIOD, "inc"), ndf_at: "ndf", ndf_at + 4: "inc", ndf_at + 4 + PERIOD: "inc"}
    around_ais = {START: "inc", **{frame: "ais" for frame in range(200, 300)}, 300: "ndf", 500: "inc",
                  500 + PERIOD: "inc"}
    cases = [
        ("burst of four", every(START, 4, "inc"), 60000, None, None,
         lambda r: r["slips"] == 0 and r["after_s"] <= 32 and r["at_x"] <= 24 and r["fast"] > 0 and r["final"] == 0),
        ("every fourth frame", every(START, 100, "dec"), 70000, None, None,
         lambda r: r["slips"] == 0 and r["after_s"] <= 32 and r["at_x"] <= 24 and r["final"] == 0),
        ("burst then opposite burst", {**every(START, 3, "inc"), **every(START + 12, 3, "dec")}, 20000, None, None,
         lambda r: r["slips"] == 0 and r["at_x"] <= 24 and r["final"] == 0),
        ("periodic that stops", regular, 120000, None, None,
         lambda r: r["slips"] == 0 and r["at_x"] <= 24 and r["final"] == 0 and r["period"] == 0),
        ("periodic T = 113", spaced(START, 500, 113, "inc"), 60000, None, None,
         lambda r: r["slips"] == 0 and r["widest"] <= 8 and r["against"] == 0),
        ("T = 12,000 that stops", spaced(START, 6, 12000, "inc"), START + 5 * 12000 + 40000, None, None,
         lambda r: r["slips"] == 0 and r["period"] == 0),
        ("new data flag", after_ndf, ndf_at + 2 * PERIOD, None, {ndf_at, ndf_at + 4},
         lambda r: r["seen"][ndf_at] == (0, 0) and r["seen"][ndf_at + 4] == (0, 0)),
        ("AIS between adjustments", around_ais, 1000, None, {500, 500 + PERIOD},
         lambda r: r["seen"][500] == (0, 0) and r["seen"][500 + PERIOD][0] == 0),
        ("AIS in mid-leak", {**every(START, 3, "inc"), **acquire}, 3000, None, None,
         lambda r: r["slips"] == 0 and r["final"] == 0),
        ("reset in mid-leak", every(START, 3, "dec"), 3000, 100, None,
         lambda r: r["slips"] == 0 and r["final"] == 0),
    ]
    return cases


def regroup():
    """A slave that joins after its master's own increment leaks alike from the join on."""
    master = model.SpreadPlan()
    slave = model.SpreadPlan()
    join = 1000
    common = [1100 + PERIOD * index for index in range(6)]
    differing = 0
    for span in range(20000):
        action = ACTION_INCREMENT if span == 100 or span in common else model.ACTION_NONE
        _, master_leaks, _ = master.span(action, span)
        if span < join:
            slave.span(ACTION_INCREMENT if span in common else model.ACTION_NONE, span)
            continue
        slave.follow(master)
        differing += 1 if slave.backlog != master.backlog else 0
    return differing == 0


def edge_slip():
    """An adjustment that would take the backlog past 32 bits is refused and leaves the estimate."""
    plan = model.SpreadPlan(backlog=model.BACKLOG_RANGE - 4, period=272 << model.PERIOD_FRACTION, direction=1,
                            since=100)
    action, signed, slipped = plan.span(ACTION_INCREMENT, 1)
    return (slipped and action == model.ACTION_NONE and plan.slips == 1 and abs(plan.backlog) <= model.BACKLOG_AT_X
            and plan.period == 272 << model.PERIOD_FRACTION and plan.since == 101)


def hazards():
    good = 0
    cases = hazard_cases()
    for name, kinds, frames, restart, watch, check in cases:
        result = run_hazard(kinds, frames, restart, watch)
        verdict = check(result)
        good += 1 if verdict else 0
        print("%-26s slips %d, backlog after S %2d, at X %2d, range leaks %3d, final %3d: %s" % (
            name, result["slips"], result["after_s"], result["at_x"], result["fast"], result["final"],
            "pass" if verdict else "FAIL"))
    for name, check in (("slave follows its master", regroup), ("slip at the range edge", edge_slip)):
        verdict = check()
        good += 1 if verdict else 0
        print("%-26s %s" % (name, "pass" if verdict else "FAIL"))
    total = len(cases) + 2
    print("%d passed, %d failed" % (good, total - good))
    return good == total


def print_table(results):
    print("%-22s %3s %8s %8s %6s %5s %s" % ("sequence", "cap", "SPE UI", "DS3 UI", "limit", "slips", "verdict"))
    for row in results:
        print("%-22s %3d %8.3f %8.3f %6.1f %5d %s" % (
            row["sequence"], row["cap"], row["spe"], row["ds3"], row["limit"], row["slips"], row["verdict"]))


def print_spread(results):
    print("%-22s %8s %8s %8s %8s %6s %5s %7s %5s %s" % (
        "sequence", "SPE UI", "DS3 UI", "smoothed", "by frame", "limit", "slips", "backlog", "leaks", "verdict"))
    for row in results:
        print("%-22s %8.3f %8.3f %8.3f %8.3f %6.1f %5d %7d %5d %s" % (
            row["sequence"], row["spe"], row["ds3"], row["smoothed"], row["by_frame"], row["limit"], row["slips"],
            row["backlog"], row["leaks"], row["verdict"]))


def current_table(arguments):
    caps = [int(value) for value in arguments.caps.split(",")]
    crossed = all(cross_check(cap, arguments.build) for cap in caps)
    for hertz, gain in filter_check():
        print("filter gain at %g Hz: %.3f" % (hertz, gain))
    results = []
    for item in test_sequences():
        if arguments.only and arguments.only not in item["name"]:
            continue
        for cap in caps:
            results.append(measure(item, cap))
    print_table(results)
    passed = sum(1 for row in results if row["verdict"] == "pass")
    failed = len(results) - passed + (0 if crossed else 1)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


def spread_table(arguments):
    for hertz, gain in filter_check():
        print("filter gain at %g Hz: %.3f" % (hertz, gain))
    widest, reading = widest_smoothing()
    print("smoothing: one-bit step meets %.1f UIpp up to %.2f Hz; at %.1f Hz it reads %.4f UIpp" % (
        LIMITS["A1"], widest, SMOOTHING_HZ, reading))
    items = [item for item in spread_sequences() if not arguments.only or arguments.only in item["name"]]
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = pool.map(measure_spread, items)
    print_spread(results)
    passed = sum(1 for row in results if row["verdict"] == "pass")
    print("%d passed, %d failed" % (passed, len(results) - passed))
    return 0 if passed == len(results) else 1


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Pointer jitter of the emitted payload")
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="every test sequence under a leak plan")
    table.add_argument("--plan", choices=("spread", "current"), default="spread")
    table.add_argument("--caps", default="2,3", help="leak caps of the current plan, 0 and 1 acting as 2")
    table.add_argument("--build", default="build/jitter")
    table.add_argument("--only", default=None, help="run the sequences whose name contains this")
    table.add_argument("--jobs", type=int, default=4)
    plan = commands.add_parser("plan", help="measure leak plans from files against their expected verdict")
    plan.add_argument("plans", nargs="+")
    rtl = commands.add_parser("rtl", help="RTL and model egress of a compared case, STS-1 by STS-1")
    rtl.add_argument("directory")
    rtl.add_argument("--sts1", default="1-8")
    commands.add_parser("filter", help="gain of the measurement filter")
    commands.add_parser("hazards", help="the spread plan at its limits")
    swept = commands.add_parser("sweep", help="the spread plan over periods, positions and phases")
    swept.add_argument("--smoothing", type=float, default=SMOOTHING_HZ, help="first-order demapper corner, Hz")
    swept.add_argument("--jobs", type=int, default=4)
    swept.add_argument("--family", default=None, help="run one family only")
    swept.add_argument("--case", default=None, help="file setting smoothing, family and the expected verdict")
    swept.add_argument("--backlog", type=int, default=None, help="backlog range in bits instead of 32")
    corner = commands.add_parser("corner", help="widest smoothing at which the leak cap plan meets the single limit")
    corner.add_argument("--cap", type=int, default=2)
    arguments = parser.parse_args(arguments)

    if arguments.command == "sweep":
        return sweep(arguments)

    if arguments.command == "corner":
        print("leak cap %d, single adjustment: widest first-order smoothing %.2f Hz" % (
            arguments.cap, leak_cap_corner(arguments.cap)))
        return 0

    if arguments.command == "hazards":
        return 0 if hazards() else 1

    if arguments.command == "filter":
        for hertz, gain in filter_check():
            print("filter gain at %g Hz: %.3f" % (hertz, gain))
        return 0

    if arguments.command == "plan":
        good = sum(1 for path in arguments.plans if measure_plan(path))
        print("%d passed, %d failed" % (good, len(arguments.plans) - good))
        return 0 if good == len(arguments.plans) else 1

    if arguments.command == "rtl":
        first, _, last = arguments.sts1.partition("-")
        numbers = range(int(first), int(last or first) + 1)
        good = rtl_check(arguments.directory, numbers)
        print("RTL and model %s" % ("agree on every emission" if good else "DIFFER"))
        return 0 if good else 1

    if arguments.plan == "current":
        return current_table(arguments)
    return spread_table(arguments)


if __name__ == "__main__":
    sys.exit(main())
