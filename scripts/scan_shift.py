import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

KIT_SUFFIX = "_ASAP7_75t_R"
CELL_PATTERN = re.compile(r"^(\w+?)(_ASAP7_75t_[A-Z]+)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_[A-Z]+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[A-Z]+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_[A-Z]+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_[A-Z]+$")

# Flop outputs switch 20 ps after the clock edge. The clock buffers and gates have no delay in
# the models, so without it a flop behind a deeper branch of the tree would take the new value of
# its neighbour in the same edge.
FLOP_DELAY = "0.02"

# Bits of the flush pattern ahead of the random load, as in the testbench
FLUSH = 64
SIMULATION_LIMIT = 1800


# CELL MODELS
# The kit's Verilog has its RVT cells only. The LVT and SLVT cells of the netlists get the model
# of the RVT cell of the same name.

def kit_modules(kit):
    modules = {}
    primitives = {}
    for path in sorted((pathlib.Path(kit) / "verilog/stdcell").glob("asap7sc7p5t_*_RVT_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module (\w+).*?^endmodule", text, re.M | re.S):
            modules[match.group(1)] = match.group(0)
    if not modules:
        raise SystemExit(f"no cell models found in {kit}/verilog/stdcell")
    return modules, primitives


def functional_model(text, name):
    # The timing part and the specify block go, and the function reads the pins themselves
    # in place of the delayed copies that only timing checks would drive.
    text = re.sub(r"\n\s*// Timing.*?(?=\nendmodule)", "", text, flags=re.S)
    if "endspecify" in text:
        text = re.sub(r"\n\s*specify.*?endspecify", "", text, flags=re.S)
    text = re.sub(r"\n\s*wire delayed_[^;]*;", "", text)
    text = text.replace("delayed_", "")
    if re.match(r"^(SDF|DFF)", name):
        text = re.sub(r"buf \((QN?), ", rf"buf #({FLOP_DELAY}) (\1, ", text)
    return text


def write_cell_models(kit, cells, path):
    modules, primitives = kit_modules(kit)
    parts = ["`timescale 1ns/10ps"]
    parts += primitives.values()
    missing = []
    for cell in sorted(cells):
        match = CELL_PATTERN.match(cell)
        kit_name = match.group(1) + KIT_SUFFIX if match else None
        if PHYSICAL_CELL.match(cell):
            parts.append(f"module {cell};\nendmodule")
        elif kit_name in modules:
            model = functional_model(modules[kit_name], cell)
            parts.append(model.replace(kit_name, cell, 1))
        else:
            missing.append(cell)
    if missing:
        raise SystemExit("no kit model for: " + " ".join(missing))
    path.write_text("\n\n".join(parts) + "\n")


# NETLIST

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name: (direction, msb, lsb)
        self.vectors = {}     # name: (msb, lsb)
        self.instances = []   # (cell, name, {pin: [nets, msb first]})
        self.assigns = []     # (target, source)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_top(text, separator):
    parts, depth, start = [], 0, 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def net_bits(expression, module):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1], ","):
            bits += net_bits(part, module)
        return bits
    constant = re.match(r"^(\d+)'[bB]([01xXzZ_]+)$", expression)
    if constant:
        digits = constant.group(2).replace("_", "")
        width = int(constant.group(1))
        return ["1'b" + digit.lower() for digit in digits.rjust(width, digits[0] if digits[0] in "xXzZ" else "0")]
    if expression.startswith("\\"):
        return [expression.split()[0]]
    select = re.match(r"^(\w+)\s*\[(\d+)\]$", expression)
    if select:
        return [f"{select.group(1)}[{select.group(2)}]"]
    select = re.match(r"^(\w+)\s*\[(\d+):(\d+)\]$", expression)
    if select:
        high, low = int(select.group(2)), int(select.group(3))
        step = -1 if high >= low else 1
        return [f"{select.group(1)}[{bit}]" for bit in range(high, low + step, step)]
    if expression in module.vectors:
        high, low = module.vectors[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
    return [expression]


def read_netlist(path):
    modules = {}
    text = strip_comments(pathlib.Path(path).read_text())
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        for statement in split_top(match.group(3), ";"):
            declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind, _, high, low, names = declaration.groups()
                for name in split_top(names, ","):
                    name = name.split()[0]
                    if high is not None:
                        module.vectors[name] = (int(high), int(low))
                    if kind != "wire":
                        module.ports[name] = (kind, int(high) if high else None, int(low) if low else None)
                continue
            assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assign:
                targets = net_bits(assign.group(1), module)
                sources = net_bits(assign.group(2), module)
                module.assigns += list(zip(targets, sources))
                continue
            instance = re.match(r"^(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise SystemExit(f"{path}: can't read statement in {module.name}: {statement[:120]}")
            pins = {}
            for connection in split_top(instance.group(3), ","):
                pin = re.match(r"^\.(\w+)\s*\((.*)\)$", connection, re.S)
                if not pin:
                    raise SystemExit(f"{path}: can't read connection {connection[:80]} of {instance.group(2)}")
                pins[pin.group(1)] = net_bits(pin.group(2), module)
            module.instances.append((instance.group(1), instance.group(2), pins))
        modules[module.name] = module
    return modules


def port_bits(module, name):
    direction, high, low = module.ports[name]
    if high is None:
        return [name]
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def pin_bit(modules, cell, pin, nets, bit):
    # Bus pins are connected most significant bit first.
    if cell in modules:
        direction, high, low = modules[cell].ports[pin]
        if high is not None:
            return nets[abs(high - bit)] if len(nets) > abs(high - bit) else None
    return nets[0] if nets and bit == 0 else None


# CHAIN TRACE

class Connections:
    def __init__(self, modules, module):
        self.modules = modules
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.instances = {}
        for cell, name, pins in module.instances:
            self.instances[name] = (cell, pins)
            outputs = output_pins(modules, cell, pins)
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    if pin in outputs:
                        self.drivers[net] = (cell, name, pins)
                    else:
                        self.loads.setdefault(net, []).append((cell, name, pin, position, pins))
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append(("assign", target, "", 0, {}))
            self.drivers[target] = ("assign", source, {})
        self.inputs = {bit for port, (direction, high, low) in module.ports.items()
                       if direction == "input" for bit in port_bits(module, port)}
        self.outputs = {bit for port, (direction, high, low) in module.ports.items()
                        if direction == "output" for bit in port_bits(module, port)}

    def clock_port(self, net):
        # Back through buffers, inverters and clock gates to the clock port
        for _ in range(100):
            if net in self.inputs:
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            cell, name, pins = driver
            if cell == "assign":
                net = name
            elif cell.startswith("ICG"):
                net = pins["CLK"][0]
            elif one_input(cell):
                net = pins["A"][0]
            else:
                return None
        return None


def output_pins(modules, cell, pins):
    if cell in modules:
        return {pin for pin, (direction, high, low) in modules[cell].ports.items() if direction == "output"}
    if SCAN_FLOP.match(cell) or cell.startswith("DFF"):
        return {"QN", "Q"}
    if cell.startswith("ICG"):
        return {"GCLK"}
    if cell.startswith("TIEHI"):
        return {"H"}
    if cell.startswith("TIELO"):
        return {"L"}
    if CELL_PATTERN.match(cell):
        return {"Y", "CON", "SN"}
    return set()


def one_input(cell):
    return bool(INVERTER.match(cell) or BUFFER.match(cell))


class Chain:
    def __init__(self):
        self.length = 0
        self.inverters = 0
        self.clocks = set()
        self.last = None
        self.tiles = []
        self.notes = []
        self.complete = False
        self.expected = None          # length and inversion given to the testbench

    @property
    def parity(self):
        return (self.length + self.inverters) % 2


def successors(connections, net, macro):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverters = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in connections.outputs and current.startswith("scan_out["):
            found.append(("port", current, inverters))
        for cell, name, pin, position, pins in connections.loads.get(current, []):
            if cell == "assign":
                pending.append((name, inverters))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inverters))
            elif cell == macro and pin == "scan_in":
                direction, high, low = connections.modules[macro].ports[pin]
                found.append(("macro", (name, high - position), inverters))
            elif one_input(cell) and pins.get("Y"):
                pending.append((pins["Y"][0], inverters + bool(INVERTER.match(cell))))
    return found


