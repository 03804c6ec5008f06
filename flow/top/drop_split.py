#!/usr/bin/env python3
"""Split the static drop of the top or of the slice by layer at its worst points.

usage: drop_split.py --level top --def DEF --signoff DIR --slice-mw MW --out DIR [--jobs N]
       drop_split.py --level slice --def DEF --signoff DIR --sources TABLE --out DIR [--jobs N]

DIR is a sign-off run of that level that holds power/instances.tsv. Each rail
is solved as laid out and then with the layers made ideal one group after the
other, from the feed points down. A group's part of the drop at a point is
what making it ideal takes away after the groups above it, so the parts add
up to the whole drop.
"""
import argparse
import concurrent.futures
import csv
import os
import subprocess
import sys

from drop_map import region

# The top is fed at the bumps on M9, the slice at the top's stacked vias on its M5 pins. A feed point
# becomes a box of the size that the sign-off's tables give it.
LEVELS = {
    "top": {
        "groups": [
            ("as laid out", ""),
            ("M9 and V8", "M9 V8"),
            ("M8", "M8"),
            ("stacked vias V5 to V7 with M6 and M7", "V5 V6 V7 M6 M7"),
            ("M5", "M5"),
            ("M1 to M4 with V1 to V4", "M1 M2 M3 M4 V1 V2 V3 V4"),
        ],
        "half": "1.9 1.9",
        "regions": ("slice", "in-flight macro", "spine", "band"),
    },
    "slice": {
        "groups": [
            ("as laid out", ""),
            ("M5", "M5"),
            ("M4 with V4", "M4 V4"),
            ("M1 to M3 with V1 to V3", "M1 M2 M3 V1 V2 V3"),
        ],
        "half": "0.06 0.08",
        "regions": ("macro", "cell"),
    },
}


def slice_region(instance, y):
    return "macro" if instance.endswith(".u_macro") else "cell"


def read_drops(path, net):
    drops = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"drop_split: {path} does not start with the expected header: {header}")
        for row in rows:
            if len(row) != 6:
                sys.exit(f"drop_split: {path}: a row of {len(row)} fields")
            instance, _, _, x, y, volts = row
            volts = float(volts)
            drop = 0.7 - volts if net == "VDD" else volts
            key = instance
            if key not in drops or drop > drops[key][0]:
                drops[key] = (drop, float(x), float(y))
    if not drops:
        sys.exit(f"drop_split: {path} holds no points")
    return drops


def solve(arguments, net, index, ideal):
    out = os.path.join(arguments.out, f"{net}_{index}.voltage.csv")
    log = os.path.join(arguments.out, f"{net}_{index}.log")
    environment = dict(os.environ, SPLIT_DEF=arguments.def_file, SPLIT_NET=net, SPLIT_IDEAL=ideal,
                       SPLIT_POWERS=os.path.join(arguments.out, "powers.tsv"), SPLIT_SOURCES=arguments.sources,
                       SPLIT_OUT=out, SPLIT_LEVEL=arguments.level, SPLIT_HALF=LEVELS[arguments.level]["half"])
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                                 "flow/top/drop_split.tcl"], env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(out):
        sys.exit(f"drop_split: the solver failed for {net} with ideal '{ideal}', see {log}")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), default="top")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--signoff", required=True, help="a sign-off run of the top, for power/instances.tsv")
    parser.add_argument("--sources", default="signoff/wqs_top_power.toml")
    parser.add_argument("--slice-mw", type=float, help="each slice's power in its own sign-off, for the top")
    parser.add_argument("--macro-mw", type=float, default=3.0, help="added to each memory's power")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--count", type=int, default=4, help="worst points of each region")
    arguments = parser.parse_args()
    if arguments.level == "top" and arguments.slice_mw is None:
        parser.error("the top needs --slice-mw")
    level = LEVELS[arguments.level]
    groups = level["groups"]
    ideals = [" ".join(ideal for _, ideal in groups[:index + 1]).strip() for index in range(len(groups))]
    classify = region if arguments.level == "top" else slice_region
    os.makedirs(arguments.out, exist_ok=True)

    # LOADS
    rows = 0
    with open(os.path.join(arguments.signoff, "power", "instances.tsv"), newline="") as source, \
            open(os.path.join(arguments.out, "powers.tsv"), "w") as target:
        table = csv.DictReader(source, delimiter="\t")
        for row in table:
            watts = float(row["total_w"])
            if row["cell"] == "wqs_slice":
                watts = arguments.slice_mw / 1000
            elif row["cell"].startswith("fake"):
                watts += arguments.macro_mw / 1000
            target.write(f"{row['instance']}\t{watts!r}\n")
            rows += 1
    if rows == 0:
        sys.exit("drop_split: no instance powers")

    # SOLVES
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        for net in ("VDD", "VSS"):
            for index, ideal in enumerate(ideals):
                jobs[(net, index)] = pool.submit(solve, arguments, net, index, ideal)
    results = {key: read_drops(job.result(), key[0]) for key, job in jobs.items()}

    # TABLE
    print("drop in mV at each rail's worst points, split by layer from the feed points down")
    print("%-4s %-16s %-26s %8s %8s " % ("rail", "region", "instance", "x", "y") +
          " ".join("%7s" % name.split()[0] for name, _ in groups[1:]) + "   whole   left")
    for net in ("VDD", "VSS"):
        base = results[(net, 0)]
        worst = {}
        for instance, (drop, x, y) in base.items():
            worst.setdefault(classify(instance, y), []).append((drop, instance, x, y))
        for name in level["regions"]:
            for drop, instance, x, y in sorted(worst.get(name, []), reverse=True)[:arguments.count]:
                levels = [results[(net, index)][instance][0] for index in range(len(groups))]
                parts = [above - below for above, below in zip(levels, levels[1:])]
                print("%-4s %-16s %-26s %8.2f %8.2f " % (net, name, instance[:26], x, y) +
                      " ".join("%7.2f" % (1000 * part) for part in parts) +
                      "  %6.2f %6.2f" % (1000 * drop, 1000 * levels[-1]))
    print("groups: " + "; ".join(f"{name.split()[0]} = {name}" for name, _ in groups[1:]))


if __name__ == "__main__":
    main()
