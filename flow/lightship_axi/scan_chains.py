#!/usr/bin/env python3
"""Trace the top's own scan chains from its final DEF and write the chain map handed to test."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_chains import Layout, SCAN_FLOP, trace  # noqa: E402

FIRST_CHAIN = 24
CHAINS = 6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", default="-")
    args = parser.parse_args()
    layout = Layout(args.def_file)
    flops = {name for name, (master, _) in layout.components.items() if SCAN_FLOP.match(master)}

    lines = [f"# Scan chains of {args.def_file}, traced from scan_in to scan_out by flow/lightship_axi/scan_chains.py.",
             "# Chains 0 to 23 are the slices' (scan_in[3N+2:3N] of slice N) and stand in their own map.",
             "# inverted: the flop holds, and scan_out shows, the complement of the bit shifted in at scan_in.",
             f"{'chain':<6}{'position':<10}{'kind':<8}{'clock':<9}{'inverted':<10}{'x_um':>9}{'y_um':>9}  instance"]
    summary = []
    chained = set()
    for chain in range(FIRST_CHAIN, FIRST_CHAIN + CHAINS):
        elements = trace(layout, chain)
        position = 0
        for kind, name, clock, inverted, (x, y) in elements:
            where = f"{x:>9.2f}{y:>9.2f}" if x is not None else f"{'-':>9}{'-':>9}"
            lines.append(f"{chain:<6}{str(position if kind == 'flop' else '-'):<10}{kind:<8}{clock or '-':<9}"
                         f"{int(inverted):<10}{where}  {name}")
            if kind == "flop":
                position += 1
                chained.add(name)
        clocks = [clock for kind, _, clock, _, _ in elements if kind == "flop"]
        changes = sum(1 for first, second in zip(clocks, clocks[1:]) if first != second)
        summary.append(f"# chain {chain}: {position} flops, clocks {' then '.join(dict.fromkeys(clocks))}, "
                       f"{changes} change(s), scan_out {'inverted' if elements[-1][3] else 'true'}")
    summary.append(f"# {len(chained)} of {len(flops)} scan flops of the top on a chain")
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
