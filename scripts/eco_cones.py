#!/usr/bin/env python3
"""Fan-in cones of an ECO's changed points, from the new synthesized netlist, as a Tcl patch list."""

import argparse
import json
import gzip
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|DFFASR)")
KIT_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
TIE_MASTERS = {"0": "TIELOx1_ASAP7_75t_L", "1": "TIEHIx1_ASAP7_75t_L"}


def fail(message):
    print("eco_cones: FAIL: " + message)
    sys.exit(1)


# NETLIST

def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    inputs, outputs = set(), set()
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("module", "endmodule", "wire", "assign"):
            if head == "assign":
                fail("assign statements are not handled: " + statement[:80])
            if head == "endmodule":
                rest = statement.split(None, 1)
                if len(rest) == 1:
                    continue
                statement = rest[1]
                head = statement.split(None, 1)[0]
            else:
                continue
        if head in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, flags=re.S)
            names = [normal(name) for name in match.group(5).split(",")]
            bits = []
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits += ["{}[{}]".format(name, b) for b in range(min(high, low), max(high, low) + 1)]
                else:
                    bits.append(name)
            (inputs if head == "input" else outputs).update(bits)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            fail("statement not understood: " + statement[:80])
        master, name, body = match.group(1), normal(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [normal(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins["{}[{}]".format(pin, index)] = bit
            elif normal(net):
                pins[pin] = normal(net)
        instances[name] = (master, pins)
    return inputs, outputs, instances


def read_directions(lefs):
    directions = defaultdict(dict)
    for path in lefs:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def drivers(instances, directions):
    driver = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            fail("no LEF for " + master)
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                fail("pin {} of {} not in its LEF".format(pin, master))
            if direction == "OUTPUT":
                if net in driver:
                    fail("net {} has two drivers".format(net))
                driver[net] = (name, pin)
    return driver


def family(master):
    return re.sub(r"x(p?\d+)(_ASAP7_75t_[A-Z]+)?$", "", master)


def read_functions(libs):
    functions = defaultdict(dict)
    for path in libs:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(text, cell + "." + pin, "eval")
    return functions


class Simulation:
    """Values of every net for a set of random patterns, packed in one integer a net.

    Registers, ports and macro pins take the same values in both netlists, by name."""

    def __init__(self, instances, driver, inputs, directions, functions, leaves, width):
        self.instances, self.driver, self.inputs = instances, driver, inputs
        self.directions, self.functions, self.leaves = directions, functions, leaves
        self.mask = (1 << width) - 1
        self.values = {}

    def leaf(self, key):
        # A third of the patterns uniform, a third with bits mostly 0 and a third mostly 1, so
        # that small and large values, and the saturation of counts, are reached.
        if key not in self.leaves:
            third = self.mask.bit_length() // 3
            uniform = random.getrandbits(third)
            low = random.getrandbits(third) & random.getrandbits(third) & random.getrandbits(third)
            high = random.getrandbits(third) | random.getrandbits(third) | random.getrandbits(third)
            self.leaves[key] = uniform | (low << third) | (high << (2 * third))
        return self.leaves[key]

    def of(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top in ("1'b0", "1'b1"):
                self.values[top] = self.mask if top == "1'b1" else 0
            elif top in self.inputs or top not in self.driver:
                self.values[top] = self.leaf(("port", top))
            else:
                cell, pin = self.driver[top]
                master, pins = self.instances[cell]
                if master.startswith("TIEHI"):
                    self.values[top] = self.mask
                elif master.startswith("TIELO"):
                    self.values[top] = 0
                elif SEQUENTIAL.match(master) or not KIT_CELL.search(master):
                    self.values[top] = self.leaf(("pin", cell, pin))
                else:
                    inputs = {p: n for p, n in pins.items() if self.directions[master][p] == "INPUT"}
                    missing = [n for n in inputs.values() if n not in self.values]
                    if missing:
                        stack.extend(missing)
                        continue
                    if pin not in self.functions.get(master, {}):
                        fail("no function for {} of {}".format(pin, master))
                    values = {p: self.values[n] for p, n in inputs.items()}
                    self.values[top] = eval(self.functions[master][pin], {}, values) & self.mask
            stack.pop()
        return self.values[net]


# CONES

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen release")
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--points", required=True, help="equivalence report of the old netlist against the new one")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=3 * 8192)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    inputs, outputs, instances = read_netlist(args.new)
    directions = read_directions(args.lefs)
    if not instances or not outputs:
        fail("no cells or no outputs read from " + args.new)

    driver = drivers(instances, directions)
    old_inputs, _, old_instances = read_netlist(args.old)
    old_driver = drivers(old_instances, directions)
    _, _, database = read_netlist(args.database)

    # Logic that both netlists compute alike is reused where the database still has the old gate
    # of the same kind, so that only the logic that changed is copied. Nets are matched by their
    # values on random patterns, which the same registers, ports and macro pins take in both;
    # a net that is almost constant on them is never matched. The equivalence check of the
    # result proves every match.
    random.seed(1)
    functions = read_functions(args.libs)
    leaf_values = {}
    new_values = Simulation(instances, driver, inputs, directions, functions, leaf_values, args.patterns)
    old_values = Simulation(old_instances, old_driver, old_inputs, directions, functions, leaf_values, args.patterns)
    rare = max(16, args.patterns // 256)
    def old_match(net):
        return old_nets.get(new_values.of(net))

    # Changed points: those the comparison refutes, the new registers, and every point whose
    # cone reaches a new register (the comparison leaves those out).
    report = json.load(open(args.points))
    diagnosis = report.get("diagnosis")
    if report.get("verdict") == "EQUIVALENT":
        fail("the netlists are equivalent, so there is no change to make")
    if not diagnosis or diagnosis.get("undecided"):
        fail("the comparison left points undecided or gave no diagnosis")
    if diagnosis.get("open"):
        fail("the comparison left open points: {}".format(diagnosis["open"][:5]))
    if len(diagnosis["failing"]) != diagnosis["failing_found"]:
        fail("the comparison listed {} of {} failing points".format(len(diagnosis["failing"]), diagnosis["failing_found"]))
    new_registers = set()
    for entry in diagnosis.get("unmatched", []):
        if entry["design"] != "candidate":
            fail("a register of the old netlist has no partner: " + entry["register"])
        new_registers.add(entry["register"])
    for register in new_registers:
        if register not in instances:
            fail("new register {} is not in the new netlist".format(register))

    endpoints = set()
    for entry in diagnosis["failing"]:
        point = entry["candidate"]
        if point.endswith(":data"):
            endpoints.add(("register", point[:-len(":data")]))
        elif point in outputs:
            endpoints.add(("port", point))
        else:
            fail("changed point not understood: " + point)
    for register in new_registers:
        endpoints.add(("register", register))

    def endpoint_net(endpoint):
        kind, name = endpoint
        if kind == "port":
            return name
        master, pins = instances[name]
        if "D" not in pins:
            fail("register {} ({}) has no D pin".format(name, master))
        return pins["D"]

    def is_boundary(cell):
        master = instances[cell][0]
        return bool(SEQUENTIAL.match(master)) or not KIT_CELL.search(master)

    def cone(net, cells, leaves, reuse=True):
        stack = [net]
        while stack:
            net = stack.pop()
            if net in ("1'b0", "1'b1"):
                leaves.add(("const", net[-1]))
                continue
            if net in inputs:
                leaves.add(("port", net))
                continue
            if net not in driver:
                fail("net {} has no driver".format(net))
            cell, pin = driver[net]
            if is_boundary(cell):
                leaves.add(("pin", cell, pin))
                continue
            if reuse and old_match(net):
                leaves.add(("reuse",) + old_match(net))
                continue
            if cell in cells:
                continue
            cells.add(cell)
            master, pins = instances[cell]
            for other_pin, other_net in pins.items():
                if directions[master][other_pin] == "INPUT":
                    stack.append(other_net)

    # points whose cone reaches a new register
    for name, (master, pins) in instances.items():
        if SEQUENTIAL.match(master) and not master.startswith("ICG") and "D" in pins:
            cells, leaves = set(), set()
            cone(pins["D"], cells, leaves, reuse=False)
            if any(leaf[0] == "pin" and leaf[1] in new_registers for leaf in leaves):
                endpoints.add(("register", name))
    for port in outputs:
        if port in driver or port in inputs:
            cells, leaves = set(), set()
            cone(port, cells, leaves, reuse=False)
            if any(leaf[0] == "pin" and leaf[1] in new_registers for leaf in leaves):
                endpoints.add(("port", port))

    # Only old gates that still serve unchanged points are reused. A gate that served only the
    # changed points computed their old function, which can differ from the new one on so few
    # patterns that the values do not tell them apart.
    changed_registers = {name for kind, name in endpoints if kind == "register"}
    changed_ports = {name for kind, name in endpoints if kind == "port"}
    live = set()
    stack = [net for net in outputs if net not in changed_ports and net in old_driver]
    for cell, (master, pins) in old_instances.items():
        if SEQUENTIAL.match(master) or not KIT_CELL.search(master):
            if cell in changed_registers:
                continue
            stack += [net for pin, net in pins.items() if directions[master].get(pin) == "INPUT"]
    while stack:
        net = stack.pop()
        if net not in old_driver:
            continue
        cell = old_driver[net][0]
        master, pins = old_instances[cell]
        if cell in live or SEQUENTIAL.match(master) or not KIT_CELL.search(master):
            continue
        live.add(cell)
        stack += [n for p, n in pins.items() if directions[master][p] == "INPUT"]

    old_nets = {}
    for net in sorted(old_driver):
        cell, pin = old_driver[net]
        master = old_instances[cell][0]
        if cell not in live or master.startswith("TIE"):
            continue
        if cell in database and family(database[cell][0]) == family(master):
            value = old_values.of(net)
            if rare <= bin(value).count("1") <= args.patterns - rare:
                old_nets.setdefault(value, (cell, pin))

    copied, leaves = set(), set()
    reused = set()
    for endpoint in endpoints:
        cone(endpoint_net(endpoint), copied, leaves)
    for leaf in leaves:
        if leaf[0] == "pin" and instances[leaf[1]][0].startswith("ICG"):
            fail("a data cone reaches the clock gate " + leaf[1])

    # PATCH LIST
    # Copied cells take the prefix eco_, their internal nets eco_net_; a net that leaves the cone
    # through a boundary keeps its reference to the old database's pin or port.
    cell_names = {cell: "eco_{}".format(index) for index, cell in enumerate(sorted(copied))}
    net_names = {}

    def reference(net):
        if net in ("1'b0", "1'b1"):
            return ["const", net[-1]]
        if net in inputs:
            return ["port", net]
        cell, pin = driver[net]
        if cell not in copied and not is_boundary(cell) and old_match(net):
            return ["pin"] + list(old_match(net))
        if cell in copied:
            if net not in net_names:
                net_names[net] = "eco_net_{}".format(len(net_names))
            return ["net", net_names[net]]
        if cell in new_registers:
            return ["new_register", cell, pin]
        return ["pin", cell, pin]

    lines = ["# Generated by scripts/eco_cones.py from " + args.new, ""]
    lines.append("set eco_cells {")
    for cell in sorted(copied, key=lambda c: cell_names[c]):
        master, pins = instances[cell]
        connections = []
        for pin, net in sorted(pins.items()):
            if directions[master][pin] == "OUTPUT":
                if net not in net_names:
                    net_names[net] = "eco_net_{}".format(len(net_names))
                connections.append([pin, "net", net_names[net]])
            else:
                connections.append([pin] + reference(net))
        lines.append("  {%s %s {%s}}" % (cell_names[cell], master,
                                          " ".join("{" + " ".join("{%s}" % w for w in c) + "}" for c in connections)))
    lines.append("}")
    lines.append("")
    lines.append("set eco_registers {")
    for register in sorted(new_registers):
        master, pins = instances[register]
        clock_gate = driver.get(pins.get("CLK"), (None,))[0]
        if clock_gate is None or not instances[clock_gate][0].startswith("ICG"):
            fail("new register {} is not clocked by a clock gate".format(register))
        lines.append("  {{%s} %s {%s}}" % (register, master, clock_gate))
    lines.append("}")
    lines.append("")
    lines.append("set eco_endpoints {")
    for kind, name in sorted(endpoints):
        lines.append("  {%s {%s} {%s}}" % (kind, name, "} {".join(reference(endpoint_net((kind, name))))))
    lines.append("}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    counts = defaultdict(int)
    for cell in copied:
        counts[re.sub(r"x\w+$", "", instances[cell][0])] += 1
    with open(args.report, "w") as handle:
        handle.write("endpoints {}\n".format(len(endpoints)))
        for kind, name in sorted(endpoints):
            handle.write("  {} {}\n".format(kind, name))
        handle.write("new registers {}\n".format(len(new_registers)))
        handle.write("copied cells {}\n".format(len(copied)))
        for kind, count in sorted(counts.items(), key=lambda item: -item[1]):
            handle.write("  {:12s} {}\n".format(kind, count))
        handle.write("boundary leaves {}\n".format(len(leaves)))
    print("eco_cones: {} endpoints, {} new registers, {} copied cells, {} boundary leaves".format(
        len(endpoints), len(new_registers), len(copied), len(leaves)))


if __name__ == "__main__":
    main()
