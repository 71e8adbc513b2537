# ==========================================================================
# scenario.py
# SONET frame generator and model self-check
# ==========================================================================

import json
import random
from pathlib import Path

import ppd_model as model
from ppd_model import (COLUMNS, LANES, LOCAL_CHANNELS, OVERHEAD_COLUMNS, PAYLOAD_COLUMNS, POINTER_ROW,
                       POSITION_S, POSITION_X, ROWS, SLOTS, SPAN, WORDS_PER_FRAME, WORDS_PER_ROW)

I_MASK = 0x2AA
D_MASK = 0x155
POSITIONS_PER_FRAME = SPAN + 1
TAIL = SPAN - POSITION_S

ADDRESSES = {
    "ID":          model.ADDRESS_ID,
    "CONFIG":      model.ADDRESS_CONFIG,
    "STATUS":      model.ADDRESS_STATUS,
    "ALARM":       model.ADDRESS_ALARM,
    "FRAME_COUNT": model.ADDRESS_FRAME_COUNT,
}


# ==========================================================================
# Case files
# ==========================================================================

def load_case(path):
    case = json.loads(Path(path).read_text())
    case.setdefault("name", Path(path).stem)
    case.setdefault("frames", 8)
    case.setdefault("valid", "3in4")
    case.setdefault("lead_cycles", 16)
    case.setdefault("seed", 1)
    case.setdefault("pointer", "spread")
    case.setdefault("pointers", {})
    case.setdefault("groups", [])
    case.setdefault("events", [])
    case.setdefault("registers", [])
    case.setdefault("model", {})
    case.setdefault("expect", "pass")
    case.setdefault("level", "ppd")
    case.setdefault("slot_order", model.SINGLE_STAGE)
    if case["slot_order"] not in model.SLOT_ORDERS:
        raise ValueError("unknown slot order %s" % case["slot_order"])
    return case


def selected_slots(selector, order):
    """'all', 'sts1:N', 'slot:T', ranges such as 'slot:0-95', or a list of them."""
    if isinstance(selector, list):
        slots = set()
        for item in selector:
            slots |= selected_slots(item, order)
        return slots
    if selector == "all":
        return set(range(SLOTS))
    kind, number = selector.split(":")
    first, _, last = number.partition("-")
    numbers = range(int(first), int(last or first) + 1)
    if kind == "sts1":
        return {model.slot_of_number(value, order) for value in numbers}
    if kind == "slot":
        return set(numbers)
    raise ValueError("unknown selector %s" % selector)


def frames_of(item):
    if "frames" in item:
        first, last = item["frames"]
        return range(first, last + 1)
    return [item["frame"]]


# ==========================================================================
# Pointer words
# ==========================================================================

def pointer_bytes(new_data_flag, value):
    return (new_data_flag << 4) | (value >> 8), value & 0xFF


def normal_pointer(value):
    return pointer_bytes(0b0110, value)


CONCATENATION_BYTES = pointer_bytes(0b1001, model.CONCATENATION_VALUE)
AIS_BYTES = (0xFF, 0xFF)


# ==========================================================================
# Transmitter of one STS-1
# ==========================================================================

class Transmitter:
    """One STS-1 column: pointer, SPE cursor and the spans it has sent."""

    def __init__(self, slot, pointer, seed):
        self.slot = slot
        self.pointer = pointer
        self.seed = seed
        self.spe = 0
        self.index = SPAN - pointer if pointer else 0
        self.spe_bytes = self.content(0)
        self.in_ais = False

    def content(self, spe):
        generator = random.Random((self.seed << 20) ^ (self.slot << 12) ^ spe)
        return generator.randbytes(SPAN + 2)

    def next_byte(self, starts_spe):
        if starts_spe:
            self.spe += 1
            self.index = 0
            self.spe_bytes = self.content(self.spe)
        value = self.spe_bytes[min(self.index, SPAN + 1)]
        self.index += 1
        return value

    def j1_keys(self, event, value):
        pointer = self.pointer
        if event == "inc":
            return {pointer + 1} if pointer < SPAN - 1 else set()
        if event == "dec":
            return {"H3", SPAN - 1} if pointer == 0 else {pointer - 1}
        if event == "ndf":
            return {value}
        return {pointer}

    def span(self, event, value, filler):
        """Entries (byte, is_data, is_j1) for H3 and span offsets 0 to 782."""
        keys = self.j1_keys(event, value)
        entries = []
        for key in ["H3"] + list(range(SPAN)):
            if key == "H3":
                is_data = event == "dec"
            elif key == 0:
                is_data = event != "inc"
            else:
                is_data = True
            if not is_data:
                entries.append((filler.getrandbits(8), False, False))
                continue
            starts = key in keys
            entries.append((self.next_byte(starts), True, starts))

        # Pointer after the span
        if event == "inc":
            self.pointer = (self.pointer + 1) % SPAN
        elif event == "dec":
            self.pointer = (self.pointer - 1) % SPAN
        elif event == "ndf":
            self.pointer = value
        return entries


