#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import trace_all  # noqa: E402

SLAVE_PORTS = re.compile(r"^s_axi_")
TAP_CELLS = re.compile(r"^TAPCELL")
FILL_CELLS = re.compile(r"^FILLER")
SCAN_FLOPS = re.compile(r"^SDF[HL]x")
PLAIN_FLOPS = re.compile(r"^DFF")
SLVT_CELLS = re.compile(r"_ASAP7_75t_SL$")
UPRIGHT = {"N": "R0", "FN": "MY"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_setup(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    master = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and len(words) >= 2 and words[0] == "END" and words[1] == master:
                    master = None
    return sizes


def read_def(path):
    design = {"components": [], "pins": [], "rows": [], "scanchains": {}, "special_layers": set(),
              "wire_layers": set(), "blockages": []}
    section = None
    text = open(path).read()
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / design["units"] for value in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, count, _, step, _ = match.groups()
        design["rows"].append((int(x) / design["units"], int(y) / design["units"], int(count) * int(step) / design["units"]))
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for entry in blockages.group(1).split(";"):
            if "PLACEMENT" in entry:
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                    design["blockages"].append(tuple(int(value) / design["units"] for value in box))
    for block in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|SCANCHAINS) \d+ ;(.*?)^END \1", text, re.M | re.S):
        section, body = block.groups()
        for entry in body.split(";"):
            entry = " ".join(entry.split())
            if not entry.startswith("-"):
                continue
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    design["components"].append((name, master, status, int(x) / design["units"],
                                                 int(y) / design["units"], orient))
                else:
                    name, master = entry.split()[1:3]
                    design["components"].append((name, master, "UNPLACED", None, None, None))
            elif section == "PINS":
                name = entry.split()[1]
                layer = re.search(r"\+ LAYER (\S+)", entry)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
                use = re.search(r"\+ USE (\S+)", entry)
                design["pins"].append((name, layer.group(1) if layer else None,
                                       (int(place.group(1)) / design["units"], int(place.group(2)) / design["units"]) if place else None,
                                       use.group(1) if use else "SIGNAL"))
            elif section == "SPECIALNETS":
                design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d)", entry))
            elif section == "NETS":
                design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d)", entry))
            elif section == "SCANCHAINS":
                name = entry.split()[1]
                design["scanchains"][name] = len(re.findall(r"\( IN \S+ \)", entry)) or len(re.findall(r"\(\s*\S+\s*\)", entry))
    return design


