#!/usr/bin/env python3

import argparse
import concurrent.futures
import csv
import functools
import glob
import gzip
import itertools
import os
import re
import subprocess
import sys

import numpy

CORNERS = ("SS", "TT", "FF")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
RAILS = ("VDD", "VSS")
CELL_PATTERN = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SWEEP_POINTS = 140
RUN_TIMEOUT_S = 30
SHUNTS = (1e12, 1e11, 1e10)
RESISTOR_FLOOR = 1e-3
MOST_COMBINATIONS = 8
RAMP_NS = 10.0
HOLD_NS = 1.0


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# KIT NETLISTS
class Netlist:
    def __init__(self, path):
        self.path = path
        self.lines = []
        self.blocks = {}
        with open(path) as handle:
            for line in handle:
                line = line.rstrip("\n")
                if line.startswith("+") and self.lines:
                    self.lines[-1] += " " + line[1:]
                else:
                    self.lines.append(line)
        start = None
        for number, line in enumerate(self.lines):
            words = line.split()
            if words[:1] and words[0].lower() == ".subckt":
                start = (words[1], number)
            elif words[:1] and words[0].lower() == ".ends" and start:
                self.blocks[start[0]] = (start[1], number + 1)
                start = None

    def block(self, name):
        first, last = self.blocks[name]
        return self.lines[first:last]


class Cell:
    def __init__(self, name, netlist):
        self.name = name
        self.netlist = netlist
        body = netlist.block(name)
        self.ports = body[0].split()[2:]
        self.transistors = []
        net_of_node = {}
        for line in body[1:]:
            words = line.split()
            if not words:
                continue
            if words[0].upper().startswith("M"):
                drain, gate, source = words[1], words[2], words[3]
                self.transistors.append({"name": words[0], "nodes": (drain, gate, source), "model": words[5]})
            elif words[0].startswith("x_PM_"):
                net = words[-1].split("%", 1)[1]
                for node in words[2:-1]:
                    net_of_node[node] = net
        self.net_of_node = net_of_node
        self.gated = {}
        self.channels = {}
        for transistor in self.transistors:
            drain, gate, source = (self.net(node) for node in transistor["nodes"])
            transistor["gate"] = gate
            transistor["channel"] = (drain, source)
            self.gated.setdefault(gate, []).append(transistor)
            for net in (drain, source):
                self.channels.setdefault(net, []).append(transistor)
        signals = [port for port in self.ports if port.upper() not in RAILS]
        self.outputs = [port for port in signals if self.channels.get(port)]
        self.inputs = [port for port in signals if port not in self.outputs]

    def net(self, node):
        if node.upper() in RAILS:
            return node.upper()
        return self.net_of_node.get(node, node)

    def first_stage(self, net):
        """Nets that the transistors gated by net drive, through series stacks."""
        seen = set(id(transistor) for transistor in self.gated.get(net, []))
        queue = [other for transistor in self.gated.get(net, []) for other in transistor["channel"]]
        for transistor in self.channels.get(net, []):
            seen.add(id(transistor))
            queue.extend(other for other in transistor["channel"] if other != net)
        stages = []
        visited = set()
        while queue:
            current = queue.pop()
            if current in visited or current in RAILS:
                continue
            visited.add(current)
            if self.gated.get(current) or current in self.outputs:
                stages.append(current)
                continue
            for transistor in self.channels.get(current, []):
                if id(transistor) not in seen:
                    seen.add(id(transistor))
                    queue.extend(transistor["channel"])
        return sorted(stages)

    @functools.cached_property
    def drives(self):
        return {net: set(self.first_stage(net)) for net in self.gated}

    @functools.cached_property
    def looped(self):
        """Nets on a loop of stages: the nodes that hold a state."""
        nets = set()
        for start in self.drives:
            queue, visited = list(self.drives[start]), set()
            while queue:
                net = queue.pop()
                if net == start:
                    nets.add(start)
                    break
                if net not in visited:
                    visited.add(net)
                    queue.extend(self.drives.get(net, ()))
        return nets

    @property
    def storage(self):
        return bool(self.looped)

    def steering_inputs(self, pin):
        """Other inputs that reach a gate of the pin's first stage without passing a stored node."""
        gates, visited = set(), set()
        queue = list(self.first_stage(pin))
        while queue:
            net = queue.pop()
            if net in visited or net in RAILS:
                continue
            visited.add(net)
            for transistor in self.channels.get(net, []):
                gates.add(transistor["gate"])
                queue.extend(transistor["channel"])
        drivers = {}
        for net, targets in self.drives.items():
            for target in targets:
                drivers.setdefault(target, set()).add(net)
        inputs, visited = set(), set()
        queue = list(gates)
        while queue:
            net = queue.pop()
            if net in visited or net in self.looped:
                continue
            visited.add(net)
            if net in self.inputs:
                inputs.add(net)
            else:
                queue.extend(drivers.get(net, ()))
        inputs.discard(pin)
        return [net for net in self.inputs if net in inputs]

    def probe_node(self, net):
        """A node of the net inside the cell, for ngspice to print."""
        if net in self.ports:
            return None
        for transistor in self.transistors:
            for node in transistor["nodes"]:
                if self.net(node) == net and node.upper() not in RAILS:
                    return node
        fail("{}: net {} reaches no transistor".format(self.name, net))

    def runtime_copy(self, path):
        """The cell with its parasitic nets, in the form ngspice's OSDI devices take."""
        names = [self.name] + sorted(name for name in self.netlist.blocks if name.startswith("PM_" + self.name + "%"))
        with open(path, "w") as handle:
            for name in names:
                for line in self.netlist.block(name):
                    words = [word for word in line.split() if not word.startswith("$")]
                    if words and words[0].upper().startswith("M") and name == self.name:
                        # OSDI devices take names that start with N, and BSIM-CMG sizes by nfin alone.
                        words[0] = "N" + words[0]
                        words = [word for word in words if not word.upper().startswith("W=")]
                    if len(words) == 4 and words[0].upper().startswith("R") and float(words[3]) < RESISTOR_FLOOR:
                        # The kit joins some nets by 10 uohm, a conductance that Newton's current check
                        # never meets (BUFx2 had no operating point). At 1 mohm the microamperes of a
                        # DC sweep drop nanovolts.
                        words[3] = repr(RESISTOR_FLOOR)
                    handle.write(" ".join(words) + "\n")


