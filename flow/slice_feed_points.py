import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class DefError(Exception):
    pass


def statements(path, section):
    """Yield each statement of one DEF section as a list of tokens."""
    inside = False
    words = []
    with open(path) as lines:
        for line in lines:
            head = line.split(None, 2)
            if not inside:
                if head and head[0] == section:
                    inside = True
                continue
            if head[:2] == ["END", section]:
                if words:
                    raise DefError(f"{path}: {section} ends inside a statement")
                return
            new = line.replace("(", " ( ").replace(")", " ) ").split()
            words += new
            while ";" in new:
                end = words.index(";")
                if words[:1] == ["-"]:
                    yield words[1:end]
                words = words[end + 1:]
                new = words
    raise DefError(f"{path}: no {section} section")


def die_area(path):
    with open(path) as lines:
        for line in lines:
            if line.startswith("DIEAREA"):
                return [int(value) for corner in POINT.findall(line) for value in corner]
    raise DefError(f"{path}: no DIEAREA")


# VIA LAYERS
def via_layers(path):
    layers = {}
    for words in statements(path, "VIAS"):
        name = words[0]
        if "LAYERS" in words:
            index = words.index("LAYERS")
            layers[name] = {words[index + 1], words[index + 3]}
        else:
            layers[name] = {words[index + 1] for index, word in enumerate(words) if word == "RECT"
                            and not words[index + 1].startswith("V")}
    return layers


# SLICE INSTANCES
def instances(path, master):
    found = {}
    for words in statements(path, "COMPONENTS"):
        if words[1] != master:
            continue
        if "FIXED" in words:
            index = words.index("FIXED")
        elif "PLACED" in words:
            index = words.index("PLACED")
        else:
            raise DefError(f"{path}: {words[0]} is not placed")
        found[words[0]] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
    if not found:
        raise DefError(f"{path}: no instance of {master}")
    return found


def to_local(x, y, place, width, height):
    origin_x, origin_y, orient = place
    if orient == "N":
        return x - origin_x, y - origin_y
    if orient == "FN":
        return origin_x + width - x, y - origin_y
    if orient == "S":
        return origin_x + width - x, origin_y + height - y
    if orient == "FS":
        return x - origin_x, origin_y + height - y
    raise DefError(f"orientation {orient} is not handled")


# SUPPLY PINS OF THE SLICE
def supply_pins(path, nets):
    boxes = {net: [] for net in nets}
    for words in statements(path, "PINS"):
        net = words[words.index("NET") + 1] if "NET" in words else None
        if net not in boxes:
            continue
        ports = []
        for word_index, word in enumerate(words):
            if word == "PORT":
                ports.append([])
            elif word == "LAYER":
                if not ports:
                    ports.append([])
                corners = POINT.findall(" ".join(words[word_index + 2:word_index + 12]))[:2]
                ports[-1].append([words[word_index + 1]] + [int(value) for corner in corners for value in corner])
            elif word in ("FIXED", "PLACED"):
                if words[word_index + 5] != "N":
                    raise DefError(f"{path}: pin of {net} placed {words[word_index + 5]}")
                shift_x, shift_y = int(words[word_index + 2]), int(words[word_index + 3])
                for layer, x0, y0, x1, y1 in ports[-1]:
                    boxes[net].append((layer, x0 + shift_x, y0 + shift_y, x1 + shift_x, y1 + shift_y))
    for net, found in boxes.items():
        if not found:
            raise DefError(f"{path}: no pin boxes on {net}")
    return boxes


# STACKED VIAS OF THE TOP
def via_sites(path, nets, layers):
    sites = {net: {} for net in nets}
    for words in statements(path, "SPECIALNETS"):
        net = words[0]
        if net not in sites:
            continue
        text = " ".join(words)
        for segment in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER| NEW ", text)[1:]:
            segment = segment.split(" + USE ")[0].split(" + SOURCE ")[0]
            if " DO " in segment:
                raise DefError(f"{path}: via arrays on {net} are not handled")
            tail = segment.rsplit(")", 1)[-1].split()
            if not tail:
                continue
            via = tail[0]
            if via not in layers:
                raise DefError(f"{path}: via {via} on {net} has no definition in VIAS")
            x, y = POINT.findall(segment)[-1]
            sites[net].setdefault((int(x), int(y)), set()).update(layers[via])
    return sites


def stacks(sites, bottom, top):
    wanted = {f"M{level}" for level in range(bottom, top + 1)}
    return {point for point, reached in sites.items() if wanted <= reached}


def on_pin(point, boxes, layer):
    x, y = point
    return any(box[0] == layer and box[1] <= x <= box[3] and box[2] <= y <= box[4] for box in boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/wqs_top/6_final.def")
    parser.add_argument("--slice", default="build/wqs_slice/6_final.def")
    parser.add_argument("--master", default="wqs_slice")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--pin-layer", type=int, default=5)
    parser.add_argument("--feed-layer", type=int, default=8)
    options = parser.parse_args()

    pin_layer = f"M{options.pin_layer}"
    x0, y0, x1, y1 = die_area(options.slice)
    width, height = x1 - x0, y1 - y0
    pins = supply_pins(options.slice, options.nets)
    placed = instances(options.top, options.master)
    sites = via_sites(options.top, options.nets, via_layers(options.top))

    # PER INSTANCE
    # Every stack over a slice must land on that slice's pin of its own net, else the transform is wrong.
    points = {}
    for net in options.nets:
        full = stacks(sites[net], options.pin_layer, options.feed_layer)
        for name, place in sorted(placed.items()):
            local = set()
            for x, y in full:
                lx, ly = to_local(x, y, place, width, height)
                if not (0 <= lx <= width and 0 <= ly <= height):
                    continue
                if not on_pin((lx, ly), pins[net], pin_layer):
                    raise DefError(f"{name}: stack of {net} at ({x / 1000} {y / 1000}) misses the slice's pins")
                local.add((lx, ly))
            if not local:
                raise DefError(f"{name}: no stack of {net} from {pin_layer} to M{options.feed_layer}")
            points[net, name] = local

    # CHOICE OF SITES
    # If the instances differ, the one with the fewest stacks on a net is taken for it, because it is the
    # worst fed.
    print(f"# Generated by flow/slice_feed_points.py from the routed top and slice, run from the project root:")
    print(f"#   python3 flow/slice_feed_points.py --top {options.top} --slice {options.slice} "
          f"> signoff/wqs_slice_power.toml")
    print(f"# The points are the stacked vias from {pin_layer} to M{options.feed_layer} in the slice's own "
          f"coordinates, on each net those of its sparsest instance.")
    print("[power]")
    for net in options.nets:
        sets = {name: points[net, name] for name in sorted(placed)}
        common = set.intersection(*sets.values())
        union = set.union(*sets.values())
        sparsest = min(sorted(sets), key=lambda name: len(sets[name]))
        counts = ", ".join(f"{name} {len(sites)}" for name, sites in sets.items())
        print(f"{net}: {counts}; common {len(common)}, union {len(union)}; taken {sparsest}", file=sys.stderr)
        listed = [f'["{pin_layer}", {x / 1000:.3f}, {y / 1000:.3f}]' for x, y in sorted(sets[sparsest])]
        print(f"# {net}: {len(listed)} sites of {sparsest}")
        print(f"sources.{net} = [")
        for index in range(0, len(listed), 4):
            print("    " + ", ".join(listed[index:index + 4]) + ",")
        print("]")

if __name__ == "__main__":
    try:
        main()
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"slice_feed_points: {error}", file=sys.stderr)
        sys.exit(1)
