#!/usr/bin/env python3
# ==============================================================================
#  pins_order.py
#  Writes the pin order source flow/pins.csv
# ==============================================================================
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Settings files, outline and the top of the west macro stack in the
# level's floorplan, in nm. Each outline is fixed at its level's RTL
# freeze. ppd's west stack top is macro (0, 0)'s, ppd_lane's is lane 5's.
# ppd_lane's wider die keeps ppd's north pitch, centred, so that the north
# pins keep ppd's spacing and order.
LEVELS = {
    "ppd": {
        "settings": ["flow/settings.tcl"],
        "die": (2370240, 1481760),
        "west_stack_top": 919430,
        "north_pitch": None,
    },
    "ppd_lane": {
        "settings": ["flow/settings.tcl", "flow/settings_ppd_lane.tcl"],
        "die": (2525280, 1580040),
        "west_stack_top": 1157570,
        "north_pitch": 9120,
    },
}


def settings(level):
    values = {}
    for name in LEVELS[level]["settings"]:
        for line in (ROOT / name).read_text().splitlines():
            match = re.match(r"^set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def nm(value):
    return round(float(value) * 1000)


def nearest_track(position, pitch):
    # A tie goes to the lower track.
    tracks, rest = divmod(position, pitch)
    return (tracks + (1 if 2 * rest > pitch else 0)) * pitch


def bus(name, first, last):
    return [f"{name}[{bit}]" for bit in range(first, last + 1)]


# ------------------------------------------------------------------------------
#  Order by edge
# ------------------------------------------------------------------------------
def north_order():
    # West to east in the spine's order: each lane's ingress byte, then its
    # egress field, count and SPE flag; the frame controls between lanes 5
    # and 6, so that their fan-out is half the die.
    pins = []
    for lane in range(12):
        pins += bus("ing_data", 8 * lane, 8 * lane + 7)
        pins += bus("egr_data", 9 * lane, 9 * lane + 8)
        pins += bus("egr_count", 2 * lane, 2 * lane + 1)
        pins.append(f"egr_spe[{lane}]")
        if lane == 5:
            pins += ["ing_valid", "ing_frame", "egr_valid", "egr_frame"]
    return pins


def west_order():
    # North to south: requests, then responses.
    return (["reg_req", "reg_we"] + bus("reg_addr", 0, 15) + bus("reg_wdata", 0, 31)
            + ["reg_ack"] + bus("reg_rdata", 0, 31))


def south_order():
    # West to east: scan inputs, register port reset and clock, core clock and
    # reset, scan outputs.
    return (bus("scan_in", 0, 7) + ["scan_en", "scan_mode", "reg_rst_n", "reg_clk", "clk", "rst_n"]
            + bus("scan_out", 0, 7))


# ------------------------------------------------------------------------------
#  Positions
# ------------------------------------------------------------------------------
def rows(values, level):
    die_width, die_height = LEVELS[level]["die"]
    west_stack_top = LEVELS[level]["west_stack_top"]
    track_x = nm(values["track_pitch_x"])
    track_y = nm(values["track_pitch_y"])

    # North pins spread evenly between the margins, on Metal2 tracks.
    north = north_order()
    span = die_width - 2 * nm(values["north_pin_margin"])
    pitch = span // (len(north) - 1) // track_x * track_x
    if LEVELS[level]["north_pitch"]:
        pitch = LEVELS[level]["north_pitch"]
    start = nearest_track((die_width - pitch * (len(north) - 1)) // 2, track_x)
    for order, pin in enumerate(north):
        yield pin, "north", values["pin_layer_vertical"], order, start + order * pitch

    # South pins centred on the die.
    south = south_order()
    pitch = nm(values["south_pin_pitch"])
    start = nearest_track((die_width - pitch * (len(south) - 1)) // 2, track_x)
    for order, pin in enumerate(south):
        yield pin, "south", values["pin_layer_vertical"], order, start + order * pitch

    # West pins centred between the west stack and the die's north edge.
    west = west_order()
    pitch = nm(values["west_pin_pitch"])
    middle = (west_stack_top + die_height) / 2
    start = nearest_track(round(middle + pitch * (len(west) - 1) / 2), track_y)
    for order, pin in enumerate(west):
        yield pin, "west", values["pin_layer_horizontal"], order, start - order * pitch


def main():
    level = sys.argv[1] if len(sys.argv) > 1 else "ppd"
    if level not in LEVELS or len(sys.argv) > 2:
        sys.exit(f"usage: pins_order.py [{' | '.join(LEVELS)}]")
    values = settings(level)
    output = ROOT / values["pin_source"]
    lines = [
        "# ==============================================================================",
        f"#  {output.name}",
        "#  Pin order and positions, read by flow/pins.tcl",
        "# ==============================================================================",
        "# Generated by flow/pins_order.py; edit the generator, not this file.",
        "# Positions are pin centres along the edge in um, west to east on the",
        "# north and south edges, north to south on the west edge.",
        "pin,side,layer,order,position",
    ]
    names = set()
    for pin, side, layer, order, position in rows(values, level):
        if pin in names:
            sys.exit(f"pins_order.py: {pin} is listed twice")
        names.add(pin)
        lines.append(f"{pin},{side},{layer},{order},{position / 1000:.3f}")
    output.write_text("\n".join(lines) + "\n")
    print(f"{output.relative_to(ROOT)}: {len(names)} pins")


if __name__ == "__main__":
    main()