# LIBERTY CONDITIONS AND FUNCTIONS
def output_functions(text):
    functions = {}
    cells = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M))
    for number, cell in enumerate(cells):
        end = cells[number + 1].start() if number + 1 < len(cells) else len(text)
        body = text[cell.end():end]
        pins = list(re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body, re.M))
        outputs = {}
        for index, pin in enumerate(pins):
            group = body[pin.end():pins[index + 1].start() if index + 1 < len(pins) else len(body)]
            function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", group, re.M)
            if re.search(r"^\s*direction\s*:\s*output\s*;", group, re.M) and function:
                outputs[pin.group(1)] = function.group(1)
        state = re.search(r"^\s*next_state\s*:\s*\"([^\"]*)\"", body, re.M)
        functions[cell.group(1)] = (outputs, state.group(1) if state else None)
    return functions


def corner_conditions(lib_dir, flavour, corner, cell, cache):
    key = (flavour, corner)
    if key not in cache:
        libraries = []
        pattern = os.path.join(lib_dir, "asap7sc7p5t_*_{}_{}_nldm_*.lib*".format(FLAVOURS[flavour], corner))
        for path in sorted(glob.glob(pattern)):
            if "FAKE" in path:
                continue
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.eE+-]+)\s*;", text, re.M)
            temperature = re.search(r"^\s*nom_temperature\s*:\s*([0-9.eE+-]+)\s*;", text, re.M)
            if not voltage or not temperature:
                fail("{} gives no nom_voltage or nom_temperature".format(path))
            libraries.append((path, float(voltage.group(1)), float(temperature.group(1)), output_functions(text)))
        if not libraries:
            fail("no {} Liberty for {} under {}".format(corner, FLAVOURS[flavour], lib_dir))
        cache[key] = libraries
    for path, voltage, temperature, functions in cache[key]:
        if cell in functions:
            return (voltage, temperature) + functions[cell]
    fail("no {} Liberty of {} holds {}".format(corner, FLAVOURS[flavour], cell))


# DECKS
def evaluator(cell, function):
    """The Liberty function of the input levels, or None where it names a state."""
    if not re.fullmatch(r"[\w\s!*+()]*", function):
        return None
    names = set(re.findall(r"\w+", function))
    if not names or not names <= set(cell.inputs):
        return None
    expression = re.sub(r"\w+", lambda name: "levels[{!r}]".format(name.group(0)), function)
    expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return eval("lambda levels: bool({})".format(expression), {"__builtins__": {}, "bool": bool})


