import argparse
import csv
import sys

# REGIONS
# Die coordinates of the present floorplan: the band rows lie within 4.32 um of the die's south and north
# edges, the slices and in-flight macros are known by their instance names, and the rest is the spine.
def region(instance, y):
    if instance.startswith("u_slice") and "." not in instance and "_clock_" not in instance:
        return "slice"
    if instance.endswith(".u_macro"):
        return "in-flight macro"
    if y < 4.32 or y > 187.92:
        return "band"
    return "spine"


def main():
    parser = argparse.ArgumentParser(description="Worst static drop points of one rail from the sign-off's IR voltages")
    parser.add_argument("voltages", help="ir/NET.voltage.csv of a sign-off run")
    parser.add_argument("--net", required=True, help="VDD or VSS")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the analysis, V")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    points = []
    with open(args.voltages, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"drop_map: {args.voltages} does not start with the expected header: {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != 6:
                sys.exit(f"drop_map: {args.voltages}:{number}: {len(row)} fields")
            instance, _, _, x, y, volts = row
            x, y, volts = float(x), float(y), float(volts)
            drop = args.supply - volts if args.net == "VDD" else volts
            points.append((drop, instance, x, y))
    if not points:
        sys.exit(f"drop_map: {args.voltages} holds no points")
    points.sort(key=lambda point: (-point[0], point[1]))

    # The worst points, one line for each slice or macro and for each 2 um square elsewhere, since a row's cells
    # and fillers share the rail's drop. Then the worst point of each region.
    print(f"{'rail':5} {'drop':>7} {'mV':>6}  {'region':16} {'x':>8} {'y':>8}  instance")
    listed = set()
    for drop, instance, x, y in points:
        kind = region(instance, y)
        place = instance if kind in ("slice", "in-flight macro") else (kind, round(x / 2), round(y / 2))
        if place in listed:
            continue
        listed.add(place)
        print(f"{args.net:5} {100 * drop / args.supply:6.3f}% {1000 * drop:6.2f}  {kind:16} "
              f"{x:8.2f} {y:8.2f}  {instance}")
        if len(listed) == args.count:
            break
    worst = {}
    for drop, instance, x, y in points:
        worst.setdefault(region(instance, y), (drop, instance, x, y))
    for name, (drop, instance, x, y) in sorted(worst.items(), key=lambda item: -item[1][0]):
        print(f"worst {name}: {100 * drop / args.supply:.3f}% at {instance} ({x:.2f}, {y:.2f})")


if __name__ == "__main__":
    main()
