#!/usr/bin/env python3
"""Write the map of every register file macro: slice, collar, BIST status bits and place in the top."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lef_sizes  # noqa: E402
from def_geometry import LAYOUT_NAMES, Placement, compose, microns  # noqa: E402
from final_checks import Unreadable, read_def  # noqa: E402
from pin_order import digest, publish, table, wrap  # noqa: E402

SLICE_MODULE = "port_slice"
COLLAR_MODULE = "mbist_collar"
MACRO_SUFFIX = ".u_sram.u_macro"

# The slice's ring register for the collars, done of collar K in bit K and fail in bit 4 + K
STATUS_REGISTER = "BIST_STATUS"
STATUS_ADDRESS = 0x07
FAIL_OFFSET = 4


# RTL
def instances(text, module):
    """Port connections of every instance of a module, by instance name."""
    found = {}
    for match in re.finditer(rf"^\s*{module}\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
        found[match.group(1)] = {port: net.strip() for port, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(2))}
    return found


def read_collars(path):
    collars = {}
    for name, ports in instances(open(path).read(), COLLAR_MODULE).items():
        done = re.fullmatch(r"bist_done\[(\d+)\]", ports.get("bist_done", ""))
        fail = re.fullmatch(r"bist_fail\[(\d+)\]", ports.get("bist_fail", ""))
        data = re.fullmatch(r"(\w+?)_macro_rdata\[(\d+):(\d+)\]", ports.get("func_rdata", ""))
        if not done or not fail or not data:
            raise Unreadable(f"{path}: collar {name}: unreadable bist_done, bist_fail or func_rdata connection")
        if done.group(1) != fail.group(1):
            raise Unreadable(f"{path}: collar {name} reports done in bit {done.group(1)} and fail in bit {fail.group(1)}")
        collars[name] = {"bit": int(done.group(1)), "buffer": data.group(1), "bits": f"{data.group(2)}:{data.group(3)}"}
    if not collars:
        raise Unreadable(f"{path}: no {COLLAR_MODULE} instance")
    if sorted(collar["bit"] for collar in collars.values()) != list(range(len(collars))):
        raise Unreadable(f"{path}: the collars do not take status bits 0 to {len(collars) - 1} once each")
    return collars


def read_slice_indices(path):
    indices = {}
    for name, ports in instances(open(path).read(), SLICE_MODULE).items():
        value = re.fullmatch(r"(?:\d*'[dD])?(\d+)", ports.get("slice_index", ""))
        if not value:
            raise Unreadable(f"{path}: {name}: unreadable slice_index")
        indices[name] = int(value.group(1))
    if sorted(indices.values()) != list(range(len(indices))):
        raise Unreadable(f"{path}: slice indices are not 0 to {len(indices) - 1} once each")
    return indices


# LAYOUT
def placed(design, master, path):
    found = {}
    for name, component_master, status, x, y, orient in design["components"]:
        if component_master != master:
            continue
        if x is None:
            raise Unreadable(f"{path}: {name} is not placed")
        found[name] = ((x, y), orient)
    if not found:
        raise Unreadable(f"{path}: no {master} component")
    return found


def build_map(args):
    collars = read_collars(args.slice_rtl)
    indices = read_slice_indices(args.top_rtl)
    sizes = read_lef_sizes([args.macro_lef])
    if len(sizes) != 1:
        raise Unreadable(f"{args.macro_lef}: {len(sizes)} macros, one expected")
    macro_master, macro_size = next(iter(sizes.items()))
    top = read_def(args.top_def)
    part = read_def(args.slice_def)
    if top["units"] != part["units"]:
        raise Unreadable("the top's and the slice's DEF have different units")
    units = int(top["units"])
    if part["die"][:2] != [0, 0]:
        raise Unreadable(f"{args.slice_def}: the die does not start at 0 0")
    slice_size = (part["die"][2], part["die"][3])
    macro_size = (round(macro_size[0] * units), round(macro_size[1] * units))

    slices = placed(top, SLICE_MODULE, args.top_def)
    if set(slices) != set(indices):
        raise Unreadable(f"slices in the top's DEF ({len(slices)}) and RTL ({len(indices)}) differ")
    macros = placed(part, macro_master, args.slice_def)
    owners = {}
    for collar in collars:
        names = [name for name in macros if name == collar + MACRO_SUFFIX]
        if len(names) != 1:
            raise Unreadable(f"{args.slice_def}: {len(names)} macros for collar {collar}")
        owners[collar] = names[0]
    if len(macros) != len(collars):
        raise Unreadable(f"{args.slice_def}: {len(macros)} macros for {len(collars)} collars")

    slice_rows = []
    rows = []
    for instance in sorted(slices, key=lambda name: indices[name]):
        location, orient = slices[instance]
        outer = Placement(location, orient, slice_size)
        index = indices[instance]
        slice_rows.append([str(index), f"``{instance}``", microns(location[0], units), microns(location[1], units),
                           LAYOUT_NAMES[orient]])
        for collar in sorted(collars, key=lambda name: collars[name]["bit"]):
            bit = collars[collar]["bit"]
            macro_location, macro_orient = macros[owners[collar]]
            inner = Placement(macro_location, macro_orient, macro_size)
            outline = outer.box(inner.box((0, 0, macro_size[0], macro_size[1])))
            origin = outer.point(inner.point((0, 0)))
            rows.append([str(index * len(collars) + bit), str(index), f"``{instance}.{collar}``",
                         f"{collars[collar]['buffer']}, {collars[collar]['bits']}",
                         f"{index}, {STATUS_REGISTER} (0x{STATUS_ADDRESS:02x})", str(bit), str(FAIL_OFFSET + bit),
                         microns(outline[0], units), microns(outline[1], units),
                         microns(origin[0], units), microns(origin[1], units),
                         LAYOUT_NAMES[compose(orient, macro_orient)]])
    return {"slices": slice_rows, "macros": rows, "master": macro_master, "count": len(collars),
            "size": macro_size, "units": units}


def document(found, args):
    units = found["units"]
    total = len(found["macros"])
    lines = [f".. Generated by scripts/bist_map.py from the final DEFs of both levels and the RTL ({args.target}). "
             "Do not edit.", "", "lightship-axi BIST map", "======================", ""]
    lines += wrap(f"The block holds {total} register files (``{found['master']}``, "
                  f"{microns(found['size'][0], units)} by {microns(found['size'][1], units)} um), {found['count']} "
                  "in each slice, each behind its own BIST collar. The memory BIST runs all of them at once. Each "
                  "slice's ring node reports its collars in its BIST_STATUS register, one done and one fail bit a "
                  "macro, and the node number is the slice's index.")
    lines.append("")
    lines += wrap(f"The places come from the final layouts (the top's ``9_final.def`` with SHA-256 "
                  f"``{digest(args.top_def)[:16]}`` and the slice's with SHA-256 ``{digest(args.slice_def)[:16]}``), "
                  "and the collars and status bits from the RTL of both levels.")
    lines += ["", "Slices", "------", ""]
    lines += wrap("Every slice is placed as below in the top. A slice in MX is mirrored top to bottom, so its "
                  "spine side faces the spine.")
    lines.append("")
    lines += table(["Slice", "Instance", "x (um)", "y (um)", "Orientation"], found["slices"])
    lines += ["", "Macros", "------", ""]
    lines += wrap(f"Macro {found['count']}N + K is collar K of slice N, which *lightship-axi interface* calls macro K "
                  "of that slice. The buffer column names the data buffer and the bits of its words that the macro "
                  "holds. The "
                  "placement is the lower-left corner of the macro's outline in the top, as a flat DEF of the top "
                  "would give it, and the origin is where the macro's own (0, 0) lies. Both are in microns.")
    lines.append("")
    lines += table(["Macro", "Slice", "Collar", "Buffer, bits", "Node, register", "Done bit", "Fail bit",
                    "Placement x", "Placement y", "Origin x", "Origin y", "Orientation"], found["macros"])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--macro-lef", required=True, help="LEF of the register file macro")
    parser.add_argument("--slice-rtl", required=True, help="RTL of the slice, with the collars")
    parser.add_argument("--top-rtl", required=True, help="RTL of the top, with the slices")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--target", default="make bist-map", help="the make target named in the first line")
    args = parser.parse_args()

    def produce():
        found = build_map(args)
        return document(found, args), f"{len(found['macros'])} macros in {len(found['slices'])} slices"

    return publish("bist_map", args.output, produce, (OSError, Unreadable))


if __name__ == "__main__":
    sys.exit(main())
