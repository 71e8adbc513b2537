#!/usr/bin/env python3
# ==========================================================================
# lane_jitter.py
# Pointer jitter of ppd_lane from its emitted stream
# ==========================================================================

import argparse
import json
import math
import multiprocessing
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import jitter
import ppd_lane_model as lane
import ppd_model as model
import scenario
from jitter import (COLUMNS_PER_FRAME, DS3_PER_SPE_UI, LIMITS, SMOOTHING_HZ, frame_peak_to_peak, pointer_word,
                    sample_of, stream_peak_to_peak)
from ppd_model import ACTION_AIS, ACTION_NONE, POSITION_S, SPAN, SPREAD_SLOTS

# Emissions that can differ from a plain 8-bit field in a span: X - 3 to
# S + 3 around a justification or a restart, and the leak slots with the
# emission after each, where a deferred 9-bit leak lands.
AROUND_X = range(POSITION_S - 4, POSITION_S + 4)


# ==========================================================================
# Transmitted stream of one channel
# ==========================================================================

class Transmitted:
    """Data index of every byte that the line sent: S removed in an increment frame, H3 added in a decrement one."""

    def __init__(self):
        self.shift = [0]
        self.kinds = []

    def frame(self, kind):
        self.kinds.append(kind)
        step = {"inc": -1, "dec": 1}.get(kind, 0)
        self.shift.append(self.shift[-1] + step)

    def index(self, identity):
        frame, position = identity
        kind = self.kinds[frame] if frame < len(self.kinds) else "none"
        base = SPAN * frame + self.shift[min(frame, len(self.shift) - 1)]
        if position == "H3":
            return base + POSITION_S
        after = position >= POSITION_S
        return base + position + (1 if after and kind == "dec" else 0) - (1 if after and kind == "inc" else 0)


class ZeroSource:
    def byte(self, count):
        return 0

    def h3(self, frame):
        return 0


# ==========================================================================
# One channel through the loop and the lane read side
# ==========================================================================

class WithoutH3(lane.LaneReadChannel):
    """A read side that leaves H3 out of a decrement frame, for the check's bad input."""

    def resolve(self, x_count, action, frame):
        super().resolve(x_count, ACTION_NONE if action == model.ACTION_DECREMENT else action, frame)


def run_lane_channel(events, frames, full=False, pointer=jitter.POINTER, read_side=lane.LaneReadChannel):
    """Phase steps of one channel's emitted stream: (sample, SPE UI), with its counts."""
    context = lane.LaneContext()
    read = read_side()
    source = ZeroSource()
    line = Transmitted()
    steps = []
    level = 0
    silent = True
    found = {"slips": 0, "faults": 0, "largest": 0, "emissions": 0, "leaks": 0, "first_fault": None}

    for frame in range(frames):
        kind = events.get(frame, "none")
        h1, h2 = pointer_word(kind, pointer)
        line.frame(kind)

        # Loop
        event, before, value, _ = model.interpret_pointer(context, h1, h2)
        if context.state == model.STATE_NORM:
            j1, action = model.master_result(event, before, value)
        else:
            j1, action = model.NO_J1, ACTION_AIS
        action, leaks, at_x, slipped = context.plan_span(action, event, False, frame)
        found["slips"] += 1 if slipped else 0
        found["largest"] = max(found["largest"], abs(context.plan.backlog + leaks))

        # Emissions of the frame that can differ from 8 plain bits
        if full:
            wanted = range(SPAN)
        else:
            wanted = set()
            if action != ACTION_NONE or read.all_ones:
                wanted.update(AROUND_X)
            for span, first in ((frame - 1, POSITION_S - SPAN), (frame, POSITION_S)):
                count = abs(read.span_leaks.get(span, 0) if span < frame else leaks)
                for offset in SPREAD_SLOTS[count] if count else ():
                    for position in (first + offset, first + offset + 1):
                        if 0 <= position < SPAN:
                            wanted.add(position)
            wanted.add(lane.TAKE_POSITION)
            wanted = sorted(wanted)

        done = 0
        for position in wanted:
            if position > done:
                if not read.all_ones:
                    read.skip(position - done)
            if position == lane.TAKE_POSITION:
                if action != ACTION_AIS and read.all_ones is False:
                    backlog = read.backlog(SPAN * frame + position, position)
                    if backlog != at_x:
                        found["faults"] += 1
                        if found["first_fault"] is None:
                            found["first_fault"] = "frame %d: read backlog %d, loop planned %d" % (frame, backlog, at_x)
                read.take(frame, SPAN * frame + position, j1, action, leaks, at_x)
            count = SPAN * frame + position
            read.reference = (count, count)
            if not read.all_ones:
                identity = read.identity(read.pointer >> 3)
                before_phase = 8 * line.index(identity) + (read.pointer & 7) - 8 * count
                if silent:
                    if before_phase != level:
                        steps.append((sample_of(frame, position), before_phase - level))
                    level = before_phase
                elif before_phase != level:
                    found["faults"] += 1
                    if found["first_fault"] is None:
                        found["first_fault"] = (frame, position, before_phase - level)
            _, code, _ = read.emit(count, frame, position, source)
            bits = {1: 7, 2: 8, 3: 9}[code]
            found["emissions"] += 1
            silent = read.all_ones
            if read.all_ones:
                done = position + 1
                continue
            found["leaks"] += 1 if bits != 8 else 0
            after = before_phase + bits - 8
            if after != level:
                steps.append((sample_of(frame, position), (after - level)))
                level = after
            done = position + 1
        if done < SPAN and not read.all_ones:
            read.skip(SPAN - done)

        # Transmitter's pointer after the frame
        if kind == "inc":
            pointer = (pointer + 1) % SPAN
        elif kind == "dec":
            pointer = (pointer - 1) % SPAN
    if read.errors:
        found["faults"] += len(read.errors)
        found["first_fault"] = found["first_fault"] or read.errors[0]
    return steps, found


