#!/usr/bin/env python3
"""Tabulate the M8 shapes of the top's supply nets from its DEF.

usage: m8_table.py DEF [--markers VIOLATIONS]

Prints each kind of M8 shape (straps, via landings) with its width, pitch
and the gaps between neighbours, and, given sign-off's drc violation list,
which of those gaps hold an M8.S.8 marker.
"""
import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path):
    units = 1000
    via_m8 = {}
    straps = []
    landings = collections.Counter()
    landing_boxes = []
    section = None
    net = None
    via_name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("VIAS", "SPECIALNETS"):
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] in ("VIAS", "SPECIALNETS"):
                section = None
                continue
            if section == "VIAS":
                if words[0] == "-":
                    via_name = words[1]
                via_m8.setdefault(via_name, None)
                text = line
                rule = re.search(r"LAYERS (\S+) \S+ (\S+)", text)
                if rule and "M8" in rule.groups():
                    via_m8[via_name] = ("rule", text)
                for rect in re.finditer(r"RECT M8 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                    via_m8[via_name] = ("rect", tuple(int(v) for v in rect.groups()))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                    continue
                if "M8" in words and "STRIPE" in words:
                    index = words.index("M8")
                    width = int(words[index + 1])
                    ends = POINT.findall(line)
                    if len(ends) == 2:
                        (x0, y0), (x1, y1) = ends
                        x1 = x0 if x1 == "*" else x1
                        y1 = y0 if y1 == "*" else y1
                        straps.append((net, int(x0), int(y0), int(x1), int(y1), width))
                        continue
                if len(words) > 1 and words[1] in ("M7", "M8") and "STRIPE" in words:
                    ends = POINT.findall(line)
                    name = words[-1]
                    if name in via_m8 and via_m8[name] is not None and ends:
                        landings[(net, name)] += 1
                        x, y = (int(v) for v in ends[0])
                        landing_boxes.append((net, name, x, y))
    return units, via_m8, straps, landings, landing_boxes


def via_box(definition):
    kind, data = definition
    if kind == "rect":
        return data
    cut = re.search(r"CUTSIZE (\d+) (\d+)", data)
    spacing = re.search(r"CUTSPACING (\d+) (\d+)", data)
    enclosure = re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", data)
    rowcol = re.search(r"ROWCOL (\d+) (\d+)", data)
    layers = re.search(r"LAYERS (\S+) \S+ (\S+)", data).groups()
    cut_x, cut_y = map(int, cut.groups())
    space_x, space_y = map(int, spacing.groups())
    rows, columns = map(int, rowcol.groups())
    array_x = columns * cut_x + (columns - 1) * space_x
    array_y = rows * cut_y + (rows - 1) * space_y
    values = list(map(int, enclosure.groups()))
    x_enclosure, y_enclosure = (values[0], values[1]) if layers[0] == "M8" else (values[2], values[3])
    half_x = array_x // 2 + x_enclosure
    half_y = array_y // 2 + y_enclosure
    return (-half_x, -half_y, half_x, half_y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--markers")
    arguments = parser.parse_args()
    units, via_m8, straps, landings, landing_boxes = read_def(arguments.def_file)
    if not straps:
        sys.exit("m8_table: no M8 straps in " + arguments.def_file)
    um = lambda value: value / units

    print("M8 straps")
    horizontal = [s for s in straps if s[2] == s[4]]
    vertical = [s for s in straps if s[2] != s[4]]
    if vertical:
        sys.exit("m8_table: %d M8 straps are not horizontal" % len(vertical))
    kinds = collections.Counter((s[0], s[5], s[1], s[3]) for s in horizontal)
    for (net, width, x0, x1), count in sorted(kinds.items()):
        print("  %-4s %3d straps  width %.3f um  x %.3f to %.3f um" % (net, count, um(width), um(x0), um(x1)))
    rows = sorted((s[2], s[0], s[5]) for s in horizontal)
    pitches = collections.Counter()
    gaps = collections.Counter()
    for (y0, net0, w0), (y1, net1, w1) in zip(rows, rows[1:]):
        pitches[y1 - y0] += 1
        gaps[(y1 - w1 // 2) - (y0 + w0 // 2)] += 1
    for pitch, count in sorted(pitches.items()):
        print("  centre to centre %.3f um: %d pairs" % (um(pitch), count))
    for gap, count in sorted(gaps.items()):
        print("  gap %.3f um: %d pairs" % (um(gap), count))
    same = collections.Counter()
    for net in sorted({r[1] for r in rows}):
        ys = [r[0] for r in rows if r[1] == net]
        for a, b in zip(ys, ys[1:]):
            same[(net, b - a)] += 1
    for (net, pitch), count in sorted(same.items()):
        print("  %s pitch %.3f um: %d" % (net, um(pitch), count))
    print("  lowest centre %.3f um (%s), highest %.3f um (%s)" % (um(rows[0][0]), rows[0][1], um(rows[-1][0]), rows[-1][1]))

    print("M8 via landings")
    strap_rows = {(r[1], r[0]): r[2] for r in rows}
    outside = collections.Counter()
    for net, name, x, y in landing_boxes:
        box = via_box(via_m8[name])
        low, high = y + box[1], y + box[3]
        inside = any(n == net and low >= yc - w // 2 and high <= yc + w // 2
                     for (n, yc), w in strap_rows.items() if abs(yc - y) < 2 * units)
        if not inside:
            outside[name] += 1
    for (net, name), count in sorted(landings.items()):
        box = via_box(via_m8[name])
        print("  %-4s %-36s %6d  M8 %.3f x %.3f um" % (net, name, count, um(box[2] - box[0]), um(box[3] - box[1])))
    print("  landings reaching past their strap: %d" % sum(outside.values()))
    for name, count in sorted(outside.items()):
        print("    %s %d" % (name, count))

    if arguments.markers:
        marked = collections.Counter()
        other = 0
        gap_rows = {}
        for (y0, net0, w0), (y1, net1, w1) in zip(rows, rows[1:]):
            gap_rows[(y0 + w0 // 2, y1 - w1 // 2)] = (net0, net1)
        total = 0
        with open(arguments.markers) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0] != "M8.S.8":
                    continue
                total += 1
                y0 = round(float(words[2]) * units)
                y1 = round(float(words[4]) * units)
                if (y0, y1) in gap_rows:
                    marked[gap_rows[(y0, y1)] + (y1 - y0,)] += 1
                else:
                    other += 1
        print("M8.S.8 markers: %d" % total)
        for (net0, net1, gap), count in sorted(marked.items()):
            print("  between %s and %s straps %.3f um apart: %d" % (net0, net1, um(gap), count))
        print("  elsewhere: %d" % other)


if __name__ == "__main__":
    main()