# ==========================================================================
# Frame generator
# ==========================================================================

def initial_pointer(case, slot):
    for selector, value in case["pointers"].items():
        if slot in selected_slots(selector, case["slot_order"]):
            return value
    if case["pointer"] == "spread":
        return (37 * model.sts1_number(slot, case["slot_order"]) + 11) % SPAN
    return case["pointer"]


def group_masters(case, frame):
    """Slave slot -> master slot for the groups active in a frame."""
    masters = {}
    order = case["slot_order"]
    for group in case["groups"]:
        if not group.get("from", 0) <= frame < group.get("until", 1 << 30):
            continue
        first = group["first"]
        for number in range(first + 1, first + group["size"]):
            masters[model.slot_of_number(number, order)] = model.slot_of_number(first, order)
    return masters


def frame_events(case, frame):
    """Slot -> event item. 'flip' XORs the 16-bit pointer word, 'raw' replaces it."""
    events = {}
    for item in case["events"]:
        if frame in frames_of(item):
            for slot in selected_slots(item["select"], case["slot_order"]):
                events[slot] = item
    return events


class Generator:
    def __init__(self, case):
        self.case = case
        self.seed = case["seed"]
        self.transmitters = [Transmitter(slot, initial_pointer(case, slot), self.seed) for slot in range(SLOTS)]
        self.filler = random.Random(self.seed * 7919 + 1)
        self.previous = [None] * SLOTS
        self.streams = [[] for _ in range(SLOTS)]
        self.discontinuities = []

        # Span before the first frame
        for slot, transmitter in enumerate(self.transmitters):
            self.previous[slot] = transmitter.span("none", None, self.filler)

    def slot_event(self, slot, frame, events):
        """Event of an independent STS-1 or master: (kind, value)."""
        item = events.get(slot)
        kind = item["event"] if item else "none"
        value = item.get("value") if item else None
        transmitter = self.transmitters[slot]

        # A frame after AIS carries a new data flag
        if kind != "ais" and transmitter.in_ais and kind == "none":
            kind, value = "ndf", transmitter.pointer
        return kind, value

    def frame(self, frame):
        masters = group_masters(self.case, frame)
        events = frame_events(self.case, frame)
        content = bytearray(self.filler.randbytes(WORDS_PER_FRAME * LANES))
        decisions = {}

        # Masters and independent STS-1s first, so slaves can follow
        order = sorted(range(SLOTS), key=lambda slot: slot in masters)
        for slot in order:
            transmitter = self.transmitters[slot]
            master = masters.get(slot)
            if master is None:
                kind, value = self.slot_event(slot, frame, events)
            else:
                kind, value = decisions[master]["kind"], decisions[master]["value"]

            # Slave joins its master's pointer
            if master is not None:
                leader = decisions[master]
                if transmitter.pointer != leader["pointer"] and kind not in ("ndf", "ais"):
                    self.discontinuities.append((frame, slot))
                    transmitter.pointer = leader["pointer"]
                    kind, value = "ndf", leader["pointer"]

            # Pointer bytes
            pointer = transmitter.pointer
            if kind == "ais":
                h1h2 = AIS_BYTES
            elif master is not None:
                h1h2 = CONCATENATION_BYTES
            elif kind == "inc":
                h1h2 = normal_pointer(pointer ^ I_MASK)
            elif kind == "dec":
                h1h2 = normal_pointer(pointer ^ D_MASK)
            elif kind == "ndf":
                h1h2 = pointer_bytes(0b1001, value)
            elif kind == "invalid":
                h1h2 = pointer_bytes(0b0000, pointer)
            else:
                h1h2 = normal_pointer(pointer)
            item = events.get(slot)
            if item and item["event"] == "raw":
                h1h2 = (item["h1"], item["h2"])
            if item and "flip" in item:
                word = ((h1h2[0] << 8) | h1h2[1]) ^ item["flip"]
                h1h2 = (word >> 8, word & 0xFF)
            decisions[slot] = {"pointer": pointer, "kind": kind, "value": value}

            # Span content
            span_kind = kind if kind in ("inc", "dec", "ndf") else "none"
            entries = transmitter.span(span_kind, value, self.filler)
            transmitter.in_ais = kind == "ais"
            self.place(content, frame, slot, h1h2, self.previous[slot], entries, kind == "ais")
            self.previous[slot] = entries
        return content

    def place(self, content, frame, slot, h1h2, previous, current, ais):
        lane = slot % LANES
        channel = slot // LANES
        stream = []

        # Positions in stream order: q 0..260, H3, q 261..782
        cells = [previous[1 + TAIL + q] for q in range(POSITION_X + 1)]
        cells.append(current[0])
        cells += [current[1 + q] for q in range(TAIL)]
        keys = list(range(POSITION_X + 1)) + ["H3"] + list(range(POSITION_S, SPAN))

        for key, (value, is_data, is_j1) in zip(keys, cells):
            if ais:
                value = 0xFF
            if key == "H3":
                word = POINTER_ROW * WORDS_PER_ROW + 2 * LOCAL_CHANNELS + channel
            else:
                row, column = divmod(key, PAYLOAD_COLUMNS)
                word = row * WORDS_PER_ROW + (column + OVERHEAD_COLUMNS) * LOCAL_CHANNELS + channel
            content[word * LANES + lane] = value
            stream.append((key, value, is_data, is_j1))

        # H1 and H2
        for column, value in enumerate(AIS_BYTES if ais else h1h2):
            word = POINTER_ROW * WORDS_PER_ROW + column * LOCAL_CHANNELS + channel
            content[word * LANES + lane] = value
        self.streams[slot].append(stream)