def trace(connections, chain_index, macro=None, macro_chains=None):
    chain = Chain()
    net = f"scan_in[{chain_index}]"
    end = f"scan_out[{chain_index}]"
    for _ in range(len(connections.instances) + 1):
        found = successors(connections, net, macro)
        if len(found) != 1:
            kinds = ", ".join(f"{kind} {item}" for kind, item, _ in found[:4]) or "none"
            chain.notes.append(f"breaks after {chain.length} flip-flops ({len(found)} successors: {kinds})")
            return chain
        kind, item, inverters = found[0]
        chain.inverters += inverters
        if kind == "port":
            if item != end:
                chain.notes.append(f"ends at {item}, not {end}")
                return chain
            chain.complete = True
            return chain
        if kind == "flop":
            cell, pins = connections.instances[item]
            chain.length += 1
            chain.last = item
            chain.clocks.add(connections.clock_port(pins["CLK"][0]))
            net = pins["QN"][0]
        else:
            instance, inner_index = item
            inner = macro_chains[inner_index]
            cell, pins = connections.instances[instance]
            chain.length += inner.length
            chain.inverters += inner.inverters
            chain.last = f"{instance}.{inner.last}"
            chain.tiles.append(f"{instance}/scan_in[{inner_index}]")
            for port in inner.clocks:
                chain.clocks.add(connections.clock_port(pin_bit(connections.modules, macro, port, pins.get(port, []), 0)))
            net = pin_bit(connections.modules, macro, "scan_out", pins["scan_out"], inner_index)
            if net is None:
                chain.notes.append(f"{instance} scan_out[{inner_index}] is open")
                return chain
    chain.notes.append("runs in a loop")
    return chain


