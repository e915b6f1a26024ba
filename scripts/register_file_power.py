#!/usr/bin/env python3
"""The slice's power by class from a sign-off power run, with the register files by part."""
import argparse
import csv
import json
import math
import os
import re
import sys

MACRO = "fakeregfile_64x64"
CLOCK_PINS = ("rclk", "wclk")
ENABLES = {"rclk": "ren_in", "wclk": "wen_in"}
TREE = re.compile(r"^(clkbuf_|clkinv_|clkload)")
GATE_BUFFER = re.compile(r"^clkbuf_gate_\d+$")


def fail(message):
    raise SystemExit(f"register_file_power: {message}")


def read_json(path):
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    with open(path) as handle:
        return json.load(handle)


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)) or math.isnan(value):
        fail(f"{path}: no figure {name}")
    return float(value)


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        columns = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
        for column in columns:
            if column not in (reader.fieldnames or []):
                fail(f"{path}: no column {column}")
        for row in reader:
            try:
                rows[row["instance"].replace("\\", "")] = (row["cell"], *(float(row[column]) for column in columns[2:]))
            except (TypeError, ValueError):
                fail(f"{path}: unreadable line for {row.get('instance')}")
    if not rows:
        fail(f"{path}: no instances")
    return rows


# Each setting in the activity file gives one pin's transitions per second
# and the fraction of time it is high.
def read_activity(path):
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.strip())
            if not match:
                fail(f"{path}:{number}: unread line")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


