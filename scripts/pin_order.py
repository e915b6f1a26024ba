#!/usr/bin/env python3
"""Write the pins of a level, read from its final DEF, as a reStructuredText table."""
import argparse
import hashlib
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_geometry import ORIENTS, microns, turn_box  # noqa: E402

TOKEN = re.compile(r'"[^"]*"|[();]|[^\s();]+')
SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS",
            "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "STYLES"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
SHAPE_RULES = {"MASK", "SPACING", "DESIGNRULEWIDTH"}
EDGES = ("north", "east", "south", "west")
SUPPLY = {"POWER", "GROUND"}


class Unreadable(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# DEF READING
# Only the header and the PINS section are tokenized. Every other section is
# passed over by its END line, so the top's DEF of some 200 MB reads in seconds.
def read_pins(path):
    layout = {"design": None, "units": None, "die": None, "declared": None, "pins": []}
    pending = []
    skipping = None
    in_pins = False
    closed = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if skipping:
                if line.startswith("END") and line.split()[:2] == ["END", skipping]:
                    skipping = None
                continue
            if line.lstrip().startswith("#"):
                continue
            tokens = TOKEN.findall(line)
            if in_pins:
                if tokens == ["END", "PINS"]:
                    if pending:
                        raise Unreadable(f"{path}:{number}: END PINS inside a statement: {' '.join(pending[:6])}")
                    closed = True
                    break
                pending += tokens
                while ";" in pending:
                    end = pending.index(";")
                    statement, pending = pending[:end], pending[end + 1:]
                    if len(statement) < 2 or statement[0] != "-":
                        raise Unreadable(f"{path}:{number}: not a pin: {' '.join(statement[:6])}")
                    layout["pins"].append(read_pin(statement, f"{path}:{number}"))
                continue
            if not pending and len(tokens) == 3 and tokens[2] == ";" and tokens[1].isdigit() and tokens[0] in SECTIONS:
                if tokens[0] == "PINS":
                    layout["declared"] = int(tokens[1])
                    in_pins = True
                else:
                    skipping = tokens[0]
                continue
            if not pending and tokens[:1] == ["PROPERTYDEFINITIONS"]:
                skipping = "PROPERTYDEFINITIONS"
                continue
            pending += tokens
            while ";" in pending:
                end = pending.index(";")
                statement, pending = pending[:end], pending[end + 1:]
                read_header(statement, layout, f"{path}:{number}")
    if skipping:
        raise Unreadable(f"{path}: the file ends inside {skipping}")
    if pending and not in_pins:
        raise Unreadable(f"{path}: the file ends inside a statement: {' '.join(pending[:6])}")
    if layout["units"] is None or layout["die"] is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    if layout["declared"] is None:
        raise Unreadable(f"{path}: no PINS section")
    if not closed:
        raise Unreadable(f"{path}: the PINS section has no END PINS")
    if len(layout["pins"]) != layout["declared"]:
        raise Unreadable(f"{path}: PINS declares {layout['declared']} pins, the section holds {len(layout['pins'])}")
    return layout


def read_header(statement, layout, where):
    if statement[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        if len(statement) != 4 or not statement[3].isdigit():
            raise Unreadable(f"{where}: unreadable units: {' '.join(statement)}")
        layout["units"] = int(statement[3])
    elif statement[:1] == ["DESIGN"] and len(statement) == 2:
        layout["design"] = statement[1]
    elif statement[:1] == ["DIEAREA"]:
        points, rest = read_points(statement, 1, where)
        if len(points) != 2 or rest != len(statement):
            raise Unreadable(f"{where}: the die area is not a rectangle")
        layout["die"] = (*points[0], *points[1])


def read_points(tokens, index, where):
    points = []
    while index < len(tokens) and tokens[index] == "(":
        try:
            if tokens[index + 3] != ")":
                raise ValueError
            points.append((int(tokens[index + 1]), int(tokens[index + 2])))
        except (IndexError, ValueError):
            raise Unreadable(f"{where}: not a point: {' '.join(tokens[index:index + 4])}") from None
        index += 4
    return points, index


def read_pin(statement, where):
    name = statement[1]
    pin = {"name": name, "direction": "", "use": "SIGNAL", "ports": []}
    where = f"{where}: pin {name}"
    index = 2
    try:
        while index < len(statement):
            if statement[index] != "+":
                raise Unreadable(f"{where}: unexpected {statement[index]}")
            keyword = statement[index + 1]
            index += 2
            if keyword == "NET" or keyword == "DIRECTION" or keyword == "USE":
                pin[keyword.lower()] = statement[index]
                index += 1
            elif keyword == "SPECIAL":
                continue
            elif keyword == "PORT":
                pin["ports"].append({"shapes": [], "place": None})
            elif keyword in ("LAYER", "POLYGON"):
                if not pin["ports"]:
                    pin["ports"].append({"shapes": [], "place": None})
                layer = statement[index]
                index += 1
                while statement[index] in SHAPE_RULES:
                    index += 2
                points, index = read_points(statement, index, where)
                if keyword == "LAYER" and len(points) != 2 or keyword == "POLYGON" and len(points) < 3:
                    raise Unreadable(f"{where}: a {keyword.lower()} shape with {len(points)} points")
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                pin["ports"][-1]["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif keyword in PLACEMENTS:
                if not pin["ports"]:
                    pin["ports"].append({"shapes": [], "place": None})
                if pin["ports"][-1]["place"]:
                    raise Unreadable(f"{where}: a port placed twice")
                points, index = read_points(statement, index, where)
                orient = statement[index]
                index += 1
                if len(points) != 1 or orient not in ORIENTS:
                    raise Unreadable(f"{where}: unreadable placement")
                pin["ports"][-1]["place"] = (points[0], orient)
            else:
                raise Unreadable(f"{where}: cannot read + {keyword}")
    except IndexError:
        raise Unreadable(f"{where}: the statement ends early") from None
    if not pin["ports"]:
        raise Unreadable(f"{where}: no shape")
    for port in pin["ports"]:
        if not port["shapes"]:
            raise Unreadable(f"{where}: a port without a shape")
        if not port["place"]:
            raise Unreadable(f"{where}: a shape that is not placed")
    return pin


# PIN SHAPES
def placed_shapes(pin):
    """Shapes of a pin on the die, without those that lie inside another of the same layer."""
    shapes = []
    for port in pin["ports"]:
        (x, y), orient = port["place"]
        for layer, box in port["shapes"]:
            x0, y0, x1, y1 = turn_box(orient, box)
            shapes.append((layer, (x + x0, y + y0, x + x1, y + y1)))
    kept = []
    for index, (layer, box) in enumerate(shapes):
        inside = any(other_layer == layer and other != box and contains(other, box) or
                     other_layer == layer and other == box and other_index < index
                     for other_index, (other_layer, other) in enumerate(shapes))
        if not inside:
            kept.append((layer, box))
    return kept


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def edges_of(box, die):
    touched = {"north": box[3] >= die[3], "east": box[2] >= die[2], "south": box[1] <= die[1], "west": box[0] <= die[0]}
    return [edge for edge in EDGES if touched[edge]]


def pin_rows(layout):
    units = layout["units"]
    signals, supplies = [], []
    for pin in layout["pins"]:
        for layer, box in placed_shapes(pin):
            edges = edges_of(box, layout["die"])
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            row = {"name": pin["name"], "direction": pin["direction"].lower(), "use": pin["use"].lower(),
                   "edge": ", ".join(edges) or "none", "layer": layer,
                   "x": microns(centre[0], units), "y": microns(centre[1], units),
                   "size": f"{microns(box[2] - box[0], units)} x {microns(box[3] - box[1], units)}",
                   "key": (EDGES.index(edges[0]) if len(edges) == 1 else len(EDGES),
                           centre[0] if edges[:1] in (["north"], ["south"]) else centre[1],
                           centre[0], pin["name"])}
            (supplies if pin["use"] in SUPPLY else signals).append(row)
    signals.sort(key=lambda row: row["key"])
    supplies.sort(key=lambda row: (row["name"], row["layer"], row["key"][2], row["key"][1]))
    return signals, supplies


# OUTPUT
def table(header, rows):
    widths = [max(len(text) for text in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def wrap(text):
    return textwrap.wrap(text, width=100, break_long_words=False, break_on_hyphens=False)


def plural(count, thing):
    return f"{count:,} {thing}{'' if count == 1 else 's'}"


def listing(parts):
    return parts[0] if len(parts) == 1 else ", ".join(parts[:-1]) + " and " + parts[-1]


def document(layout, signals, supplies, source, target):
    design = layout["design"] or "the level"
    units = layout["units"]
    die = layout["die"]
    supply_pins = sorted({row["name"] for row in supplies})
    per_edge = {}
    for row in signals:
        per_edge[row["edge"]] = per_edge.get(row["edge"], 0) + 1
    counts = [f"{per_edge[edge]:,} on the {edge} edge" for edge in EDGES + ("none",) if edge in per_edge]
    counts[0] = counts[0].replace(" on", " pin on" if counts[0].startswith("1 ") else " pins on", 1)
    corner = "" if die[:2] == (0, 0) else f", with its lower-left corner at ({microns(die[0], units)}, {microns(die[1], units)})"
    title = f"lightship-axi pin order, {design}"
    supply_names = listing([f"``{name}``" for name in supply_pins]) if supply_pins else "none"
    lines = [f".. Generated by scripts/pin_order.py from the final DEF of {design} ({target}). Do not edit.", "",
             title, "=" * len(title), ""]
    lines += wrap(f"``{design}`` has {plural(len({row['name'] for row in signals}), 'signal pin')} and "
                  f"{plural(len(supply_pins), 'supply pin')} ({supply_names}), placed as below in its final layout (``9_final.def``, SHA-256 "
                  f"``{source[:16]}``). The die is {microns(die[2] - die[0], units)} by "
                  f"{microns(die[3] - die[1], units)} um{corner}. Each location is the centre of the pin's shape "
                  "in microns, and the edge is the side of the die that the shape touches.")
    lines += ["", "Signal pins", "-----------", ""]
    lines += wrap(f"There {'is' if counts[0].startswith('1 ') else 'are'} {listing(counts)}. Pins on the north and south edges are listed from west to east, "
                  "and those on the east and west edges from south to north.")
    lines.append("")
    lines += table(["Pin", "Direction", "Edge", "Layer", "x (um)", "y (um)"],
                   [[f"``{row['name']}``", row["direction"], row["edge"], row["layer"], row["x"], row["y"]]
                    for row in signals])
    if supplies:
        lines += ["", "Supply pins", "-----------", ""]
        lines += wrap("Each shape of a supply pin is one row, with its width and height. A shape that lies inside "
                      "another of the same pin and layer is left out, and a shape that touches no edge is reached "
                      "from above.")
        lines.append("")
        lines += table(["Pin", "Use", "Edge", "Layer", "x (um)", "y (um)", "Size (um)"],
                       [[f"``{row['name']}``", row["use"], row["edge"], row["layer"], row["x"], row["y"], row["size"]]
                        for row in supplies])
    return "\n".join(lines) + "\n"


def publish(program, output, produce, errors=(OSError, Unreadable)):
    """Write the document that produce() returns, or refuse with exit 2 if an input cannot be read."""
    try:
        text, summary = produce()
    except errors as error:
        print(f"{program}: {error}", file=sys.stderr)
        return 2
    with open(output + ".part", "w") as handle:
        handle.write(text)
    os.replace(output + ".part", output)
    print(f"{program}: {output}: {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the level's final DEF")
    parser.add_argument("-o", "--output", required=True, help="the reStructuredText file")
    parser.add_argument("--target", default="make pin-order", help="the make target named in the first line")
    args = parser.parse_args()

    def produce():
        layout = read_pins(args.def_file)
        signals, supplies = pin_rows(layout)
        if not signals:
            raise Unreadable(f"{args.def_file}: no signal pins")
        return (document(layout, signals, supplies, digest(args.def_file), args.target),
                f"{len(signals)} signal and {len(supplies)} supply shapes of {len(layout['pins'])} pins")

    return publish("pin_order", args.output, produce)


if __name__ == "__main__":
    sys.exit(main())