# ==========================================================================
# Table and sweep
# ==========================================================================

def measure(item, smoothing_hz=SMOOTHING_HZ, read_side=lane.LaneReadChannel):
    events = {frame: item["polarity"] for frame in item["frames"]}
    steps, found = run_lane_channel(events, item["total"], read_side=read_side)
    samples = item["total"] * COLUMNS_PER_FRAME
    first = item["from"] * COLUMNS_PER_FRAME
    slope = jitter.slope_of(item) / COLUMNS_PER_FRAME
    block = stream_peak_to_peak(steps, samples, first, slope)
    smoothed = stream_peak_to_peak(steps, samples, first, slope, smoothing_hz)
    limit = LIMITS[item["limit"]]
    good = smoothed * DS3_PER_SPE_UI <= limit and found["slips"] == 0 and found["faults"] == 0
    return {"sequence": item["name"], "ds3": block * DS3_PER_SPE_UI, "smoothed": smoothed * DS3_PER_SPE_UI,
            "limit": limit, "slips": found["slips"], "faults": found["faults"], "backlog": found["largest"],
            "leaks": found["leaks"], "verdict": "pass" if good else "FAIL", "first_fault": found["first_fault"]}


def sweep_case(case):
    family, parameter, polarity, frames, total, first, slope, smoothing_hz = case
    events = {frame: polarity for frame in frames}
    steps, found = run_lane_channel(events, total)
    signed = -slope if polarity == "inc" else slope
    timed = [(sample / COLUMNS_PER_FRAME, size) for sample, size in steps]
    reading = frame_peak_to_peak(timed, total, first, signed, smoothing_hz) * DS3_PER_SPE_UI
    return family, parameter, polarity, reading, found["slips"], found["faults"]


# ==========================================================================
# Cross-checks: the fast run against every emission, and the block model
# ==========================================================================

CROSS_SEQUENCES = {
    "double inc": ({40: "inc", 44: "inc"}, 3000),
    "burst dec": ({40: "dec", 44: "dec", 48: "dec"}, 3000),
    "burst of four inc": ({40 + 4 * index: "inc" for index in range(4)}, 600),
    "opposite bursts": ({**{40 + 4 * index: "dec" for index in range(3)}, 60: "inc", 64: "inc"}, 600),
    "periodic add dec": ({**{40 + 272 * index: "dec" for index in range(8)}, 40 + 272 * 5 + 4: "dec"}, 2600),
}


def fast_against_full():
    good = True
    for name, (events, frames) in CROSS_SEQUENCES.items():
        fast, fast_found = run_lane_channel(events, frames)
        full, full_found = run_lane_channel(events, frames, full=True)
        same = fast == full and fast_found["faults"] == full_found["faults"] == 0
        good = good and same
        print("fast run against every emission, %-18s %4d steps, %4d leaks, faults %d: %s" % (
            name, len(full), full_found["leaks"], full_found["faults"], "same" if same else "DIFFER"))
    return good