# ==========================================================================
# Valid pattern and stimulus
# ==========================================================================

def valid_pattern(case):
    kind = case["valid"]
    generator = random.Random(case["seed"] * 31 + 5)
    run = 0
    cycle = 0
    while True:
        if kind == "full":
            valid = True
        elif kind == "bursty":
            valid = run < 3 and generator.random() < 0.8
        else:
            valid = cycle % 4 != 3
        run = run + 1 if valid else 0
        cycle += 1
        yield valid


def build_stimulus(case):
    """Returns (cycles, operations, generator, word cycles)."""
    generator = Generator(case)
    cycles = [(0, 0, 0)] * case["lead_cycles"]
    word_cycles = []
    pattern = valid_pattern(case)
    # A frame may be cut short or end with filler words, so that the next
    # frame start moves the tracker and the line keeps its frame phase
    lengths = {int(frame): words for frame, words in case.get("frame_words", {}).items()}
    full_rate = set(case.get("full_rate_frames", []))
    frame_words = []
    for frame in range(case["frames"]):
        content = generator.frame(frame)
        frame_words.append(len(word_cycles))
        filler = random.Random(case["seed"] * 65537 + frame)
        for word in range(lengths.get(frame, WORDS_PER_FRAME)):
            while frame not in full_rate and not next(pattern):
                cycles.append((0, 0, 0))
            if word < WORDS_PER_FRAME:
                data = int.from_bytes(content[word * LANES:(word + 1) * LANES], "little")
            else:
                data = filler.getrandbits(8 * LANES)
            flag = 1 if word == 0 and frame not in case.get("drop_frame_flag", []) else 0
            if [frame, word] in case.get("extra_frame_flag", []):
                flag = 1
            word_cycles.append(len(cycles))
            cycles.append((1, flag, data))
    cycles += [(0, 0, 0)] * 8
    operations = register_operations(case, word_cycles, frame_words)
    return cycles, operations, generator, word_cycles


