import argparse
import collections
import re
import sys

ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
PROPERTIES = ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
KEYWORDS = ROUTING + PROPERTIES + ("TAPER", "TAPERRULE", "STYLE", "SHAPE", "WIDTH", "SUBNET", "PROPERTY")


class Unparsed(Exception):
    pass


def fail(message):
    print(f"rerouted_nets: {message}", file=sys.stderr)
    sys.exit(2)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def parse_point(tokens, index, previous):
    """A point '( x y [extension] )' from index, with '*' taken from the previous point."""
    if tokens[index] != "(":
        raise ValueError
    x, y = tokens[index + 1], tokens[index + 2]
    x = previous[0] if x == "*" else int(x)
    y = previous[1] if y == "*" else int(y)
    if tokens[index + 3] == ")":
        return (x, y), index + 4
    if tokens[index + 4] != ")":
        raise ValueError
    return (x, y, int(tokens[index + 3])), index + 5


def parse_net(tokens):
    """Name and wire of one NETS statement, the wire as a multiset of segments, vias and patches."""
    index = 0
    try:
        if tokens[0] != "-":
            raise ValueError
        name = plain(tokens[1])
        index = 2

        # Connections
        while tokens[index] == "(":
            if tokens[index + 3] != ")":
                raise ValueError
            index += 4

        # Properties and wiring
        elements = []
        rule = None
        while tokens[index] == "+":
            keyword = tokens[index + 1]
            if keyword in PROPERTIES:
                if keyword == "NONDEFAULTRULE":
                    rule = tokens[index + 2]
                index += 3
                continue
            if keyword not in ROUTING:
                raise ValueError
            index += 2
            while True:
                layer = tokens[index]
                index += 1
                attributes = []
                while tokens[index] in ("TAPER", "TAPERRULE", "STYLE") or tokens[index].isdigit():
                    if tokens[index] in ("TAPERRULE", "STYLE"):
                        attributes.append(tokens[index] + " " + tokens[index + 1])
                        index += 2
                    else:
                        attributes.append(tokens[index])
                        index += 1
                attributes = tuple(attributes)
                previous, index = parse_point(tokens, index, (None, None))
                if None in previous:
                    raise ValueError
                mask = None
                first = len(elements)
                while tokens[index] not in ("NEW", "+", ";"):
                    word = tokens[index]
                    if word == "MASK":
                        mask = tokens[index + 1]
                        index += 2
                        continue
                    if word == "(":
                        point, index = parse_point(tokens, index, previous)
                        elements.append(("segment", layer, previous, point, mask, attributes))
                        previous = point
                    elif word == "RECT":
                        corners = tuple(int(value) for value in tokens[index + 2:index + 6])
                        if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                            raise ValueError
                        elements.append(("rect", layer, previous, corners, mask, attributes))
                        index += 7
                    elif word == "VIRTUAL":
                        point, index = parse_point(tokens, index + 1, previous)
                        elements.append(("virtual", layer, previous, point, mask, attributes))
                        previous = point
                    elif word in KEYWORDS or not (word[0].isalpha() or word[0] == "_"):
                        raise ValueError
                    else:
                        # Via
                        orientation = None
                        if tokens[index + 1] in ORIENTATIONS:
                            orientation = tokens[index + 1]
                            index += 1
                        elements.append(("via", word, previous, orientation, mask, attributes))
                        index += 1
                    mask = None
                if len(elements) == first:
                    elements.append(("point", layer, previous, None, mask, attributes))
                if tokens[index] != "NEW":
                    break
                index += 1

        if tokens[index] == ";" and index == len(tokens) - 1:
            return name, collections.Counter((rule,) + element for element in elements)
    except (IndexError, ValueError):
        pass
    raise Unparsed(index)


def read_nets(path):
    """Signal nets of a DEF as name -> wire, and the lines of the file."""
    try:
        with open(path) as file:
            lines = file.read().split("\n")
    except OSError as error:
        fail(error)
    nets = {}
    expected = None
    tokens = []
    counts = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if expected is None:
            if words[:1] == ["NETS"]:
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    fail(f"{path}:{number}: unparsed line: {line.strip()}")
                expected = int(words[1])
            continue
        if words[:2] == ["END", "NETS"]:
            if tokens:
                fail(f"{path}:{counts[0][0]}: net statement without ';': {lines[counts[0][0] - 1].strip()}")
            if len(nets) != expected:
                fail(f"{path}: NETS announces {expected} nets, {len(nets)} were read")
            return nets, lines
        tokens.extend(words)
        counts.append((number, len(words)))
        if words[-1:] != [";"]:
            continue

        # Statement
        try:
            name, wire = parse_net(tokens)
        except Unparsed as error:
            position = error.args[0]
            for start, count in counts:
                if position < count:
                    break
                position -= count
            fail(f"{path}:{start}: unparsed line: {lines[start - 1].strip()}")
        if name in nets:
            fail(f"{path}:{counts[0][0]}: net {name} appears twice")
        nets[name] = wire
        tokens = []
        counts = []
    fail(f"{path} has no complete NETS section")


