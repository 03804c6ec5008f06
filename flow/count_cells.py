import collections
import glob
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def cell_sizes():
    sizes = {}
    lef_dir = os.path.join(os.environ["PLATFORM_DIR"], "lef")
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes.setdefault(master, float(words[1]) * float(words[3]))
                    master = None
    return sizes


def unit_of(name):
    name = name.lstrip("\\")
    if "." in name:
        return name.split(".")[0]
    return "(own level)"


def main(netlist):
    sizes = cell_sizes()
    counts = collections.Counter()
    areas = collections.Counter()
    flops = collections.Counter()
    macros = []
    slvt = 0
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, name = match.groups()
            unit = unit_of(name)
            if master not in sizes:
                macros.append((name.lstrip("\\"), master))
                continue
            if not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL")):
                macros.append((name.lstrip("\\"), master))
                continue
            counts[unit] += 1
            areas[unit] += sizes[master]
            if master.startswith(("DFF", "SDF")):
                flops[unit] += 1
            if master.endswith("_SL"):
                slvt += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"count_cells: no cells found in {netlist}")
    print(f"{'unit':<24}{'cells':>8}{'flops':>8}{'area um2':>12}")
    for unit in sorted(counts):
        print(f"{unit:<24}{counts[unit]:>8}{flops[unit]:>8}{areas[unit]:>12.1f}")
    print(f"{'total':<24}{total:>8}{sum(flops.values()):>8}{sum(areas.values()):>12.1f}")
    macro_area = sum(sizes.get(master, 0.0) for _, master in macros)
    print(f"macros {len(macros)}, area {macro_area:.1f} um2; SLVT {100.0 * slvt / total:.1f}% of cells")
    for name, master in sorted(macros):
        print(f"  {name} {master}")


if __name__ == "__main__":
    main(sys.argv[1])
