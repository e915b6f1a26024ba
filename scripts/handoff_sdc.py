#!/usr/bin/env python3
import argparse
import re
import sys

# Anything that needs the sign-off helper, a file or a Tcl variable to read.
NOT_PLAIN = [
    (re.compile(r"^\s*source\b"), "sources a file"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival::)"), "calls the mean-arrival helper"),
    (re.compile(r"/opt/signoff"), "names the sign-off command's files"),
    (re.compile(r"-reference_pin\b"), "counts a delay from a register's clock pin"),
    (re.compile(r"^\s*set\s+\w+\s"), "sets a Tcl variable"),
    (re.compile(r"\{\*\}|\$\{?[A-Za-z_:]+\}?(?![^{]*\})"), "expands a Tcl variable"),
]
PORT_DELAY = re.compile(r"^set_(input|output)_delay\s+(-?\d+(?:\.\d+)?)\s+.*-clock \[get_clocks \{\S+\}\]")
RECORD_LINE = re.compile(r"^(setup|hold) (all|inputs|outputs) (on) (-?\d+\.\d+|none)$")
TOLERANCE = 0.005


def check_plain(path):
    faults = []
    delays = 0
    lines = open(path).read().split("\n")
    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith("#"):
            continue
        for pattern, reason in NOT_PLAIN:
            if pattern.search(line):
                faults.append(f"{path}:{number}: {reason}: {line[:120]}")
        if re.match(r"^set_(input|output)_delay\b", line):
            delays += 1
            if not PORT_DELAY.match(line):
                faults.append(f"{path}:{number}: a port delay without a clock and a number first: {line[:120]}")
    if not delays:
        faults.append(f"{path}: no port delay at all")
    return faults


def read_record(path):
    figures = {}
    lines = open(path).read().split("\n")
    if not lines or not lines[0].startswith("session "):
        raise SystemExit(f"{path}: no session line")
    for line in lines[1:]:
        if line == "end":
            return lines[0], figures
        match = RECORD_LINE.match(line)
        if not match:
            raise SystemExit(f"{path}: unread line: {line}")
        check, paths, credit, value = match.groups()
        figures[(check, paths, credit)] = None if value == "none" else float(value)
    raise SystemExit(f"{path}: ends without 'end'")


def compare(original_path, plain_path):
    original_session, original = read_record(original_path)
    plain_session, plain = read_record(plain_path)
    if original.keys() != plain.keys() or not original:
        raise SystemExit(f"{plain_path}: not the figures of {original_path}")
    print(f"original: {original_session}")
    print(f"plain:    {plain_session}")
    print(f"{'check':6} {'paths':8} {'credit':6} {'original':>10} {'plain':>10}  verdict")
    faults = 0
    for key in sorted(original):
        before, after = original[key], plain[key]
        if before is None or after is None:
            verdict = "same" if before == after else "differs"
        elif abs(after - before) <= TOLERANCE:
            verdict = "same"
        else:
            verdict = "lower" if after < before else "higher"
        # The plain file must read as the mode's own constraints do, with the
        # credit for shared clock paths as sign-off takes it.
        failed = verdict != "same"
        faults += failed
        shown = ["none" if value is None else f"{value:.3f}" for value in (before, after)]
        print(f"{key[0]:6} {key[1]:8} {key[2]:6} {shown[0]:>10} {shown[1]:>10}  {verdict}{'  FAIL' if failed else ''}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    plain = commands.add_parser("plain")
    plain.add_argument("sdc", nargs="+")
    slacks = commands.add_parser("compare")
    slacks.add_argument("original")
    slacks.add_argument("plain")
    args = parser.parse_args()
    if args.command == "plain":
        faults = [fault for path in args.sdc for fault in check_plain(path)]
        for fault in faults[:20]:
            print(fault)
        if faults:
            print(f"{len(faults)} lines are not plain SDC")
            return 1
        print(f"plain: {', '.join(args.sdc)}")
        return 0
    faults = compare(args.original, args.plain)
    if faults:
        print(f"{faults} figures disagree")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
