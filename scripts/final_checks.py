#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lef_sizes, read_setup  # noqa: E402

TAP_CELLS = re.compile(r"^TAPCELL")
FILL_CELLS = re.compile(r"^FILLER")
SLVT_CELLS = re.compile(r"_ASAP7_75t_SL$")
DEF_ORIENTS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class Unreadable(Exception):
    pass


class Table:
    def __init__(self, title):
        self.title = title
        self.rows = []
        self.notes = []
        self.misses = 0

    def row(self, item, measured, target, verdict):
        self.rows.append((item, measured, target, verdict))
        if verdict in ("MISS", "UNREAD"):
            self.misses += 1

    def judge(self, item, measured, target, good):
        self.row(item, measured, target, "ok" if good else "MISS")

    def finish(self):
        width = max([len(row[0]) for row in self.rows] + [30])
        print(self.title)
        for note in self.notes:
            print(note)
        print(f"{'item':<{width}}  {'measured':<26} {'target':<34} verdict")
        for item, measured, target, verdict in self.rows:
            print(f"{item:<{width}}  {measured:<26} {target:<34} {verdict}")
        if not self.rows:
            print("nothing was measured")
            return 1
        if self.misses:
            print(f"{self.title}: {self.misses} missed")
            return 1
        print(f"{self.title}: all met")
        return 0


def file_date(path):
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    return time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(path)))


def platform_lefs():
    folder = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_28_*_1x_*.lef"))) + [os.path.join(folder, "fakeregfile_64x64.lef")]
    for path in paths:
        if not os.path.exists(path):
            raise Unreadable(f"{path} is missing")
    return paths


# DEF READING
# The top's DEF is some 200 MB, so it is read a line at a time and only the
# die and the components are kept.
def read_def(path):
    design = {"units": None, "die": None, "components": [], "declared": None}
    section = False
    entry = ""
    with open(path) as handle:
        for line in handle:
            if not section:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = numbers
                elif line.startswith("COMPONENTS"):
                    design["declared"] = int(line.split()[1])
                    section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            entry += " " + line.strip()
            if not entry.rstrip().endswith(";"):
                continue
            text = " ".join(entry.split())
            entry = ""
            match = re.match(r"- (\S+) (\S+)(?: .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+))?", text)
            if not match:
                raise Unreadable(f"{path}: unparsed component: {text[:80]}")
            name, master, status, x, y, orient = match.groups()
            if status is None:
                if "UNPLACED" not in text and not re.fullmatch(r"- \S+ \S+ ;", text):
                    raise Unreadable(f"{path}: unparsed component: {text[:80]}")
                design["components"].append((name, master, "UNPLACED", None, None, None))
            else:
                design["components"].append((name, master, status, int(x), int(y), orient))
    if design["units"] is None or design["die"] is None or design["declared"] is None:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    if len(design["components"]) != design["declared"]:
        raise Unreadable(f"{path}: {len(design['components'])} components read of {design['declared']} declared")
    if len(design["die"]) != 4:
        raise Unreadable(f"{path}: the die is not a rectangle")
    return design


# SLVT SHARE
def check_cells(args):
    table = Table("SLVT share of cells")
    skip = set(args.macros)
    for path in args.defs:
        design = read_def(path)
        table.notes.append(f"read {path} ({file_date(path)})")
        cells = [component for component in design["components"] if component[1] not in skip
                 and not TAP_CELLS.match(component[1]) and not FILL_CELLS.match(component[1])]
        if not cells:
            table.row(f"{os.path.basename(path)} SLVT share", "no cells", f"at most {args.limit:.0%}", "UNREAD")
            continue
        slvt = sum(1 for component in cells if SLVT_CELLS.search(component[1]))
        share = slvt / len(cells)
        label = args.label or os.path.basename(os.path.dirname(os.path.abspath(path)))
        table.judge(f"{label} SLVT share", f"{share:.1%} ({slvt} of {len(cells)})", f"at most {args.limit:.0%}",
                    share <= args.limit)
    return table


