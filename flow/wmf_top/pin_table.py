#!/usr/bin/env python3
"""Print the top's signal pins of a routed DEF as place_pin commands.

Release 2.0 keeps the pins of release 1.1, so the floorplan places each
pin where release 1.1's routed top has it. 'make top-pins-check' compares
the committed table with one printed from that database.
"""
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
LAYER = re.compile(r"^\s*\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*$")
PLACED = re.compile(r"^\s*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s*;\s*$")


def fail(message):
    print(f"pin_table: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: pin_table.py ROUTED.def")
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        fail(f"cannot read {sys.argv[1]}: {error}")

    units = None
    start = end = None
    for number, line in enumerate(lines):
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+)\s*;", line)
        if match:
            units = int(match.group(1))
        if line.startswith("PINS "):
            start = number
        if line.startswith("END PINS"):
            end = number
            break
    if units is None or start is None or end is None:
        fail(f"{sys.argv[1]} has no UNITS or no PINS section")

    pins = []
    current = None
    for number in range(start + 1, end):
        line = lines[number]
        match = PIN.match(line)
        if match:
            current = {"name": match.group(1), "special": "SPECIAL" in match.group(3), "shapes": [], "at": None}
            pins.append(current)
            continue
        if current is None:
            fail(f"line {number + 1}: text before the first pin: {line!r}")
        if re.match(r"^\s*\+\s+PORT\s*$", line):
            continue
        match = LAYER.match(line)
        if match:
            current["shapes"].append((match.group(1),) + tuple(int(value) for value in match.groups()[1:]))
            continue
        match = PLACED.match(line)
        if match:
            current["at"] = (int(match.group(2)), int(match.group(3)))
            continue
        fail(f"line {number + 1}: unparsed: {line!r}")

    # Supply pins come from the power grid, not from this table.
    signals = [pin for pin in pins if not pin["special"]]
    if not signals:
        fail("no signal pins")
    for pin in signals:
        if len(pin["shapes"]) != 1 or pin["at"] is None:
            fail(f"pin {pin['name']} has {len(pin['shapes'])} shapes and placement {pin['at']}")
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        x, y = pin["at"]
        centre_x = (x + (x0 + x1) / 2) / units
        centre_y = (y + (y0 + y1) / 2) / units
        width = (x1 - x0) / units
        height = (y1 - y0) / units
        print(f"place_pin -pin_name {{{pin['name']}}} -layer {layer} "
              f"-location {{{centre_x:.3f} {centre_y:.3f}}} -pin_size {{{width:.3f} {height:.3f}}}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