CROSS_FRAMES = 22
CROSS_PATTERNS = {
    "double inc": [5, 9], "double dec": [5, 9],
    "burst inc": [5, 9, 13], "burst dec": [5, 9, 13],
    "four inc": [5, 9, 13, 17], "four dec": [5, 9, 13, 17],
    "opposite": [5, 9, 13], "single inc": [6],
}


def block_case(build):
    pointers = {}
    events = []
    for index, (name, frames) in enumerate(CROSS_PATTERNS.items()):
        number = index + 1
        pointers["sts1:%d" % number] = jitter.POINTER
        for position, frame in enumerate(frames):
            kind = name.split()[-1]
            if name == "opposite":
                kind = "inc" if position < 2 else "dec"
            events.append({"frame": frame, "select": "sts1:%d" % number, "event": kind})
    case = {"name": "lane_jitter_cross", "level": "ppd_lane", "frames": CROSS_FRAMES, "pointer": "spread",
            "pointers": pointers, "events": events}
    path = Path(build) / ("%s.json" % case["name"])
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(case, indent=1) + "\n")
    return scenario.load_case(path), events


def block_against_channel(build):
    """Field lengths of the block model against the channel run, STS-1 by STS-1."""
    case, events = block_case(build)
    directory = Path(build) / case["name"]
    scenario.build_case(case, directory)
    block = jitter.model_lines(directory)
    compared = differing = leaks = 0
    for index, name in enumerate(CROSS_PATTERNS):
        number = index + 1
        slot = model.slot_of_number(number)
        seen = jitter.egress_emissions(block, slot)
        kinds = {item["frame"]: item["event"] for item in events if item["select"] == "sts1:%d" % number}
        expected = channel_lengths(kinds, CROSS_FRAMES)
        for key, bits in expected.items():
            if key not in seen:
                continue
            compared += 1
            leaks += 1 if bits != 8 else 0
            if seen[key] != bits:
                differing += 1
                if differing <= 4:
                    print("block against channel, %s: frame %d position %d, block %d bits, channel %d bits" % (
                        name, key[0], key[1], seen[key], bits))
    print("block model against the channel run: %d emissions (%d leaks) on %d STS-1s, %d differ" % (
        compared, leaks, len(CROSS_PATTERNS), differing))
    return differing == 0 and compared > 0 and leaks > 0


def channel_lengths(events, frames):
    """(frame, position) -> bits of every emission of the channel run."""
    context = lane.LaneContext()
    read = lane.LaneReadChannel()
    source = ZeroSource()
    pointer = jitter.POINTER
    lengths = {}
    for frame in range(frames):
        kind = events.get(frame, "none")
        h1, h2 = pointer_word(kind, pointer)
        event, before, value, _ = model.interpret_pointer(context, h1, h2)
        if context.state == model.STATE_NORM:
            j1, action = model.master_result(event, before, value)
        else:
            j1, action = model.NO_J1, ACTION_AIS
        action, leaks, at_x, _ = context.plan_span(action, event, False, frame)
        for position in range(SPAN):
            count = SPAN * frame + position
            if position == lane.TAKE_POSITION:
                read.take(frame, count, j1, action, leaks, at_x)
            _, code, _ = read.emit(count, frame, position, source)
            lengths[(frame, position)] = {1: 7, 2: 8, 3: 9}[code]
        if kind == "inc":
            pointer = (pointer + 1) % SPAN
        elif kind == "dec":
            pointer = (pointer - 1) % SPAN
    return lengths


# ==========================================================================
# Printing
# ==========================================================================

def print_table(results):
    print("%-22s %8s %8s %6s %5s %6s %7s %5s %s" % (
        "sequence", "DS3 UI", "smoothed", "limit", "slips", "faults", "backlog", "leaks", "verdict"))
    for row in results:
        print("%-22s %8.3f %8.3f %6.1f %5d %6d %7d %5d %s" % (
            row["sequence"], row["ds3"], row["smoothed"], row["limit"], row["slips"], row["faults"], row["backlog"],
            row["leaks"], row["verdict"]))
        if row["first_fault"]:
            print("    first fault: %s" % (row["first_fault"],))


