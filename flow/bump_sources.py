#!/usr/bin/env python3
"""Print the sign-off's supply feed points for the top's bump sites.

The sites are those of the integration notes (Power, bump sites): for each
net a regular grid of pads, each centred on an M9 strap of its own net. A
pad joins the strap under it over its whole width, so each pad is fed at
points along that strap rather than at its centre alone.

The output is the two 'sources' lines of the top's sign-off configuration,
which carries them verbatim; 'make bump-sources-check' regenerates them and
compares.
"""
import sys

PITCH = 43.2            # um, bump pitch in x and y
COLUMNS, ROWS = 13, 8   # sites a net
PAD = 16.0              # um, pad width
STEP = 3.6              # um, between feed points along the strap
FIRST = {"VDD": (9.18, 9.18), "VSS": (25.38, 30.78)}


def points(net):
    x0, y0 = FIRST[net]
    reach = int((PAD / 2 - 0.8) / STEP)   # the last 1.6 um box stays on the pad
    for column in range(COLUMNS):
        for row in range(ROWS):
            x = x0 + column * PITCH
            y = y0 + row * PITCH
            for k in range(-reach, reach + 1):
                yield ("M9", round(x, 3), round(y + k * STEP, 3))


def main():
    for net in ("VDD", "VSS"):
        items = ", ".join(f'["{layer}", {x:g}, {y:g}]' for layer, x, y in points(net))
        print(f"sources.{net} = [{items}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