# Energy of one transition on each clock pin, in pJ, from the macro's Liberty.
def clock_energies(path):
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    with open(path) as handle:
        text = handle.read()
    energies = {}
    for pin in CLOCK_PINS:
        block = re.search(r"pin\s*\(\s*" + pin + r"\s*\)\s*\{(.*?)\n    \}", text, re.S)
        if not block:
            fail(f"{path}: no pin {pin}")
        values = []
        for kind in ("rise_power", "fall_power"):
            found = re.search(kind + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", block.group(1))
            if not found:
                fail(f"{path}: no {kind} on {pin}")
            numbers = [float(value) for value in found.group(1).split(",")]
            if max(numbers) - min(numbers) > 1e-9:
                fail(f"{path}: {kind} of {pin} depends on slew")
            values.append(numbers[0])
        energies[pin] = values
    return energies


def slice_classes(run, energies, allowance_mw):
    report_path = os.path.join(run, "report.json")
    report = read_json(report_path)
    total = figure(report, "power_mw", report_path)
    instances = read_instances(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    macros = sorted(name for name, row in instances.items() if row[0] == MACRO)
    if not macros:
        fail(f"{run}: no {MACRO} in the table of instances")
    parts = {"clock pins": 0.0, "other pins": 0.0, "leakage": 0.0, "allowance": 0.0}
    duties = {}
    gated_clock_pins = 0.0
    for macro in macros:
        _, internal, switching, leakage, _ = instances[macro]
        clock = 0.0
        for pin in CLOCK_PINS:
            for name in (f"{macro}.{pin}", f"{macro}.{ENABLES[pin]}"):
                if name not in activity:
                    fail(f"{run}: no activity for {name}")
            transitions = activity[f"{macro}.{pin}"][0]
            duty = activity[f"{macro}.{ENABLES[pin]}"][1]
            duties[f"{macro}.{ENABLES[pin]}"] = duty
            clock += transitions * sum(energies[pin]) / 2 * 1e-12 * 1e3
            clock_rate = transitions / 2
            gated_clock_pins += duty * clock_rate * sum(energies[pin]) * 1e-12 * 1e3 if clock_rate else 0.0
        parts["clock pins"] += clock
        parts["other pins"] += 1e3 * (internal + switching) - clock
        parts["leakage"] += 1e3 * leakage
        parts["allowance"] += allowance_mw
    classes = {"port clock gates and buffers": 0.0, "other clock gates": 0.0, "clock tree": 0.0, "logic": 0.0}
    for name, (cell, _, _, _, total_w) in instances.items():
        if cell == MACRO:
            continue
        if (cell.startswith("ICG") and ".u_sram." in name) or GATE_BUFFER.match(name):
            key = "port clock gates and buffers"
        elif cell.startswith("ICG"):
            key = "other clock gates"
        elif TREE.match(name):
            key = "clock tree"
        else:
            key = "logic"
        classes[key] += 1e3 * total_w
    table_sum = sum(parts.values()) + sum(classes.values())
    if abs(table_sum - total) > 0.01 * total:
        fail(f"{run}: classes add up to {table_sum:.3f} mW, the run gives {total:.3f} mW")
    return {"total": total, "parts": parts, "classes": classes, "duties": duties, "macros": len(macros),
            "gated clock pins": gated_clock_pins,
            "gate estimate": classes["other clock gates"] / max(1, sum(1 for row in instances.values()
                                                                        if row[0].startswith("ICG") and row[0] != MACRO))}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="LABEL=SLICE_RUN[,TOP_RUN]: sign-off output folders")
    parser.add_argument("--liberty", required=True, help=f"{MACRO}'s Liberty")
    parser.add_argument("--allowance-mw", type=float, required=True, help="power added to each macro by sign-off")
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--gates", type=int, default=8, help="clock gates a slice needs for its macro ports")
    args = parser.parse_args()
    energies = clock_energies(args.liberty)
    results = {}
    for item in args.runs:
        label, _, paths = item.partition("=")
        if not paths:
            fail(f"{item}: give LABEL=SLICE_RUN[,TOP_RUN]")
        slice_run, _, top_run = paths.partition(",")
        result = slice_classes(slice_run, energies, args.allowance_mw)
        if top_run:
            path = os.path.join(top_run, "report.json")
            result["block"] = figure(read_json(path), "power_mw", path)
        results[label] = result
    labels = list(results)
    print(f"{'slice power (mW)':34s}" + "".join(f"{label:>14s}" for label in labels))
    for part in ("clock pins", "other pins", "leakage", "allowance"):
        print(f"{'register files, ' + part:34s}" + "".join(f"{results[label]['parts'][part]:>14.3f}" for label in labels))
    for name in ("port clock gates and buffers", "other clock gates", "clock tree", "logic"):
        print(f"{name:34s}" + "".join(f"{results[label]['classes'][name]:>14.3f}" for label in labels))
    print(f"{'slice':34s}" + "".join(f"{results[label]['total']:>14.3f}" for label in labels))
    print()
    print(f"{'enable duty in the workload':34s}" + "".join(f"{label:>14s}" for label in labels))
    for name in sorted(next(iter(results.values()))["duties"]):
        print(f"{name:34s}" + "".join(f"{results[label]['duties'].get(name, float('nan')):>14.4f}" for label in labels))
    print()
    print(f"{'with port clocks gated (mW)':34s}" + "".join(f"{label:>14s}" for label in labels))
    # A run whose clocks are gated already is its own figure.
    for label in labels:
        result = results[label]
        if result["classes"]["port clock gates and buffers"] > 0.0:
            result["gated clock pins"] = result["parts"]["clock pins"]
            result["gates added"] = 0.0
            result["derived"] = result["total"]
            continue
        gates = args.gates * result["gate estimate"]
        result["derived"] = result["total"] - result["parts"]["clock pins"] + result["gated clock pins"] + gates
        result["gates added"] = gates
    print(f"{'register files, clock pins':34s}" + "".join(f"{results[label]['gated clock pins']:>14.3f}" for label in labels))
    print(f"{'clock gates added':34s}" + "".join(f"{results[label]['gates added']:>14.3f}" for label in labels))
    print(f"{'slice':34s}" + "".join(f"{results[label]['derived']:>14.3f}" for label in labels))
    if all("block" in results[label] for label in labels):
        print(f"{'block, as run':34s}" + "".join(f"{results[label]['block']:>14.3f}" for label in labels))
        print(f"{'block, derived':34s}" + "".join(
            f"{results[label]['block'] - args.slices * (results[label]['total'] - results[label]['derived']):>14.3f}"
            for label in labels))
    return 0


if __name__ == "__main__":
    sys.exit(main())
