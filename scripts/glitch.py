#!/usr/bin/env python3
import argparse
import csv
import gzip
import hashlib
import math
import os
import re
import sys
import time

import numpy

# ESTIMATE
# Each net is a victim held by its driver while every aggressor coupled to it switches at once,
# in the same direction, with no timing windows. Per corner:
#   R_hold   = d(cell delay)/d(load) of the victim driver around the net's load, the larger of
#              rise and fall, at the smallest input-slew index, plus the net's total SPEF resistance
#   t_edge   = the faster of the aggressor driver's rise and fall transition at its own total
#              load, at the smallest input-slew index; with --slews, the fastest transition that
#              the timer gives at the driver pin instead
#   devgan   = sum over aggressors of R_hold * Cc * VDD / t_edge
#   charge   = VDD * sum Cc / (sum Cc + C_ground + C_pins)
#   noise    = min(devgan, charge)
# VDD is the nom_voltage of the standard-cell libraries of the corner. The threshold of a net is
# the smallest low or high DC noise margin over its receiving pins at that corner. Each net is
# judged at the corner where threshold minus noise is least.

PROGRAM = "glitch"
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}
CAP_UNITS = {"ff": 1.0, "pf": 1000.0}
SPEF_CAP_UNITS = {"FF": 1.0, "PF": 1000.0, "NF": 1.0e6}
SPEF_RES_UNITS = {"OHM": 1.0, "KOHM": 1000.0}
MARGIN_COLUMNS = ["cell", "pin", "corner", "vdd", "low_margin_v", "high_margin_v"]
EXTRA_COLUMNS = ["victim_level", "victim_net", "tile_instance", "aggressor_level", "aggressor_net",
                 "coupling_ff", "length_um", "layer"]
SRAM_PREFIXES = ("fakeram", "fakeregfile")
KIND_ORDER = ["clock", "reset", "set", "enable", "static", "sync", "sram"]


def fail(message):
    raise SystemExit(f"{PROGRAM}: FAIL: {message}")


def note(message):
    print(f"{PROGRAM}: {message}", flush=True)


def check_file(path, what):
    if not os.path.isfile(path):
        fail(f"no {what} {path}")
    if os.path.getsize(path) == 0:
        fail(f"{what} {path} is empty")


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


# LIBERTY
LIB_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LIB_CELL = re.compile(r"\bcell\s*\(\s*\"?([^\"\s)]+)\"?\s*\)\s*\{")
LIB_TOKEN = re.compile(
    r"(?:\s|\\\n)*(?:(\})|([A-Za-z_][\w.\-]*)\s*(?::\s*(\"(?:[^\"\\]|\\[\s\S])*\"|[^;{}\n]*?)\s*(?:;|(?=\n))"
    r"|\(((?:[^()\"]|\"(?:[^\"\\]|\\[\s\S])*\")*)\)\s*(\{|;)?))")
LIB_NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")
LIB_IDENTIFIER = re.compile(r"[A-Za-z_]\w*")


