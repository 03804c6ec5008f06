import argparse
import re
import sys

COMPONENT = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ (PLACED|FIXED|COVER|UNPLACED)"
                       r"(?: \( (-?\d+) (-?\d+) \) (\w+))?)?(?: \+ [A-Z]+ \S+)* ;$")
FILLER = re.compile(r"^FILLER")


def read_components(path):
    """Cell instances of a DEF as name -> (master, status, x, y, orientation)."""
    try:
        with open(path) as file:
            lines = file.read().split("\n")
    except OSError as error:
        sys.exit(f"moved_cells: {error}")
    components = {}
    inside = False
    statement = ""
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not inside:
            if words[:1] == ["COMPONENTS"]:
                inside = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            return components
        statement = (statement + " " + line.strip()).strip()
        if not statement.endswith(";"):
            continue
        match = COMPONENT.match(statement)
        if not match:
            sys.exit(f"moved_cells: {path}:{number}: unparsed line: {statement}")
        name, master, status, x, y, orientation = match.groups()
        components[name] = (master, status, x, y, orientation)
        statement = ""
    sys.exit(f"moved_cells: {path} has no complete COMPONENTS section")


def read_cone(path):
    """Cells that the ECO added or removed, one a line as 'added NAME MASTER' or 'removed NAME MASTER'."""
    cone = {}
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if len(words) != 3 or words[0] not in ("added", "removed"):
                    sys.exit(f"moved_cells: {path}:{number}: unparsed line: {line.rstrip()}")
                cone[words[1]] = words[0]
    except OSError as error:
        sys.exit(f"moved_cells: {error}")
    if not cone:
        sys.exit(f"moved_cells: {path} lists no cell")
    return cone


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="DEF of the frozen routed design")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--cells", required=True, help="cells that the ECO added or removed")
    parser.add_argument("--limit", type=float, help="largest share of moved cells, in percent")
    parser.add_argument("--shift", type=float, help="percent of the cells outside the cone to shift by one site")
    parser.add_argument("--write", help="where the shifted copy of the ECO DEF goes")
    parser.add_argument("--table", help="where the sign-off's [frozen] table goes, with the removed cells")
    arguments = parser.parse_args()

    frozen = read_components(arguments.frozen)
    eco = read_components(arguments.eco)
    cone = read_cone(arguments.cells)

    # FROZEN TABLE
    # The removed cells are the only start cells that may leave their place. The sign-off check does not count
    # fill.
    if arguments.table:
        removed = sorted(name for name, kind in cone.items() if kind == "removed")
        with open(arguments.table, "w") as file:
            file.write("[frozen]\n")
            file.write(f'start = "{arguments.frozen}"\n')
            file.write('keep = ["pins", "pin_order", "outline", "placement"]\n')
            file.write("except = [\n")
            for name in removed:
                file.write(f'    "{name}",\n')
            file.write("]\n")
            file.write('reason = "the gates of the old cones that nothing reads any more are removed"\n')
        print(f"moved_cells: {len(removed)} removed cells listed in {arguments.table}")
        return

    # BAD COPY
    # Every n-th placed cell outside the cone is moved one site to the right, so that the check can be seen
    # to fail on it.
    if arguments.shift is not None:
        if not arguments.write:
            sys.exit("moved_cells: --shift needs --write")
        names = [name for name in sorted(eco) if name not in cone and name in frozen
                 and not FILLER.match(eco[name][0]) and eco[name][2] is not None and eco[name][1] == "PLACED"]
        step = max(1, round(100.0 / arguments.shift))
        shifted = set(names[::step])
        with open(arguments.eco) as file:
            text = file.read()
        lines = text.split("\n")
        for index, line in enumerate(lines):
            match = re.match(r"^\s*- (\S+) \S+ .*\+ PLACED \( (-?\d+) (-?\d+) \)", line)
            if match and match.group(1) in shifted:
                x = int(match.group(2))
                lines[index] = line.replace(f"( {x} {match.group(3)} )", f"( {x + 54} {match.group(3)} )", 1)
        with open(arguments.write, "w") as file:
            file.write("\n".join(lines))
        print(f"moved_cells: {len(shifted)} cells shifted in {arguments.write}")
        return

    # SHARE
    # Fillers are taken out and placed again around the new cells, so they are not counted.
    counted = [name for name, item in frozen.items() if not FILLER.match(item[0])]
    outside = [name for name in counted if name not in cone]
    moved = []
    for name in outside:
        before = frozen[name]
        after = eco.get(name)
        if after is None or after[2:] != before[2:]:
            moved.append(name)
    share = 100.0 * len(moved) / len(counted)
    print(f"moved_cells: {len(counted)} cell instances, {len(counted) - len(outside)} in the cone, "
          f"{len(moved)} moved or removed outside it: {share:.2f}%")
    for name in moved[:20]:
        print(f"moved_cells: moved {name}")
    if arguments.limit is not None and share > arguments.limit:
        print(f"moved_cells: {share:.2f}% is over the limit of {arguments.limit:.2f}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