def combinations(cell, pin, functions, next_state):
    held = [port for port in cell.inputs if port != pin]
    evaluators = [evaluator(cell, function) for function in functions.values()]

    # In a cell that stores, the other inputs that steer the pin's first stage, directly or
    # through stages that hold no state, are held at every combination, each with both stored
    # states. The rest reach the stage only through the stored state and are held all low, then
    # all high: one level alone can pin the state so that the stage never moves (SETN of
    # DFFASRHQNx1 with D high). Where the pin is in the flip-flop's next state, only the levels
    # at which it steers that state are kept.
    if cell.storage or not evaluators or None in evaluators:
        steering = cell.steering_inputs(pin) if cell.storage else held
        if len(steering) > 7:
            fail("{} has {} other inputs, too many to hold at every combination".format(cell.name, len(steering)))
        rest = [port for port in held if port not in steering]
        seeds = (0, 1) if cell.storage else (0,)
        levels = [dict({port: level for port in rest}, **dict(zip(steering, values)))
                  for level in ((0, 1) if rest else (0,))
                  for values in itertools.product((0, 1), repeat=len(steering))]
        state = evaluator(cell, next_state) if cell.storage and next_state else None
        if state and pin in re.findall(r"\w+", next_state):
            levels = [entry for entry in levels if state(dict(entry, **{pin: 0})) != state(dict(entry, **{pin: 1}))]
        return [(held_levels, seed) for held_levels in levels for seed in seeds]
    every = [dict(zip(held, levels)) for levels in itertools.product((0, 1), repeat=len(held))]

    # Only levels of the other inputs at which the pin steers an output
    sensitizing = [levels for levels in every
                   if any(function(dict(levels, **{pin: 0})) != function(dict(levels, **{pin: 1}))
                          for function in evaluators)]
    if not sensitizing:
        fail("{} {}: the pin steers no output in the Liberty function".format(cell.name, pin))

    # Beyond eight, only the four with the fewest other inputs high and the four with the most
    # are swept: they put the weakest and the strongest networks beside the pin's transistors,
    # the two ends of the range over which the switching threshold moves.
    if len(sensitizing) > MOST_COMBINATIONS:
        ranked = sorted(sensitizing, key=lambda levels: sum(levels.values()))
        half = MOST_COMBINATIONS // 2
        sensitizing = ranked[:half] + ranked[-half:]
    return [(levels, 0) for levels in sensitizing]


def ramp_points():
    points = [(0.0, 0), (HOLD_NS, 0)]
    for level in (1, 0, 1, 0):
        points += [(points[-1][0] + RAMP_NS, level), (points[-1][0] + RAMP_NS + HOLD_NS, level)]
    return points


