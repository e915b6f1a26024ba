#!/usr/bin/env python3
"""Print the top's supply feed points for the sign-off configuration, from the bump plan and the M9 straps of a DEF."""
import argparse
import re

PITCH = 43.2     # bump grid, both ways
PAD = 16.0       # pad width
COLUMNS = 17
ROWS = 4
POINTS_Y = (-6.0, 0.0, 6.0)  # feed points along each strap under a pad


def straps(path, layer):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    found = {}
    for net in ("VDD", "VSS"):
        wires = re.search(r"- %s (.*?);\s*$" % net, body, re.M | re.S).group(1)
        xs = {int(x) / units for x in re.findall(r"(?:NEW|ROUTED) %s \d+ \+ SHAPE STRIPE \( (\d+) \S+ \) \( \1 \S+ \)" % layer, wires)}
        found[net] = sorted(xs)
    return found


def bumps(die_width, die_height):
    x0 = (die_width - (COLUMNS - 1) * PITCH) / 2
    y0 = (die_height - (ROWS - 1) * PITCH) / 2
    for row in range(ROWS):
        for column in range(COLUMNS):
            yield ("VDD" if (row + column) % 2 == 0 else "VSS"), x0 + column * PITCH, y0 + row * PITCH


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    columns = straps(args.def_file, "M9")
    points = {"VDD": [], "VSS": []}
    for net, x, y in bumps(die[2] - die[0], die[3] - die[1]):
        under = [strap for strap in columns[net] if abs(strap - x) <= PAD / 2]
        if not under:
            raise SystemExit(f"no {net} strap under the pad at {x:.2f} {y:.2f}")
        for strap in under:
            points[net] += [(strap, y + offset) for offset in POINTS_Y]
    for net, found in points.items():
        print(f"sources.{net} = [")
        print(",\n".join(f'  ["M9", {x:.3f}, {y:.2f}]' for x, y in found))
        print("]")


if __name__ == "__main__":
    main()
