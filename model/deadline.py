#!/usr/bin/env python3
# ==========================================================================
# deadline.py
# Context loop deadline margins by read lead
# ==========================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ppd_model import LANES, LOCAL_CHANNELS

CHANNELS            = LANES * LOCAL_CHANNELS
START_TO_NEED       = 320
WORDS_PER_BYTE      = 16
READ_TO_WRITE       = 6
LANE_READ_TO_WRITE  = 8


def slot_of_step(step, order):
    stage, index = step % 3, step // 3
    if order == 0:
        return 64 * stage + index
    return 64 * stage + 16 * (index % 4) + 4 * ((index // 4) % 4) + index // 16


def contract_cycles(words):
    """Fewest cycles for `words` words at no more than 3 in any 4 cycles."""
    return words + (words - 1) // 3


def margins(lead, extra, order, depth=READ_TO_WRITE):
    rows = []
    for step in range(CHANNELS):
        slot = slot_of_step(step, order)
        words = START_TO_NEED + slot // LANES - WORDS_PER_BYTE * lead - extra
        write = depth + 2 * step
        rows.append((contract_cycles(words) - write, step, slot, words < write, contract_cycles(words)))
    return rows


def print_rows(cases, depth):
    print("%4s %5s %6s %7s %5s %5s %9s %11s" % ("lead", "extra", "order", "margin", "step", "slot", "loop end", "full rate"))
    last_write = depth + 2 * (CHANNELS - 1)
    for lead, extra in cases:
        for order in (0, 1):
            rows = margins(lead, extra, order, depth)
            margin, step, slot, _, _ = min(rows)
            earliest = min(row[4] for row in rows)
            missed = sum(1 for row in rows if row[3])
            print("%4d %5d %6d %7d %5d %5d %9d %11d" % (
                lead, extra, order, margin, step, slot, last_write - earliest, missed))


def main():
    print("ppd: write at %d + 2k" % READ_TO_WRITE)
    print_rows(((0, 0), (2, 0), (2, 1), (2, 2), (3, 0)), READ_TO_WRITE)

    # Each single-port macro reads at 1 + 2k and writes at 6 + 2k, so depth
    # is added in steps of two cycles. ppd_lane takes its result one word
    # after ppd's R2 (extra -1).
    print("ppd_lane: write at %d + 2k, read lead 2 bytes" % LANE_READ_TO_WRITE)
    print_rows(((2, -1), (2, 0), (2, 1), (2, 2)), LANE_READ_TO_WRITE)
    return 0


if __name__ == "__main__":
    sys.exit(main())
