#!/usr/bin/env python3
"""The top's own power by cell class, from the sign-off power run's table of instances."""
import argparse
import csv
import sys

from cell_classes import classify, read_components

ORDER = ["synthesized logic", "planned repeaters", "timing and electrical repair", "hold repair", "clock tree",
         "port buffers", "scan lockup latches", "taps and fill"]


def read_power(path):
    power = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for field in ("instance", "cell", "total_w"):
            if field not in (reader.fieldnames or []):
                raise SystemExit(f"{path}: no column {field}")
        for row in reader:
            power[row["instance"].replace("\\", "")] = float(row["total_w"])
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="LABEL=DEF,INSTANCES_TSV for each layout")
    parser.add_argument("--blocks", nargs="*", default=["port_slice", "fakeregfile_64x64"])
    args = parser.parse_args()
    tables = {}
    for item in args.runs:
        label, _, paths = item.partition("=")
        def_path, _, tsv_path = paths.partition(",")
        if not tsv_path:
            raise SystemExit(f"{item}: give LABEL=DEF,INSTANCES_TSV")
        power = read_power(tsv_path)
        table = dict.fromkeys(ORDER + ["blocks and macros"], 0.0)
        missing = 0
        for name, master in read_components(def_path):
            key = name.replace("\\", "")
            if key not in power:
                if not master.startswith(("FILLER", "TAPCELL")):
                    missing += 1
                continue
            table[classify(name, master, args.blocks)] += power[key]
        if missing:
            raise SystemExit(f"{label}: {missing} cells of the DEF have no power in {tsv_path}")
        tables[label] = table
    labels = list(tables)
    print(f"{'class (mW)':30s}" + "".join(f"{label:>14s}" for label in labels))
    for row in ORDER + ["top's own", "blocks and macros"]:
        values = [sum(tables[label][name] for name in ORDER) if row == "top's own" else tables[label][row]
                  for label in labels]
        print(f"{row:30s}" + "".join(f"{1000 * value:>14.3f}" for value in values))
    return 0


if __name__ == "__main__":
    sys.exit(main())