def write_deck(path, cell, pin, cell_file, models, corner, voltage, temperature, case, stages, transient, shunt):
    held, seed = case
    lines = ["{} {} {}".format(cell.name, pin, corner),
             ".include {}".format(os.path.join(models, "ngspice", "7nm_{}.pm".format(corner))),
             ".include {}".format(cell_file),
             ".temp {}".format(temperature),
             ".options rshunt={}".format(shunt),
             "VSUPPLY vdd 0 {}".format(voltage)]
    # In the transient the pin rises and falls twice, so that each half starts from the state that
    # the cell holds after the pin's last edge, not from one that a fresh operating point picks.
    # The second rise gives the low margin, the second fall the high.
    if transient:
        lines.append("VPIN pin 0 PWL({})".format(" ".join(
            "{}n {}".format(time, voltage * level) for time, level in ramp_points())))
    else:
        lines.append("VPIN pin 0 0")
    connections = []
    for port in cell.ports:
        if port.upper() == "VSS":
            connections.append("0")
        elif port.upper() == "VDD":
            connections.append("vdd")
        elif port == pin:
            connections.append("pin")
        elif port in held:
            connections.append("vdd" if held[port] else "0")
        else:
            connections.append("out_" + port)
    lines.append("X0 {} {}".format(" ".join(connections), cell.name))
    for port in cell.outputs:
        lines.append(".nodeset v(out_{})={}".format(port, voltage * seed))
    probes = []
    for net in stages:
        node = cell.probe_node(net)
        probes.append("v(out_{})".format(net) if node is None else "v(x0.{})".format(node.lower()))
    if transient:
        lines.append(".options method=gear")
    lines += [".control", "set wr_singlescale", "set wr_vecnames", "option numdgt=7"]
    lines += [
              "tran {0}n {1}n 0 {0}n".format(RAMP_NS / SWEEP_POINTS, ramp_points()[-1][0]),
              "wrdata sweep.txt v(pin) " + " ".join(probes)] if transient else [
              "dc VPIN 0 {} {}".format(voltage, voltage / SWEEP_POINTS),
              "wrdata rise.txt v(pin) " + " ".join(probes),
              "dc VPIN {} 0 {}".format(voltage, -voltage / SWEEP_POINTS),
              "wrdata fall.txt v(pin) " + " ".join(probes)]
    lines += [".endc", ".end"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return probes


def read_data(path, probes, transient):
    if not os.path.exists(path):
        fail("ngspice wrote no {}".format(path))
    rows = []
    with open(path) as handle:
        header = handle.readline().split()
        for line in handle:
            words = line.split()
            if len(words) != len(header):
                fail("{}: line of {} columns, {} expected".format(path, len(words), len(header)))
            rows.append([float(word) for word in words])
    if transient:
        complete = len(rows) > 4 * SWEEP_POINTS and rows[-1][0] * 1e9 >= 0.999 * ramp_points()[-1][0]
    else:
        complete = len(rows) == SWEEP_POINTS + 1
    if len(header) != len(probes) + 2 or not complete:
        fail("{}: {} columns and {} rows, not the sweep asked for".format(path, len(header), len(rows)))
    return numpy.array(rows)


# UNITY-GAIN POINTS
# The margins are DC: the pin moves slowly enough for every node to settle, so they bound a
# glitch of any width and are pessimistic for the short glitches that coupling gives.
def unity_point(pin, node, voltage, rising):
    """Pin voltage at which the node's gain first reaches 1, sweeping from the held level."""
    order = numpy.argsort(pin)
    pin, node = pin[order], node[order]
    keep = numpy.concatenate(([True], numpy.diff(pin) > 1e-9))
    pin, node = pin[keep], node[keep]
    grid = numpy.linspace(0.0, voltage, SWEEP_POINTS + 1)
    level = numpy.interp(grid, pin, node)
    if level.max() - level.min() < 0.5 * voltage:
        return None
    gain = numpy.abs(numpy.gradient(level, grid))
    indices = range(len(grid)) if rising else range(len(grid) - 1, -1, -1)
    previous = None
    for index in indices:
        if gain[index] >= 1.0:
            if previous is None:
                return grid[index]
            share = (1.0 - gain[previous]) / (gain[index] - gain[previous])
            return grid[previous] + share * (grid[index] - grid[previous])
        previous = index
    return None


def simulate(job):
    cell, pin, corner, voltage, temperature, cell_file, models, work, number, case, stages = job
    folder = os.path.join(work, "{}.{}.{}".format(cell.name, pin, corner), "case{}".format(number))
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, ".spiceinit"), "w") as handle:
        handle.write("osdi {}\n".format(os.path.join(models, "osdi", "bsimcmg.osdi")))
    # Shunts at every node let a DC sweep through a latch's flip; the largest that converges
    # is taken, from 1 Tohm to 10 Gohm, which at VDD draw 1 pA to 77 pA against microamperes
    # at the unity-gain point. Cells that store are last ramped in a transient over 10 ns, a
    # thousand times their delay, which keeps the ramp quasi-static. Tried first, it stalled on
    # the pin's gate node in 26 of the 48 cases of SDFHx1_R CLK, whose margins came out the same.
    attempts = [(False, shunt) for shunt in SHUNTS]
    if cell.storage:
        attempts.append((True, SHUNTS[0]))
    # One thread each, as the runs go side by side
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    problems = []
    for attempt, (transient, shunt) in enumerate(attempts):
        for name in ("sweep.txt", "rise.txt", "fall.txt"):
            if os.path.exists(os.path.join(folder, name)):
                os.remove(os.path.join(folder, name))
        probes = write_deck(os.path.join(folder, "deck.cir"), cell, pin, cell_file, models, corner,
                            voltage, temperature, case, stages, transient, shunt)
        log_file = os.path.join(folder, "ngspice{}.log".format(attempt))
        try:
            run = subprocess.run([os.environ.get("NGSPICE", "ngspice"), "-b", "deck.cir"], cwd=folder, env=environment,
                                 capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
        except FileNotFoundError:
            fail("ngspice is not on PATH")
        except subprocess.TimeoutExpired:
            problems.append("ran over {} s".format(RUN_TIMEOUT_S))
            continue
        log = run.stdout + run.stderr
        with open(log_file, "w") as handle:
            handle.write(log)
        errors = [line for line in log.splitlines() if re.search(r"\berror\b|aborted|interrupted", line, re.I)]
        if run.returncode != 0 or errors:
            problems.append("exit {}: {} (see {})".format(
                run.returncode, errors[0].strip() if errors else "no message", log_file))
            continue
        try:
            if transient:
                data = read_data(os.path.join(folder, "sweep.txt"), probes, transient)
                points = [time for time, level in ramp_points()]
                time = data[:, 0] * 1e9
                rise = data[(time >= points[5]) & (time <= points[6])]
                fall = data[(time >= points[7]) & (time <= points[8])]
            else:
                rise = read_data(os.path.join(folder, "rise.txt"), probes, transient)
                fall = read_data(os.path.join(folder, "fall.txt"), probes, transient)
        except Failure as failure:
            problems.append(str(failure))
            continue
        low, high = margins(rise, fall, len(probes), voltage)
        return {"low": low, "high": high, "attempt": attempt}
    return {"problems": problems}


def margins(rise, fall, columns, voltage):
    low, high = None, None
    for column in range(columns):
        low_point = unity_point(rise[:, 1], rise[:, column + 2], voltage, True)
        high_point = unity_point(fall[:, 1], fall[:, column + 2], voltage, False)
        if low_point is not None:
            low = low_point if low is None else min(low, low_point)
        if high_point is not None:
            high = voltage - high_point if high is None else min(high, voltage - high_point)
    return low, high


# PIN LIST
def read_pins(path):
    if not os.path.exists(path):
        fail("no pin list {}".format(path))
    pins = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2:
            fail("{}:{}: expected 'CELL PIN', got '{}'".format(path, number, line.strip()))
        if tuple(words) not in pins:
            pins.append(tuple(words))
    if not pins:
        fail("the pin list {} is empty".format(path))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True, help="one 'CELL PIN' a line")
    parser.add_argument("--corners", nargs="+", required=True, choices=CORNERS)
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", default=os.path.join("build", "crosstalk", "noise_margin"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--models", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7", "models"))
    parser.add_argument("--netlists", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7", "netlist"))
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lib", "NLDM"))
    args = parser.parse_args()

    # No earlier table may stand for this run
    if os.path.exists(args.out):
        os.remove(args.out)
    partial = args.out + ".partial"
    if os.path.exists(partial):
        os.remove(partial)

    try:
        pins = read_pins(args.pins)
        work = os.path.abspath(args.work)
        models = os.path.abspath(args.models)
        for corner in args.corners:
            card = os.path.join(models, "ngspice", "7nm_{}.pm".format(corner))
            if not os.path.exists(card):
                fail("no model card {}".format(card))
        if not os.path.exists(os.path.join(models, "osdi", "bsimcmg.osdi")):
            fail("no {}".format(os.path.join(models, "osdi", "bsimcmg.osdi")))
        os.makedirs(os.path.join(work, "cells"), exist_ok=True)

        # Cells and pins
        netlists, cells, conditions = {}, {}, {}
        jobs = []
        for name, pin in pins:
            match = CELL_PATTERN.search(name)
            if not match:
                fail("unknown cell {}: not an ASAP7 standard cell, so no transistor netlist".format(name))
            flavour = match.group(1)
            if flavour not in netlists:
                path = os.path.join(args.netlists, "asap7sc7p5t_28_{}.sp".format(flavour))
                if not os.path.exists(path):
                    fail("no cell netlist {}".format(path))
                netlists[flavour] = Netlist(path)
            if name not in netlists[flavour].blocks:
                fail("unknown cell {}: not in {}".format(name, netlists[flavour].path))
            if name not in cells:
                cells[name] = Cell(name, netlists[flavour])
                cells[name].runtime_copy(os.path.join(work, "cells", name + ".sp"))
            cell = cells[name]
            if pin not in cell.ports or pin.upper() in RAILS:
                fail("{} has no pin {} (pins: {})".format(name, pin, " ".join(cell.inputs + cell.outputs)))
            if pin in cell.outputs:
                fail("{} {} is an output".format(name, pin))
            stages = cell.first_stage(pin)
            if not stages:
                fail("{} {}: the pin drives no stage".format(name, pin))
            for corner in args.corners:
                voltage, temperature, functions, next_state = corner_conditions(
                    args.liberty, flavour, corner, name, conditions)
                for number, case in enumerate(combinations(cell, pin, functions, next_state)):
                    jobs.append((cell, pin, corner, voltage, temperature, os.path.join(work, "cells", name + ".sp"),
                                 models, work, number, case, stages))

        # Sweeps
        # Cells that store take longest and go first
        order = sorted(range(len(jobs)), key=lambda index: not jobs[index][0].storage)
        outcomes = {}
        pool = concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs))
        try:
            for index, outcome in zip(order, pool.map(simulate, [jobs[index] for index in order])):
                job = jobs[index]
                outcomes.setdefault((job[0].name, job[1], job[2]), []).append(outcome)
        finally:
            pool.shutdown(cancel_futures=True)

        # Worst over cases and stages
        rows = {}
        for job in jobs:
            key = (job[0].name, job[1], job[2])
            if key in rows:
                continue
            cases = outcomes[key]
            converged = [case for case in cases if "problems" not in case]
            lows = [case["low"] for case in converged if case["low"] is not None]
            highs = [case["high"] for case in converged if case["high"] is not None]
            if len(converged) == len(cases) and (not lows or not highs):
                fail("{} {} {}: no unity-gain point in any {} sweep of nodes {} (see {})".format(
                    key[0], key[1], key[2], "rising" if not lows else "falling", " ".join(job[10]),
                    os.path.join(work, "{}.{}.{}".format(*key))))
            rows[key] = {"vdd": job[3], "cases": cases, "lows": lows, "highs": highs,
                         "failed": len(cases) - len(converged), "stages": job[10]}

        # Estimates
        # A case that no attempt ran through leaves its row to the smallest margins of the pin's
        # converged cases at that corner, or failing those, of the cell's other listed pins there.
        converged = {key: (list(row["lows"]), list(row["highs"])) for key, row in rows.items()}
        for (name, pin, corner), row in rows.items():
            row["note"] = ""
            if not row["failed"]:
                continue
            row["note"] = "estimated"
            source = "the pin's other cases"
            if not row["lows"] or not row["highs"]:
                others = [values for key, values in converged.items() if key[0] == name and key[2] == corner]
                row["lows"] = [value for lows, highs in others for value in lows]
                row["highs"] = [value for lows, highs in others for value in highs]
                source = "the cell's other pins"
            problem = next(case for case in row["cases"] if "problems" in case)["problems"][-1]
            if not row["lows"] or not row["highs"]:
                fail("{} {} {}: ngspice failed in {} of {} cases, and no converged case of the cell at {} "
                     "stands in: {}".format(name, pin, corner, row["failed"], len(row["cases"]), corner, problem))
            print("noise_margin: {} {} {}: {} of {} cases failed ({}); margins estimated from {}".format(
                name, pin, corner, row["failed"], len(row["cases"]), problem, source), file=sys.stderr)

        results = []
        for (name, pin, corner), row in rows.items():
            result = {"cell": name, "pin": pin, "corner": corner, "vdd": row["vdd"],
                      "low_margin_v": min(row["lows"]), "high_margin_v": min(row["highs"]), "note": row["note"]}
            results.append(result)
            print("{:32} {:8} {} vdd {:.2f}  low {:.3f}  high {:.3f}  ({} cases, nodes {}) {}".format(
                name, pin, corner, row["vdd"], result["low_margin_v"], result["high_margin_v"],
                len(row["cases"]), " ".join(row["stages"]), row["note"]))

        # Table
        with open(partial, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["cell", "pin", "corner", "vdd", "low_margin_v", "high_margin_v", "note"])
            for result in results:
                writer.writerow([result["cell"], result["pin"], result["corner"], "{:.3f}".format(result["vdd"]),
                                 "{:.4f}".format(result["low_margin_v"]), "{:.4f}".format(result["high_margin_v"]),
                                 result["note"]])
        os.replace(partial, args.out)
    except Failure as failure:
        if os.path.exists(partial):
            os.remove(partial)
        print("noise_margin: FAIL: {}".format(failure), file=sys.stderr)
        return 1
    every = [case for row in rows.values() for case in row["cases"]]
    print("noise_margin: {} rows in {}; of {} cases {} converged at once, {} on a retry, {} failed; {} rows estimated".format(
        len(results), args.out, len(every), sum(case.get("attempt") == 0 for case in every),
        sum(case.get("attempt", 0) > 0 for case in every), sum("problems" in case for case in every),
        sum(row["note"] == "estimated" for row in rows.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