def read_touched(path):
    """Nets whose pins the ECO changed, one a line, as the database names them."""
    touched = set()
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if len(words) > 1:
                    fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
                touched.update(plain(word) for word in words)
    except OSError as error:
        fail(error)
    return touched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="DEF of the frozen routed design")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--touched", required=True, help="nets whose pins the ECO changed")
    parser.add_argument("--limit", type=float, help="largest share of rerouted untouched nets, in percent")
    parser.add_argument("--list", help="where the untouched nets with changed wires are listed")
    parser.add_argument("--reroute", type=float, help="percent of the untouched nets to move by one track")
    parser.add_argument("--write", help="where the rerouted copy of the ECO DEF goes")
    parser.add_argument("--pending", help="list of open items, whose row KEY makes a miss open")
    parser.add_argument("--key", default="eco_rerouted_nets", help="key of this check's row in the list")
    arguments = parser.parse_args()

    frozen, _ = read_nets(arguments.frozen)
    eco, lines = read_nets(arguments.eco)
    touched = read_touched(arguments.touched)
    untouched = sorted(name for name in frozen if name not in touched)
    if not untouched:
        fail(f"{arguments.frozen} has no untouched net to compare")
    if touched and not touched & (frozen.keys() | eco.keys()):
        fail(f"no net of {arguments.touched} is found in either DEF")

    # BAD COPY
    # The first point of every n-th routed untouched net is moved by 36, one M2 and M3 track, so that the
    # check can be seen to fail on it.
    if arguments.reroute is not None:
        if not arguments.write:
            fail("--reroute needs --write")
        names = [name for name in untouched if eco.get(name)]
        step = max(1, round(100.0 / arguments.reroute))
        chosen = set(names[::step])
        inside = False
        name = None
        rerouted = 0
        for index, line in enumerate(lines):
            words = line.split()
            if words[:1] == ["NETS"] or words[:2] == ["END", "NETS"]:
                inside = words[0] == "NETS"
                continue
            if not inside:
                continue
            if words[:1] == ["-"]:
                name = plain(words[1])
            match = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) .*?\( (-?\d+) ", line)
            if match and name in chosen:
                x = int(match.group(1))
                lines[index] = line[:match.start(1)] + str(x + 36) + line[match.end(1):]
                chosen.discard(name)
                rerouted += 1
        if chosen:
            fail(f"no wire found in {arguments.eco} for {len(chosen)} nets, such as {sorted(chosen)[0]}")
        with open(arguments.write, "w") as file:
            file.write("\n".join(lines))
        print(f"rerouted_nets: {rerouted} untouched nets moved in {arguments.write}")
        return

    # COMPARISON
    changed = []
    missing = 0
    before = after = common = 0
    for name in untouched:
        old = frozen[name]
        new = eco.get(name, collections.Counter())
        if name not in eco:
            missing += 1
        elif new == old:
            continue
        same = sum((old & new).values())
        changed.append((name, sum(old.values()), sum(new.values()), same))
        before += sum(old.values())
        after += sum(new.values())
        common += same
    added = sorted(name for name in eco if name not in frozen and name not in touched)

    if arguments.list:
        with open(arguments.list, "w") as file:
            for item in changed:
                file.write("%s %d %d %d\n" % item)

    # REPORT
    share = 100.0 * len(changed) / len(untouched)
    print(f"rerouted_nets: {len(frozen)} signal nets, {len(touched)} touched "
          f"({len(frozen) - len(untouched)} of them in the frozen DEF), {len(untouched)} untouched")
    print(f"rerouted_nets: {len(changed)} untouched nets with changed wires "
          f"({missing} of them missing after the ECO): {share:.2f}%")
    if changed:
        print(f"rerouted_nets: their {before} segments and vias became {after}, "
              f"{common} of them unchanged ({100.0 * common / max(before, 1):.1f}%)")
    print(f"rerouted_nets: {len(added)} new nets not in the touched list")
    for name, old, new, same in changed[:20]:
        print(f"rerouted_nets: changed {name} ({old} before, {new} after, {same} kept)")
    for name in added[:20]:
        print(f"rerouted_nets: new {name}")
    if arguments.limit is None:
        return
    listed = False
    if arguments.pending:
        try:
            with open(arguments.pending) as file:
                listed = any(line.split()[:1] == [arguments.key] for line in file)
        except OSError as error:
            fail(error)
    if share > arguments.limit and listed:
        print(f"rerouted_nets: OPEN, {share:.2f}% is over the limit of {arguments.limit:.2f}% "
              f"and listed in {arguments.pending}")
    elif share > arguments.limit:
        print(f"rerouted_nets: {share:.2f}% is over the limit of {arguments.limit:.2f}%")
        sys.exit(1)
    elif listed:
        print(f"rerouted_nets: {share:.2f}% is within the limit but {arguments.key} is listed in "
              f"{arguments.pending}: remove the row")
        sys.exit(1)


if __name__ == "__main__":
    main()