# SLICE PLACEMENT AT THE TOP
def check_strip(args):
    table = Table("slice channels and orientations")
    design = read_def(args.top_def)
    sizes = read_lef_sizes([args.slice_lef])
    table.notes.append(f"read {args.top_def} ({file_date(args.top_def)}), {args.slice_lef} ({file_date(args.slice_lef)})")
    if args.master not in sizes:
        raise Unreadable(f"{args.slice_lef}: no SIZE for {args.master}")
    width, height = sizes[args.master]
    units = design["units"]
    slices = {}
    for name, master, status, x, y, orient in design["components"]:
        if master != args.master:
            continue
        if x is None:
            table.judge(f"{name} placed", status, "placed", False)
            continue
        slices[name] = (x / units, y / units, DEF_ORIENTS.get(orient, orient), status)
    table.judge("slice copies", str(len(slices)), "8", len(slices) == 8)
    rows = {"north": [f"u_slice{index}" for index in range(4)], "south": [f"u_slice{index}" for index in range(4, 8)]}
    wanted = {"north": "R0", "south": "MX"}
    for row, names in rows.items():
        missing = [name for name in names if name not in slices]
        if missing:
            table.judge(f"{row} row", "missing " + " ".join(missing), " ".join(names), False)
            continue
        for name in names:
            x, y, orient, status = slices[name]
            table.judge(f"{name} orientation", orient, wanted[row], orient == wanted[row])
            table.judge(f"{name} fixed", status, "FIXED", status == "FIXED")
        level = {round(slices[name][1], 3) for name in names}
        table.judge(f"{row} row level", " ".join(f"{value:.3f}" for value in sorted(level)), "one y", len(level) == 1)
        order = sorted(names, key=lambda name: slices[name][0])
        table.judge(f"{row} row order west to east", " ".join(name[len("u_slice"):] for name in order),
                    " ".join(name[len("u_slice"):] for name in names), order == names)
        for west, east in zip(order, order[1:]):
            channel = slices[east][0] - (slices[west][0] + width)
            table.judge(f"channel {west} to {east}", f"{channel:.3f} um", f"0 to {args.channel:g} um",
                        0 <= channel <= args.channel + 1e-6)
    if all(f"u_slice{index}" in slices for index in range(8)):
        north_bottom = min(slices[f"u_slice{index}"][1] for index in range(4))
        south_top = max(slices[f"u_slice{index}"][1] for index in range(4, 8)) + height
        table.judge("north row above south row", f"{north_bottom - south_top:.3f} um apart", "above, apart", north_bottom > south_top)
        for column in range(4):
            north, south = slices[f"u_slice{column}"], slices[f"u_slice{column + 4}"]
            table.judge(f"column {column} aligned", f"{south[0] - north[0]:.3f} um", "0 um", abs(south[0] - north[0]) < 1e-3)
    return table


# SLICE UTILIZATION
def measure_utilization(path, setup, sizes, table):
    design = read_def(path)
    table.notes.append(f"read {path} ({file_date(path)})")
    units = design["units"]
    x0, y0, x1, y1 = (value / units for value in design["die"])
    margin = float(setup["core_margin"])
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    halo_x, halo_y = (float(value) for value in setup["macro_halo"].split())
    macros = set(setup["macros"].split())
    cell_area = 0.0
    macro_area = 0.0
    blocked = 0.0
    cells = 0
    for name, master, status, x, y, orient in design["components"]:
        if FILL_CELLS.match(master):
            continue
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        if master in macros:
            macro_area += width * height
            left, bottom = max(core[0], x / units - halo_x), max(core[1], y / units - halo_y)
            right, top = min(core[2], x / units + width + halo_x), min(core[3], y / units + height + halo_y)
            blocked += max(0.0, right - left) * max(0.0, top - bottom)
        else:
            cell_area += width * height
            cells += 1
    if not cells or not macro_area:
        raise Unreadable(f"{args.slice_def}: no standard cells or no register files")
    free = core_area - blocked
    table.notes.append(f"{path}: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {cells} cells of {cell_area:.1f} um2 "
                       f"(taps in, fill out), register files {macro_area:.1f} um2, with halos {blocked:.1f} um2")
    return cell_area / free, (cell_area + macro_area) / core_area


