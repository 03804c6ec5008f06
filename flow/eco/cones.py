import argparse
import gzip
import os
import random
import re
import subprocess
import sys

CONSTANT = re.compile(r"^(\d+)'b([01]+)$")
MASTER = re.compile(r"^([A-Z0-9]+?)(x[0-9p]+)?_ASAP7_75t_(L|SL|R)$")
# Each start state is a word of SEGMENT bits a draw. The first draw is uniform, and the others set bits with a
# chance of 1/16, 15/16, 1/64 and 63/64, so that equal fields and counts at their ends come up often enough.
SEGMENT = 2048
DRAWS = (("and", 1), ("and", 4), ("or", 4), ("and", 6), ("or", 6))
WIDTH = SEGMENT * len(DRAWS)
MASK = (1 << WIDTH) - 1
RARE = 16


LEAVES = {}


def leaf_bit(key):
    """Each register, macro and port pin gets one bit of the support words, alike in every design."""
    return 1 << LEAVES.setdefault(key, len(LEAVES))


def start_state(key):
    generator = random.Random(key)
    value = 0
    for operator, count in DRAWS:
        word = generator.getrandbits(SEGMENT)
        for _ in range(count - 1):
            other = generator.getrandbits(SEGMENT)
            word = word & other if operator == "and" else word | other
        value = (value << SEGMENT) | word
    return value


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            cell = None
            pin = None
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = {"outputs": set(), "inputs": set(), "state": False, "functions": {}}
                    cells[match.group(1)] = cell
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pin:
                    (cell["outputs"] if match.group(1) == "output" else cell["inputs"]).add(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    cell["functions"][pin] = compile_function(match.group(1))
                    continue
                if re.match(r"\s*(ff|latch|memory|statetable)\s*\(|\s*clock_gating_integrated_cell", line):
                    cell["state"] = True
    return cells


def compile_function(text):
    """A Liberty function as a Python function of the input words."""
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return names, eval("lambda " + ", ".join(names) + ": " + expression) if names else None


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [unescape(bit.strip()) for bit in text.strip("{} ").split(",")]
    return [unescape(text)]


def expand_constant(bit):
    match = CONSTANT.match(bit)
    if not match:
        return [bit]
    width, value = int(match.group(1)), match.group(2).rjust(int(match.group(1)), "0")
    return ["1'b" + digit for digit in value[-width:]]


def read_netlist(path, cells):
    """Instances as name -> (master, {pin: [nets, most significant bit first]}), and the ports."""
    instances = {}
    ports = {}
    module = None
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = text.replace("endmodule", ";")
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        words = statement.split(" ", 1)
        if words[0] == "module":
            module = words[1].split("(")[0].strip()
            continue
        if words[0] == "wire":
            continue
        if words[0] in ("input", "output"):
            match = re.match(r"(input|output) (\[(\d+):(\d+)\] )?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$", statement)
            if not match:
                sys.exit(f"cones: {path}: unparsed declaration: {statement[:80]}")
            name = unescape(match.group(5))
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
            continue
        match = re.match(r"([A-Za-z_][A-Za-z0-9_]*) (\\\S+|[A-Za-z_][A-Za-z0-9_$]*) ?\((.*)\)$", statement)
        if not match:
            sys.exit(f"cones: {path}: unparsed statement: {statement[:80]}")
        master, name, body = match.groups()
        if master not in cells:
            sys.exit(f"cones: {path}: no Liberty cell {master}")
        pins = {}
        for pin, connection in re.findall(r"\.([A-Za-z_][A-Za-z0-9_]*) ?\(((?:\{[^}]*\})|[^()]*)\)", body):
            bits = []
            for bit in split_bits(connection):
                bits.extend(expand_constant(bit))
            pins[pin] = [bit for bit in bits if bit]
        instances[unescape(name)] = (master, pins)
    return module, instances, ports


class Design:
    def __init__(self, path, cells):
        self.cells = cells
        self.module, self.instances, self.ports = read_netlist(path, cells)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            outputs = cells[master]["outputs"]
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    if net.startswith("1'b"):
                        continue
                    if pin in outputs:
                        if net in self.driver:
                            sys.exit(f"cones: net {net} has two drivers")
                        self.driver[net] = (name, pin, len(bits) - 1 - index)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, len(bits) - 1 - index))
        self.values = {}
        self.supports = {}

    def boundary(self, name):
        """Registers and macros start and end the cones."""
        master = self.instances[name][0]
        cell = self.cells[master]
        return cell["state"] or not MASTER.match(master)

    def signature(self, net):
        """The net's values over WIDTH random start states, which every design draws alike from the names of
        its registers, macros and input ports."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top.startswith("1'b"):
                self.values[top] = MASK if top == "1'b1" else 0
                self.supports[top] = 0
                stack.pop()
                continue
            if top not in self.driver:
                self.values[top] = start_state("port:" + top)
                self.supports[top] = leaf_bit("port:" + top)
                stack.pop()
                continue
            name, pin, bit = self.driver[top]
            master, pins = self.instances[name]
            if self.boundary(name):
                self.values[top] = start_state(f"state:{name}:{pin}:{bit}")
                self.supports[top] = leaf_bit(f"state:{name}:{pin}:{bit}")
                stack.pop()
                continue
            if master.startswith(("TIELO", "TIEHI")):
                self.values[top] = MASK if master.startswith("TIEHI") else 0
                self.supports[top] = 0
                stack.pop()
                continue
            names, function = self.cells[master]["functions"].get(pin, (None, None))
            if function is None:
                sys.exit(f"cones: {master}/{pin} has no function")
            missing = [pins[input_pin][0] for input_pin in names if pins[input_pin][0] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[top] = function(*[self.values[pins[input_pin][0]] for input_pin in names]) & MASK
            support = 0
            for input_pin in names:
                support |= self.supports[pins[input_pin][0]]
            self.supports[top] = support
            stack.pop()
        return self.values[net]

    def endpoints(self):
        """Every input of a register or macro, and every output port, with the signature of what drives it."""
        result = {}
        for name, (master, pins) in self.instances.items():
            if not self.boundary(name):
                continue
            for pin, bits in pins.items():
                if pin in self.cells[master]["outputs"]:
                    continue
                for index, net in enumerate(bits):
                    result[(name, pin, len(bits) - 1 - index)] = (net, self.signature(net))
        for port, direction in self.ports.items():
            if direction == "output":
                result[("", port, 0)] = (port, self.signature(port))
        return result


def leaf(design, net):
    """Where a cone starts: a register's or macro's output pin, an input port or a constant."""
    if net.startswith("1'b"):
        return {"constant": net[3]}
    if net not in design.driver:
        if design.ports.get(net) != "input":
            sys.exit(f"cones: net {net} has no driver")
        return {"port": net}
    name, pin, bit = design.driver[net]
    if not design.boundary(name):
        return None
    if len(design.instances[name][1][pin]) > 1:
        pin = f"{pin}[{bit}]"
    return {"instance": name, "pin": pin}


def build_patch(changed, touched, known, novel, rebuilt):
    """The cells and nets that rebuild the touched endpoints from the changed netlist. A cone ends at the
    registers, macros and ports, whose pins the routed database shares by name, and at nets of the routed
    design that compute the same, unless their own cone holds a new function or a failed proof."""
    cells_added = []
    nets_added = {}
    connections = []
    tainted = {}

    def is_tainted(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in tainted:
                stack.pop()
                continue
            if leaf(changed, top) is not None:
                tainted[top] = False
                stack.pop()
                continue
            if (changed.signature(top), changed.supports[top]) in novel or top in rebuilt:
                tainted[top] = True
                stack.pop()
                continue
            master, pins = changed.instances[changed.driver[top][0]]
            inputs = [bits[0] for pin, bits in pins.items() if pin not in changed.cells[master]["outputs"]]
            missing = [item for item in inputs if item not in tainted]
            if missing:
                stack.extend(missing)
                continue
            tainted[top] = any(tainted[item] for item in inputs)
            stack.pop()
        return tainted[net]

    def source(net):
        start = leaf(changed, net)
        if start is not None:
            return start
        key = (changed.signature(net), changed.supports[net])
        if not is_tainted(net) and key in known:
            return {"net": known[key]}
        if net not in nets_added:
            build(changed.driver[net][0])
        return {"net": nets_added[net]}

    def build(name):
        master, pins = changed.instances[name]
        cell = f"eco_cell_{len(cells_added)}"
        cells_added.append({"name": cell, "master": master, "from": name})
        outputs = changed.cells[master]["outputs"]
        for pin, bits in sorted(pins.items()):
            if pin in outputs and bits:
                nets_added[bits[0]] = f"eco_net_{len(nets_added)}"
                connections.append({"instance": cell, "pin": pin, "source": {"net": nets_added[bits[0]]}})
        for pin, bits in sorted(pins.items()):
            if pin not in outputs:
                connections.append({"instance": cell, "pin": pin, "source": source(bits[0])})

    endpoints = []
    for name, pin in touched:
        net = changed.instances[name][1][pin][0]
        endpoints.append({"instance": name, "pin": pin, "source": source(net)})
    return {"endpoints": endpoints, "cells": cells_added, "nets": sorted(nets_added.values()),
            "connections": connections}


def write_patched(design, patch, path):
    """The routed netlist with the patch applied, for the proof against the changed netlist."""
    widths = {}
    for port in design.ports:
        match = re.match(r"(.*)\[(\d+)\]$", port)
        base = match.group(1) if match else port
        widths[base] = max(widths.get(base, -1), int(match.group(2)) if match else -1)

    def name(text):
        match = re.match(r"(.*)\[(\d+)\]$", text)
        if match and widths.get(match.group(1), -1) >= 0:
            return "\\" + match.group(1) + " [" + match.group(2) + "]"
        return "\\" + text + " "

    def net_of(connection):
        connection = connection["source"]
        if "net" in connection:
            return name(connection["net"])
        if "constant" in connection:
            return "1'b" + connection["constant"]
        if "port" in connection:
            return name(connection["port"])
        instance, pin = connection["instance"], connection["pin"]
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        bits = design.instances[instance][1][match.group(1) if match else pin]
        return name(bits[len(bits) - 1 - int(match.group(2))] if match else bits[0])

    pins = {name_: dict(pins_) for name_, (_, pins_) in design.instances.items()}
    masters = {name_: master for name_, (master, _) in design.instances.items()}
    extra = {}
    for cell in patch["cells"]:
        masters[cell["name"]] = cell["master"]
        extra[cell["name"]] = {}
    for connection in patch["connections"]:
        extra[connection["instance"]][connection["pin"]] = net_of(connection)
    rewired = {(end["instance"], end["pin"]): net_of(end) for end in patch["endpoints"]}

    nets = set()
    for bits_by_pin in pins.values():
        for bits in bits_by_pin.values():
            nets.update(bit for bit in bits if not bit.startswith("1'b"))
    nets.update(patch["nets"])
    with open(path, "w") as output:
        port_names = sorted({re.sub(r"\[\d+\]$", "", port) for port in design.ports})
        output.write(f"module {design.module} ({', '.join(name(port) for port in port_names)});\n")
        for base in port_names:
            direction = next(d for p, d in design.ports.items() if re.sub(r"\[\d+\]$", "", p) == base)
            size = f"[{widths[base]}:0] " if widths[base] >= 0 else ""
            output.write(f"  {direction} {size}{name(base)};\n")
        for net in sorted(nets - set(design.ports)):
            if re.sub(r"\[\d+\]$", "", net) not in widths:
                output.write(f"  wire {name(net)};\n")
        for instance, master in masters.items():
            if instance in extra:
                body = [f".{pin}({net})" for pin, net in extra[instance].items()]
            else:
                body = []
                for pin, bits in pins[instance].items():
                    if (instance, pin) in rewired:
                        body.append(f".{pin}({rewired[(instance, pin)]})")
                    else:
                        words = [bit if bit.startswith("1'b") else name(bit) for bit in bits]
                        joined = words[0] if len(words) == 1 else "{" + ", ".join(words) + "}"
                        body.append(f".{pin}({joined})")
            output.write(f"  {master} {name(instance)} ({', '.join(body)});\n")
        output.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed design")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--prove", required=True,
                        help="command that compares two netlists and prints each differing register input")
    parser.add_argument("--work", required=True, help="folder for the patched netlists")
    parser.add_argument("--patch", required=True, help="patch that the ECO script applies")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    cells = read_liberty(arguments.liberty)
    frozen = Design(arguments.frozen, cells)
    changed = Design(arguments.changed, cells)
    routed = Design(arguments.routed, cells)

    # ENDPOINTS
    frozen_ends = frozen.endpoints()
    changed_ends = changed.endpoints()
    if set(frozen_ends) != set(changed_ends):
        missing = sorted(set(frozen_ends) ^ set(changed_ends))[:10]
        sys.exit(f"cones: registers, macros or ports differ between the netlists: {missing}")
    for name in frozen.instances:
        if frozen.boundary(name) and name not in routed.instances:
            sys.exit(f"cones: {name} is not in the routed database")

    # REUSE
    # A net of the changed netlist whose values a routed net shares may be taken from the routed database by
    # its routed name, where both read the same registers, macros and ports. The synthesized frozen names are
    # not used, because repair, hold buffers and the scan restitch renamed or split many of those nets, and
    # a name can now stand for another function. Values that almost never change over all draws say too
    # little about the function behind them.
    known = {}
    routed_values = set()
    for net in routed.driver:
        value = routed.signature(net)
        routed_values.add((value, routed.supports[net]))
        if RARE < bin(value).count("1") < WIDTH - RARE:
            known.setdefault((value, routed.supports[net]), net)
    novel = {(changed.signature(net), changed.supports[net]) for net in changed.driver} - routed_values

    # FIRST GUESS
    # Endpoints whose values differ over the random start states have surely changed.
    touched = set()
    for (name, pin, bit), (net, value) in changed_ends.items():
        if value != frozen_ends[(name, pin, bit)][1]:
            if not name or len(changed.instances[name][1][pin]) != 1:
                sys.exit(f"cones: {name or 'port'} {pin}[{bit}] changed, which the ECO does not handle")
            touched.add((name, pin))
    if not touched:
        sys.exit("cones: no endpoint changed")
    guessed = len(touched)

    # PROOF
    # A rare difference can hide from the random states, so the patched routed netlist is proved against the
    # changed one, and each register input that still differs is added, until the two are equal. The points
    # that the equivalence check lists for a failing proof vary from run to run, so these rounds rebuild every
    # cone whole from the changed netlist. Each listed point is then a register input that truly differs, and
    # the last round's set is the same in every run.
    def prove(patch, label):
        patched = os.path.join(arguments.work, f"patched_{label}.v")
        write_patched(routed, patch, patched)
        result = subprocess.run(arguments.prove.split() + [arguments.changed, patched], capture_output=True,
                                text=True)
        if result.returncode not in (0, 1):
            sys.exit(f"cones: the proof did not run:\n{result.stdout}{result.stderr}")
        return result

    for round_number in range(1, 21):
        patch = build_patch(changed, sorted(touched), {}, novel, set())
        result = prove(patch, round_number)
        print(f"cones: round {round_number}: {len(touched)} endpoints, {len(patch['cells'])} cells, proof exit "
              f"{result.returncode}")
        if result.returncode == 0:
            break
        added = set()
        for line in result.stdout.splitlines():
            name, kind = line.split()
            if kind != "data" or name not in changed.instances:
                sys.exit(f"cones: {name} {kind} differs, which the ECO does not handle")
            master, pins = changed.instances[name]
            for pin, bits in pins.items():
                if pin not in cells[master]["outputs"] and pin != "CLK" and (name, pin) not in touched:
                    added.add((name, pin))
        if not added:
            sys.exit("cones: the proof fails at register inputs that the patch rebuilds whole")
        touched |= added
    else:
        sys.exit("cones: no proof after 20 rounds")

    # REUSE PROOF
    # The same register inputs, rebuilt on the routed nets that share their values, need fewer cells. That
    # patch is taken only if it proves too, and the whole cones are kept otherwise.
    shared = build_patch(changed, sorted(touched), known, novel, set())
    result = prove(shared, "shared")
    print(f"cones: on shared nets: {len(shared['cells'])} cells, proof exit {result.returncode}")
    if result.returncode == 0:
        patch = shared

    # One record a line, each field in braces for Tcl: the new cells and nets, each pin of a new cell, and each
    # changed register input, with the source of its net.
    def source_fields(source):
        if "net" in source:
            return ["net", source["net"]]
        if "port" in source:
            return ["port", source["port"]]
        if "constant" in source:
            return ["constant", source["constant"]]
        return ["pin", source["instance"], source["pin"]]

    with open(arguments.patch, "w") as output:
        for cell in patch["cells"]:
            output.write(" ".join("{" + field + "}" for field in ["cell", cell["name"], cell["master"]]) + "\n")
        for net in patch["nets"]:
            output.write("{net} {" + net + "}\n")
        for kind in ("connections", "endpoints"):
            for item in patch[kind]:
                fields = [kind[:-1], item["instance"], item["pin"]] + source_fields(item["source"])
                output.write(" ".join("{" + field + "}" for field in fields) + "\n")
    print(f"cones: {guessed} endpoints differ over the random states, {len(touched)} are rebuilt, "
          f"{len(patch['cells'])} cells and "
          f"{len(patch['nets'])} nets to add")
    for name, pin in sorted(touched):
        print(f"cones: changed {name}/{pin}")


if __name__ == "__main__":
    main()
