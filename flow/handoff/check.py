import argparse
import hashlib
import os
import re
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
PERIODS = {"func": 1111.0, "shift": 10000.0}
# Functional mode holds scan_en low, and shift leaves it free so that it is timed.
CASES = {"func": "0", "shift": None}


def read(path):
    with open(path) as text:
        return text.read()


def value(text, name, path):
    found = re.search(r"^\s*%s\s*:\s*([-0-9.]+)\s*;" % name, text, re.M)
    if not found:
        raise SystemExit(f"handoff check: {path} has no {name}")
    return float(found.group(1))


def ports(verilog, cell):
    header = re.search(r"^module %s\b(.*?)^endmodule" % cell, verilog, re.M | re.S)
    if not header:
        raise SystemExit(f"handoff check: the netlist has no module {cell}")
    names = set()
    for width, name in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", header.group(1), re.M):
        if width:
            names.update(f"{name}[{bit}]" for bit in range(int(width) + 1))
        else:
            names.add(name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--kit-lib", required=True)
    parser.add_argument("--lef-pins", action="store_true")
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()
    faults = []

    # PRESENCE
    for name in options.files:
        path = os.path.join(options.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"{name} is missing or empty")
    if faults:
        raise SystemExit("handoff check: " + "; ".join(faults))
    path = lambda name: os.path.join(options.folder, name)
    cell = options.cell

    # LIBERTY CORNERS
    for corner, tag in CORNERS.items():
        name = f"{cell}_{corner}.lib"
        text = read(path(name))
        kit = read(os.path.join(options.kit_lib, f"asap7sc7p5t_SEQ_LVT_{tag}_nldm_220123.lib"))
        for field in ("nom_voltage", "nom_temperature"):
            if value(text, field, name) != value(kit, field, tag):
                faults.append(f"{name} has {field} {value(text, field, name)}, the kit's {tag} has {value(kit, field, tag)}")
        if not re.search(r"^library \(%s_%s\)" % (cell, corner), text, re.M):
            faults.append(f"{name} is not library {cell}_{corner}")
        if not re.search(r"^\s*cell \(\"?%s\"?\)" % cell, text, re.M):
            faults.append(f"{name} has no cell {cell}")

    # ABSTRACT
    lef = read(path(f"{cell}.lef"))
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", read(options.def_file))
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", lef, re.M)
    if not re.search(r"^MACRO %s$" % cell, lef, re.M) or not size or not die:
        faults.append(f"{cell}.lef has no macro {cell} with a size, or the DEF no die")
    elif (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)) != (int(die.group(1)), int(die.group(2))):
        faults.append(f"{cell}.lef is {size.group(1)} x {size.group(2)} um, the die {die.group(1)} x {die.group(2)} nm")
    pins = dict(re.findall(r"^  PIN (\S+)\n(?:.*\n)*?\s*USE (\w+) ;", lef, re.M))
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if pins.get(supply) != use:
            faults.append(f"{cell}.lef has no {use} pin {supply}")
    if options.lef_pins:
        signals = {name for name, use in pins.items() if use == "SIGNAL"}
        expected = ports(read(path(f"{cell}.v")), cell)
        if signals != expected:
            faults.append(f"{cell}.lef and {cell}.v differ in {len(signals ^ expected)} pins, such as {sorted(signals ^ expected)[:3]}")

    # PARASITICS
    digests = {hashlib.sha256(open(path(f"{cell}_{corner}.spef"), "rb").read()).hexdigest() for corner in CORNERS}
    if len(digests) != 1:
        faults.append("the SPEF files of the corners are not one extraction")
    with open(path(f"{cell}_slow.spef")) as spef:
        if f'*DESIGN "{cell}"' not in spef.read(4096):
            faults.append(f"{cell}_slow.spef is not of {cell}")

    # CONSTRAINTS
    for mode in PERIODS:
        name = f"{cell}_{mode}.sdc"
        lines = read(path(name)).splitlines()
        clock = [line for line in lines if line.startswith("create_clock")]
        if len(clock) != 1 or f"-period {PERIODS[mode]:.4f}" not in clock[0]:
            faults.append(f"{name} does not make clk with a period of {PERIODS[mode]:.0f} ps")
        held = [line for line in lines if line.startswith("set_case_analysis") and "scan_en" in line]
        if CASES[mode] is None and held:
            faults.append(f"{name} holds scan_en, which this mode times")
        if CASES[mode] is not None and held != [f"set_case_analysis {CASES[mode]} [get_ports {{scan_en}}]"]:
            faults.append(f"{name} does not hold scan_en at {CASES[mode]}")
        delays = [line for line in lines if line.startswith(("set_input_delay", "set_output_delay"))]
        if not delays or any("-reference_pin" not in line for line in delays):
            faults.append(f"{name} has port delays without their reference register")
        if any(line.split()[:1] == ["source"] for line in lines):
            faults.append(f"{name} sources another file")

    if faults:
        print("\n".join(f"handoff check: {fault}" for fault in faults))
        sys.exit(1)
    print(f"handoff check: {cell} in {options.folder}, {len(options.files)} files, corners and pins as expected")


main()
