#!/usr/bin/env python3
import argparse
import re
import sys

TIMING_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "late": "rising_edge", "early": "rising_edge"}
TABLES = {"setup": "{}_constraint", "hold": "{}_constraint", "late": "cell_{}", "early": "cell_{}"}


def block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if not depth:
                return text[start:index + 1]
    raise SystemExit("unbalanced Liberty group")


def first_entry(pin_text, kind, edge):
    # The view writes early delays in the groups that carry an sdf_cond.
    for match in re.finditer(r"timing\(\)\s*\{", pin_text):
        group = block(pin_text, match.start())
        if f"timing_type : {TIMING_TYPES[kind]};" not in group or 'related_pin : "clk"' not in group:
            continue
        if kind in ("late", "early") and (kind == "early") != ("sdf_cond" in group):
            continue
        table = re.search(TABLES[kind].format(edge) + r"\(\w+\)\s*\{\s*values\(\"(-?[\d.]+)", group)
        if table:
            return float(table.group(1))
    return None


def read_record(path):
    lines = open(path).read().split("\n")
    if "end" not in lines:
        raise SystemExit(f"{path}: ends without 'end'")
    figures = {}
    for line in lines[:lines.index("end")]:
        port, kind, edge, value = line.split()
        figures[(port, kind, edge)] = float(value)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("corner")
    parser.add_argument("liberty")
    parser.add_argument("view_record")
    parser.add_argument("flat_record")
    args = parser.parse_args()
    text = open(args.liberty).read()
    view = read_record(args.view_record)
    flat = read_record(args.flat_record)
    if view.keys() != flat.keys():
        raise SystemExit(f"{args.view_record} and {args.flat_record} hold different arcs")
    print(f"{'port':20} {'arc':6} {'edge':5} {'at':3} {'table':>9} {'view':>9} {'flat':>9} {'view-flat':>9}")
    for (port, kind, edge), measured in flat.items():
        where = text.find(f'pin("{port}")')
        if where < 0:
            raise SystemExit(f"{args.liberty}: no pin {port}")
        table = first_entry(block(text, where), kind, edge)
        if table is None:
            raise SystemExit(f"{args.liberty}: no {kind} {edge} arc at {port}")
        timed = view[(port, kind, edge)]
        print(f"{port:20} {kind:6} {edge:5} {args.corner:3} {table:9.2f} {timed:9.2f} {measured:9.2f} {timed - measured:9.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