def check_utilization(args):
    table = Table("slice utilization")
    setup = read_setup(args.setup)
    sizes = read_lef_sizes(args.lef or platform_lefs())
    target = float(setup["utilization"])

    # The partitions start at the planned utilization; the final figure, after
    # scan, the tree and repair, is reported.
    start_free, start_both = measure_utilization(args.start, setup, sizes, table)
    table.judge("floorplan: cells and macros over core", f"{start_both:.1%}", f"{target:.0%} +- 1% (plan)",
                abs(start_both - target) <= 0.01)
    table.row("floorplan: cells over core less macros and halos", f"{start_free:.1%}", "none given", "reported")
    final_free, final_both = measure_utilization(args.slice_def, setup, sizes, table)
    table.row("final: cells over core less macros and halos", f"{final_free:.1%}", "none given", "reported")
    table.row("final: cells and macros over core", f"{final_both:.1%}", "none given", "reported")
    return table


# REPORTS FROM THE ROUTER
def read_report(path, kinds):
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    header = {}
    lines = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if ended:
                raise Unreadable(f"{path}:{number}: text after the end")
            if words[0] == "end" and len(words) == 1:
                ended = True
            elif words[0] in ("database", "session"):
                header[words[0]] = words[1:]
            elif words[0] in kinds and len(words) in kinds[words[0]]:
                lines.append(words)
            else:
                raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if not ended:
        raise Unreadable(f"{path}: the report has no end, so the run stopped early")
    if "database" not in header or "session" not in header:
        raise Unreadable(f"{path}: no database or session line")
    return header, lines


def number(text, path):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}: '{text}' is not a number")


def read_sinks(path):
    header, lines = read_report(path, {"sinks": (4, 8), "slice_pin": (5,)})
    if len(header["session"]) != 3:
        raise Unreadable(f"{path}: bad session line")
    sinks = {}
    slice_pins = {}
    for words in lines:
        if words[0] == "sinks" and len(words) == 4:
            if words[3] != "0":
                raise Unreadable(f"{path}: sinks counted without times")
            continue
        if words[0] == "sinks":
            clock, group = words[1], words[2]
            count = int(words[3])
            values = [number(value, path) for value in words[4:8]]
            sinks[(clock, group)] = (count, *values)
        else:
            slice_pins[(words[1], words[2])] = (number(words[3], path), number(words[4], path))
    return header, sinks, slice_pins


# CLOCK SKEW AND INSERTION DELAY
# Skew is the spread of the late rising arrival over the flops of one clock;
# clock gates and register files are no sinks of the balanced tree. At the top
# each slice copy counts as one sink, at its pin plus the slice's own mean
# insertion delay, as the tree builder counted it.
def check_clocks(args):
    table = Table("clock skew and insertion delay")
    slice_setup = read_setup(args.slice_setup)
    top_setup = read_setup(args.top_setup)
    slice_runs = {}
    for path in args.slice:
        header, sinks, _ = read_sinks(path)
        corner = header["session"][2]
        slice_runs[corner] = sinks
        table.notes.append(f"slice {corner}: {header['database'][0]} ({header['database'][1]})")
        limit = float(slice_setup["clock_max_skew"])
        for clock in ("clk", "cfg_clk"):
            if (clock, "flops") not in sinks:
                table.row(f"slice {clock} {corner} sinks", "none found", "flops", "UNREAD")
                continue
            count, low, mean, high, early = sinks[(clock, "flops")]
            table.judge(f"slice {clock} {corner} skew ({count} flops)", f"{high - low:.1f} ps", f"at most {limit:g} ps (clock_max_skew)",
                        high - low <= limit)
            table.row(f"slice {clock} {corner} insertion, mean", f"{mean:.1f} ps ({low:.1f}..{high:.1f})",
                      "none given", "reported")
            if (clock, "register_files") in sinks:
                files = sinks[(clock, "register_files")]
                table.row(f"slice {clock} {corner} register files ahead", f"{mean - files[2]:.1f} ps", "none given (about 30)", "reported")
    for path in args.top:
        header, sinks, slice_pins = read_sinks(path)
        corner = header["session"][2]
        table.notes.append(f"top {corner}: {header['database'][0]} ({header['database'][1]})")
        limit = float(top_setup["clock_max_skew"])
        if corner not in slice_runs:
            raise Unreadable(f"no slice clock report at {corner} for the top's slices")
        for clock in ("clk", "cfg_clk"):
            if (clock, "flops") not in sinks or (clock, "flops") not in slice_runs[corner]:
                table.row(f"top {clock} {corner} sinks", "none found", "flops", "UNREAD")
                continue
            count, low, mean, high, early = sinks[(clock, "flops")]
            inner = slice_runs[corner][(clock, "flops")][2]
            copies = [(late + inner, name) for (pin_clock, name), (late, _) in slice_pins.items() if pin_clock == clock]
            if len(copies) != 8:
                table.row(f"top {clock} {corner} slice clock pins", str(len(copies)), "8", "UNREAD")
                continue
            every = [low, high] + [arrival for arrival, _ in copies]
            spread = max(every) - min(every)
            table.judge(f"top {clock} {corner} skew ({count} flops, 8 slices)", f"{spread:.1f} ps",
                        f"at most {limit:g} ps (clock_max_skew)", spread <= limit)
            table.row(f"top {clock} {corner} top flops, mean", f"{mean:.1f} ps ({low:.1f}..{high:.1f})", "none given", "reported")
            slice_mean = sum(arrival for arrival, _ in copies) / 8
            table.row(f"top {clock} {corner} slice registers, mean", f"{slice_mean:.1f} ps "
                      f"({min(copies)[0]:.1f}..{max(copies)[0]:.1f})", "none given", "reported")
    return table


