#!/usr/bin/env python3
"""Count a routed DEF's cells by what put them there."""
import argparse
import re
import sys

CLASSES = [
    ("taps and fill", re.compile(r"^(TAPCELL|FILLER|DECAP)")),
]
NAMES = [
    ("hold repair", re.compile(r"^hold\d+$")),
    ("clock tree", re.compile(r"^(clkbuf_|clk_(feed|root|pair|east|tap|trunk)|cfg_clk_(feed|root|pair|east|tap|trunk))")),
    ("port buffers", re.compile(r"^(input|output)\d+$|^input_")),
    ("planned repeaters", re.compile(r"^bus_repeater_\d+$")),
    ("timing and electrical repair", re.compile(r"^(rebuffer|load_slew|max_cap|max_length|remap|split|wire|clone|fanout|gate_clone)\d*")),
    ("scan lockup latches", re.compile(r"^scan_lockup_\d+$")),
]


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise SystemExit(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return components


def classify(name, master, blocks):
    name = name.replace("\\", "")
    if master in blocks:
        return "blocks and macros"
    for label, pattern in CLASSES:
        if pattern.match(master):
            return label
    for label, pattern in NAMES:
        if pattern.match(name):
            return label
    return "synthesized logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="LABEL=PATH of each routed DEF")
    parser.add_argument("--blocks", nargs="*", default=["port_slice", "fakeregfile_64x64"])
    args = parser.parse_args()
    order = ["synthesized logic", "hold repair", "planned repeaters", "timing and electrical repair", "port buffers", "clock tree",
             "scan lockup latches", "blocks and macros", "taps and fill"]
    counts = {}
    for item in args.defs:
        label, _, path = item.partition("=")
        if not path:
            raise SystemExit(f"{item}: give LABEL=PATH")
        table = dict.fromkeys(order, 0)
        for name, master in read_components(path):
            table[classify(name, master, args.blocks)] += 1
        counts[label] = table
    labels = list(counts)
    print(f"{'class':30s}" + "".join(f"{label:>14s}" for label in labels))
    for row in order + ["all"]:
        values = [sum(counts[label].values()) if row == "all" else counts[label][row] for label in labels]
        print(f"{row:30s}" + "".join(f"{value:>14d}" for value in values))
    return 0


if __name__ == "__main__":
    sys.exit(main())
