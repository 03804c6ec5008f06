"""Hold budgets at FF from the JSON path reports written by hold_budget.tcl."""
import json
import re
import statistics
import sys

EARLY = 0.95
LATE = 1.05
UNCERTAINTY = 8.0


def read_paths(file_name):
    text = open(file_name).read()
    paths = []
    for block in re.findall(r'\{"checks": \[.*?\n\]\n\}', text, re.S):
        paths.extend(json.loads(block)["checks"])
    if not paths:
        sys.exit(f"hold_budget: no paths in {file_name}")
    return paths


def budget(path):
    ps = 1e12
    launch = path["source_clock_path"][-1]["arrival"] * ps
    required = path["required_time"] * ps
    crpr = path["crpr"] * ps
    if "target_clock_path" in path:
        capture = path["target_clock_path"][-1]["arrival"] * ps
    else:
        capture = required - UNCERTAINTY + crpr
    points = path["source_path"]
    start = points[0]["arrival"] * ps
    arrival = path["data_arrival_time"] * ps
    hold_delay = 0.0
    hold_cells = set()
    previous = start
    for point in points[1:]:
        now = point["arrival"] * ps
        if point["instance"].startswith("hold"):
            hold_delay += now - previous
            hold_cells.add(point["instance"])
        previous = now
    data = arrival - launch
    derate = (capture - capture / LATE) + (launch / EARLY - launch)
    return {
        "start": path["startpoint"],
        "end": path["endpoint"],
        "slack": path["slack"] * ps,
        "data": data,
        "hold_delay": hold_delay,
        "hold_cells": hold_cells,
        "data_without_hold": data - hold_delay,
        "skew": capture / LATE - launch / EARLY,
        "derate": derate + crpr,
        "library_hold": required - capture - UNCERTAINTY - crpr,
        "slack_without_hold": path["slack"] * ps - hold_delay,
    }


def endpoint_class(item):
    start = item["start"]
    end = item["end"]
    if "/" not in end:
        return "output"
    if start.startswith("client_"):
        return "client input"
    if "/" not in start:
        return "other input"
    if re.match(r"u_slice\d", start):
        return "from a slice"
    if end.endswith("/SI"):
        return "scan input"
    if re.match(r"u_inflight\d", end):
        return "memory pin"
    if re.match(r"u_slice\d", end):
        return "slice pin"
    if end.endswith("/D"):
        return "D"
    return "other cell"


def row(label, item):
    return (f"{label:<10} {item['start'][:34]:<34} {item['end'][-44:]:<44} {item['data_without_hold']:7.1f} "
            f"{item['skew']:6.1f} {item['derate']:6.1f} {UNCERTAINTY:5.1f} {item['library_hold']:5.1f} "
            f"{item['slack_without_hold']:7.1f} {len(item['hold_cells']):3d} {item['hold_delay']:6.1f} {item['slack']:6.1f}")


HEADER = (f"{'':<10} {'start':<34} {'end':<44} {'data':>7} {'skew':>6} {'derate':>6} {'unc':>5} {'hold':>5} "
          f"{'slack-':>7} {'buf':>3} {'bufdly':>6} {'slack':>6}")


def main():
    client = [budget(path) for path in read_paths(sys.argv[1])]
    endpoints = [budget(path) for path in read_paths(sys.argv[2])]

    print("hold_budget: client inputs, worst and median bit of each port (ps)")
    print(HEADER)
    for port in range(8):
        bits = [item for item in client if re.fullmatch(r"client_req_data\[(\d+)\]", item["start"])
                and int(re.search(r"\d+", item["start"]).group()) // 96 == port]
        bits += [item for item in client if item["start"] in (f"client_req_valid[{port}]",
                                                              f"client_rsp_credit[{port}]")]
        bits.sort(key=lambda item: item["slack_without_hold"])
        print(row(f"port {port} worst", bits[0]))
        print(row(f"port {port} median", bits[len(bits) // 2]))
    carried = sum(1 for item in client if item["hold_cells"])
    print(f"hold_budget: client input bits {len(client)}, with hold buffers {carried}, "
          f"hold buffers on their worst paths {len(set().union(*(i['hold_cells'] for i in client)))}")

    print("hold_budget: endpoints under 60 ps at FF by class, worst and median of those with hold buffers (ps)")
    print(HEADER)
    classes = {}
    for item in endpoints:
        classes.setdefault(endpoint_class(item), []).append(item)
    for name, items in sorted(classes.items()):
        buffered = sorted((item for item in items if item["hold_cells"]), key=lambda i: i["slack_without_hold"])
        cells = set().union(*(item["hold_cells"] for item in items)) if items else set()
        print(f"hold_budget: class {name}: endpoints {len(items)}, with hold buffers {len(buffered)}, "
              f"hold buffers {len(cells)}, median skew {statistics.median(i['skew'] for i in items):.1f}, "
              f"median derate {statistics.median(i['derate'] for i in items):.1f}")
        if buffered:
            print(row("worst", buffered[0]))
            print(row("median", buffered[len(buffered) // 2]))


main()