# REGISTER FILE PATHS
# Data pins of each register file, and the enables of the gates on its clock
# pins, named macro/clock_pin:gate_enable.
LABELS = {"in": "into", "out": "out of", "gate": "clock gate enables"}


def check_macro_clock_slew(table, mode, corner, slews, limit):
    for macro in sorted(slews):
        slew, pin = max(slews[macro])
        table.judge(f"{mode} {corner} {macro} clock pin slew", f"{slew:.1f} ps ({pin.rsplit('/', 1)[1]})",
                    f"at most {limit:g} ps", slew <= limit)


def check_macro_paths(args):
    table = Table("register file path slack")
    for path in args.reports:
        header, lines = read_report(path, {"pin": (4,)})
        design, mode, corner = header["session"]
        table.notes.append(f"{mode} {corner}: {header['database'][0]} ({header['database'][1]})")
        worst = {}
        tied = {}
        slews = {}
        for _, direction, pin, slack in lines:
            macro = pin.split(":")[0].rsplit("/", 1)[0]
            if direction == "clock":
                slews.setdefault(macro, []).append((number(slack, path), pin))
                continue
            if direction not in LABELS:
                raise Unreadable(f"{path}: unknown pin kind {direction}")
            key = (macro, direction)
            worst.setdefault(key, [])
            if slack == "tied" and direction == "in":
                tied[macro] = tied.get(macro, 0) + 1
            elif slack == "none":
                table.judge(f"{mode} {pin} timed", "no path", "a timed path", False)
            else:
                worst[key].append((number(slack, path), pin))
        if not worst:
            table.row(f"{mode} register file pins", "none found", "four register files", "UNREAD")
        for (macro, direction), slacks in sorted(worst.items()):
            label = f"{mode} {corner} {macro} {LABELS[direction]}"
            if not slacks:
                table.judge(label, "no timed pin", f"at least {args.margin:g} ps", False)
                continue
            slack, pin = min(slacks)
            table.judge(label, f"{slack:.1f} ps ({pin.split(':')[0].rsplit('/', 1)[1]})", f"at least {args.margin:g} ps",
                        slack >= args.margin)
        for macro in sorted({macro for macro, _ in worst}):
            if (macro, "gate") not in worst:
                table.judge(f"{mode} {corner} {macro} clock gate enables", "none found", "a gate on each clock pin", False)
            if macro not in slews:
                table.judge(f"{mode} {corner} {macro} clock pin slew", "none found", "each clock pin", False)
        check_macro_clock_slew(table, mode, corner, slews, args.clock_slew)
        for macro, count in sorted(tied.items()):
            table.row(f"{mode} {macro} tied inputs", str(count), "not timed", "reported")
    return table


