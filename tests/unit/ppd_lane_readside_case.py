#!/usr/bin/env python3
# =============================================================================
# ppd_lane_readside_case.py
# Stimulus and expected fields for the lane read side bench
# =============================================================================
"""Writes the word stream, the capture events and the expected fields of the
lane read side bench, from the data stream of every channel (ppd_lane
specification, sections 3 and 4). With a moved frame start, the word after
the emission at S + 3 of local channel 0 restarts at channel 0 and span
offset 499; every channel then emits all ones up to X - 3 after its next
take, which counts as missed, and its plan restarts at backlog 0."""

import argparse
import random
from pathlib import Path

SPAN = 783
LANES = 12
CHANNELS = 16
SLOTS = {count: [SPAN * (2 * index + 1) // (2 * count) for index in range(count)] for count in range(1, 9)}
ONES_FIELD = 0x1FE

# Span offsets of the capture events, as the read side meets them
H1_OFFSET = 760
H2_OFFSET = 761
H3_OFFSET = 762
RESULT_OFFSET = 770
TAKE_OFFSET = 780

# Moved frame start: last offset before it and first offset after it
MOVE_LAST_OFFSET = 3
MOVE_FIRST_OFFSET = 499


def stored_byte(lane, channel, position):
    return (position * 151 + lane * 37 + channel * 11 + (position >> 3) * 7) & 0xFF


# =============================================================================
# Plan of one channel
# =============================================================================

def plan_channel(rnd, frames, style, missed_frame=None):
    """Result of each junction f (the take at X - 2 of span f): a dict with
    flag, action, j1, leaks (signed, positive lowers), backlog load. The
    take of `missed_frame` counts as missed whatever its result, so the
    plan after it starts from backlog 0."""
    plans = []
    backlog = 0
    live = False
    for frame in range(frames):
        if missed_frame is not None and frame == missed_frame + 1:
            backlog = 0
            live = False
        entry = {"h1": rnd.randrange(256), "h2": rnd.randrange(256), "h3": rnd.randrange(256)}
        draw = rnd.random()
        if frame == 0 or draw < 0.05:
            entry.update(flag=0, action=0, j1=rnd.randrange(1024), leaks=0, load=0)
            backlog = 0
            live = False
            plans.append(entry)
            continue
        if draw < 0.12:
            load = rnd.choice([0, 24, -24, rnd.randrange(-24, 25)])
            entry.update(flag=1, action=3, j1=load & 0x7F, leaks=0, load=load)
            backlog = load
            live = False
            plans.append(entry)
            continue
        choices = [0]
        if backlog + 8 <= 32:
            choices.append(1)
        if backlog - 8 >= -32:
            choices.append(2)
        if style == "increment" and 1 in choices:
            action = 1
        elif style == "decrement" and 2 in choices:
            action = 2
        else:
            action = rnd.choice(choices)
        step = {0: 0, 1: 8, 2: -8}[action]
        after_s = backlog + step
        need = after_s - 24 if after_s > 24 else (after_s + 24 if after_s < -24 else 0)
        leaks = need
        extra = leaks + rnd.randrange(-4, 5)
        if abs(after_s - extra) <= 24 and abs(extra) <= 8:
            leaks = extra
        j1 = rnd.choice([rnd.randrange(SPAN), 0, 1, 2, 3, 4, 5, 6, 7, 750, 753, 760, 775, 779,
                         780, 781, 782, 783, 1023, rnd.randrange(8), rnd.randrange(770, 783)])
        # Now and then J1 follows the first slot of a 9-bit leak that starts
        # on a byte boundary, so that the leak waits one emission.
        if leaks < 0 and after_s % 8 == 0 and rnd.random() < 0.5:
            j1 = SLOTS[-leaks][0] + after_s // 8 + 1
        if action == 1 and j1 == 0:
            j1 = 1
        if action != 2 and j1 == 783:
            j1 = 782
        entry.update(flag=1, action=action, j1=j1, leaks=leaks, load=0)
        backlog = after_s - leaks
        live = True
        plans.append(entry)
    return plans


def result_word(entry):
    if entry["action"] == 3:
        return (entry["load"] & 0x7F) | 3 << 10
    leaks = entry["leaks"]
    count = abs(leaks)
    direction = 1 if leaks < 0 else 0
    return entry["j1"] | entry["action"] << 10 | count << 12 | direction << 16


# =============================================================================
# Data stream and fields of one channel
# =============================================================================

def channel_fields(lane, channel, plans, positions, tally, move=None):
    """Expected (field, count code, spe) for each position of `positions`,
    the channel's emissions in order; `tally` counts the cases met. `move`
    gives the first position after a moved frame start and the position of
    the next take, which counts as missed."""
    frames = len(plans)

    # Data stream: junction f lies between X of span f (position 783 f + 782)
    # and S of span f + 1. The J1 of a span whose result the read side
    # dropped after a moved frame start is not known to it, so not marked.
    dropped = move[1] // SPAN + 1 if move is not None else None
    data = []
    marks = []
    index_of = {}
    for position in range(SPAN * (frames + 1)):
        span, offset = divmod(position, SPAN)
        if offset == 0 and span >= 1:
            entry = plans[span - 1]
            live = entry["flag"] and entry["action"] != 3
            if live and entry["action"] == 2:
                data.append(entry["h3"])
                marks.append(entry["j1"] == 783 and span != dropped)
            if live and entry["action"] == 1:
                continue
        index_of[position] = len(data)
        data.append(stored_byte(lane, channel, position))
        j1 = 1023
        if span >= 1 and plans[span - 1]["flag"] and plans[span - 1]["action"] != 3 and span != dropped:
            j1 = plans[span - 1]["j1"]
        marks.append(offset == j1 or (j1 == 783 and offset == 782))

    expected = {}
    pointer = None
    live = False
    leaks = 0
    deferred = False
    for position in positions:
        span, offset = divmod(position, SPAN)
        resync = move is not None and move[0] <= position <= move[1]
        if offset == TAKE_OFFSET:
            entry = plans[span]
            now_live = bool(entry["flag"]) and entry["action"] != 3 and not resync
            if not now_live:
                backlog = entry["load"] if entry["flag"] and not resync else 0
                pointer = 8 * index_of[position] + backlog
                live = False
                leaks = 0
                deferred = False
                if resync:
                    # The read side holds backlog 0 through the all-ones
                    # span, also across the junction of the result that it
                    # dropped, so its next take starts at byte P.
                    pointer = None
                    tally["take after a moved frame start"] = tally.get("take after a moved frame start", 0) + 1
            else:
                if pointer is None:
                    pointer = 8 * index_of[position]
                live = True
                key = "take %s at %+d" % ("none increment decrement".split()[entry["action"]],
                                          pointer - 8 * index_of[position])
                tally[key] = tally.get(key, 0) + 1
                leaks = entry["leaks"]
        if resync or not live:
            expected[position] = (ONES_FIELD, 2, 0)
            if pointer is not None:
                pointer += 8
            continue

        start = pointer >> 3
        remainder = pointer & 7
        bits = 8
        slot = leaks != 0 and offset in SLOTS[abs(leaks)]
        if deferred:
            bits = 7 if leaks > 0 else 9
            deferred = False
        elif slot:
            bits = 7 if leaks > 0 else 9
            if bits == 9 and remainder == 0 and marks[start + 1]:
                bits = 8
                deferred = True
                tally["deferred leak"] = tally.get("deferred leak", 0) + 1
        value = (data[start] << 8 | data[start + 1]) << remainder
        field = (value >> (16 - bits)) & ((1 << bits) - 1)
        spe = (marks[start] and remainder == 0) or (marks[start + 1] and remainder + bits >= 9)
        expected[position] = (field << (9 - bits), {7: 1, 8: 2, 9: 3}[bits], int(spe))
        tally["%d-bit field" % bits] = tally.get("%d-bit field" % bits, 0) + 1
        tally["flagged field"] = tally.get("flagged field", 0) + int(spe)
        pointer += bits
    return expected


# =============================================================================
# Case
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frames", type=int, default=10)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--move-span", type=int, default=5,
                        help="span whose S + 3 of channel 0 is followed by a moved frame start (-1: none)")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    rnd = random.Random(arguments.seed)
    frames = arguments.frames
    styles = ["mixed", "increment", "decrement"]

    # Words: one column of 16 words per stored position, and a column without
    # emission after every 29 positions, from offset 700 of span 0 on. A
    # moved frame start cuts the column of S + 3 after channel 0, so that
    # channel 0 is read in two words in a row.
    move_span = arguments.move_span
    move = None
    missed_frame = None
    if 1 <= move_span <= frames - 3:
        move = (SPAN * move_span + MOVE_FIRST_OFFSET, SPAN * move_span + TAKE_OFFSET)
        missed_frame = move_span
    first = 700
    last = SPAN * (frames - 1) + 100
    words = []
    position = first
    while position < last:
        if move is not None and position == move[0] - MOVE_FIRST_OFFSET + MOVE_LAST_OFFSET:
            words.append((1, 0, position, 0))
            position = move[0]
            words.append((1, 0, position, 1))
            for channel in range(1, CHANNELS):
                words.append((1, channel, position, 0))
        else:
            for channel in range(CHANNELS):
                words.append((1, channel, position, 0))
        if position % 29 == 0:
            for channel in range(CHANNELS):
                words.append((0, channel, position + 1, 0))
        position += 1

    plans = {}
    expected = {}
    tally = {}
    for lane in range(LANES):
        for channel in range(CHANNELS):
            positions = [word[2] for word in words if word[0] and word[1] == channel]
            plans[lane, channel] = plan_channel(rnd, frames, styles[(lane + channel) % 3], missed_frame)
            expected[lane, channel] = channel_fields(lane, channel, plans[lane, channel], positions, tally, move)

    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    check = []
    for emission, channel, position, moved in words:
        span, offset = divmod(position, SPAN)
        lines.append("%x" % (emission << 35 | channel << 31 | moved << 30 | position << 10 | offset))
        value = 0
        for lane in reversed(range(LANES)):
            field, code, spe = expected[lane, channel][position] if emission else (0, 0, 0)
            value = value << 12 | field << 3 | code << 1 | spe
        check.append("%036x" % value)
    (out / "words.hex").write_text("\n".join(lines) + "\n")
    (out / "expected.hex").write_text("\n".join(check) + "\n")

    # Capture events: per frame and slot, H1, H2, H3 and the result
    events = []
    for frame in range(frames):
        for lane in range(LANES):
            for channel in range(CHANNELS):
                entry = plans[lane, channel][frame]
                events.append("%x" % (frame << 60 | lane << 56 | channel << 52 | entry["flag"] << 51
                                      | entry["h1"] << 43 | entry["h2"] << 35 | entry["h3"] << 27
                                      | result_word(entry)))
    (out / "events.hex").write_text("\n".join(events) + "\n")
    (out / "counts.txt").write_text("%d %d %d\n" % (len(words), len(events), frames))
    (out / "move.txt").write_text("%d\n" % (move[1] if move else -1))
    (out / "tally.txt").write_text("".join("%-28s %8d\n" % item for item in sorted(tally.items())))


if __name__ == "__main__":
    main()
