#!/usr/bin/env python3
"""Sources, top module and runs of the testbench, read from a design description."""
import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("what", choices=["files", "top", "runs"])
    parser.add_argument("design", help="design description, such as designs/lightship_axi.json")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]

    # Each run gets the core clock's period, as the sign-off bench appends it.
    if args.what == "files":
        print("\n".join(design["files"] + bench["files"]))
    elif args.what == "top":
        print(bench["top"])
    else:
        period = design["clocks"][0]["period_ns"]
        for plusargs in bench["plusargs"]:
            print(f"{plusargs} +period_ns={period}")


if __name__ == "__main__":
    main()