# SLICE PORT BUDGETS
# The budgets as the slice's own constraints set them. Only the forms used
# there are read, and any other port delay command stops the check.
def read_budgets(path, seen=None):
    state = seen if seen is not None else {"groups": {}, "references": {}, "periods": {}, "delays": []}
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            source = re.match(r"source\s+(constraints/\S+)$", text)
            if source:
                read_budgets(source.group(1), state)
                continue
            clock = re.match(r"create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)", text)
            if clock:
                state["periods"][clock.group(1)] = float(clock.group(2))
                continue
            reference = re.match(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$", text)
            if reference:
                state["references"][reference.group(1)] = reference.group(2)
                continue
            group = re.match(r"set\s+(\w+)\s+(\[get_ports .*\])$", text)
            if group:
                state["groups"][group.group(1)] = ports_of(group.group(2), path)
                continue
            if re.match(r"set_(input|output)_delay\b", text):
                delay = re.match(r"set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+(-?[\d.]+)\s+(.+)$", text)
                if not delay:
                    raise Unreadable(f"{path}: unread port delay: {text}")
                side, reference, bound, value, target = delay.groups()
                if reference not in state["references"]:
                    raise Unreadable(f"{path}: ${reference} is no mean-arrival reference")
                if target.startswith("$"):
                    if target[1:] not in state["groups"]:
                        raise Unreadable(f"{path}: {target} is no port group")
                    ports = state["groups"][target[1:]]
                else:
                    ports = ports_of(target, path)
                state["delays"].append(("in" if side == "input" else "out", bound, float(value),
                                        state["references"][reference], ports))
    return state


def ports_of(text, path):
    match = re.match(r"\[get_ports\s+(\{[^}]*\}|\S+?)(?:\s+-filter\s+\"direction == (input|output)\")?\]$", text)
    if not match:
        raise Unreadable(f"{path}: unread port list: {text}")
    direction = {"input": "in", "output": "out", None: None}[match.group(2)]
    return match.group(1).strip("{}").split(), direction


def port_matches(port, direction, ports):
    patterns, wanted = ports
    if wanted and wanted != direction:
        return False
    for pattern in patterns:
        if "*" in pattern or "?" in pattern:
            if fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")):
                return True
        elif port == pattern:
            return True
    return False


def read_boundary(path):
    header, lines = read_report(path, {"slice": (3,), "pin": (7,), "missing": (2,)})
    orients = {}
    pins = {}
    for words in lines:
        if words[0] == "slice":
            orients[words[1]] = words[2]
        elif words[0] == "missing":
            raise Unreadable(f"{path}: the timer does not know {words[1]}")
        else:
            kind, full = words[1], words[2]
            instance, port = full.split("/", 1)
            pins[(instance, port)] = (kind, *[None if value == "none" else number(value, path) for value in words[3:7]])
    return header, orients, pins


# The top is timed from its routed database with the parasitics it wrote, and
# the slices as their timing views. Each copy's boundary is then the view's,
# which is what the budgets bind; flat timing would need the slice's own
# parasitics from a sign-off run, which need not match the current slice.
# Budgets count from the mean arrival at the slice's registers, taken here as
# the arrival at the copy's clock pin plus the slice's own mean insertion
# delay, late on the setup side and early on the hold side.
def check_budgets(args):
    table = Table("slice port budgets at the top")
    insertion = {}
    for path in args.slice_clocks:
        header, sinks, _ = read_sinks(path)
        corner = header["session"][2]
        for clock in ("clk", "cfg_clk"):
            if (clock, "flops") not in sinks:
                raise Unreadable(f"{path}: no flops on {clock}")
            count, low, mean, high, early = sinks[(clock, "flops")]
            insertion[(corner, clock)] = (mean, early)
        table.notes.append(f"slice insertion {corner}: {header['database'][0]} ({header['database'][1]})")
    runs = {}
    for path in args.top:
        header, orients, pins = read_boundary(path)
        design, mode, corner = header["session"]
        runs[(mode, corner)] = (orients, pins)
        table.notes.append(f"top {mode} {corner}: {header['database'][0]} ({header['database'][1]})")
    for mode in args.modes:
        for corner in ("SS", "FF"):
            if (mode, corner) not in runs:
                raise Unreadable(f"no top report for {mode} at {corner}")
            if (corner, "clk") not in insertion:
                raise Unreadable(f"no slice clock report at {corner}")
        budgets = read_budgets(os.path.join(args.constraints, f"port_slice_{mode}.sdc"))
        orients, late_pins = runs[(mode, "SS")]
        _, early_pins = runs[(mode, "FF")]
        if len(orients) != 8:
            table.judge(f"{mode} slice copies timed", str(len(orients)), "8", False)
        for instance in sorted(orients):
            margins = {}
            untimed = []
            unbudgeted = []
            clocks = {port: values for (name, port), values in late_pins.items() if name == instance and values[0] == "clock"}
            for (name, port), (kind, arrival_max, _, required_max, _) in sorted(late_pins.items()):
                if name != instance or kind == "clock":
                    continue
                if (name, port) not in early_pins:
                    raise Unreadable(f"{instance}/{port} is missing at FF")
                _, _, arrival_min, _, required_min = early_pins[(name, port)]
                bounds = {}
                for side, bound, value, clock, ports in budgets["delays"]:
                    if side == kind and port_matches(port, kind, ports):
                        bounds[bound] = (value, clock)
                if set(bounds) != {"max", "min"}:
                    unbudgeted.append(port)
                    continue
                clock = bounds["max"][1]
                if clock not in clocks or (instance, clock) not in early_pins:
                    raise Unreadable(f"{instance}/{clock} has no arrival")
                pin_late = clocks[clock][1]
                pin_early = early_pins[(instance, clock)][2]
                late_ref = pin_late + insertion[("SS", clock)][0]
                early_ref = pin_early + insertion[("FF", clock)][1]
                period = budgets["periods"][clock]
                if kind == "in":
                    checks = {"input setup": None if arrival_max is None else late_ref + bounds["max"][0] - arrival_max,
                              "input hold": None if arrival_min is None else arrival_min - (early_ref + bounds["min"][0])}
                else:
                    checks = {"output setup": None if required_max is None else required_max - (late_ref + period - bounds["max"][0]),
                              "output hold": None if required_min is None else early_ref - bounds["min"][0] - required_min}
                for check, margin in checks.items():
                    if margin is None:
                        untimed.append(f"{port} ({check})")
                    elif check not in margins or margin < margins[check][0]:
                        margins[check] = (margin, port)
            label = f"{mode} {instance} {orients[instance]}"
            for check in ("input setup", "input hold", "output setup", "output hold"):
                if check not in margins:
                    table.judge(f"{label} {check}", "no timed pin", "margin >= 0", False)
                    continue
                margin, port = margins[check]
                table.judge(f"{label} {check}", f"{margin:.1f} ps ({port})", "margin >= 0", margin >= 0)
            if unbudgeted:
                table.judge(f"{label} pins without a budget", f"{len(unbudgeted)} ({unbudgeted[0]})", "0", False)
            if untimed:
                table.row(f"{label} untimed checks", f"{len(untimed)} ({untimed[0]})", "none expected off tied pins", "reported")
    return table


# CLOCK-PATH SLEW LIMITS
# A limit on clock-path slew is measured by the sign-off's electrical check,
# so where one is set this check does not judge it and fails instead, to have
# the item looked at rather than passed unread.
def check_clock_slew(args):
    table = Table("clock-path slew limits in the constraints")
    if not args.sdc:
        raise Unreadable("no constraint files given")
    found = []
    for path in args.sdc:
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        for number, line in enumerate(text.split("\n"), 1):
            code = line.split("#", 1)[0]
            if re.search(r"\bset_max_transition\b", code) and re.search(r"-clock_path\b", code):
                found.append(f"{path}:{number}")
        table.notes.append(f"read {path} ({file_date(path)})")
    if found:
        for place in found:
            table.row("clock-path slew limit", place, "measured by sign-off (electrical)", "MISS")
    else:
        table.row("set_max_transition -clock_path", f"none in {len(args.sdc)} files", "measured only where set", "ok (no limit set)")
    return table


# SCAN OUTPUTS BY CLOCK
# The constraints time each scan output on the clock of its chain's last flop:
# the ports listed in ring_scan_outputs count from cfg_clk, the rest from clk.
# Stitching picks the chain that ends on cfg_clk flops by location, so the
# list is held against the traced chain maps. A slice's chain c leaves the top
# as scan_out[3 * copy + c].
def chain_end_clocks(path):
    ends = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"# chain (\d+): \d+ flops, clocks (.+?), \d+ change", line)
            if found:
                ends[int(found.group(1))] = found.group(2).split(" then ")[-1]
    if not ends:
        raise Unreadable(f"{path}: no chain headers")
    return ends