def layer_range(text):
    low, high = text.split("-")
    return LAYER_ORDER.index(low), LAYER_ORDER.index(high)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed slice and its flow settings to the floorplan and scan targets.")
    parser.add_argument("setup", help="the level's flow settings (setup.tcl)")
    parser.add_argument("placed", help="DEF of the placed design")
    parser.add_argument("--start", help="DEF of the floorplan, for the starting utilization")
    parser.add_argument("--lef", nargs="*", help="LEF files with the cell and macro sizes")
    parser.add_argument("--legalized", action="store_true", help="cells are on rows, so none may lie in a halo")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    lefs = args.lef or sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))) + \
        [os.path.join(platform, "fakeregfile_64x64.lef")]
    sizes = read_lef_sizes(lefs)
    setup = read_setup(args.setup)
    misses = []
    lines = []

    def judge(item, measured, target, good):
        lines.append(f"{item:<44} {measured:<28} {target:<28} {'ok' if good else 'MISS'}")
        if not good:
            misses.append(item)

    design = read_def(args.placed)
    x0, y0, x1, y1 = design["die"]
    macros = set(setup.get("macros", "fakeregfile_64x64").split())
    margin = float(setup.get("core_margin", "0.54"))
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    row_height = 0.27
    site_width = 0.054

    # FLOW SETTINGS
    signal_low, signal_high = layer_range(setup.get("signal_layers", "M1-M9"))
    judge("signal routing layers", setup.get("signal_layers", "?"), "within M1-M6", signal_high <= LAYER_ORDER.index("M6"))
    supply = setup.get("supply_pin_layer", "M9")
    judge("supply pin layer", supply, "M6", supply == "M6")
    judge("start utilization setting", setup.get("utilization", "?"), "0.54", setup.get("utilization") == "0.54")
    used = design["special_layers"] | design["wire_layers"]
    top_used = max((LAYER_ORDER.index(layer) for layer in used), default=0)
    judge("wiring layers in the layout", ",".join(sorted(used)) or "none", "within M1-M6", top_used <= LAYER_ORDER.index("M6"))

    # UTILIZATION
    def utilization(def_design):
        area = 0.0
        for name, master, status, x, y, orient in def_design["components"]:
            if FILL_CELLS.match(master):
                continue
            if master not in sizes:
                raise SystemExit(f"no LEF size for {master}")
            width, height = sizes[master]
            area += width * height
        return area / core_area

    if args.start:
        start = read_def(args.start)
        value = utilization(start)
        judge("utilization at the floorplan", f"{value:.3f}", "0.54 +- 0.01", abs(value - 0.54) <= 0.01)
    judge("utilization placed", f"{utilization(design):.3f}", "under 0.75", utilization(design) < 0.75)

    # MACROS
    placed_macros = [component for component in design["components"] if component[1] in macros]
    judge("macro count", str(len(placed_macros)), "4", len(placed_macros) == 4)
    overlaps = 0
    for index, first in enumerate(placed_macros):
        for second in placed_macros[index + 1:]:
            (fw, fh), (sw, sh) = sizes[first[1]], sizes[second[1]]
            if first[3] < second[3] + sw and second[3] < first[3] + fw and first[4] < second[4] + sh and second[4] < first[4] + fh:
                overlaps += 1
    judge("macros overlapping", str(overlaps), "0", overlaps == 0)
    middle = (y0 + y1) / 2
    halo_x, halo_y = (float(value) for value in setup.get("macro_halo", "1.08 0.54").split())
    for name, master, status, x, y, orient in placed_macros:
        width, height = sizes[master]
        judge(f"{name} fixed", status, "FIXED", status in ("FIXED", "FIRM"))
        judge(f"{name} orientation", orient or "none", "N or FN (upright)", orient in UPRIGHT)
        on_grid = abs(((x - core[0]) / site_width) - round((x - core[0]) / site_width)) < 1e-3 and \
            abs(((y - core[1]) / row_height) - round((y - core[1]) / row_height)) < 1e-3
        judge(f"{name} on the placement grid", f"{x:.3f} {y:.3f}", "site and row", on_grid)
        judge(f"{name} at mid-height", f"{y + height / 2:.2f}", f"{middle:.2f} +- 0.54", abs(y + height / 2 - middle) <= 0.54)
        inside = x >= core[0] and y >= core[1] and x + width <= core[2] and y + height <= core[3]
        judge(f"{name} inside the core", f"{x:.2f}..{x + width:.2f}", "core", inside)
        keep_out = (x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y)

        def inside(left, bottom, right, top):
            return left < keep_out[2] - 1e-6 and right > keep_out[0] + 1e-6 and bottom < keep_out[3] - 1e-6 and top > keep_out[1] + 1e-6

        rows_in = sum(1 for rx, ry, rw in design["rows"] if inside(rx, ry, rx + rw, ry + row_height))
        judge(f"{name} halo free of rows", f"{rows_in} rows inside", "0", rows_in == 0)
        blocked = any(bx0 <= keep_out[0] + 1e-6 and by0 <= keep_out[1] + 1e-6 and bx1 >= keep_out[2] - 1e-6 and by1 >= keep_out[3] - 1e-6
                      for bx0, by0, bx1, by1 in design["blockages"])
        judge(f"{name} halo under a placement blockage", "yes" if blocked else "no", "yes", blocked)
        if args.legalized:
            intruders = 0
            for other, other_master, _, ox, oy, _ in design["components"]:
                if other_master in macros or ox is None:
                    continue
                ow, oh = sizes[other_master]
                if inside(ox, oy, ox + ow, oy + oh):
                    intruders += 1
            judge(f"{name} halo free of cells", f"{intruders} cells inside", "0", intruders == 0)
    for half, low, high in (("west", x0, (x0 + x1) / 2), ("east", (x0 + x1) / 2, x1)):
        pair = sorted((component for component in placed_macros if low <= component[3] < high), key=lambda c: c[3])
        orients = [UPRIGHT.get(component[5], component[5]) for component in pair]
        judge(f"{half} pair back to back", " ".join(orients) or "none", "R0 MY (pins out)", orients == ["R0", "MY"])

    # PINS
    for name, layer, place, use in design["pins"]:
        if use in ("POWER", "GROUND") or place is None:
            continue
        x, y = place
        side = "north" if abs(y - y1) < 0.5 else "south" if abs(y - y0) < 0.5 else \
            "west" if abs(x - x0) < 0.5 else "east" if abs(x - x1) < 0.5 else "inside"
        wanted = "north" if SLAVE_PORTS.match(name) else "south"
        if side != wanted:
            judge(f"pin {name} side", side, wanted, False)
        if layer not in ("M4", "M5"):
            judge(f"pin {name} layer", str(layer), "M4 or M5", False)
    unplaced_pins = [pin for pin in design["pins"] if pin[2] is None and pin[3] == "SIGNAL"]
    judge("signal pins placed", f"{len(design['pins']) - len(unplaced_pins)} of {len(design['pins'])}", "all", not unplaced_pins)

    # CELLS
    cells = [component for component in design["components"]
             if component[1] not in macros and not TAP_CELLS.match(component[1]) and not FILL_CELLS.match(component[1])]
    slvt = sum(1 for component in cells if SLVT_CELLS.search(component[1]))
    share = slvt / len(cells) if cells else 0.0
    judge("SLVT share of cells", f"{share:.3f} ({slvt} of {len(cells)})", "at most 0.28", share <= 0.28)
    unplaced = sum(1 for component in cells if component[3] is None)
    judge("cells placed", f"{len(cells) - unplaced} of {len(cells)}", "all", unplaced == 0)

    # SCAN
    scan = sum(1 for component in cells if SCAN_FLOPS.match(component[1]))
    plain = sum(1 for component in cells if PLAIN_FLOPS.match(component[1]))
    judge("scan flops", f"{scan} scan, {plain} plain", "plain only at synchronizers", scan > 0 and plain <= max(8, scan // 100))
    chain_count = int(setup.get("scan_chain_count", "3"))
    if scan:
        try:
            _, chains, flops = trace_all(args.placed, chain_count)
        except (ValueError, KeyError, AttributeError) as error:
            judge("scan chains traced", str(error)[:60], f"{chain_count} from scan_in to scan_out", False)
            chains = None
        if chains is not None:
            lengths = [sum(1 for element in chain if element[0] == "flop") for chain in chains]
            judge("scan chains", str(len(chains)), str(chain_count), len(chains) == chain_count)
            judge("scan chain balance", f"{min(lengths)}..{max(lengths)}", "within 10%", max(lengths) <= 1.1 * min(lengths))
            chained = {element[1] for chain in chains for element in chain if element[0] == "flop"}
            judge("scan flops on a chain", f"{len(chained)} of {len(flops)}", "all", chained == flops)
            main_clock = setup.get("scan_main_clock", "clk")
            for index, chain in enumerate(chains):
                kinds = [element[0] for element in chain]
                clocks = [element[2] for element in chain if element[0] == "flop"]
                changes = [position for position in range(1, len(clocks)) if clocks[position] != clocks[position - 1]]
                good = clocks[:1] == [main_clock] and len(changes) <= 1
                if changes:
                    latch_at = kinds.index("lockup") if "lockup" in kinds else -1
                    flops_before = kinds[:latch_at].count("flop") if latch_at >= 0 else -1
                    good = good and flops_before == changes[0] and kinds.count("lockup") == 1
                else:
                    good = good and "lockup" not in kinds
                judge(f"chain {index} clocks", " then ".join(dict.fromkeys(clocks)), "one change at most, behind a lockup", good)
                last = [element[1] for element in chain if element[0] == "flop"][-1:]
                judge(f"chain {index} end", last[0][-32:] if last else "empty", "no synchronizer first stage",
                      bool(last) and "meta" not in last[0])
    else:
        lines.append(f"{'scan chains':<44} {'no scan flops':<28} {'3, within 10%':<28} not judged")

    print(f"{'item':<44} {'measured':<28} {'target':<28} verdict")
    print("\n".join(lines))
    if misses:
        print(f"check_floorplan: {len(misses)} missed: {', '.join(misses[:10])}")
        return 1
    print("check_floorplan: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
