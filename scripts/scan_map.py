#!/usr/bin/env python3
"""Write the scan map of the block from the chain maps and final DEFs of both levels."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import digest, publish, table, wrap  # noqa: E402
from scan_chains import BUFFER, INVERTER, Layout, trace  # noqa: E402
from scan_report import read_map  # noqa: E402

SLICE_MASTER = "port_slice"
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK"}


class Unreadable(Exception):
    pass


# PATHS BETWEEN THE TOP'S PINS AND THE SLICES
def driver(layout, instance, pin):
    """The first pin before a pin that is not a buffer or inverter, and whether the path inverts."""
    net = layout.net_of_pin.get((instance, pin))
    inverted = False
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        sources = [(name, port) for name, port in layout.pins_of_net[net]
                   if name == "PIN" and port.startswith("scan_in[") or
                   name != "PIN" and (port in CELL_OUTPUTS or port.startswith("scan_out["))]
        if len(sources) != 1:
            raise Unreadable(f"net {net} before {instance} {pin} has {len(sources)} drivers")
        name, port = sources[0]
        if name == "PIN" or not (BUFFER.match(layout.master(name)) or INVERTER.match(layout.master(name))):
            return name, port, inverted
        inverted ^= bool(INVERTER.match(layout.master(name)))
        net = layout.net_of_pin.get((name, "A"))
    raise Unreadable(f"{instance} {pin}: no driver found")


def port_number(port):
    return int(re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", port).group(1))


def slice_chains(layout, chains):
    """Top scan ports and path polarity of every slice chain."""
    outputs = {}
    for name, port in layout.net_of_pin:
        if name == "PIN" and port.startswith("scan_out["):
            source, source_port, inverted = driver(layout, "PIN", port)
            if source != "PIN" and layout.master(source) == SLICE_MASTER:
                outputs[(source, source_port)] = (port_number(port), inverted)
    slices = sorted((name for name, (master, _) in layout.components.items() if master == SLICE_MASTER),
                    key=lambda name: int(re.sub(r"\D", "", name) or 0))
    found = []
    for instance in slices:
        for chain in sorted(chains):
            source, source_port, into = driver(layout, instance, f"scan_in[{chain}]")
            if source != "PIN":
                raise Unreadable(f"{instance} scan_in[{chain}] is driven from {source} {source_port}, not a pin")
            if (instance, f"scan_out[{chain}]") not in outputs:
                raise Unreadable(f"{instance} scan_out[{chain}] reaches no scan_out pin of the top")
            out, out_of = outputs[(instance, f"scan_out[{chain}]")]
            found.append((port_number(source_port), out, instance, chain, into ^ out_of))
    return found


# MAPS AGAINST THE LAYOUTS
# A map written before the layout's last run would pass for it, so each chain
# is traced again here and compared.
def check_map(layout, chains, path):
    for chain, entry in sorted(chains.items()):
        try:
            elements = trace(layout, chain)
        except ValueError as error:
            raise Unreadable(f"{path}: {error}") from None
        flops = sum(1 for kind, *_ in elements if kind == "flop")
        latches = [name for kind, name, *_ in elements if kind == "lockup"]
        if (flops, latches, bool(elements[-1][3])) != (entry["flops"], [name for _, name in entry["latches"]],
                                                       bool(entry["inverted"])):
            raise Unreadable(f"{path}: chain {chain} does not match the layout, so the map is out of date")


# TABLE
def clock_text(entry):
    if len(entry["clocks"]) == 1 and not entry["latches"]:
        return entry["clocks"][0][0]
    parts = []
    counted = 0
    latches = sorted(entry["latches"])
    for clock, count in entry["clocks"]:
        parts += ["latch" for position, _ in latches if position == counted and counted > 0]
        parts.append(f"{clock} ({count:,})")
        counted += count
    parts += ["latch" for position, _ in latches if position == counted]
    return ", ".join(parts)


def chain_row(scan_in, scan_out, where, entry, inverted, prefix):
    latches = ", ".join(f"``{prefix}{name}``" for _, name in entry["latches"]) or "none"
    return [str(scan_in), f"``scan_in[{scan_in}]``", f"``scan_out[{scan_out}]``", where, f"{entry['flops']:,}",
            clock_text(entry), latches, "inverted" if inverted else "true"]


def build_rows(args):
    slice_map, problems = read_map(args.slice_map)
    top_map, top_problems = read_map(args.top_map)
    problems += [f"top: {problem}" for problem in top_problems]
    if problems:
        raise Unreadable("; ".join(problems))
    check_map(Layout(args.slice_def), slice_map, args.slice_map)
    layout = Layout(args.top_def)
    check_map(layout, top_map, args.top_map)
    rows = []
    for scan_in, scan_out, instance, chain, path_inverted in slice_chains(layout, slice_map):
        entry = slice_map[chain]
        rows.append(chain_row(scan_in, scan_out, f"``{instance}`` chain {chain}", entry,
                              bool(entry["inverted"]) ^ path_inverted, f"{instance}/"))
    for chain, entry in sorted(top_map.items()):
        rows.append(chain_row(chain, chain, "top", entry, bool(entry["inverted"]), ""))
    rows.sort(key=lambda row: int(row[0]))
    ports = sorted(port_number(port) for name, port in layout.net_of_pin if name == "PIN" and port.startswith("scan_in["))
    if [int(row[0]) for row in rows] != ports:
        raise Unreadable(f"the chains start at {len(rows)} scan_in pins, the top has {len(ports)}")
    return rows, slice_map, top_map


def document(rows, slice_map, top_map, args):
    lengths = [entry["flops"] for entry in slice_map.values()] + [entry["flops"] for entry in top_map.values()]
    changing = sum(1 for row in rows if "latch" in row[5])
    lines = [f".. Generated by scripts/scan_map.py from the chain maps and final DEFs of both levels "
             f"({args.target}). Do not edit.", "", "lightship-axi scan map", "======================", ""]
    lines += wrap(f"The block has {len(rows)} scan chains, {len(slice_map)} through each slice and {len(top_map)} "
                  f"through the top's own registers. They hold {min(lengths):,} to {max(lengths):,} flops, so a "
                  f"pattern takes {max(lengths):,} shift cycles. In {changing} of the chains the clock changes "
                  "once, from ``clk`` to ``cfg_clk``, at a lockup latch that is open while ``clk`` is low. The "
                  "others run on ``clk`` alone.")
    lines.append("")
    lines += wrap("The scan flops (``SDFHx*``) have only an inverting output, so every stage inverts. The last "
                  "column tells whether ``scan_out`` shows the bit shifted in at ``scan_in`` (true) or its "
                  "complement (inverted), counted between the top's pins. The buffers between the top's pins and "
                  "the slices are traced in the top's layout and included.")
    lines.append("")
    lines += wrap(f"The chains come from the chain maps of both levels (slice SHA-256 ``{digest(args.slice_map)[:16]}``, "
                  f"top ``{digest(args.top_map)[:16]}``), each checked against its final DEF (slice "
                  f"``{digest(args.slice_def)[:16]}``, top ``{digest(args.top_def)[:16]}``). A slice's latch is "
                  "named by its path in the top.")
    lines.append("")
    lines += table(["Chain", "Scan in", "Scan out", "Runs through", "Flops", "Clocks", "Lockup latch", "scan_out"],
                   rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-map", required=True, help="traced chain map of the slice")
    parser.add_argument("--top-map", required=True, help="traced chain map of the top")
    parser.add_argument("--slice-def", required=True, help="the slice's final DEF")
    parser.add_argument("--top-def", required=True, help="the top's final DEF")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--target", default="make scan-map", help="the make target named in the first line")
    args = parser.parse_args()

    def produce():
        rows, slice_map, top_map = build_rows(args)
        return document(rows, slice_map, top_map, args), f"{len(rows)} chains"

    return publish("scan_map", args.output, produce, (OSError, ValueError, Unreadable))


if __name__ == "__main__":
    sys.exit(main())