def table(arguments):
    for hertz, gain in jitter.filter_check():
        print("filter gain at %g Hz: %.3f" % (hertz, gain))
    crossed = fast_against_full()
    if arguments.build:
        crossed = block_against_channel(arguments.build) and crossed
    items = [item for item in jitter.spread_sequences() if not arguments.only or arguments.only in item["name"]]
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = pool.map(measure, items)
    print_table(results)
    passed = sum(1 for row in results if row["verdict"] == "pass")
    failed = len(results) - passed + (0 if crossed else 1)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


def sweep(arguments):
    cases = [case for case in jitter.sweep_cases(arguments.smoothing)
             if not arguments.family or case[0] == arguments.family]
    if not cases:
        print("no sweep family %r" % arguments.family)
        return 1
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = pool.map(sweep_case, cases, chunksize=2)
    worst = {}
    for family, parameter, polarity, reading, slips, faults in results:
        entry = worst.setdefault(family, {"reading": -1.0, "runs": 0, "slips": 0, "faults": 0})
        entry["runs"] += 1
        entry["slips"] += slips
        entry["faults"] += faults
        if reading > entry["reading"]:
            entry.update(reading=reading, parameter=parameter, polarity=polarity)
    print("smoothing %.1f Hz, first-order" % arguments.smoothing)
    print("%-22s %5s %10s %4s %8s %6s %5s %6s %s" % (
        "family", "runs", "worst at", "dir", "smoothed", "limit", "slips", "faults", "verdict"))
    failed = 0
    for family, entry in worst.items():
        limit = LIMITS[jitter.SWEEP_LIMITS[family]]
        good = entry["reading"] <= limit and entry["slips"] == 0 and entry["faults"] == 0
        failed += 0 if good else 1
        print("%-22s %5d %10s %4s %8.3f %6.1f %5d %6d %s" % (
            family, entry["runs"], entry["parameter"], entry["polarity"], entry["reading"], limit, entry["slips"],
            entry["faults"], "pass" if good else "FAIL"))
    print("%d families passed, %d failed" % (len(worst) - failed, failed))
    return 0 if failed == 0 else 1


def check_case(path):
    """Lines: 'sequence NAME', 'smoothing HZ', 'read_side normal|without_h3', 'expect pass|FAIL'."""
    case = jitter.read_sweep_case(path)
    items = [item for item in jitter.spread_sequences() if item["name"] == case["sequence"]]
    if len(items) != 1:
        print("%s: no sequence %r" % (Path(path).name, case.get("sequence")))
        return False
    read_side = {"normal": lane.LaneReadChannel, "without_h3": WithoutH3}[case.get("read_side", "normal")]
    row = measure(items[0], float(case.get("smoothing", SMOOTHING_HZ)), read_side)
    print("%s: %s, %.3f DS3 UIpp smoothed against %.1f, %d faults, %d slips: %s, expected %s" % (
        Path(path).name, row["sequence"], row["smoothed"], row["limit"], row["faults"], row["slips"], row["verdict"],
        case["expect"]))
    return row["verdict"] == case["expect"]


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Pointer jitter of ppd_lane from its emitted stream")
    commands = parser.add_subparsers(dest="command", required=True)
    tabled = commands.add_parser("table", help="every test sequence, in both directions")
    tabled.add_argument("--only", default=None, help="run the sequences whose name contains this")
    tabled.add_argument("--jobs", type=int, default=3)
    tabled.add_argument("--build", default=None, help="folder of the block model cross-check (skipped without)")
    swept = commands.add_parser("sweep", help="periods, positions and phases, judged on the worst run")
    swept.add_argument("--smoothing", type=float, default=SMOOTHING_HZ, help="first-order demapper corner, Hz")
    swept.add_argument("--jobs", type=int, default=3)
    swept.add_argument("--family", default=None, help="run one family only")
    commands.add_parser("cross", help="the fast channel run against every emission")
    checked = commands.add_parser("case", help="sequences from files against their expected verdict")
    checked.add_argument("cases", nargs="+")
    arguments = parser.parse_args(arguments)

    if arguments.command == "table":
        return table(arguments)
    if arguments.command == "sweep":
        return sweep(arguments)
    if arguments.command == "case":
        good = sum(1 for path in arguments.cases if check_case(path))
        print("%d passed, %d failed" % (good, len(arguments.cases) - good))
        return 0 if good == len(arguments.cases) else 1
    return 0 if fast_against_full() else 1


if __name__ == "__main__":
    sys.exit(main())
