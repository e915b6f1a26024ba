#!/usr/bin/env python3
"""How far each planned bus repeater lies in a layout from its planned place.

The repeater stage writes every repeater's planned place (lower left corner,
um) before legalization; this reads a DEF and reports the Manhattan distance
of each repeater from that place, with the bound that the bus plan's stage
lengths allow. Anything it cannot read, or a repeater missing from either
side, fails.
"""
import argparse
import re
import sys


class Unreadable(Exception):
    pass


def read_planned(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not lines or lines[0].split() != ["repeater", "x_um", "y_um"]:
        raise Unreadable(f"{path}: no header")
    if lines[-1] != "end":
        raise Unreadable(f"{path}: no end line; the stage stopped early")
    places = {}
    for number, line in enumerate(lines[1:-1], start=2):
        words = line.split()
        if len(words) != 3:
            raise Unreadable(f"{path}:{number}: unparsed line {line!r}")
        try:
            places[words[0]] = (float(words[1]), float(words[2]))
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed line {line!r}")
    if not places:
        raise Unreadable(f"{path}: no repeater")
    return places


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise Unreadable(f"{path}: no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    places = {}
    for name, x, y in re.findall(r"^\s*-\s+(bus_repeater_\d+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section.group(2), re.M):
        places[name] = (int(x) / scale, int(y) / scale)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("planned", help="the repeater stage's planned places")
    parser.add_argument("layout", help="DEF to compare")
    parser.add_argument("--bound", type=float, default=10.0, help="largest move allowed, um")
    args = parser.parse_args()
    try:
        planned = read_planned(args.planned)
        placed = read_def(args.layout)
    except Unreadable as error:
        print(f"repeater moves: UNREADABLE {error}")
        return 2
    missing = sorted(set(planned) - set(placed))
    extra = sorted(set(placed) - set(planned))
    print(f"planned {args.planned}: {len(planned)} repeaters")
    print(f"layout  {args.layout}: {len(placed)} repeaters")
    if missing or extra:
        print(f"repeater moves: FAIL, {len(missing)} planned repeaters not in the layout"
              f" (first {missing[:3]}), {len(extra)} in the layout not planned (first {extra[:3]})")
        return 1
    moves = sorted(((abs(placed[name][0] - x) + abs(placed[name][1] - y), name)
                    for name, (x, y) in planned.items()), reverse=True)
    count = len(moves)
    mean = sum(move for move, _ in moves) / count
    print(f"moves: mean {mean:.2f} um, largest {moves[0][0]:.2f} um ({moves[0][1]})")
    for limit in (1.0, 2.0, 5.0, 10.0, 20.0):
        print(f"over {limit:g} um: {sum(1 for move, _ in moves if move > limit)}")
    for move, name in moves[:5]:
        print(f"  {name} planned {planned[name][0]:.3f} {planned[name][1]:.3f}"
              f" placed {placed[name][0]:.3f} {placed[name][1]:.3f} moved {move:.2f} um")
    over = [name for move, name in moves if move > args.bound]
    if over:
        print(f"repeater moves: FAIL, {len(over)} moved over {args.bound:g} um")
        return 1
    print(f"repeater moves: all within {args.bound:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