def register_operations(case, word_cycles, frame_words):
    operations = []

    # The multi-stage order is set before the first loop and kept by every
    # CONFIG write of the case.
    order_bit = model.CONFIG_SLOT_ORDER if case["slot_order"] == model.MULTI_STAGE else 0
    if order_bit:
        operations.append((word_cycles[0], 1, model.ADDRESS_CONFIG, model.CONFIG_RESET | order_bit))

    for item in case["registers"]:
        word = frame_words[item["frame"]] + item.get("row", 5) * WORDS_PER_ROW + item.get("word", 0)
        cycle = word_cycles[min(word, len(word_cycles) - 1)]
        if "write" in item:
            address = ADDRESSES.get(item["write"])
            if address is None:
                address = int(item["write"], 0)
            data = item["data"] | order_bit if address == model.ADDRESS_CONFIG else item["data"]
            operations.append((cycle, 1, address, data))
            continue
        if item["read"] == "status":
            for name in ("ALARM", "STATUS", "FRAME_COUNT", "CONFIG", "ID"):
                operations.append((cycle, 0, ADDRESSES[name], 0))
            for slot in range(SLOTS):
                operations.append((cycle, 0, model.ADDRESS_CHAN_STATUS + slot, 0))
            if item.get("clear", True):
                operations.append((cycle, 1, model.ADDRESS_ALARM, 0x7F))
        else:
            operations.append((cycle, 0, ADDRESSES[item["read"]], 0))
    return operations


def write_stimulus(directory, cycles, operations):
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "ingress.hex", "w") as handle:
        for valid, flag, data in cycles:
            handle.write("%025x\n" % (valid << 97 | flag << 96 | data))
    with open(directory / "registers.hex", "w") as handle:
        for cycle, write, address, data in operations:
            handle.write("%08x%x%04x%08x\n" % (cycle, write, address, data))
    (directory / "counts.hex").write_text("%08x\n%08x\n" % (len(cycles), len(operations)))


def build_case(case, directory):
    directory = Path(directory)
    cycles, operations, generator, _ = build_stimulus(case)
    write_stimulus(directory, cycles, operations)
    processor = model.make_processor(case["model"], case["level"])
    egress, positions, care, reads = processor.run(cycles, operations)
    model.write_expected(directory, egress, positions, care, reads)
    return processor, generator, egress, positions, care


# ==========================================================================
# Self-check: egress bit streams against the transmitted SPEs
# ==========================================================================

def stream_index(frame, key):
    if key == "H3":
        return frame * POSITIONS_PER_FRAME + POSITION_S
    return frame * POSITIONS_PER_FRAME + key + (1 if key >= POSITION_S else 0)


def expected_stream(generator, processor, slot):
    """Transmitted positions with the data marks changed where the model slipped."""
    slips = {}
    for record in processor.spans:
        if record.slot == slot and record.slipped:
            slips[record.frame] = record.requested
    entries = []
    for frame, stream in enumerate(generator.streams[slot]):
        for key, value, is_data, is_j1 in stream:
            refused = slips.get(frame)
            if refused == model.ACTION_INCREMENT and key == POSITION_S:
                is_data = True
            if refused == model.ACTION_DECREMENT and key == "H3":
                is_data = False
            entries.append((stream_index(frame, key), value, is_data, is_j1))
    return entries


def bits_of(values):
    return "".join(format(value, "08b") for value in values)