def stitched_lengths(report):
    lengths = {}
    if not pathlib.Path(report).is_file():
        raise SystemExit(f"no stitching log {report}")
    text = pathlib.Path(report).read_text()
    for match in re.finditer(r"^Scan: chain (\d+)( \(\w+\))? has (\d+) flip-flops", text, re.M):
        lengths[int(match.group(1))] = int(match.group(3))
    return lengths


# SIMULATION

def simulate(template, work, files, top, seed, log):
    (work / "files.f").write_text("\n".join(str(pathlib.Path(name).resolve()) for name in files) + "\n")
    command = template.format(files="files.f", top=top, seed=seed)
    started = time.time()
    with open(log, "w") as output:
        try:
            status = subprocess.run(shlex.split(command), cwd=work, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=SIMULATION_LIMIT).returncode
        except subprocess.TimeoutExpired:
            status = f"none, stopped after {SIMULATION_LIMIT} s"
    return status, time.time() - started


def scan_flops(module):
    return sum(1 for cell, name, pins in module.instances if SCAN_FLOP.match(cell))


def cells_of(modules):
    cells = set()
    for module in modules:
        for cell, name, pins in module.instances:
            if CELL_PATTERN.match(cell):
                cells.add(cell)
    return cells


# FAULTY COPIES
# A copy of a netlist with one scan input left open, or with the scan inputs of two flip-flops
# of different chains exchanged, on which the check must fail.

def chain_flops(connections, index):
    flops = []
    net = f"scan_in[{index}]"
    while True:
        found = successors(connections, net, None)
        if len(found) != 1 or found[0][0] != "flop":
            return flops
        flops.append(found[0][1])
        net = connections.instances[found[0][1]][1]["QN"][0]