def check_scan_ports(args):
    table = Table("scan outputs by clock")
    slice_ends = chain_end_clocks(args.slice_map)
    top_ends = chain_end_clocks(args.top_map)
    table.notes.append(f"slice chains: {args.slice_map} ({file_date(args.slice_map)})")
    table.notes.append(f"top chains: {args.top_map} ({file_date(args.top_map)})")
    per_slice = len(slice_ends)
    expected = {copy * per_slice + chain for copy in range(args.copies)
                for chain, clock in slice_ends.items() if clock == args.end_clock}
    expected |= {chain for chain, clock in top_ends.items() if clock == args.end_clock}
    for path in args.sdc:
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        lists = re.findall(r"^\s*set\s+ring_scan_outputs\s+\[get_ports\s+\{([^}]*)\}\]", text, re.M)
        if len(lists) != 1:
            raise Unreadable(f"{path}: {len(lists)} ring_scan_outputs lists, wanted 1")
        named = [re.fullmatch(r"scan_out\[(\d+)\]", word) for word in lists[0].split()]
        if not all(named):
            raise Unreadable(f"{path}: unread port in ring_scan_outputs")
        listed = {int(word.group(1)) for word in named}
        show = lambda ports: " ".join(str(port) for port in sorted(ports)) or "none"
        table.judge(f"{os.path.basename(path)} ring scan outputs", show(listed),
                    f"chains ending on {args.end_clock}: {show(expected)}", listed == expected)
    return table