def check_slot(slot, generator, processor, egress, positions, care, case_counts_only=False):
    errors = []
    lane = slot % LANES
    channel = slot // LANES

    # Emissions of the slot in the fixed region
    emissions = []
    counts = {}
    for word, position, mark in zip(egress, positions, care):
        if mark != "F" or position is None:
            continue
        frame, row, column_word = position
        if column_word % LOCAL_CHANNELS != channel:
            continue
        column = column_word // LOCAL_CHANNELS
        code = (word.count >> (2 * lane)) & 3
        if column < OVERHEAD_COLUMNS:
            if code != 0:
                errors.append("frame %d row %d column %d: overhead word carries code %d" % (frame, row, column, code))
            continue
        q = model.frame_position(row, column)
        data = (word.data >> (9 * lane)) & 0x1FF
        spe = (word.spe >> lane) & 1
        bits = {1: 7, 2: 8, 3: 9}.get(code, 0)
        if bits == 0:
            errors.append("frame %d q %d: payload word carries no emission" % (frame, q))
            continue
        if data & ((1 << (9 - bits)) - 1):
            errors.append("frame %d q %d: unused field bits are not zero" % (frame, q))
        emissions.append((stream_index(frame, q), frame, q, format(data >> (9 - bits), "0%db" % bits), spe))
        counts[frame] = counts.get(frame, 0) + 1

    # 783 emissions a frame
    frames = sorted(counts)
    for frame in frames[1:-1]:
        if counts[frame] != SPAN:
            errors.append("frame %d: %d emissions" % (frame, counts[frame]))

    # Egress bit stream
    text = "".join(emission[3] for emission in emissions)
    starts = []
    total = 0
    for emission in emissions:
        starts.append(total)
        total += len(emission[3])

    # Transmitted J1s and data
    entries = expected_stream(generator, processor, slot)
    data_index = {}
    data_values = []
    j1_at = {}
    for index, value, is_data, is_j1 in entries:
        if is_data:
            data_index[index] = len(data_values)
            data_values.append(value)
        if is_j1:
            j1_at[index] = len(data_values) - 1
    j1_positions = sorted(j1_at)
    j1_data = sorted(j1_at.values())

    # Spans that the read side emits as all ones start at their X
    spans = {record.frame: record for record in processor.spans if record.slot == slot}
    take = processor.take_position
    reach = processor.flag_reach
    cuts = [stream_index(frame, take) for frame, record in spans.items() if record.action == model.ACTION_AIS]
    cuts += [stream_index(frame, take) for frame, missed in processor.missed if missed == slot]
    cut_data = []
    for cut in cuts:
        following = [data_index[index] for index in data_index if index >= cut]
        cut_data.append(min(following) if following else len(data_values))

    # Outside the contract only the emission counts are fixed
    if case_counts_only:
        return errors, 0, []

    # Lane level: every run between all-ones spans is the data stream itself
    if processor.level == "ppd_lane":
        errors += stream_runs(emissions, entries, spans, processor, slot)

    # Each flag: J1 nearby, field holds its first bit, SPE content follows
    flagged = set()
    inner = []
    for number, (index, frame, q, bits, spe) in enumerate(emissions):
        if not spe:
            continue
        near = [position for position in j1_positions if abs(position - index) <= reach]
        if not near:
            errors.append("frame %d q %d: flag without a J1 nearby" % (frame, q))
            continue
        start = j1_at[near[0]]
        following = [value for value in j1_data if value > start] + [value for value in cut_data if value > start]
        end = min(following + [len(data_values), start + SPAN])
        expected = bits_of(data_values[start:end])
        # The lane level checks its whole stream in stream_runs, so a flag needs only its bits up to the
        # next all-ones span, which begins at X - 2 whatever the backlog
        if processor.level == "ppd_lane":
            later = [cut for cut in cuts if cut > index]
            stop = next((other for other in range(number, len(emissions))
                         if later and emissions[other][0] >= min(later)), len(emissions))
            available = (starts[stop] if stop < len(emissions) else len(text)) - starts[number] - 8
            expected = expected[:max(8, min(64, available))]
        found = []
        for first in range(len(bits)):
            seen = text[starts[number] + first:starts[number] + first + len(expected)]
            needed = min(len(expected), 64, len(text) - starts[number] - first)
            if len(seen) >= max(needed, 1) and expected.startswith(seen):
                found.append(first)
        if not found:
            errors.append("frame %d q %d: SPE content after the flag differs" % (frame, q))
            continue
        if len(bits) == 9 and found[0] == 8:
            errors.append("frame %d q %d: flagged 9-bit field holds J1 in its ninth bit" % (frame, q))
        if len(bits) == 9 and found[0] != 0:
            inner.append((frame, q, found[0]))
        flagged.add(near[0])

    # Every J1 of a span with data is flagged
    if emissions:
        first_index = emissions[0][0] + reach
        last_index = emissions[-1][0] - reach
        for position in j1_positions:
            if not first_index <= position <= last_index or position in flagged:
                continue
            if any(abs(position - cut) <= reach - 1 for cut in cuts):
                continue
            frame, offset = divmod(position, POSITIONS_PER_FRAME)
            span = frame if offset >= POSITION_S else frame - 1
            record = spans.get(span)
            if record is not None and record.action != model.ACTION_AIS:
                errors.append("frame %d position %d: J1 not flagged" % (frame, offset))
    return errors, len(flagged), inner