def make_fault(arguments):
    modules = read_netlist(arguments.netlist)
    connections = Connections(modules, modules[arguments.module])
    first_chain, second_chain = arguments.chains
    first_flops = chain_flops(connections, first_chain)
    second_flops = chain_flops(connections, second_chain)
    first = first_flops[len(first_flops) // 2]
    second = second_flops[len(second_flops) // 2 + 100]
    scan_input = {name: connections.instances[name][1]["SI"][0] for name in (first, second)}
    if arguments.kind == "cut":
        changes = {first: ""}
        print(f"{arguments.output}: scan input of {first} (chain {first_chain}, "
              f"flip-flop {len(first_flops) // 2}) left open")
    else:
        changes = {first: scan_input[second], second: scan_input[first]}
        print(f"{arguments.output}: scan inputs of {first} (chain {first_chain}) "
              f"and {second} (chain {second_chain}) exchanged")
    text = pathlib.Path(arguments.netlist).read_text()
    for name, net in changes.items():
        match = re.search(re.escape(name) + r"\s*\((.*?)\);", text, re.S)
        body = re.sub(r"\.SI\([^()]*\)", f".SI({net})", match.group(1))
        text = text[:match.start(1)] + body + text[match.end(1):]
    pathlib.Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.output).write_text(text)
    return 0


# CHECK

def check(arguments):
    template = os.environ.get("SIMULATE")
    if not template:
        raise SystemExit("SIMULATE is not set")
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Netlists and stitching reports
    tile_path = arguments.netlist if arguments.level == "tile" else arguments.tile_netlist
    if not tile_path:
        raise SystemExit("the top needs --tile-netlist")
    modules = read_netlist(tile_path)
    stitched = {}
    tile_stitched = stitched_lengths(arguments.tile_report)
    if arguments.level == "top":
        if not arguments.top_report:
            raise SystemExit("the top needs --top-report")
        top_modules = read_netlist(arguments.netlist)
        top_modules.pop("mlsd_tile", None)
        modules.update(top_modules)
        top_stitched = stitched_lengths(arguments.top_report)
    tile = Connections(modules, modules["mlsd_tile"])
    tile_chains = {index: trace(tile, index) for index in range(len(port_bits(tile.module, "scan_in")))}

    if arguments.level == "tile":
        chains = tile_chains
        stitched = tile_stitched
    else:
        top = Connections(modules, modules["pam4_mlsd"])
        chains = {}
        for index in range(len(port_bits(top.module, "scan_in"))):
            if index < 32:
                stitched[index] = tile_stitched.get(index % 4)
                if not tile_chains[index % 4].complete:
                    chains[index] = Chain()
                    chains[index].notes.append(f"tile chain {index % 4} is broken")
                    continue
            else:
                stitched[index] = top_stitched.get(index)
            chains[index] = trace(top, index, "mlsd_tile", tile_chains)
            expected_tile = [f"u_tile_{index // 4}/scan_in[{index % 4}]"] if index < 32 else []
            if chains[index].complete and chains[index].tiles != expected_tile:
                chains[index].notes.append(f"runs through {' '.join(chains[index].tiles) or 'no tile'}")

    # Expected lengths are the stitching report's, and the netlist must agree. The inversion is
    # the netlist's: one for every flip-flop and every inverter on the way.
    lines = []
    for index, chain in sorted(chains.items()):
        if stitched.get(index) is None:
            chain.notes.append("missing from the stitching report")
        elif chain.complete and chain.length != stitched[index]:
            chain.notes.append(f"the netlist has {chain.length} flip-flops")
        if len(chain.clocks) > 1 or None in chain.clocks:
            chain.notes.append("clocked from " + ", ".join(sorted(str(clock) for clock in chain.clocks)))
        if chain.last and ".meta" in chain.last:
            chain.notes.append(f"ends on the synchronizer stage {chain.last}")
        length = stitched.get(index) or chain.length or 1
        parity = chain.parity if chain.complete else length % 2
        chain.expected = (length, parity)
        lines.append(f"{length:04x}{parity:01x}")
    (work / "chains.hex").write_text("\n".join(lines) + "\n")

    # Simulation
    write_cell_models(arguments.kit, cells_of(modules.values()), work / "cells.v")
    files = [work / "cells.v", *arguments.models]
    if arguments.level == "top":
        files.append(tile_path)
    files += [arguments.netlist, pathlib.Path(__file__).resolve().parent.parent / "tb/scan_shift_tb.sv"]
    status, seconds = simulate(template, work, files, f"scan_shift_{arguments.level}_tb", arguments.seed,
                               work / "simulation.log")
    log = (work / "simulation.log").read_text(errors="replace")
    observed = {}
    for match in re.finditer(r"^scan chain (\d+): checked (\d+) mismatched (\d+) unknown (\d+) first_miss (-?\d+)",
                             log, re.M):
        observed[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    finished = re.search(r"^scan shift done after (\d+) cycles", log, re.M)

    # Report
    passed = failed = 0
    for index, chain in sorted(chains.items()):
        length, parity = chain.expected
        problems = list(chain.notes)
        seen = observed.get(index)
        if seen is None:
            problems.append("no result from the simulation")
        else:
            checked, mismatched, unknown, first = seen
            if mismatched or unknown:
                problems.append(f"{mismatched} of {checked} bits wrong and {unknown} unknown, the first at cycle {first}")
            if checked < length + FLUSH:
                problems.append(f"only {checked} bits checked")
        clocks = ", ".join(sorted(str(clock) for clock in chain.clocks)) or "no clock"
        inverters = f"{chain.inverters} inverters" if chain.complete else "inverters unknown"
        print(f"{'FAIL' if problems else 'PASS'} chain {index}: {length} flip-flops, {inverters}, "
              f"{'inverting' if parity else 'non-inverting'}, {clocks}, {seen[0] if seen else 0} bits checked"
              + ("; " + "; ".join(problems) if problems else ""))
        passed += not problems
        failed += bool(problems)

    # Every scan flip-flop on exactly one chain
    dut = modules["mlsd_tile" if arguments.level == "tile" else "pam4_mlsd"]
    total = scan_flops(dut)
    if arguments.level == "top":
        total += scan_flops(modules["mlsd_tile"]) * sum(1 for cell, name, pins in dut.instances if cell == "mlsd_tile")
    chained = sum(chain.length for chain in chains.values() if chain.complete)
    complete = total == chained and all(chain.complete for chain in chains.values())
    print(f"{'PASS' if complete else 'FAIL'} {chained} of {total} scan flip-flops on a complete chain")
    passed += complete
    failed += not complete
    if status != 0 or not finished:
        print(f"FAIL simulation: exit {status}, {'finished' if finished else 'not finished'} ({work / 'simulation.log'})")
        failed += 1
    print(f"simulation {seconds:.0f} s with seed {arguments.seed}, whole check {time.time() - started:.0f} s")
    print(f"scan_shift: {passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for level in ("tile", "top"):
        command = commands.add_parser(level)
        command.add_argument("netlist")
        command.add_argument("work")
        command.add_argument("--tile-netlist", help="the tile's netlist, for the top")
        command.add_argument("--tile-report", required=True, help="log of the tile's stitching")
        command.add_argument("--top-report", help="log of the top's stitching")
        command.add_argument("--models", nargs="*", default=[], help="macro models")
        command.add_argument("--seed", type=int, default=1)
        command.add_argument("--kit", required=True, help="the ASAP7 platform folder")
    fault = commands.add_parser("fault")
    fault.add_argument("kind", choices=["cut", "swap"])
    fault.add_argument("netlist")
    fault.add_argument("output")
    fault.add_argument("--module", default="mlsd_tile")
    fault.add_argument("--chains", type=int, nargs=2, default=[1, 2])
    arguments = parser.parse_args()
    if arguments.command == "fault":
        return make_fault(arguments)
    arguments.level = arguments.command
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