def main():
    parser = argparse.ArgumentParser(description="Hold the final layouts to the project's own targets.")
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells", help="SLVT share of the cells of each DEF")
    cells.add_argument("defs", nargs="+")
    cells.add_argument("--macros", nargs="*", default=["fakeregfile_64x64", "port_slice"])
    cells.add_argument("--limit", type=float, default=0.28)
    cells.add_argument("--label")
    cells.set_defaults(run=check_cells)

    strip = commands.add_parser("strip", help="slice channels and orientations at the top")
    strip.add_argument("top_def")
    strip.add_argument("slice_lef")
    strip.add_argument("--master", default="port_slice")
    strip.add_argument("--channel", type=float, default=12.0)
    strip.set_defaults(run=check_strip)

    utilization = commands.add_parser("utilization", help="standard-cell utilization of the slice")
    utilization.add_argument("slice_def")
    utilization.add_argument("--start", required=True, help="the slice's floorplan DEF")
    utilization.add_argument("--setup", default="flow/port_slice/setup.tcl")
    utilization.add_argument("--lef", nargs="*")
    utilization.set_defaults(run=check_utilization)

    clocks = commands.add_parser("clocks", help="skew and insertion delay from the router's sink reports")
    clocks.add_argument("--slice", nargs="+", required=True)
    clocks.add_argument("--top", nargs="*", default=[])
    clocks.add_argument("--slice-setup", default="flow/port_slice/setup.tcl")
    clocks.add_argument("--top-setup", default="flow/lightship_axi/setup.tcl")
    clocks.set_defaults(run=check_clocks)

    macro = commands.add_parser("macro-paths", help="setup slack into and out of the register files")
    macro.add_argument("reports", nargs="+")
    macro.add_argument("--margin", type=float, default=45.0)
    # The register file's Liberty gives its clock pins' tables up to 227 ps.
    macro.add_argument("--clock-slew", type=float, default=227.0)
    macro.set_defaults(run=check_macro_paths)

    budgets = commands.add_parser("budgets", help="the top's timing at each slice copy against the slice's budgets")
    budgets.add_argument("--top", nargs="+", required=True)
    budgets.add_argument("--slice-clocks", nargs="+", required=True)
    budgets.add_argument("--modes", nargs="+", default=["func", "mbist"])
    budgets.add_argument("--constraints", default="constraints")
    budgets.set_defaults(run=check_budgets)

    slew = commands.add_parser("clock-slew", help="clock-path slew limits set by the constraints")
    slew.add_argument("sdc", nargs="*")
    slew.set_defaults(run=check_clock_slew)

    scan = commands.add_parser("scan-ports", help="scan outputs timed on the clock of their chain's end")
    scan.add_argument("--slice-map", required=True)
    scan.add_argument("--top-map", required=True)
    scan.add_argument("--copies", type=int, default=8)
    scan.add_argument("--end-clock", default="cfg_clk")
    scan.add_argument("sdc", nargs="+")
    scan.set_defaults(run=check_scan_ports)

    args = parser.parse_args()
    try:
        table = args.run(args)
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"{args.command}: cannot judge: {error}")
        return 2
    return table.finish()


if __name__ == "__main__":
    sys.exit(main())