class Group:
    __slots__ = ("kind", "name", "attrs", "groups")

    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_groups(text, start, end, path):
    root = Group("root", "")
    stack = [root]
    position = start
    while True:
        match = LIB_TOKEN.match(text, position, end)
        if match is None:
            rest = text[position:end].strip()
            if not rest:
                break
            line = text.count("\n", 0, position) + 1
            fail(f"unparsed Liberty text in {path} after line {line}: {rest[:60]!r}")
        position = match.end()
        close, name, value, args, opener = match.groups()
        if close:
            if len(stack) > 1:
                stack.pop()
            continue
        if name is None:
            break
        if value is not None:
            stack[-1].attrs[name] = value.strip().strip('"')
        elif opener == "{":
            group = Group(name, args.strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            stack[-1].attrs[name] = args
        if position >= end:
            break
    return root


def numbers(text):
    return [float(value) for value in LIB_NUMBER.findall(text)]


def table_rows(text):
    rows = re.findall(r"\"([^\"]*)\"", text)
    if not rows:
        rows = [text]
    return [numbers(row) for row in rows]


class Library:
    def __init__(self, path, wanted):
        self.path = path
        text = LIB_COMMENT.sub("", read_text(path))
        starts = list(LIB_CELL.finditer(text))
        if not starts:
            fail(f"no cells in Liberty {path}")
        header = parse_groups(text, 0, starts[0].start(), path)
        library = header.groups[0] if header.groups else None
        if library is None or library.kind != "library":
            fail(f"no library group in {path}")
        attrs = library.attrs
        self.time_scale = self.unit(TIME_UNITS, attrs.get("time_unit", "1ns"), "time_unit")
        cap_unit = attrs.get("capacitive_load_unit", "1,pf").replace(" ", "").lower().split(",")
        if len(cap_unit) != 2 or cap_unit[1] not in CAP_UNITS:
            fail(f"capacitive_load_unit {attrs.get('capacitive_load_unit')} in {path}")
        self.cap_scale = float(cap_unit[0]) * CAP_UNITS[cap_unit[1]]
        if "nom_voltage" not in attrs:
            fail(f"no nom_voltage in {path}")
        self.vdd = float(attrs["nom_voltage"])
        self.slew_lower = float(attrs.get("slew_lower_threshold_pct_rise", 20)) / 100
        self.slew_upper = float(attrs.get("slew_upper_threshold_pct_rise", 80)) / 100
        self.templates = {}
        for group in library.groups:
            if group.kind == "lu_table_template":
                variables = [group.attrs.get(f"variable_{axis}") for axis in (1, 2, 3)]
                indices = [numbers(group.attrs[f"index_{axis}"]) if f"index_{axis}" in group.attrs else None
                           for axis in (1, 2, 3)]
                self.templates[group.name] = (variables, indices)
        self.bus_types = {}
        for group in library.groups:
            if group.kind == "type":
                start = int(group.attrs.get("bit_from", 0))
                stop = int(group.attrs.get("bit_to", 0))
                self.bus_types[group.name] = (start, stop)
        self.names = set()
        self.cells = {}
        for number, start in enumerate(starts):
            name = start.group(1)
            self.names.add(name)
            if name not in wanted:
                continue
            stop = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = parse_groups(text, start.end(), stop, path)
            self.cells[name] = self.read_cell(name, body)

    def unit(self, table, value, what):
        value = value.replace(" ", "").strip('"')
        if value not in table:
            fail(f"{what} {value} in {self.path}")
        return table[value]

    def read_cell(self, name, body):
        cell = {"pins": {}, "library": self, "icg": "clock_gating_integrated_cell" in body.attrs,
                "clear": set(), "preset": set(), "sequential": False}
        for group in body.groups:
            if group.kind == "pin":
                self.read_pin(cell, group.name, group, {})
            elif group.kind == "bus":
                self.read_bus(cell, group)
            elif group.kind in ("ff", "latch", "ff_bank", "latch_bank"):
                cell["sequential"] = True
                # A state kept inverted (next_state "!D", output QN) turns the Liberty clear into a
                # set of the stored data, as in DFFASRHQNx1, whose SETN is the clear of IQN.
                stored = (group.attrs.get("next_state") or group.attrs.get("data_in") or "").replace(" ", "")
                inverted = stored.startswith(("!", "(!"))
                for attr, kind in (("clear", "preset" if inverted else "clear"),
                                   ("preset", "clear" if inverted else "preset")):
                    if attr in group.attrs:
                        cell[kind].update(LIB_IDENTIFIER.findall(group.attrs[attr]))
        return cell

    def read_bus(self, cell, group):
        bus_type = group.attrs.get("bus_type", "").strip('"')
        bits = {}
        for member in group.children("pin"):
            bits[member.name] = member
        if bus_type in self.bus_types:
            start, stop = self.bus_types[bus_type]
            step = 1 if stop >= start else -1
            for bit in range(start, stop + step, step):
                bits.setdefault(f"{group.name}[{bit}]", None)
        if not bits:
            fail(f"bus {group.name} of {self.path} has no bits")
        for bit_name, member in bits.items():
            self.read_pin(cell, bit_name, member if member is not None else group, group.attrs)
        cell.setdefault("buses", {})[group.name] = sorted(
            bits, key=lambda bit: int(bit[bit.rindex("[") + 1:-1]), reverse=True)

    def read_pin(self, cell, name, group, inherited):
        attrs = dict(inherited)
        attrs.update(group.attrs)
        pin = {
            "direction": attrs.get("direction", "").strip('"'),
            "capacitance": float(attrs.get("capacitance", 0)) * self.cap_scale,
            "clock": attrs.get("clock", "false") == "true" or attrs.get("clock_gate_clock_pin") == "true",
            "enable": attrs.get("clock_gate_enable_pin") == "true" or attrs.get("clock_gate_test_pin") == "true",
            "function": attrs.get("function", "").strip('"'),
            "delay": [], "transition": [],
        }
        for timing in group.children("timing"):
            timing_type = timing.attrs.get("timing_type", "combinational").strip('"')
            if timing_type.startswith(("setup", "hold", "recovery", "removal", "skew", "min_pulse", "non_seq",
                                       "nochange", "minimum_period")):
                continue
            for table in timing.groups:
                if table.kind in ("cell_rise", "cell_fall"):
                    pin["delay"].append(self.load_curve(table))
                elif table.kind in ("rise_transition", "fall_transition"):
                    pin["transition"].append(self.load_curve(table))
        cell["pins"][name] = pin

    def load_curve(self, table):
        """Values against load (fF) at the smallest input slew, in ps."""
        variables, indices = self.templates.get(table.name, ([None, None, None], [None, None, None]))
        indices = list(indices)
        for axis in (1, 2):
            if f"index_{axis}" in table.attrs:
                indices[axis - 1] = numbers(table.attrs[f"index_{axis}"])
        if "values" not in table.attrs:
            fail(f"table {table.kind} without values in {self.path}")
        rows = table_rows(table.attrs["values"])
        values = numpy.array(rows, dtype=float) * self.time_scale
        if table.name == "scalar" or values.size == 1:
            return numpy.array([0.0]), numpy.array([values.flat[0]])
        load_axis = None
        for axis, variable in enumerate(variables[:2]):
            if variable is not None and "capacitance" in variable:
                load_axis = axis
        if load_axis is None:
            return numpy.array([0.0]), numpy.array([values.min()])
        loads = numpy.array(indices[load_axis], dtype=float) * self.cap_scale
        if values.ndim == 2 and values.shape[0] == 1 and len(loads) == values.shape[1]:
            curve = values[0]
        elif load_axis == 1:
            slews = indices[0]
            curve = values[int(numpy.argmin(slews))] if slews else values[0]
        else:
            slews = indices[1]
            curve = values[:, int(numpy.argmin(slews))] if slews else values[:, 0]
        if len(curve) != len(loads):
            fail(f"table {table.kind} of {len(curve)} values against {len(loads)} loads in {self.path}")
        return loads, numpy.asarray(curve, dtype=float)


def read_libraries(paths, wanted):
    cells = {}
    libraries = []
    for path in paths:
        check_file(path, "Liberty")
        library = Library(path, wanted)
        libraries.append(library)
        for name, cell in library.cells.items():
            cells.setdefault(name, cell)
    return libraries, cells


def corner_vdd(libraries, corner):
    voltages = {}
    for library in libraries:
        if os.path.basename(library.path).startswith(SRAM_PREFIXES):
            continue
        voltages.setdefault(library.vdd, []).append(library.path)
    if not voltages:
        fail(f"no standard-cell Liberty at corner {corner}")
    if len(voltages) > 1:
        fail(f"corner {corner} mixes nom_voltage {sorted(voltages)}")
    return next(iter(voltages))


def is_buffer(cell):
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return False
    function = outputs[0]["function"].replace(" ", "").replace("(", "").replace(")", "")
    return function in (inputs[0], "!" + inputs[0], inputs[0] + "'")


def interpolate(loads, values, load):
    """Linear in load, held at the first value below the table and extended above it."""
    if len(loads) == 1:
        return numpy.full_like(load, values[0]), numpy.zeros_like(load)
    segment = numpy.clip(numpy.searchsorted(loads, load) - 1, 0, len(loads) - 2)
    slope = (values[segment + 1] - values[segment]) / (loads[segment + 1] - loads[segment])
    value = values[segment] + slope * (numpy.maximum(load, loads[0]) - loads[segment])
    return value, slope


# NETLIST
VERILOG_COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
VERILOG_MODULE = re.compile(r"\s*module\s+(\S+)\s*\((.*)\)\s*$", re.S)
VERILOG_DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", re.S)
VERILOG_INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
VERILOG_CONNECTION = re.compile(r"\s*\.([A-Za-z_][\w$]*)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){},]*?)\s*\)\s*(,|$)")
VERILOG_NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        check_file(path, "netlist")
        self.path = path
        text = VERILOG_COMMENT.sub("", read_text(path))
        self.module = None
        self.ports = {}
        self.instances = {}
        line = 1
        for statement in text.split(";"):
            stripped = statement.strip()
            line_of_statement = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
            line += statement.count("\n")
            if not stripped:
                continue
            if stripped.startswith("endmodule"):
                rest = stripped[len("endmodule"):].strip()
                if rest:
                    if self.module is not None or not rest.startswith("module"):
                        self.unparsed(line_of_statement, stripped)
                    stripped = rest
                else:
                    continue
            if stripped.startswith("module"):
                match = VERILOG_MODULE.match(stripped)
                if match is None or self.module is not None:
                    self.unparsed(line_of_statement, stripped)
                self.module = match.group(1)
                continue
            if self.module is None:
                self.unparsed(line_of_statement, stripped)
            match = VERILOG_DECLARATION.match(stripped)
            if match:
                kind, high, low, names = match.groups()
                for raw in names.split(","):
                    if not VERILOG_NAME.fullmatch(raw.strip()):
                        self.unparsed(line_of_statement, stripped)
                    name = net_name(raw)
                    if kind == "wire":
                        continue
                    if high is None:
                        self.ports[name] = kind
                    else:
                        step = 1 if int(low) >= int(high) else -1
                        for bit in range(int(high), int(low) + step, step):
                            self.ports[f"{name}[{bit}]"] = kind
                continue
            match = VERILOG_INSTANCE.match(stripped)
            if match is None:
                self.unparsed(line_of_statement, stripped)
            cell, instance, body = match.groups()
            connections = {}
            position = 0
            while position < len(body):
                connection = VERILOG_CONNECTION.match(body, position)
                if connection is None:
                    if body[position:].strip():
                        self.unparsed(line_of_statement, stripped)
                    break
                position = connection.end()
                pin, value = connection.group(1), connection.group(2).strip()
                if pin in connections:
                    self.unparsed(line_of_statement, stripped)
                if value.startswith("{"):
                    members = [net_name(member) for member in value[1:-1].split(",")]
                    if any(not member or "'" in member for member in members):
                        self.unparsed(line_of_statement, stripped)
                    connections[pin] = members
                elif value:
                    if "'" in value:
                        self.unparsed(line_of_statement, stripped)
                    connections[pin] = net_name(value)
            self.instances[net_name(instance)] = (cell, connections)
        if self.module is None:
            fail(f"no module in netlist {path}")
        if not self.instances:
            fail(f"no instances in netlist {path}")

    def unparsed(self, line, statement):
        fail(f"unparsed netlist statement at line {line} of {self.path}: {' '.join(statement.split())[:80]!r}")

    def pin_nets(self, cells):
        """(instance, pin, net) for every connected pin, buses split into bits."""
        for instance, (cell_name, connections) in self.instances.items():
            cell = cells[cell_name]
            for pin, net in connections.items():
                if isinstance(net, list):
                    bits = cell.get("buses", {}).get(pin)
                    if bits is None or len(bits) != len(net):
                        fail(f"bus {pin} of {instance} ({cell_name}) has {len(net)} nets in {self.path}")
                    for bit, member in zip(bits, net):
                        yield instance, bit, member
                else:
                    if pin not in cell["pins"]:
                        fail(f"{cell_name} has no pin {pin} (instance {instance} in {self.path})")
                    yield instance, pin, net


# SPEF
class Parasitics:
    def __init__(self, path, net_index):
        check_file(path, "SPEF")
        self.path = path
        size = len(net_index)
        self.ground = numpy.zeros(size)
        self.resistance = numpy.zeros(size)
        self.extracted = numpy.zeros(size, dtype=bool)
        names = {}
        pin_net = {}
        dnet_net = {}
        raw = []
        cap_scale = res_scale = None
        delimiter = ":"
        section = "header"
        current = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    if section == "map":
                        section = "header"
                    continue
                head = fields[0]
                if section in ("cap", "res", "conn") and head[0] != "*":
                    if section == "cap":
                        if len(fields) == 3:
                            self.ground[current] += float(fields[2])
                            continue
                        if len(fields) == 4:
                            raw.append((fields[1], fields[2], float(fields[3])))
                            continue
                    elif section == "res" and len(fields) == 4:
                        self.resistance[current] += float(fields[3])
                        continue
                    self.unparsed(number, line)
                if section == "conn" and head in ("*P", "*I"):
                    if len(fields) < 3:
                        self.unparsed(number, line)
                    pin_net[fields[1]] = current
                    continue
                if section == "map" and head[0] == "*" and len(fields) == 2 and head[1:].isdigit():
                    names[head] = fields[1].replace("\\", "")
                    continue
                if section == "ports" and head[0] != "*":
                    continue
                if head == "*D_NET":
                    if len(fields) != 3:
                        self.unparsed(number, line)
                    name = names.get(fields[1], fields[1].replace("\\", ""))
                    if name not in net_index:
                        fail(f"SPEF net {name} (line {number} of {path}) is not in the netlist")
                    current = net_index[name]
                    self.extracted[current] = True
                    dnet_net[fields[1]] = current
                    section = "net"
                elif head == "*CONN" and section == "net":
                    section = "conn"
                elif head == "*CAP" and section in ("net", "conn"):
                    section = "cap"
                elif head == "*RES" and section in ("net", "conn", "cap"):
                    section = "res"
                elif head == "*END" and current is not None:
                    section = "body"
                    current = None
                elif head == "*NAME_MAP" and section == "header":
                    section = "map"
                elif head == "*PORTS" and section in ("header", "map"):
                    section = "ports"
                elif head == "*C_UNIT":
                    cap_scale = float(fields[1]) * SPEF_CAP_UNITS.get(fields[2].upper(), math.nan)
                elif head == "*R_UNIT":
                    res_scale = float(fields[1]) * SPEF_RES_UNITS.get(fields[2].upper(), math.nan)
                elif head == "*DELIMITER":
                    delimiter = fields[1]
                elif section in ("header", "map", "ports") and head in (
                        "*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                        "*DIVIDER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT", "*POWER_NETS", "*GROUND_NETS"):
                    if section == "map":
                        section = "header"
                elif section == "ports" and head[0] == "*" and len(fields) >= 2:
                    continue
                else:
                    self.unparsed(number, line)
        if current is not None:
            fail(f"SPEF {path} ends inside a net")
        if cap_scale is None or res_scale is None or math.isnan(cap_scale) or math.isnan(res_scale):
            fail(f"no usable *C_UNIT or *R_UNIT in {path}")
        if not raw:
            fail(f"SPEF {path} has no coupling capacitance")
        self.ground *= cap_scale
        self.resistance *= res_scale

        # Coupling pairs
        # A writer may list each coupling under both nets, so pairs are taken once by their nodes.
        def node_net(node):
            net = pin_net.get(node)
            if net is None:
                net = dnet_net.get(node.rsplit(delimiter, 1)[0])
            if net is None:
                fail(f"coupling node {node} in {path} belongs to no net")
            return net

        pairs = {}
        for first, second, value in raw:
            key = (first, second) if first < second else (second, first)
            pairs[key] = value
        victims = []
        aggressors = []
        values = []
        for (first, second), value in pairs.items():
            first_net = node_net(first)
            second_net = node_net(second)
            if first_net == second_net or value <= 0:
                continue
            victims.extend((first_net, second_net))
            aggressors.extend((second_net, first_net))
            values.extend((value, value))
        if not values:
            fail(f"SPEF {path} has no coupling capacitance between different nets")
        self.entries = len(raw)
        self.victim = numpy.array(victims, dtype=numpy.int64)
        self.aggressor = numpy.array(aggressors, dtype=numpy.int64)
        self.coupling = numpy.array(values) * cap_scale

    def unparsed(self, number, line):
        fail(f"unparsed SPEF line {number} of {self.path}: {line.strip()[:80]!r}")


def file_digest(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# DESIGN
class Design:
    def __init__(self, netlist, cells, macros, port_driver):
        self.netlist = netlist
        self.names = []
        self.index = {}
        self.driver = []
        self.receivers = []
        self.output_ports = set()
        for port, direction in netlist.ports.items():
            net = self.net(port)
            if direction == "input":
                self.driver[net] = ("port", port_driver)
            elif direction == "output":
                self.output_ports.add(net)
        for instance, pin, name in netlist.pin_nets(cells):
            net = self.net(name)
            cell_name = netlist.instances[instance][0]
            direction = cells[cell_name]["pins"][pin]["direction"]
            if direction == "output":
                if self.driver[net] is not None:
                    fail(f"net {name} has two drivers in {netlist.path}")
                self.driver[net] = (instance, cell_name, pin)
            elif direction in ("input", "inout"):
                self.receivers[net].append((instance, cell_name, pin))
        self.macros = macros
        self.port_driver = port_driver

    def net(self, name):
        net = self.index.get(name)
        if net is None:
            net = len(self.names)
            self.index[name] = net
            self.names.append(name)
            self.driver.append(None)
            self.receivers.append([])
        return net


class MacroView:
    """A hardened macro's own netlist, seen from its ports."""

    def __init__(self, netlist, cells, port_driver):
        self.netlist = netlist
        self.design = Design(netlist, cells, {}, port_driver)
        self.receivers = {}
        self.drivers = {}
        for port, direction in netlist.ports.items():
            net = self.design.index[port]
            if direction == "input":
                self.receivers[port] = self.design.receivers[net]
            elif direction == "output":
                self.drivers[port] = self.design.driver[net]
        self.results = {}


def receiving_pins(design, cells, net):
    """Standard-cell (cell, pin) pairs that receive the net, whether a receiver takes the table's
    smallest margin, and whether one is an SRAM pin."""
    pins = []
    estimated = False
    sram = False
    if net in design.output_ports:
        estimated = True
    for instance, cell_name, pin in design.receivers[net]:
        if cell_name.startswith(SRAM_PREFIXES):
            sram = True
        elif cell_name in design.macros:
            view = design.macros[cell_name]
            inside = view.receivers.get(pin)
            if inside is None:
                fail(f"{cell_name} has no input port {pin} in its netlist")
            for inner_instance, inner_cell, inner_pin in inside:
                if inner_cell.startswith(SRAM_PREFIXES):
                    sram = True
                else:
                    pins.append((inner_cell, inner_pin))
            if not inside:
                estimated = True
        else:
            pins.append((cell_name, pin))
    return pins, estimated, sram


def buffer_outputs(design, cells, instance, cell_name):
    connections = design.netlist.instances[instance][1]
    return [design.index[net] for pin, net in connections.items()
            if cells[cell_name]["pins"][pin]["direction"] == "output"]


class Classes:
    def __init__(self, static_ports, sync_patterns, sync_pin, sram_pins):
        self.static_ports = static_ports
        self.sync_patterns = sync_patterns
        self.sync_pin = sync_pin
        self.sram_pins = sram_pins
        self.synchronizers = 0
        self.srams = 0

    def sync_pin_of(self, instance, cell):
        if not cell["sequential"] or not any(pattern in instance for pattern in self.sync_patterns):
            return None
        if self.sync_pin not in cell["pins"]:
            fail(f"synchronizer {instance} has no pin {self.sync_pin}")
        return self.sync_pin


def pin_kinds(classes, instance, cell_name, cell, pin, kinds):
    info = cell["pins"][pin]
    if info["enable"] and cell["icg"]:
        kinds.add("enable")
    if pin in cell["clear"]:
        kinds.add("reset")
    if pin in cell["preset"]:
        kinds.add("set")
    if classes.sync_pin_of(instance, cell) == pin:
        kinds.add("sync")
    if cell_name.startswith(SRAM_PREFIXES) and pin in classes.sram_pins:
        kinds.add("sram")


def net_kinds(design, cells, classes):
    kinds = [set() for _ in design.names]
    for net in range(len(design.names)):
        for instance, cell_name, pin in design.receivers[net]:
            cell = cells[cell_name]
            if cell["pins"][pin]["clock"]:
                kinds[net].add("clock")
            pin_kinds(classes, instance, cell_name, cell, pin, kinds[net])
            if cell_name in design.macros:
                view = design.macros[cell_name]
                for inner_instance, inner_cell, inner_pin in view.receivers.get(pin, []):
                    pin_kinds(classes, inner_instance, inner_cell, cells[inner_cell], inner_pin, kinds[net])

    # Clock network
    # Every buffer or inverter between a clock source and the clock pins is walked back from the
    # nets that reach clock pins.
    pending = [net for net in range(len(design.names)) if "clock" in kinds[net]]
    while pending:
        net = pending.pop()
        driver = design.driver[net]
        if driver is None or driver[0] == "port":
            continue
        instance, cell_name, pin = driver
        if not is_buffer(cells[cell_name]):
            continue
        connections = design.netlist.instances[instance][1]
        for input_pin, input_net in connections.items():
            if cells[cell_name]["pins"][input_pin]["direction"] != "input":
                continue
            upstream = design.index[input_net]
            if "clock" not in kinds[upstream]:
                kinds[upstream].add("clock")
                pending.append(upstream)
    if not any(kinds):
        fail(f"no net of {design.netlist.path} reaches a clock, reset, set or clock-gate enable pin")

    # Static nets
    # The fan-out of each held port through buffers and inverters, stopping at macro pins.
    pending = []
    for port in classes.static_ports:
        if design.netlist.ports.get(port) != "input":
            fail(f"static port {port} is not an input of {design.netlist.module}")
        pending.append(design.index[port])
    while pending:
        net = pending.pop()
        if "static" in kinds[net]:
            continue
        kinds[net].add("static")
        for instance, cell_name, pin in design.receivers[net]:
            if cell_name not in design.macros and is_buffer(cells[cell_name]):
                pending.extend(buffer_outputs(design, cells, instance, cell_name))

    # Synchronizers and SRAM controls
    macro_instances = {}
    for instance, (cell_name, connections) in design.netlist.instances.items():
        cell = cells[cell_name]
        if classes.sync_pin_of(instance, cell):
            classes.synchronizers += 1
            if classes.sync_pin not in connections:
                fail(f"synchronizer {instance} has nothing on {classes.sync_pin}")
        if cell_name.startswith(SRAM_PREFIXES):
            classes.srams += 1
            if not any(pin in connections for pin in classes.sram_pins):
                fail(f"SRAM {instance} ({cell_name}) has none of the control pins {' '.join(classes.sram_pins)}")
        if cell_name in design.macros:
            macro_instances[cell_name] = macro_instances.get(cell_name, 0) + 1
    for cell_name, count in macro_instances.items():
        inner = design.macros[cell_name].netlist.instances
        for instance, (inner_cell, connections) in inner.items():
            if classes.sync_pin_of(instance, cells[inner_cell]):
                classes.synchronizers += count
            if inner_cell.startswith(SRAM_PREFIXES):
                classes.srams += count
    return kinds


# MARGINS
def read_margins(path, corners, vdd):
    check_file(path, "margin table")
    margins = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        # A last column note marks rows that the characterization estimated by its stated rule.
        if reader.fieldnames not in (MARGIN_COLUMNS, MARGIN_COLUMNS + ["note"]):
            fail(f"{path} has columns {reader.fieldnames}, not {MARGIN_COLUMNS} and an optional note")
        estimated = 0
        for number, row in enumerate(reader, 2):
            if row.get("note") not in (None, "", "estimated"):
                fail(f"row {number} of {path} has the note '{row['note']}'")
            estimated += row.get("note") == "estimated"
            try:
                low = float(row["low_margin_v"])
                high = float(row["high_margin_v"])
                row_vdd = float(row["vdd"])
            except (TypeError, ValueError):
                fail(f"unparsed row {number} of {path}")
            corner = row["corner"]
            if corner in vdd and abs(row_vdd - vdd[corner]) > 0.005:
                fail(f"row {number} of {path} is at {row_vdd} V, corner {corner} is at {vdd[corner]} V")
            margins[(row["cell"], row["pin"], corner)] = min(low, high)
    if not margins:
        fail(f"margin table {path} has no rows")
    if estimated:
        note(f"{estimated} rows of {path} are estimated by the characterization's rule")
    floor = {}
    for corner in corners:
        values = [value for (cell, pin, row_corner), value in margins.items() if row_corner == corner]
        if not values:
            fail(f"margin table {path} has no rows at corner {corner}")
        floor[corner] = min(values)
    return margins, floor


# EXTRA COUPLING
def read_extra(path, level, design_name, net_index):
    check_file(path, "extra coupling table")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != EXTRA_COLUMNS:
            fail(f"{path} has columns {reader.fieldnames}, not {EXTRA_COLUMNS}")
        names = {level, design_name}
        for number, row in enumerate(reader, 2):
            if row["victim_level"] not in names:
                continue
            try:
                value = float(row["coupling_ff"])
            except (TypeError, ValueError):
                fail(f"unparsed row {number} of {path}")
            if row["victim_net"] not in net_index:
                fail(f"row {number} of {path}: victim {row['victim_net']} is not in the netlist")
            own = row["aggressor_level"] in names
            if own and row["aggressor_net"] not in net_index:
                fail(f"row {number} of {path}: aggressor {row['aggressor_net']} is not in the netlist")
            rows.append((net_index[row["victim_net"]], row["tile_instance"], own, row["aggressor_net"], value))
    return rows


# SLEWS
# The timing session's table of the fastest transition at each driving pin, with a header that
# names its corner, netlist, SPEF and SDC. A pin that the mode holds constant has - for its slew.
SLEWS_HEADER = re.compile(r"# corner (\S+), netlist (\S+), SPEF (\S+), SDC (\S+)$")


class Slews:
    def __init__(self, path, corner, netlist_path):
        check_file(path, "slews table")
        self.path = path
        self.pins = {}
        with open(path) as handle:
            header = SLEWS_HEADER.match(handle.readline().rstrip("\n"))
            if header is None:
                fail(f"{path} does not start with the header of a slews table")
            self.corner, self.netlist, self.spef, self.sdc = header.groups()
            if self.corner != corner:
                fail(f"{path} is the timer's at corner {self.corner}, given for corner {corner}")
            if os.path.realpath(self.netlist) != os.path.realpath(netlist_path):
                fail(f"{path} was timed on netlist {self.netlist}, not {netlist_path}")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2 or fields[0] in self.pins:
                    fail(f"unparsed line {number} of slews table {path}: {line.strip()[:80]!r}")
                if fields[1] == "-":
                    self.pins[fields[0]] = None
                    continue
                try:
                    value = float(fields[1])
                except ValueError:
                    fail(f"unparsed line {number} of slews table {path}: {line.strip()[:80]!r}")
                if not value > 0:
                    fail(f"slew {fields[1]} at {fields[0]} on line {number} of {path}")
                self.pins[fields[0]] = value
        if not self.pins:
            fail(f"slews table {path} has no pins")


def driver_pin(driver):
    if driver[0] == "port":
        return None
    instance, cell_name, pin = driver
    return f"{instance}/{pin}"


def timer_edges(design, edge, aggressors, slews, corner):
    """Edges of the aggressor nets from the timer's slews; tie cells and held pins never switch."""
    timed = numpy.full(len(design.names), numpy.inf)
    missing = []
    held = 0
    for net in aggressors:
        if not numpy.isfinite(edge[net]):
            continue
        name = driver_pin(design.driver[net]) or design.names[net]
        if name not in slews.pins:
            missing.append(name)
        elif slews.pins[name] is None:
            held += 1
        else:
            timed[net] = slews.pins[name]
    if missing:
        fail(f"{len(missing)} aggressor drivers of {design.netlist.module} at {corner} are missing from "
             f"slews table {slews.path}: {' '.join(sorted(missing)[:8])}")
    return timed, held


# CORNER
def corner_noise(design, cells, parasitics, vdd, port_load, extra, other_edge, corner=None, slews=None,
                 slews_corner=None):
    size = len(design.names)
    pin_caps = numpy.zeros(size)
    for net in range(size):
        total = 0.0
        for instance, cell_name, pin in design.receivers[net]:
            if corner is None or cell_name not in design.macros:
                total += cells[cell_name]["pins"][pin]["capacitance"]
        if net in design.output_ports:
            total += port_load
        pin_caps[net] = total
    coupled = numpy.bincount(parasitics.victim, weights=parasitics.coupling, minlength=size)

    # Macro side
    # A net on a macro pin goes on inside the macro: the macro's own net behind the pin adds its
    # coupling, ground and pin capacitance and wire resistance, in place of the pin capacitance of
    # the macro's Liberty view, and a net that a macro drives is held by the cell inside.
    inner_cc = numpy.zeros(size)
    inner_rate = numpy.zeros(size)
    inner_load = numpy.zeros(size)
    inner_wire = numpy.zeros(size)
    inner_driver = {}
    if corner is not None:
        for net in range(size):
            sides = [(cell_name, pin) for instance, cell_name, pin in design.receivers[net]
                     if cell_name in design.macros]
            driver = design.driver[net]
            if driver is not None and driver[0] != "port" and driver[1] in design.macros:
                inside = design.macros[driver[1]].drivers.get(driver[2])
                if inside is None or inside[0] == "port":
                    fail(f"{driver[1]} output {driver[2]} has no driving cell in its netlist")
                inner_driver[net] = inside
                sides.append((driver[1], driver[2]))
            for cell_name, pin in sides:
                view = design.macros[cell_name]
                side = view.results[corner]
                inner = view.design.index[pin]
                inner_cc[net] += side["cc"][inner]
                inner_rate[net] += side["rate"][inner]
                inner_load[net] += side["ground"][inner] + side["pin_caps"][inner] + side["cc"][inner]
                inner_wire[net] += side["wire"][inner]
    load = parasitics.ground + coupled + pin_caps + inner_load

    # Driver tables
    groups = {}
    for net in range(size):
        driver = inner_driver.get(net, design.driver[net])
        if driver is None:
            continue
        key = driver[1] if driver[0] == "port" else (driver[1], driver[2])
        groups.setdefault(key, []).append(net)
    edge = numpy.full(size, numpy.inf)
    hold = numpy.full(size, numpy.nan)
    hold_estimated = numpy.zeros(size, dtype=bool)
    port_cell, port_pin = design.port_driver
    for (cell_name, pin), nets in groups.items():
        nets = numpy.array(nets)
        info = cells[cell_name]["pins"][pin]
        library = cells[cell_name]["library"]
        if not info["delay"] and not info["transition"]:
            # Tie cells have no arcs, so they hold as the port driver does; they never switch.
            hold_estimated[nets] = True
            info = dict(cells[port_cell]["pins"][port_pin], transition=[])
            library = cells[port_cell]["library"]
        loads = load[nets]
        if info["transition"]:
            edge[nets] = numpy.min([interpolate(x, y, loads)[0] for x, y in info["transition"]], axis=0)
        slope = numpy.zeros(len(nets))
        if info["delay"]:
            slope = numpy.max([interpolate(x, y, loads)[1] for x, y in info["delay"]], axis=0)
        flat = slope <= 0
        if flat.any() and info["transition"]:
            # A delay table flat in load (the SRAM models) gives no holding resistance, so it is
            # taken from the transition slope of an RC between the library's slew thresholds.
            scale = math.log((1 - library.slew_lower) / (1 - library.slew_upper))
            ramp = numpy.max([interpolate(x, y, loads)[1] for x, y in info["transition"]], axis=0) / scale
            slope = numpy.where(flat, ramp, slope)
            hold_estimated[nets[flat]] = True
        hold[nets] = numpy.maximum(slope, 0.0)
    hold_estimated |= numpy.isnan(hold)
    resistance_ohm = numpy.where(numpy.isnan(hold), 0.0, hold) * 1000.0 + parasitics.resistance + inner_wire

    # Aggressor edges
    # An input port is named as the port, and a net that a macro output drives by the macro's pin,
    # whose transition the timer takes from the macro's Liberty view at the net's load.
    own_extra = [design.index[aggressor] for victim, instance, own, aggressor, value in extra if own]
    switching = numpy.unique(numpy.concatenate([parasitics.aggressor, numpy.array(own_extra, dtype=numpy.int64)]))
    held = 0
    if slews is not None:
        edge, held = timer_edges(design, edge, switching, slews, slews_corner)
    aggressor_edges = edge[switching][numpy.isfinite(edge[switching])]
    if not len(aggressor_edges):
        fail(f"no aggressor of {design.netlist.module} switches at {slews_corner or 'its corner'}")

    # Coupling sums
    rate = parasitics.coupling / edge[parasitics.aggressor]
    victims = parasitics.victim
    aggressors = parasitics.aggressor
    values = parasitics.coupling
    if extra:
        extra_edge = other_edge if other_edge is not None else float(aggressor_edges.min())
        best = {}
        for victim, instance, own, aggressor, value in extra:
            aggressor_edge = edge[design.index[aggressor]] if own else extra_edge
            entry = best.setdefault((victim, instance), [0.0, 0.0, -1.0, "", 0.0])
            entry[0] += value
            entry[1] += value / aggressor_edge
            if value / aggressor_edge > entry[2]:
                entry[2], entry[3], entry[4] = value / aggressor_edge, aggressor, value
        worst = {}
        for (victim, instance), entry in best.items():
            if victim not in worst or entry[1] > worst[victim][1]:
                worst[victim] = entry + [instance]
        extra_victims = numpy.array(list(worst), dtype=numpy.int64)
        extra_cc = numpy.array([worst[victim][0] for victim in worst])
        extra_rate = numpy.array([worst[victim][1] for victim in worst])
    else:
        worst = {}
        extra_victims = numpy.zeros(0, dtype=numpy.int64)
        extra_cc = numpy.zeros(0)
        extra_rate = numpy.zeros(0)
    finite = numpy.isfinite(rate)
    rate_sum = numpy.bincount(victims[finite], weights=rate[finite], minlength=size)
    rate_sum += numpy.bincount(extra_victims, weights=extra_rate, minlength=size) + inner_rate
    cc_sum = coupled + numpy.bincount(extra_victims, weights=extra_cc, minlength=size) + inner_cc
    load_total = load + numpy.bincount(extra_victims, weights=extra_cc, minlength=size)

    # Noise
    devgan = resistance_ohm * 1e-3 * rate_sum * vdd
    charge = numpy.where(load_total > 0, vdd * cc_sum / numpy.where(load_total > 0, load_total, 1.0), 0.0)
    noise = numpy.minimum(devgan, charge)

    # Worst aggressor
    order = numpy.lexsort((-numpy.where(finite, rate, 0.0), victims))
    first = numpy.ones(len(order), dtype=bool)
    first[1:] = victims[order][1:] != victims[order][:-1]
    worst_aggressor = numpy.full(size, -1, dtype=numpy.int64)
    worst_rate = numpy.zeros(size)
    worst_cc = numpy.zeros(size)
    chosen = order[first]
    worst_aggressor[victims[chosen]] = aggressors[chosen]
    worst_rate[victims[chosen]] = numpy.where(finite[chosen], rate[chosen], 0.0)
    worst_cc[victims[chosen]] = values[chosen]
    extra_aggressor = {}
    for victim, entry in worst.items():
        if entry[2] > worst_rate[victim]:
            extra_aggressor[victim] = f"{entry[3]}@{entry[5]}({entry[4]:.2f})"
            worst_rate[victim] = entry[2]
    return {
        "noise": noise, "devgan": devgan, "charge": charge, "cc": cc_sum, "edge": edge,
        "worst_aggressor": worst_aggressor, "worst_cc": worst_cc, "extra_aggressor": extra_aggressor,
        "tie": hold_estimated, "fastest": float(aggressor_edges.min()),
        "median_edge": float(numpy.median(aggressor_edges)), "aggressors": len(aggressor_edges), "held": held,
        "hold": hold, "rate": rate_sum, "ground": parasitics.ground, "pin_caps": pin_caps,
        "wire": parasitics.resistance, "inner_cc": inner_cc, "inner_wire": inner_wire,
        "inner_driver": inner_driver,
    }


# REPORT
def format_table(columns, rows):
    widths = [len(column) for column in columns]
    for row in rows:
        widths = [max(width, len(cell)) for width, cell in zip(widths, row)]
    lines = ["  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip()]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def receiver_summary(design, net):
    counts = {}
    for instance, cell_name, pin in design.receivers[net]:
        key = f"{cell_name}/{pin}"
        counts[key] = counts.get(key, 0) + 1
    if net in design.output_ports:
        counts["port"] = counts.get("port", 0) + 1
    parts = [f"{key}x{count}" for key, count in sorted(counts.items(), key=lambda item: (-item[1], item[0]))]
    if len(parts) > 3:
        parts = parts[:3] + [f"+{len(parts) - 3}"]
    return ",".join(parts) if parts else "-"


def parse_pairs(values, option):
    pairs = {}
    for value in values or []:
        if "=" not in value:
            fail(f"{option} {value} is not NAME=VALUE")
        key, text = value.split("=", 1)
        pairs[key] = text
    return pairs


def main():
    parser = argparse.ArgumentParser(prog=PROGRAM)
    parser.add_argument("--level", choices=["top", "tile"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", action="append", metavar="CORNER=FILE")
    parser.add_argument("--libs", action="append", required=True, metavar="CORNER=FILES")
    parser.add_argument("--margins")
    parser.add_argument("--macro-netlist", action="append", metavar="CELL=FILE")
    parser.add_argument("--macro-spef", action="append", metavar="CELL=CORNER=FILE")
    parser.add_argument("--static-ports", default="", metavar="PORTS")
    parser.add_argument("--sync-patterns", default="", metavar="PATTERNS")
    parser.add_argument("--sync-pin", default="D")
    parser.add_argument("--sram-control-pins", default="", metavar="PINS")
    parser.add_argument("--sram-margin", type=float, default=0.1, metavar="FRACTION_OF_VDD")
    parser.add_argument("--extra-coupling")
    parser.add_argument("--other-level-edge", action="append", metavar="CORNER=PS")
    parser.add_argument("--slews", action="append", metavar="CORNER=FILE")
    parser.add_argument("--macro-slews", action="append", metavar="CELL=CORNER=FILE")
    parser.add_argument("--port-driver", default="BUFx2_ASAP7_75t_L/Y")
    parser.add_argument("--port-load", type=float, default=10.0)
    parser.add_argument("--report")
    parser.add_argument("--worst", type=int, default=50)
    parser.add_argument("--write-pins")
    args = parser.parse_args()
    started = time.time()
    if args.worst < 1:
        fail("--worst must be at least 1")

    # Inputs
    libs = {corner: text.split() for corner, text in parse_pairs(args.libs, "--libs").items()}
    spefs = parse_pairs(args.spef, "--spef")
    macro_paths = parse_pairs(args.macro_netlist, "--macro-netlist")
    macro_spefs = {}
    for value in args.macro_spef or []:
        cell, text = parse_pairs([value], "--macro-spef").popitem()
        corner, path = parse_pairs([text], "--macro-spef").popitem()
        macro_spefs.setdefault(cell, {})[corner] = path
    slew_paths = parse_pairs(args.slews, "--slews")
    macro_slew_paths = {}
    for value in args.macro_slews or []:
        cell, text = parse_pairs([value], "--macro-slews").popitem()
        corner, path = parse_pairs([text], "--macro-slews").popitem()
        macro_slew_paths.setdefault(cell, {})[corner] = path
    if not 0 < args.sram_margin < 1:
        fail(f"--sram-margin {args.sram_margin} is not a fraction of VDD")
    classes = Classes(args.static_ports.split(), args.sync_patterns.split(), args.sync_pin,
                      args.sram_control_pins.split())
    other_edge = {corner: float(value)
                  for corner, value in parse_pairs(args.other_level_edge, "--other-level-edge").items()}
    corners = list(libs)
    for corner, paths in libs.items():
        if not paths:
            fail(f"no Liberty files for corner {corner}")
        for path in paths:
            check_file(path, "Liberty")
    if not args.write_pins:
        for cell, corner_paths in macro_spefs.items():
            if cell not in macro_paths:
                fail(f"--macro-spef {cell} without --macro-netlist {cell}")
            for corner, path in corner_paths.items():
                if corner not in libs:
                    fail(f"--macro-spef {cell} for corner {corner} without --libs {corner}")
                check_file(path, "macro SPEF")
        for cell in macro_paths:
            absent = [corner for corner in libs if corner not in macro_spefs.get(cell, {})]
            if absent:
                fail(f"no --macro-spef {cell}={'|'.join(absent)}=FILE: the macro side of boundary nets is unknown")
        if not spefs:
            fail("no --spef")
        if not args.margins:
            fail("no --margins")
        if not args.report:
            fail("no --report")
        for corner in spefs:
            if corner not in libs:
                fail(f"SPEF for corner {corner} without --libs {corner}")
        if slew_paths:
            absent = [corner for corner in libs if corner not in slew_paths]
            if absent:
                fail(f"no --slews for corner {' '.join(absent)}: each corner takes its edges from the timer or none does")
            for cell in macro_paths:
                absent = [corner for corner in libs if corner not in macro_slew_paths.get(cell, {})]
                if absent:
                    fail(f"no --macro-slews {cell}={'|'.join(absent)}=FILE: the edges inside the macro are unknown")
        elif macro_slew_paths:
            fail("--macro-slews without --slews")
        for cell in macro_slew_paths:
            if cell not in macro_paths:
                fail(f"--macro-slews {cell} without --macro-netlist {cell}")
        for path in list(slew_paths.values()) + [path for paths in macro_slew_paths.values() for path in paths.values()]:
            check_file(path, "slews table")
        for path in list(spefs.values()) + [args.margins] + ([args.extra_coupling] if args.extra_coupling else []):
            check_file(path, "input")
    if "/" not in args.port_driver:
        fail(f"--port-driver {args.port_driver} is not CELL/PIN")
    port_driver = tuple(args.port_driver.split("/", 1))

    netlist = Netlist(args.netlist)
    macro_netlists = {cell: Netlist(path) for cell, path in macro_paths.items()}
    note(f"{args.netlist}: {len(netlist.instances)} instances, {len(netlist.ports)} ports "
         f"({time.time() - started:.0f} s)")
    wanted = {cell for cell, connections in netlist.instances.values()} | {port_driver[0]}
    for view in macro_netlists.values():
        wanted |= {cell for cell, connections in view.instances.values()}

    # Libraries
    corner_cells = {}
    vdd = {}
    library_names = {}
    for corner in corners:
        libraries, cells = read_libraries(libs[corner], wanted)
        vdd[corner] = corner_vdd(libraries, corner)
        corner_cells[corner] = cells
        library_names[corner] = libraries
        missing = sorted(wanted - set(cells))
        if missing:
            fail(f"cells in no Liberty at corner {corner}: {' '.join(missing[:10])}")
        note(f"corner {corner}: {len(libraries)} libraries, VDD {vdd[corner]} V ({time.time() - started:.0f} s)")
    cells = corner_cells[corners[0]]
    hard_macros = sorted({cell for cell, connections in netlist.instances.values()
                          if not cell.startswith(SRAM_PREFIXES) and len(cells[cell]["library"].names) == 1})
    for cell in hard_macros:
        if cell not in macro_netlists:
            fail(f"{cell} pins receive nets at this level: give --macro-netlist {cell}=NETLIST")
    if port_driver[1] not in cells[port_driver[0]]["pins"]:
        fail(f"--port-driver {args.port_driver}: no such pin")
    macros = {cell: MacroView(view, cells, port_driver) for cell, view in macro_netlists.items()}
    design = Design(netlist, cells, macros, port_driver)
    kinds = net_kinds(design, cells, classes)
    if args.level == "top" and classes.sync_patterns and not classes.synchronizers:
        fail(f"no register of {netlist.module} or its macros matches --sync-patterns {args.sync_patterns}")
    judged = [net for net in range(len(design.names)) if kinds[net]]

    # Receiving pins
    receivers = [receiving_pins(design, cells, net) for net in range(len(design.names))]
    needed = sorted({pair for pins, estimated, sram in receivers for pair in pins})
    if args.write_pins:
        with open(args.write_pins, "w") as handle:
            for cell_name, pin in needed:
                handle.write(f"{cell_name} {pin}\n")
        note(f"{len(needed)} receiving pins written to {args.write_pins}")
        return 0
    margins, floor = read_margins(args.margins, corners, vdd)
    absent = [f"{cell_name}/{pin}@{corner}" for corner in corners for cell_name, pin in needed
              if (cell_name, pin, corner) not in margins]
    if absent:
        fail(f"{len(absent)} receiving pins without a margin in {args.margins}: {' '.join(absent[:8])}")
    threshold = {}
    estimated = numpy.array([flag or sram for pins, flag, sram in receivers])
    sram_margin = {corner: args.sram_margin * vdd[corner] for corner in corners}
    for corner in corners:
        values = numpy.full(len(design.names), numpy.inf)
        for net, (pins, flag, sram) in enumerate(receivers):
            if pins:
                values[net] = min(margins[(cell_name, pin, corner)] for cell_name, pin in pins)
            if flag:
                values[net] = min(values[net], floor[corner])
            if sram:
                values[net] = min(values[net], sram_margin[corner])
        threshold[corner] = values

    extra = read_extra(args.extra_coupling, args.level, netlist.module, design.index) if args.extra_coupling else []
    slews = {corner: Slews(path, corner, args.netlist) for corner, path in slew_paths.items()}
    macro_slews = {cell: {corner: Slews(path, corner, macro_paths[cell]) for corner, path in paths.items()}
                   for cell, paths in macro_slew_paths.items()}

    # Corners
    results = {}
    spef_cache = {}
    spef_notes = []
    macro_notes = []
    for cell, view in macros.items():
        for corner in corners:
            path = macro_spefs[cell][corner]
            digest = (cell, os.path.getsize(path), file_digest(path))
            if digest not in spef_cache:
                spef_cache[digest] = Parasitics(path, view.design.index)
                note(f"{path}: {spef_cache[digest].entries} coupling entries ({time.time() - started:.0f} s)")
            view.results[corner] = corner_noise(view.design, corner_cells[corner], spef_cache[digest],
                                                vdd[corner], 0.0, [], None, None,
                                                macro_slews[cell][corner] if slews else None, corner)
            macro_notes.append(f"Macro SPEF {cell} {corner}: {path}")
    for corner in corners:
        path = spefs.get(corner, next(iter(spefs.values())))
        digest = (os.path.getsize(path), file_digest(path))
        if digest not in spef_cache:
            spef_cache[digest] = Parasitics(path, design.index)
            note(f"{path}: {spef_cache[digest].entries} coupling entries ({time.time() - started:.0f} s)")
        parasitics = spef_cache[digest]
        spef_notes.append(f"{corner}: {path}{'' if corner in spefs else ' (no SPEF of its own)'}")
        results[corner] = corner_noise(design, corner_cells[corner], parasitics, vdd[corner], args.port_load,
                                       extra, other_edge.get(corner), corner, slews.get(corner), corner)
        results[corner]["parasitics"] = parasitics
        note(f"corner {corner} estimated ({time.time() - started:.0f} s)")

    # Worst corner
    size = len(design.names)
    margin_by_corner = numpy.array([threshold[corner] - results[corner]["noise"] for corner in corners])
    worst_corner = numpy.argmin(margin_by_corner, axis=0)
    worst_margin = margin_by_corner[worst_corner, numpy.arange(size)]

    def row(net):
        corner = corners[worst_corner[net]]
        result = results[corner]
        aggressor = result["extra_aggressor"].get(net)
        if aggressor is None:
            index = result["worst_aggressor"][net]
            aggressor = f"{design.names[index]}({result['worst_cc'][net]:.2f})" if index >= 0 else "-"
        driver = design.driver[net]
        if driver is None:
            driver_text = "undriven"
        elif driver[0] == "port":
            driver_text = f"port:{driver[1][0]}"
        elif net in result["inner_driver"]:
            driver_text = f"{driver[1]}/{result['inner_driver'][net][1]}"
        else:
            driver_text = driver[1]
        bound = "devgan" if result["devgan"][net] <= result["charge"][net] else "charge"
        flags = []
        if estimated[net]:
            flags.append("estimated")
        if result["tie"][net]:
            flags.append("held-estimated")
        if result["inner_cc"][net] > 0 or result["inner_wire"][net] > 0 or net in result["inner_driver"]:
            flags.append("macro-side")
        limit = threshold[corner][net]
        verdict = "PASS" if worst_margin[net] >= 0 else "FAIL"
        return [design.names[net], "+".join(kind for kind in KIND_ORDER if kind in kinds[net]) or "data",
                driver_text, receiver_summary(design, net), f"{result['cc'][net]:.2f}", aggressor,
                f"{result['noise'][net]:.4f}", f"{limit:.3f}" if numpy.isfinite(limit) else "-",
                f"{worst_margin[net]:.4f}" if numpy.isfinite(worst_margin[net]) else "-", corner, bound,
                verdict, ",".join(flags) or "-"]

    for net in judged:
        if design.driver[net] is None:
            fail(f"judged net {design.names[net]} has no driver")
        if not numpy.isfinite(worst_margin[net]):
            fail(f"judged net {design.names[net]} has no receiving pin with a margin")
        for corner in corners:
            hold = results[corner]["hold"][net]
            if not hold > 0:
                fail(f"judged net {design.names[net]} has no holding resistance at {corner} "
                     f"(driver {design.driver[net][1]})")
    judged.sort(key=lambda net: (worst_margin[net], design.names[net]))
    data = [net for net in range(size) if not kinds[net] and design.driver[net] is not None
            and numpy.isfinite(worst_margin[net])]
    data.sort(key=lambda net: (worst_margin[net], design.names[net]))
    data = data[:args.worst]
    if not data:
        fail("no data nets to list")
    failures = [net for net in judged if worst_margin[net] < 0]
    devgan_bound = sum(1 for net in judged if results[corners[worst_corner[net]]]["devgan"][net]
                       <= results[corners[worst_corner[net]]]["charge"][net])
    columns = ["net", "kind", "driver", "receivers", "cc_ff", "worst_aggressor(cc_ff)", "noise_v", "threshold_v",
               "margin_v", "corner", "bound", "verdict", "notes"]

    lines = [
        f"GLITCH ESTIMATE {netlist.module} ({args.level})",
        "Method: each net is a victim held by its driver while all coupled aggressors switch together in the",
        "same direction (no timing windows, no noise propagated through a stage).",
        "  noise = min(devgan, charge)",
        "  devgan = (R_drive + R_wire) * VDD * sum(Cc_i / t_edge_i)",
        "  charge = VDD * sum(Cc) / (sum(Cc) + C_ground + C_pins)",
        "  R_drive: slope of cell delay against load around the net's load, larger of rise and fall, at",
        "    the smallest input-slew index; where that table is flat (SRAM models) the transition slope",
        "    divided by ln((1 - lower)/(1 - upper)) of the slew thresholds",
        "  R_wire: the net's total SPEF resistance, a bound on the path to any coupling node",
    ]
    if slews:
        lines += [
            "  t_edge_i: the timer's fastest transition at the aggressor's driver pin, the least of rise and",
            "    fall, early and late, at the corner (slews tables below; not scaled to full swing); a",
            "    driver that the mode holds constant, as a tie cell, does not switch",
        ]
    else:
        lines += [
            "  t_edge_i: faster of the aggressor driver's rise and fall transition (table value, not scaled to",
            "    full swing) at the aggressor's total load, at the smallest input-slew index",
        ]
    lines += [
        f"  input ports: no driver is known at this level, so each is assumed held by {args.port_driver}",
        "    (an assumption, not the driver of the level above); tie cells hold as that driver does; a",
        "    judged net whose holding resistance comes out 0 ohm stops the run",
        f"  output ports load {args.port_load} fF",
    ]
    if macros:
        lines += [
            "  macro boundary: a net on a pin of " + ", ".join(sorted(macros)) + " goes on inside it. The macro's own",
            "    net behind the pin, from its SPEF, adds its coupling (aggressors inside the macro at their own",
            "    edges, its input ports held as above) and its ground and pin capacitance in place of the pin",
            "    capacitance of the macro's Liberty view, and its wire resistance to R_wire; a net that a macro",
            "    output drives is held by the cell driving that port inside the macro, at the load of both",
            "    parts, and " + ("the timer's transition at the macro's pin, from its Liberty view, is its edge"
                            if slews else "that cell's transition is its edge") + " as an aggressor",
        ]
    else:
        lines.append("  macro boundary: no hardened macro at this level")
    lines += [
        "  threshold: the smallest low or high DC noise margin of the receiving pins at the corner;",
        f"    SRAM pins take {args.sram_margin * 100:.0f}% of the corner's VDD ("
        + ", ".join(f"{corner} {sram_margin[corner]:.3f} V" for corner in corners) + ", estimated);",
        "    output ports and tile ports with no cell behind them take the smallest margin of the table",
        "    at that corner (estimated)",
        "  each net is judged at the corner with the least threshold minus noise",
        "Classes: each judged net passes or fails; data nets are listed",
        "  clock: nets into clock pins and the buffers and inverters of the clock network",
        "  reset, set: nets into asynchronous clear and preset pins, inside macros too",
        "  enable: nets into clock-gate enable and test pins",
        "  static: nets held constant by the mode, so no timing path covers them: the fan-out through",
        f"    buffers and inverters of the ports {args.static_ports or '(none given)'}",
        f"  sync: nets into pin {args.sync_pin} of registers whose name contains "
        + (" or ".join(classes.sync_patterns) or "(no pattern given)")
        + f" ({classes.synchronizers} registers); a tied D is judged as a tie net",
        f"  sram: nets into the SRAM control pins {args.sram_control_pins or '(none given)'} "
        f"({classes.srams} SRAMs); SRAM",
        "    clocks are judged as clock, address, data and write-mask pins are listed as data",
        f"Netlist: {args.netlist}",
    ]
    for cell, path in macro_paths.items():
        lines.append(f"Macro netlist: {cell}={path}")
    lines += macro_notes
    lines += [f"SPEF {text}" for text in spef_notes]
    for corner, table in slews.items():
        lines.append(f"Edges {corner}: timer slews {table.path} (netlist {table.netlist}, SPEF {table.spef}, "
                     f"SDC {table.sdc})")
    for cell, tables in macro_slews.items():
        for corner, table in tables.items():
            lines.append(f"Macro edges {cell} {corner}: timer slews {table.path} (SPEF {table.spef}, SDC {table.sdc})")
    if not slews:
        lines.append("Edges: Liberty output transition at the smallest input-slew index")
    lines.append(f"Margins: {args.margins}")
    for corner in corners:
        result = results[corner]
        parasitics = result["parasitics"]
        lines.append(f"Corner {corner}: VDD {vdd[corner]} V, {len(library_names[corner])} libraries, "
                     f"{parasitics.entries} coupling entries, {int(parasitics.extracted.sum())} of {size} nets "
                     f"extracted, aggressor edges from {'the timer' if slews else 'Liberty'}: fastest "
                     f"{result['fastest']:.2f} ps, median {result['median_edge']:.2f} ps over {result['aggressors']} "
                     f"switching aggressors" + (f", {result['held']} held constant" if slews else ""))
    if macros:
        result = results[corners[0]]
        inward = sum(1 for net in range(size) if result["inner_cc"][net] > 0 or result["inner_wire"][net] > 0)
        lines.append(f"Macro boundary: {inward} nets with a macro side, {len(result['inner_driver'])} of them "
                     "held by a cell inside a macro")
    if args.extra_coupling:
        edges = ", ".join(f"{corner} {other_edge[corner]:.2f} ps (given)" if corner in other_edge
                          else f"{corner} {results[corner]['fastest']:.2f} ps (fastest of this level)"
                          for corner in corners)
        lines.append(f"Extra coupling: {args.extra_coupling}, {len(extra)} rows for this level; "
                     f"other-level aggressor edge {edges}")
    def by_kind(nets):
        return ", ".join(f"{kind} {sum(1 for net in nets if kind in kinds[net])}" for kind in KIND_ORDER)

    lines.append(f"Judged nets: {len(judged)} ({by_kind(judged)}), "
                 f"Devgan binds on {devgan_bound}, charge sharing on {len(judged) - devgan_bound}")
    lines.append("")
    lines.append("JUDGED NETS")
    lines += format_table(columns, [row(net) for net in judged])
    lines.append("")
    lines.append(f"WORST DATA NETS ({len(data)})")
    lines += format_table(columns, [row(net) for net in data])
    lines.append("")
    if failures:
        lines.append(f"glitch: FAIL: {len(failures)} nets over threshold ({by_kind(failures)})")
    else:
        worst = judged[0]
        lines.append(f"glitch: PASS {len(judged)} judged nets, least margin {worst_margin[worst]:.4f} V "
                     f"on {design.names[worst]} at {corners[worst_corner[worst]]}")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{lines[-1]} ({time.time() - started:.0f} s, report {args.report})", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
