import argparse
import functools
import glob
import json
import os
import re
import sys
import tomllib

# TARGETS
START_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
# About 2:1 is taken as 1.8 to 2.2, a tenth either way.
ASPECT_LOW = 1.8
ASPECT_HIGH = 2.2
CHANNEL_MAX_UM = 12.0
SLVT_MAX = 0.35
# The top may not use more SLVT than in release 1.1, nor more hold buffers than its limit.
TOP_SLVT_RELEASE_MAX = 0.058
TOP_HOLD_BUFFERS_MAX = 1000
IR_DROP_MAX_PCT = 3.0
OPS_PER_CYCLE_MIN = 4.0
HOT_QUEUE_OPS_PER_CYCLE_MIN = 1.0
DEQUEUE_LATENCY_MAX = 10
# Sign-off leaves M8.S.8 unjudged, since stock blocks break it, but every M8 shape of the top is its grid's.
M8_SPACING_MAX = 0

SLICES = 4
SLICE_MASTER = "wqs_slice"
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}   # fillers, decaps and taps
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except FileNotFoundError:
        raise InputError(f"missing file {path}")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# LEF
@functools.cache
def read_lef(path):
    views = {"MACRO": {}, "SITE": {}}
    kind = name = None
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in views and kind is None:
            kind, name = words
            views[kind][name] = {"size": None, "class": ""}
        elif kind and words[:1] == ["SIZE"]:
            if len(words) < 4 or words[2] != "BY":
                raise InputError(f"unparsed SIZE line of {name} in {path}: {line.strip()}")
            views[kind][name]["size"] = (float(words[1]), float(words[3]))
        elif kind and words[:1] == ["CLASS"]:
            views[kind][name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif kind and words == ["END", name]:
            if views[kind][name]["size"] is None:
                raise InputError(f"no SIZE for {name} in {path}")
            kind = name = None
    return views


@functools.cache
def kit_views(lef_dir):
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        raise InputError(f"no LEF files in {lef_dir}")
    views = {"MACRO": {}, "SITE": {}}
    for path in files:
        for kind, found in read_lef(path).items():
            for name, view in found.items():
                views[kind].setdefault(name, view)
    return views


def master_view(options, name):
    masters = kit_views(options.kit_lef)["MACRO"]
    if name not in masters:
        raise InputError(f"no LEF view of {name} in {options.kit_lef}")
    return masters[name]


def area_of(view):
    width, height = view["size"]
    return width * height


# DEF
@functools.cache
def read_def(path):
    text = read_text(path)
    end = text.find("\nEND COMPONENTS")
    start = text.find("\nCOMPONENTS ")
    if start < 0 or end < start:
        raise InputError(f"no COMPONENTS section in {path}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text[:start], re.M)
    if not units:
        raise InputError(f"no UNITS line in {path}")
    scale = float(units.group(1))

    die = re.search(r"^DIEAREA (.*);", text[:start], re.M)
    if not die:
        raise InputError(f"no DIEAREA in {path}")
    corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    if len(corners) != 2:
        raise InputError(f"the die in {path} is not a rectangle given by two corners: {die.group(0)}")
    (x0, y0), (x1, y1) = [(int(x) / scale, int(y) / scale) for x, y in corners]
    design = {"die": (x0, y0, x1, y1), "rows": [], "components": []}

    for line in text[:start].splitlines():
        if not line.startswith("ROW "):
            continue
        words = line.split()
        if len(words) < 14 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
            raise InputError(f"unparsed ROW line in {path}: {line}")
        x, y = int(words[3]) / scale, int(words[4]) / scale
        columns, count = int(words[7]), int(words[9])
        step_x, step_y = int(words[11]) / scale, int(words[12]) / scale
        design["rows"].append((words[2], x, y, x + columns * step_x, y + (count - 1) * step_y))

    section = text[start:end]
    header = re.match(r"\nCOMPONENTS (\d+) ;", section)
    if not header:
        raise InputError(f"unparsed COMPONENTS line in {path}")
    for statement in section[header.end():].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"unparsed component in {path}: {' '.join(words)[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
        location = None
        if place:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        design["components"].append((words[1], words[2], location))
    if len(design["components"]) != int(header.group(1)):
        raise InputError(f"{path} declares {header.group(1)} components, but {len(design['components'])} were read")
    return design


# The rows span the core. At the top only the rows between the slice columns count, which span the spine,
# since the top's floorplan sizes the spine alone for its cells.
def core_of(options, path, columns=None):
    rows = read_def(path)["rows"]
    if columns:
        rows = [row for row in rows if row[1] >= columns[0] - 1e-6 and row[3] <= columns[1] + 1e-6]
    if not rows:
        raise InputError(f"no rows in {path}" + (" between the slice columns" if columns else ""))
    sites = kit_views(options.kit_lef)["SITE"]
    tops = []
    for site, _, _, _, y in rows:
        if site not in sites:
            raise InputError(f"no LEF view of the site {site} in {options.kit_lef}")
        tops.append(y + sites[site]["size"][1])
    return min(row[1] for row in rows), min(row[2] for row in rows), max(row[3] for row in rows), max(tops)


# VERILOG
@functools.cache
def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\\\S+", lambda match: match.group(0).replace(";", "\0"), text)
    modules = re.findall(r"\bmodule\s+([A-Za-z_][\w$]*)", text)
    if len(modules) != 1:
        raise InputError(f"{path} holds {len(modules)} modules, not one")
    instances = []
    for statement in text.split(";"):
        statement = re.sub(r"^(endmodule\s+)+", "", " ".join(statement.split()) + " ").strip()
        if not statement or statement.split()[0] in VERILOG_KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise InputError(f"unparsed statement in {path}: {statement[:80]}")
        instances.append((match.group(2), match.group(1)))
    if not instances:
        raise InputError(f"no instances in {path}")
    return modules[0], instances


# START AND FINAL UTILIZATION
# Both floorplans size their core for the synthesized cells and macros at 52%, without the slices. The top's
# floorplan counts each flop as its scan twin, since the flops are swapped right after the floorplan, and the
# slice's floorplan counts the cells as synthesized.
def synthesized_area(options, netlist, scan_twins):
    masters = kit_views(options.kit_lef)["MACRO"]
    cells = macros = 0.0
    twins = 0
    for _, master in read_netlist(netlist)[1]:
        if master == SLICE_MASTER:
            continue
        twin = re.sub(r"^DFFHQNx", "SDFHx", master)
        if scan_twins and twin != master and twin in masters:
            master = twin
            twins += 1
        view = master_view(options, master)
        if view["class"].startswith("BLOCK"):
            macros += area_of(view)
        elif VT_SUFFIX.search(master):
            cells += area_of(view)
        else:
            raise InputError(f"{master} in {netlist} is neither a kit cell nor a macro")
    return cells, macros, twins


def routed_area(options, path):
    cells = macros = 0.0
    for _, master, _ in read_def(path)["components"]:
        if master == SLICE_MASTER:
            continue
        view = master_view(options, master)
        if view["class"].startswith("BLOCK"):
            macros += area_of(view)
        elif view["class"] != "CORE SPACER":
            cells += area_of(view)
    return cells, macros


def utilization_rows(options, level):
    short = level.split("_")[1]
    netlist = getattr(options, f"{short}_synth")
    path = getattr(options, f"{short}_def")
    columns = spine_edges(options) if short == "top" else None
    x0, y0, x1, y1 = core_of(options, path, columns)
    core = (x1 - x0) * (y1 - y0)
    outline = f"{x1 - x0:.3f} x {y1 - y0:.3f} um {'spine' if short == 'top' else 'core'}"

    cells, macros, twins = synthesized_area(options, netlist, short == "top")
    start = (cells + macros) / core
    counted = f"{cells:.1f} um2 of cells" + (f" with {twins} flops as scan flops" if short == "top" else "")
    low = 100 * (START_UTILIZATION - UTILIZATION_TOLERANCE)
    high = 100 * (START_UTILIZATION + UTILIZATION_TOLERANCE)
    yield Row(f"start_utilization_{short}", level, f"{100 * start:.1f}%", f"{low:.0f}% to {high:.0f}%",
              abs(start - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
              f"synthesized {counted} and {macros:.1f} um2 of macros over the {outline}")

    cells, macros = routed_area(options, path)
    yield Row(f"final_utilization_{short}", level, f"{100 * (cells + macros) / core:.1f}%", "-", None,
              f"routed {cells:.1f} um2 of cells and taps, without fillers and decaps, and {macros:.1f} um2 of macros")


# DIE
def die_rows(options):
    for level, path, limit in (("wqs_top", options.top_def, True), ("wqs_slice", options.slice_def, False)):
        x0, y0, x1, y1 = read_def(path)["die"]
        ratio = (x1 - x0) / (y1 - y0)
        yield Row(f"die_aspect_{level.split('_')[1]}", level, f"{ratio:.3f}",
                  f"{ASPECT_LOW} to {ASPECT_HIGH}" if limit else "-",
                  ASPECT_LOW <= ratio <= ASPECT_HIGH if limit else None, f"die {x1 - x0:.3f} x {y1 - y0:.3f} um")


# CHANNELS
def slice_boxes(options):
    abstract = read_lef(options.slice_abstract)["MACRO"]
    if SLICE_MASTER not in abstract:
        raise InputError(f"no {SLICE_MASTER} in {options.slice_abstract}")
    width, height = abstract[SLICE_MASTER]["size"]
    x0, y0, x1, y1 = read_def(options.slice_def)["die"]
    if abs(width - (x1 - x0)) > 1e-3 or abs(height - (y1 - y0)) > 1e-3:
        raise InputError(f"the slice abstract is {width} x {height} um, the routed slice {x1 - x0} x {y1 - y0} um")
    boxes = {}
    for name, master, location in read_def(options.top_def)["components"]:
        if master != SLICE_MASTER:
            continue
        if location is None:
            raise InputError(f"{name} is not placed in {options.top_def}")
        x, y, orient = location
        dx, dy = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes[name] = (x, y, x + dx, y + dy)
    if len(boxes) != SLICES:
        raise InputError(f"{len(boxes)} instances of {SLICE_MASTER} in {options.top_def}, not {SLICES}")
    return boxes


def slice_columns(options):
    boxes = slice_boxes(options)
    names = sorted(boxes, key=lambda name: boxes[name][0])
    west, east = names[:2], names[2:]
    for column in (west, east):
        first, second = (boxes[name] for name in column)
        if min(first[2], second[2]) <= max(first[0], second[0]):
            raise InputError(f"the slices {', '.join(sorted(names))} do not stand in two columns")
    if min(boxes[name][0] for name in east) < max(boxes[name][2] for name in west):
        raise InputError("the east column of slices overlaps the west column")
    return boxes, west, east


def spine_edges(options):
    boxes, west, east = slice_columns(options)
    return max(boxes[name][2] for name in west), min(boxes[name][0] for name in east)


def channel_rows(options):
    boxes, west, east = slice_columns(options)

    for side, column in (("west", west), ("east", east)):
        south, north = sorted(column, key=lambda name: boxes[name][1])
        gap = boxes[north][1] - boxes[south][3]
        if gap < 0:
            raise InputError(f"{north} overlaps {south}")
        yield Row(f"channel_{side}", "wqs_top", f"{gap:.3f} um", f"{CHANNEL_MAX_UM:g} um at most",
                  gap <= CHANNEL_MAX_UM, f"{north} above {south}")

    spine_x0, spine_x1 = spine_edges(options)
    yield Row("spine_width", "wqs_top", f"{spine_x1 - spine_x0:.3f} um", "-", None,
              "the spine between the columns, which holds the top's cells and macros and is no plain channel")

    x0, y0, x1, y1 = read_def(options.top_def)["die"]
    edges = {
        "west": min(box[0] for box in boxes.values()) - x0,
        "east": x1 - max(box[2] for box in boxes.values()),
        "south": min(box[1] for box in boxes.values()) - y0,
        "north": y1 - max(box[3] for box in boxes.values()),
    }
    yield Row("die_edges", "wqs_top", f"{min(edges.values()):.3f} um", "-", None,
              "slices to the die edge: " + ", ".join(f"{side} {gap:.3f}" for side, gap in edges.items()))


# VT MIX
# The netlist's cell instances are counted. Taps, fillers and decaps are physical cells, which the routed
# netlist leaves out, and any that it holds are skipped.
def vt_counts(options, netlist, level):
    module, instances = read_netlist(netlist)
    if module != level:
        raise InputError(f"{netlist} holds {module}, not {level}")
    counts = {"L": 0, "R": 0, "SL": 0}
    slices = 0
    for _, master in instances:
        if master == SLICE_MASTER:
            slices += 1
            continue
        view = master_view(options, master)
        vt = VT_SUFFIX.search(master)
        if view["class"].startswith("BLOCK") or view["class"] in PHYSICAL_CLASSES:
            continue
        if not vt:
            raise InputError(f"{master} in {netlist} has no threshold suffix")
        counts[vt.group(1)] += 1
    if level == "wqs_top" and slices != SLICES:
        raise InputError(f"{netlist} holds {slices} slices, not {SLICES}")
    if not sum(counts.values()):
        raise InputError(f"no cells in {netlist}")
    return counts


def vt_row(key, level, counts, basis):
    total = sum(counts.values())
    share = counts["SL"] / total
    return Row(key, level, f"{100 * share:.1f}%", f"{100 * SLVT_MAX:.0f}% at most", share <= SLVT_MAX,
               f"{counts['SL']} SLVT of {total} routed cells{basis}, with {counts['L']} LVT and {counts['R']} RVT")


def vt_rows(options):
    slice_counts = vt_counts(options, options.slice_netlist, "wqs_slice")
    yield vt_row("vt_mix_slice", "wqs_slice", slice_counts, "")
    top_counts = vt_counts(options, options.top_netlist, "wqs_top")
    yield vt_row("vt_mix_top", "wqs_top", top_counts, "")
    share = top_counts["SL"] / sum(top_counts.values())
    yield Row("vt_top_release", "wqs_top", f"{100 * share:.1f}%", f"{100 * TOP_SLVT_RELEASE_MAX:.1f}% (release 1.1)",
              share <= TOP_SLVT_RELEASE_MAX, "SLVT share of the top's routed cells")
    design = {vt: top_counts[vt] + SLICES * slice_counts[vt] for vt in top_counts}
    yield vt_row("vt_mix_design", "design", design, f" in the top and {SLICES} slices")


# HOLD BUFFERS
# Repair names every hold buffer that it inserts hold*.
def hold_rows(options):
    module, instances = read_netlist(options.top_netlist)
    if module != "wqs_top":
        raise InputError(f"{options.top_netlist} holds {module}, not wqs_top")
    count = sum(name.startswith("hold") for name, _ in instances)
    yield Row("hold_buffers_top", "wqs_top", f"{count:,}", f"{TOP_HOLD_BUFFERS_MAX:,} at most",
              count <= TOP_HOLD_BUFFERS_MAX, "instances named hold* in the top's routed netlist")


# IR DROP
# The command holds each level to its share. The drops of the top's grid and the slice's grid add on the way
# to a cell, so the shares and the figures of both levels are added here.
def rail_drops(path, level):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path} is not JSON: {error}")
    # A variant's run, such as the ECO's wqs_slice-eco, counts as a report of its level.
    name = report.get("name") if isinstance(report, dict) else None
    if not isinstance(name, str) or name.split("-")[0] != level:
        raise InputError(f"{path} is not a report of {level}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise InputError(f"no ir check in {path}")
    drops = {}
    for item in check.get("items", []):
        rail = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not rail:
            continue
        figure = re.match(r"([0-9.]+(?:e-?\d+)?) %", item.get("text", ""))
        if not figure:
            raise InputError(f"unparsed ir item {item.get('name')} in {path}: {item.get('text')}")
        drops[rail.group(1)] = float(figure.group(1))
    for rail in ("VDD", "VSS"):
        if rail not in drops:
            raise InputError(f"no drop/{rail} item in the ir check of {path}")
    return drops


def ir_share(path):
    try:
        limits = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path} is not TOML: {error}")
    share = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(share, (int, float)):
        raise InputError(f"no [limits] ir_drop_pct in {path}")
    return float(share)


def ir_rows(options):
    top_share = ir_share(options.top_limits)
    slice_share = ir_share(options.slice_limits)
    shares = top_share + slice_share
    yield Row("ir_shares", "top+slice", f"{shares:g}%", f"{IR_DROP_MAX_PCT:g}% at most", shares <= IR_DROP_MAX_PCT,
              f"locked shares of {top_share:g}% for the top and {slice_share:g}% for the slice")
    top_drops = rail_drops(options.top_report, "wqs_top")
    slice_drops = rail_drops(options.slice_report, "wqs_slice")
    for rail in ("VDD", "VSS"):
        total = top_drops[rail] + slice_drops[rail]
        yield Row(f"ir_sum_{rail.lower()}", "top+slice", f"{total:.3f}%", f"{IR_DROP_MAX_PCT:g}% at most",
                  total <= IR_DROP_MAX_PCT, f"top {top_drops[rail]:.3f}% and slice {slice_drops[rail]:.3f}%")


# DECK MARKERS
# The top's sign-off names its marker list in the deck item of its drc check. Every line of the list is a
# rule and a box, and their number must match the check's own counts.
MARKER_LINE = re.compile(r"(\S+)( -?[0-9]+(?:\.[0-9]+)?){4}")


def m8_rows(options):
    try:
        report = json.loads(read_text(options.top_report))
    except json.JSONDecodeError as error:
        raise InputError(f"{options.top_report} is not JSON: {error}")
    check = report.get("checks", {}).get("drc") if isinstance(report, dict) else None
    if not check:
        raise InputError(f"no drc check in {options.top_report}")
    deck = [item for item in check.get("items", []) if item.get("name") == "deck"]
    found = re.search(r"markers in (\S+)$", deck[0].get("text", "")) if deck else None
    if not found:
        raise InputError(f"no marker list named in the drc check of {options.top_report}")
    path = found.group(1)
    figures = check.get("figures", {})
    try:
        expected = figures["drc_violations"]["value"] + figures["drc_stock_markers"]["value"]
    except (KeyError, TypeError):
        raise InputError(f"no marker counts in the drc check of {options.top_report}")
    count = 0
    lines = 0
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        match = MARKER_LINE.fullmatch(line.strip())
        if not match:
            raise InputError(f"unparsed line {number} in {path}: {line.strip()}")
        lines += 1
        count += match.group(1) == "M8.S.8"
    if lines != expected:
        raise InputError(f"{path} holds {lines} markers where the drc check counts {expected}")
    yield Row("m8_spacing_top", "wqs_top", str(count), f"{M8_SPACING_MAX} at most", count <= M8_SPACING_MAX,
              f"M8.S.8 markers of {lines} in {path}")


# BENCH
# A figure printed by more than one run is taken at its worst.
BENCH_FIGURES = {
    "ops_per_cycle": (f"{OPS_PER_CYCLE_MIN:g} at least", lambda value: value >= OPS_PER_CYCLE_MIN, min),
    "uniform_ops_per_cycle": ("stated, about 3.1 to 3.3", None, min),
    "hot_queue_ops_per_cycle": (f"{HOT_QUEUE_OPS_PER_CYCLE_MIN:g} at least",
                                lambda value: value >= HOT_QUEUE_OPS_PER_CYCLE_MIN, min),
    "dequeue_latency_cycles": (f"{DEQUEUE_LATENCY_MAX} at most", lambda value: value <= DEQUEUE_LATENCY_MAX, max),
}


def bench_rows(options):
    logs = sorted(glob.glob(os.path.join(glob.escape(options.bench), "run.test=*.log")))
    if not logs:
        raise InputError(f"no bench logs (run.test=*.log) in {options.bench}")
    found = {}
    for log in logs:
        for line in read_text(log).splitlines():
            if not line.startswith("FIGURE"):
                continue
            match = re.fullmatch(r"FIGURE (\w+) (-?[0-9]+(?:\.[0-9]+)?)", line.strip())
            if not match:
                raise InputError(f"unparsed line in {log}: {line.strip()}")
            found.setdefault(match.group(1), []).append((float(match.group(2)), match.group(2), os.path.basename(log)))
    missing = [name for name in BENCH_FIGURES if name not in found]
    if missing:
        raise InputError(f"no line FIGURE {', '.join(missing)} in the bench logs of {options.bench}")
    for name, (limit, meets, worst) in BENCH_FIGURES.items():
        value, text, log = worst(found[name])
        yield Row(name, "design", text, limit, meets(value) if meets else None, f"bench {log}")


# TABLE
class Row:
    def __init__(self, key, level, figure, limit, passed, basis):
        self.key = key
        self.level = level
        self.figure = figure
        self.limit = limit
        self.basis = basis
        self.result = "info" if passed is None else ("PASS" if passed else "MISS")


GROUPS = {
    "utilization_slice": lambda options: utilization_rows(options, "wqs_slice"),
    "utilization_top": lambda options: utilization_rows(options, "wqs_top"),
    "die_aspect": die_rows,
    "channels": channel_rows,
    "vt_mix": vt_rows,
    "hold_buffers": hold_rows,
    "ir_drop": ir_rows,
    "m8_spacing": m8_rows,
    "bench": bench_rows,
}


def read_pending(path):
    rows = set()
    for line in read_text(path).splitlines():
        words = line.split()
        if words and not words[0].startswith("#") and ":" not in words[0]:
            rows.add(words[0])
    return rows


def main():
    parser = argparse.ArgumentParser()
    for name in ("kit-lef", "slice-synth", "top-synth", "slice-def", "top-def", "slice-netlist", "top-netlist",
                 "slice-abstract", "slice-report", "top-report", "slice-limits", "top-limits", "bench", "pending"):
        parser.add_argument(f"--{name}", required=True)
    options = parser.parse_args()

    rows = []
    failures = []
    for group, evaluate in GROUPS.items():
        try:
            for row in evaluate(options):
                rows.append(row)
        except InputError as error:
            row = Row(group, "-", "-", "-", False, str(error))
            row.result = "ERROR"
            rows.append(row)
            failures.append(f"{group}: {error}")

    # PENDING ROWS
    try:
        pending = read_pending(options.pending)
    except InputError as error:
        pending = set()
        failures.append(f"pending: {error}")
    for row in rows:
        listed = row.key in pending
        if row.result == "MISS" and listed:
            row.result = "OPEN"
        elif row.result == "MISS":
            failures.append(f"{row.key} misses its target ({row.figure} against {row.limit}) "
                            f"and has no row in {options.pending}")
        elif listed and row.result in ("PASS", "info"):
            failures.append(f"{row.key} has nothing open but is listed in {options.pending}: remove the row")

    # REPORT
    table = [("target", "level", "figure", "limit", "result", "basis")]
    table += [(row.key, row.level, row.figure, row.limit, row.result, row.basis) for row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(5)]
    for line in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)) + "  " + line[5])
    for failure in failures:
        print(f"targets: {failure}")
    passed = sum(row.result == "PASS" for row in rows)
    opened = sum(row.result == "OPEN" for row in rows)
    print(f"targets: {passed} passed, {opened} open, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
