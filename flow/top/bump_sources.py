import argparse
import math
import re
import sys

BEGIN = "# bump sources, written by flow/top/bump_sources.py from the routed DEF's M9 straps"
END = "# end of bump sources"

parser = argparse.ArgumentParser(description="Feed points of the top's supply nets at a bump array over the die")
parser.add_argument("def_file", help="routed DEF of the top")
parser.add_argument("--config", help="sign-off configuration whose [power] table gets the sources, in place")
parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of one rail, um")
parser.add_argument("--pad", type=float, default=16.0, help="bump pad width, um")
parser.add_argument("--step", type=float, default=4.0, help="spacing of the feed points along a strap, um")
parser.add_argument("--layer", default="M9")
parser.add_argument("--nets", default="VDD,VSS", help="the rail on the even sites first")
args = parser.parse_args()
nets = args.nets.split(",")

# DIE AND STRAPS
# Only straight stripes count. Each strap is kept as its centre line, width and extent in um.
die = None
units = None
straps = {net: [] for net in nets}
net = None
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
with open(args.def_file) as handle:
    in_special = False
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            corners = point.findall(line)
            die = [float(value) for corner in corners for value in corner]
        elif words[0] == "SPECIALNETS":
            in_special = True
        elif words[:2] == ["END", "SPECIALNETS"]:
            break
        elif in_special and words[0] == "-":
            net = words[1] if words[1] in straps else None
        elif in_special and net and args.layer in words and "STRIPE" in words:
            index = words.index(args.layer)
            ends = point.findall(line)
            if len(ends) != 2:
                continue
            (x0, y0), (x1, y1) = ends
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1 = (float(value) / units for value in (x0, y0, x1, y1))
            width = float(words[index + 1]) / units
            if x0 != x1:
                sys.exit(f"bump_sources: {net} has a horizontal {args.layer} stripe at y {y0}, which this map does not handle")
            straps[net].append((x0, width, min(y0, y1), max(y0, y1)))

if die is None or units is None:
    sys.exit(f"bump_sources: {args.def_file} has no UNITS or DIEAREA")
die = [value / units for value in die]
for name, found in straps.items():
    if not found:
        sys.exit(f"bump_sources: {args.def_file} has no {args.layer} stripes on {name}")

# BUMP ARRAY
# Sites lie on a grid of half the rail pitch, centred on the die with every pad inside it. The first net
# takes the sites with both indices even and the second those with both odd, so rows alternate between the
# rails, each rail is a square array at the full pitch and a bump's nearest neighbours are of the other rail.
half = args.pitch / 2
width = die[2] - die[0]
height = die[3] - die[1]
columns = int(math.floor((width - args.pad) / half + 1e-9)) + 1
rows = int(math.floor((height - args.pad) / half + 1e-9)) + 1
x_start = die[0] + (width - (columns - 1) * half) / 2
y_start = die[1] + (height - (rows - 1) * half) / 2
bumps = {name: [] for name in nets}
for row in range(rows):
    for column in range(row % 2, columns, 2):
        bumps[nets[row % 2]].append((x_start + column * half, y_start + row * half))

# FEED POINTS
# A strap is fed only where its whole width lies under the pad. Points stand every step along the strap
# across the pad, so that each M8 crossing under it is near one.
count = round(args.pad / args.step)
offsets = [(index + 0.5) * args.step - args.pad / 2 for index in range(count)]
sources = {name: [] for name in nets}
unfed = {name: 0 for name in nets}
for name in nets:
    for x, y in bumps[name]:
        fed = False
        for centre, strap_width, bottom, top in straps[name]:
            if abs(centre - x) + strap_width / 2 > args.pad / 2:
                continue
            for offset in offsets:
                if bottom <= y + offset <= top:
                    sources[name].append((centre, y + offset))
                    fed = True
        unfed[name] += not fed
    if not sources[name]:
        sys.exit(f"bump_sources: no {name} bump has a {args.layer} strap of its net under it")

print(f"bump_sources: die {width:.3f} x {height:.3f} um, {columns} x {rows} sites at {half:g} um, pad {args.pad:g} um")
for name in nets:
    print(f"bump_sources: {name} {len(bumps[name])} bumps, {unfed[name]} without a strap, {len(sources[name])} feed points")

# CONFIGURATION
lines = [BEGIN, f"# rail pitch {args.pitch:g} um, pad {args.pad:g} um, a point every {args.step:g} um along each strap under a pad"]
for name in nets:
    lines.append(f"sources.{name} = [")
    for x, y in sources[name]:
        lines.append(f'    ["{args.layer}", {x:.3f}, {y:.3f}],')
    lines.append("]")
lines.append(END)
block = "\n".join(lines) + "\n"

if not args.config:
    sys.stdout.write(block)
    sys.exit(0)

with open(args.config) as handle:
    text = handle.read()
if BEGIN in text:
    if END not in text:
        sys.exit(f"bump_sources: {args.config} has the start of a bump block and no end")
    before, rest = text.split(BEGIN, 1)
    after = rest.split(END + "\n", 1)[1]
    text = before + block + after
else:
    # The block ends the [power] table, or starts one at the end of the file.
    match = re.search(r"^\[power\]\n(.*?)(?=^\[|\Z)", text, re.S | re.M)
    if match:
        body = match.group(1).rstrip("\n") + "\n"
        text = text[:match.start(1)] + body + block + "\n" + text[match.end(1):].lstrip("\n")
    else:
        text = text.rstrip("\n") + "\n\n[power]\n" + block
with open(args.config, "w") as handle:
    handle.write(text)
print(f"bump_sources: wrote the sources into {args.config}")
