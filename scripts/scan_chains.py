#!/usr/bin/env python3
"""Trace the scan chains of a laid-out slice from its DEF and write the chain map."""
import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF[HL]x")
LOCKUP = re.compile(r"^DLLx")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PORTS = ("clk", "cfg_clk")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in body.split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        location = (int(place.group(1)) / units, int(place.group(2)) / units) if place else (None, None)
        components[words[1]] = (words[2], location)
    pins_of_net = {}
    net_of_pin = {}
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in body.split(";"):
        head = entry.split("+", 1)[0].split()
        if len(head) < 2 or head[0] != "-":
            continue
        net = head[1]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+", 1)[0])
        pins_of_net[net] = pins
        for instance, pin in pins:
            net_of_pin[(instance, pin)] = net
    return components, pins_of_net, net_of_pin


class Layout:
    def __init__(self, path):
        self.components, self.pins_of_net, self.net_of_pin = read_def(path)

    def master(self, instance):
        return self.components[instance][0]

    def sinks(self, net, inverted=False, seen=None):
        """Chain inputs reached from a net through buffers and inverters, with their parity."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        for instance, pin in self.pins_of_net.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin, inverted))
                continue
            master = self.master(instance)
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((instance, pin, inverted))
            elif LOCKUP.match(master) and pin == "D":
                found.append((instance, pin, inverted))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = self.net_of_pin.get((instance, "Y"))
                if output:
                    found += self.sinks(output, inverted ^ bool(INVERTER.match(master)), seen)
        return found

    def clock_of(self, instance):
        """The clock port behind a register, back through the tree and its gates."""
        net = self.net_of_pin.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return "none"
            drivers = [(i, p) for i, p in self.pins_of_net[net] if i == "PIN" and p in CLOCK_PORTS or
                       i != "PIN" and p in ("Y", "GCLK")]
            if not drivers:
                return "none"
            instance, pin = drivers[0]
            if instance == "PIN":
                return pin
            master = self.master(instance)
            net = self.net_of_pin.get((instance, "CLK" if CLOCK_GATE.match(master) else "A"))
        return "none"


def trace(layout, chain):
    """Elements of one chain from scan_in[chain] to scan_out[chain]."""
    elements = []
    net = layout.net_of_pin.get(("PIN", f"scan_in[{chain}]"))
    stored_inverted = False
    visited = set()
    while net is not None:
        sinks = layout.sinks(net)
        if len(sinks) != 1:
            raise ValueError(f"chain {chain}: net {net} reaches {len(sinks)} chain inputs: {sinks[:4]}")
        instance, pin, inverted = sinks[0]
        stored_inverted ^= inverted
        if instance == "PIN":
            elements.append(("out", pin, "", stored_inverted, (None, None)))
            return elements
        if instance in visited:
            raise ValueError(f"chain {chain} loops at {instance}")
        visited.add(instance)
        master = layout.master(instance)
        kind = "lockup" if LOCKUP.match(master) else "flop"
        elements.append((kind, instance, layout.clock_of(instance), stored_inverted, layout.components[instance][1]))
        output = "Q" if kind == "lockup" else "QN"
        if kind == "flop":
            stored_inverted = not stored_inverted
        net = layout.net_of_pin.get((instance, output))
    raise ValueError(f"chain {chain} ends without reaching scan_out[{chain}]")


def trace_all(path, count):
    layout = Layout(path)
    chains = [trace(layout, chain) for chain in range(count)]
    flops = {name for name, (master, _) in layout.components.items() if SCAN_FLOP.match(master)}
    return layout, chains, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--chains", type=int, default=3)
    parser.add_argument("-o", "--output", default="-")
    args = parser.parse_args()
    layout, chains, flops = trace_all(args.def_file, args.chains)

    lines = [f"# Scan chains of {args.def_file}, traced from scan_in to scan_out by scripts/scan_chains.py.",
             "# inverted: the flop holds, and scan_out shows, the complement of the bit shifted in at scan_in.",
             f"{'chain':<6}{'position':<10}{'kind':<8}{'clock':<9}{'inverted':<10}{'x_um':>9}{'y_um':>9}  instance"]
    summary = []
    for index, elements in enumerate(chains):
        position = 0
        for kind, name, clock, inverted, (x, y) in elements:
            where = f"{x:>9.2f}{y:>9.2f}" if x is not None else f"{'-':>9}{'-':>9}"
            label = position if kind == "flop" else "-"
            lines.append(f"{index:<6}{str(label):<10}{kind:<8}{clock or '-':<9}{int(inverted):<10}{where}  {name}")
            if kind == "flop":
                position += 1
        clocks = [clock for kind, _, clock, _, _ in elements if kind == "flop"]
        changes = sum(1 for first, second in zip(clocks, clocks[1:]) if first != second)
        summary.append(f"# chain {index}: {position} flops, clocks {' then '.join(dict.fromkeys(clocks))}, "
                       f"{changes} change(s), scan_out {'inverted' if elements[-1][3] else 'true'}")
    chained = {name for elements in chains for kind, name, _, _, _ in elements if kind == "flop"}
    summary.append(f"# {len(chained)} of {len(flops)} scan flops on a chain")
    text = "\n".join(summary + lines) + "\n"
    if args.output == "-":
        sys.stdout.write(text)
    else:
        with open(args.output, "w") as handle:
            handle.write(text)
        print("\n".join(summary))
    return 0 if chained == flops else 1


if __name__ == "__main__":
    sys.exit(main())