def stream_runs(emissions, entries, spans, processor, slot):
    """Emitted bits of each run between all-ones spans against the transmitted data, bit for bit."""
    errors = []
    take = processor.take_position
    data_index = {}
    values = []
    for index, value, is_data, _ in entries:
        if is_data:
            data_index[index] = len(values)
            values.append(value)
    data = bits_of(values)
    silent = {frame for frame, record in spans.items() if record.action == model.ACTION_AIS}
    silent |= {frame for frame, missed in processor.missed if missed == slot}

    # Runs of emissions outside the all-ones spans
    runs = []
    current = []
    for index, frame, q, bits, spe in emissions:
        owner = frame if q >= take else frame - 1
        if owner in silent or owner not in spans:
            if current:
                runs.append(current)
            current = []
            continue
        current.append((index, frame, q, bits))
    if current:
        runs.append(current)

    for run in runs:
        index, frame, q, _ = run[0]
        if index not in data_index:
            errors.append("frame %d q %d: run starts on a position that is not data" % (frame, q))
            continue
        text = "".join(item[3] for item in run)
        nominal = 8 * data_index[index]
        head = text[:256]
        starts = [start for start in range(max(0, nominal - 48), nominal + 49) if data.startswith(head, start)]
        if len(starts) != 1:
            errors.append("frame %d q %d: run of %d emissions found %d times in the data near its position" % (
                frame, q, len(run), len(starts)))
            continue
        start = starts[0]
        if data[start:start + len(text)] == text:
            continue
        done = 0
        for index, frame, q, bits in run:
            if data[start + done:start + done + len(bits)] != bits:
                errors.append("frame %d q %d: emitted %s where the data stream holds %s (backlog %d at the run start)" % (
                    frame, q, bits, data[start + done:start + done + len(bits)], start - nominal))
                break
            done += len(bits)
    return errors


def self_check(case, directory, limit=6):
    processor, generator, egress, positions, care = build_case(case, directory)
    if case.get("selfcheck") == "none":
        print("%s: not checked, the ingress breaks the frame" % case["name"])
        return True

    # Moved frame starts break the generated streams: only the model's own faults
    # and its read side's backlog at every take against the loop's plan are checked
    if case.get("selfcheck") == "model":
        failed = False
        for frame, slot, seen, planned in processor.offset_errors[:limit]:
            failed = True
            print("%s: frame %d slot %d: read offset %d at X, loop planned %d" % (case["name"], frame, slot, seen,
                                                                                 planned))
        for line in processor.model_errors()[:limit]:
            failed = True
            print("%s: %s" % (case["name"], line))
        print("%s: %s, streams not checked, %d takes at backlogs checked, %d missed results, %d takes dropped "
              "after a moved frame start, ALARM %02x" % (
                  case["name"], "FAIL" if failed else "pass", len(getattr(processor, "backlogs", [])),
                  len(processor.missed), len(getattr(processor, "dropped", [])), processor.alarm))
        return not failed

    failed = False
    total_flags = 0
    inner = []
    for slot in range(SLOTS):
        errors, flags, slot_inner = check_slot(slot, generator, processor, egress, positions, care,
                                               case.get("selfcheck") == "counts")
        total_flags += flags
        inner += [(slot,) + item for item in slot_inner]
        if errors:
            failed = True
            print("%s: slot %d (STS-1 %d): %d errors" % (case["name"], slot, model.sts1_number(slot, case["slot_order"]),
                                                         len(errors)))
            for line in errors[:limit]:
                print("    " + line)
    for frame, slot, seen, planned in processor.offset_errors[:limit]:
        failed = True
        print("%s: frame %d slot %d: read offset %d at X, loop planned %d" % (case["name"], frame, slot, seen, planned))
    found = processor.model_errors()
    for line in found[:limit]:
        failed = True
        print("%s: %s" % (case["name"], line))
    # A 9-bit leak at offsets 1 to 7 can hold J1 inside the field: the
    # emission rule defers only a J1 in the ninth bit.
    if inner:
        slot, frame, q, bit = inner[0]
        print("%s: %d flagged 9-bit fields hold J1 after their first bit (first: slot %d frame %d q %d bit %d)" % (
            case["name"], len(inner), slot, frame, q, bit))
    slips = sum(1 for record in processor.spans if record.slipped)
    print("%s: %s, %d flagged J1s checked, %d slips, %d missed results, %d stale results, ALARM %02x" % (
        case["name"], "FAIL" if failed else "pass", total_flags, slips, len(processor.missed),
        len(processor.stale), processor.alarm))
    return not failed
