#!/usr/bin/env python3
"""Chain-length report from the scan chain maps, and the chain table of the shift testbench."""
import argparse
import re
import sys

SLICES = 8
CHAIN_LIMIT = 32
BALANCE_LIMIT = 0.10


def read_map(path):
    """Flop count, scan_out parity, clock runs and lockup latches of every chain in a chain map.

    Reads both the traced map (chain, position, kind, ...) and the stitching
    record (chain, index, ...), by the names in their header line."""
    columns = None
    chains = {}
    claimed = {}
    coverage = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                summary = re.match(r"# chain (\d+): (\d+) flops", line)
                if summary:
                    claimed[int(summary.group(1))] = int(summary.group(2))
                covered = re.match(r"# (\d+) of (\d+) scan flops on a chain", line)
                if covered:
                    coverage = (int(covered.group(1)), int(covered.group(2)))
                continue
            if words[0] == "chain":
                columns = {name: index for index, name in enumerate(words)}
                continue
            if columns is None:
                raise ValueError(f"{path}: a row before the header line")
            chain = int(words[0])
            entry = chains.setdefault(chain, {"flops": 0, "inverted": None, "lockups": 0, "clocks": [], "latches": []})
            if "kind" in columns:
                kind = words[columns["kind"]]
            else:
                position = words[columns["index"]]
                kind = position if position in ("out", "lockup") else "flop"
            if kind == "flop":
                entry["flops"] += 1
                clock = words[columns["clock"]] if "clock" in columns else "-"
                if entry["clocks"] and entry["clocks"][-1][0] == clock:
                    entry["clocks"][-1][1] += 1
                else:
                    entry["clocks"].append([clock, 1])
            elif kind == "lockup":
                entry["lockups"] += 1
                entry["latches"].append((entry["flops"], words[-1]))
            elif kind == "out":
                entry["inverted"] = int(words[columns["inverted"]])
            else:
                raise ValueError(f"{path}: unknown row kind {kind}")
    problems = []
    for chain, entry in sorted(chains.items()):
        if entry["inverted"] is None:
            problems.append(f"chain {chain} has no scan_out row")
        if chain in claimed and claimed[chain] != entry["flops"]:
            problems.append(f"chain {chain}: summary says {claimed[chain]} flops, rows give {entry['flops']}")
    if coverage and coverage[0] != coverage[1]:
        problems.append(f"only {coverage[0]} of {coverage[1]} scan flops are on a chain")
    return chains, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="chain map of port_slice")
    parser.add_argument("--top", help="chain map of lightship_axi; without it, the table is the slice's")
    parser.add_argument("--table", required=True, help="chain table for the testbench")
    parser.add_argument("-o", "--output", default="-", help="the report")
    args = parser.parse_args()

    slice_chains, problems = read_map(args.slice)
    top_chains = {}
    if args.top:
        top_chains, top_problems = read_map(args.top)
        problems += [f"top: {problem}" for problem in top_problems]

    # CHAIN TABLE
    # Slice N carries chains 3N to 3N+2 of the top; its own ports are 0 to 2.
    per_slice = len(slice_chains)
    table = []
    if args.top:
        for index in range(SLICES):
            for chain, entry in sorted(slice_chains.items()):
                table.append((index * per_slice + chain, entry, f"u_slice{index} chain {chain}"))
        for chain, entry in sorted(top_chains.items()):
            table.append((chain, entry, "top"))
    else:
        for chain, entry in sorted(slice_chains.items()):
            table.append((chain, entry, "port_slice"))
    with open(args.table, "w") as handle:
        for port, entry, _ in table:
            handle.write(f"{port} {entry['flops']} {entry['inverted']}\n")

    # REPORT
    lines = [f"slice map: {args.slice}", f"top map:   {args.top or 'none (top not stitched)'}", ""]
    lines.append(f"{'level':<15}{'chain':>6}{'flops':>8}{'lockups':>9}{'scan_out':>10}")
    for chain, entry in sorted(slice_chains.items()):
        lines.append(f"{'port_slice':<15}{chain:>6}{entry['flops']:>8}{entry['lockups']:>9}"
                     f"{'inverted' if entry['inverted'] else 'true':>10}")
    for chain, entry in sorted(top_chains.items()):
        lines.append(f"{'lightship_axi':<15}{chain:>6}{entry['flops']:>8}{entry['lockups']:>9}"
                     f"{'inverted' if entry['inverted'] else 'true':>10}")
    lines.append("")

    total = SLICES * per_slice + len(top_chains)
    verdict = "pass" if total <= CHAIN_LIMIT else "FAIL"
    lines.append(f"chain count: {SLICES} x {per_slice} + {len(top_chains)} = {total}, limit {CHAIN_LIMIT}: {verdict}")
    if total > CHAIN_LIMIT:
        problems.append(f"{total} chains against a limit of {CHAIN_LIMIT}")

    lengths = [entry["flops"] for entry in slice_chains.values()] + [entry["flops"] for entry in top_chains.values()]
    if not lengths or min(lengths) == 0:
        problems.append("a chain map is empty or holds an empty chain")
    else:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        verdict = "pass" if spread <= BALANCE_LIMIT else "FAIL"
        lines.append(f"balance: shortest {min(lengths)}, longest {max(lengths)}, "
                     f"{100 * spread:.1f}% below the longest, limit {100 * BALANCE_LIMIT:.0f}%: {verdict}")
        if spread > BALANCE_LIMIT:
            problems.append(f"chains differ by {100 * spread:.1f}%")
        scan_flops = SLICES * sum(entry["flops"] for entry in slice_chains.values()) + \
            sum(entry["flops"] for entry in top_chains.values())
        lines.append(f"scan flops: {scan_flops} (slices counted {SLICES} times); longest chain sets "
                     f"{max(lengths)} shift cycles a pattern")
    if not args.top:
        lines.append("top chains: none yet, so the count and balance above cover the slices only")
    lines.append("")
    lines += [f"problem: {problem}" for problem in problems]
    lines.append("chain report: " + ("pass" if not problems else "FAIL"))

    text = "\n".join(lines) + "\n"
    if args.output == "-":
        sys.stdout.write(text)
    else:
        with open(args.output, "w") as handle:
            handle.write(text)
        sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
