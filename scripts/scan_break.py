#!/usr/bin/env python3
"""Copy a netlist with scan chain links broken, as a bad input for the shift test."""
import argparse
import re
import sys


def flop_at(map_path, chain, position):
    with open(map_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 8 and words[0] == str(chain) and words[1] == str(position) and words[2] == "flop":
                return words[-1].replace("\\", "")
    raise ValueError(f"{map_path}: no flop at position {position} of chain {chain}")


def scan_input(text, name):
    """Span of the net on the flop's SI pin."""
    head = re.compile(r"^\s*SDF\w+\s+(\\" + re.escape(name) + r" |" + re.escape(name) + r"\b)", re.M)
    found = list(head.finditer(text))
    if len(found) != 1:
        raise ValueError(f"{len(found)} instances named {name}")
    end = text.index(";", found[0].end())
    pins = list(re.finditer(r"\.SI\(\s*([^()]+?)\s*\)", text[found[0].end():end]))
    if len(pins) != 1:
        raise ValueError(f"{name}: {len(pins)} SI connections")
    return found[0].end() + pins[0].start(1), found[0].end() + pins[0].end(1)


def place(spec):
    chain, position = spec.split(":")
    return int(chain), int(position)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chain_map")
    parser.add_argument("--cut", type=place, action="append", default=[], metavar="CHAIN:POSITION",
                        help="leave the flop's scan input undriven")
    parser.add_argument("--skip", type=place, action="append", default=[], metavar="CHAIN:POSITION",
                        help="feed the flop from the one before its predecessor, so the chain loses a flop")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    edits = []
    for chain, position in args.cut:
        name = flop_at(args.chain_map, chain, position)
        start, end = scan_input(text, name)
        edits.append((start, end, f"scan_cut_{chain}"))
        print(f"chain {chain}, position {position}: {name} SI cut from {text[start:end]}")
    for chain, position in args.skip:
        if position < 1:
            raise ValueError("a skip needs a flop before the one skipped")
        name = flop_at(args.chain_map, chain, position)
        start, end = scan_input(text, name)
        before = scan_input(text, flop_at(args.chain_map, chain, position - 1))
        edits.append((start, end, text[before[0]:before[1]]))
        print(f"chain {chain}, position {position}: {name} SI moved from {text[start:end]} to {text[before[0]:before[1]]}")

    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
