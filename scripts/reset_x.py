import argparse
import os
import pathlib
import re
import sys
import time

from scan_shift import Connections, cells_of, one_input, read_netlist, simulate, write_cell_models

BENCH = pathlib.Path(__file__).resolve().parent.parent / "tb/reset_x_tb.sv"
OUTPUTS = {
    "tile": ["det_valid"],
    "top": ["fec_valid", "fec_strobe", "ahb_hreadyout", "ahb_hresp"],
}
CLOCKS = {"det_valid": "dsp_clk", "fec_valid": "dsp_clk", "fec_strobe": "dsp_clk",
          "ahb_hreadyout": "ahb_clk", "ahb_hresp": "ahb_clk"}


# RUN ONE VIEW

def run(template, level, view, work, files, seed):
    work.mkdir(parents=True, exist_ok=True)
    status, seconds = simulate(template, work, files, f"reset_x_{level}_tb", seed, work / "simulation.log")
    log = (work / "simulation.log").read_text(errors="replace")
    results = {}
    pattern = (r"^reset_x (\w+): cycles (-?\d+) to (-?\d+) checked (\d+) unknown (\d+) first_unknown (-?\d+) "
               r"wrong (\d+) first_wrong (-?\d+) high (\d+) start (\S+)")
    for match in re.finditer(pattern, log, re.M):
        values = [int(value) for value in match.groups()[1:-1]]
        results[match.group(1)] = dict(zip(
            ["first", "last", "checked", "unknown", "first_unknown", "wrong", "first_wrong", "high"], values))
        results[match.group(1)]["start"] = match.group(10)
    offered = re.search(r"^reset_x offered (\d+) (windows|beats)", log, re.M)
    finished = re.search(r"^reset_x done at", log, re.M)

    # Every window gives one result, and a pass-through record leaves for every beat that has
    # two accepted beats after it.
    expected_high = {}
    if offered:
        count = int(offered.group(1))
        expected_high = {"det_valid": count, "fec_valid": count - 2, "fec_strobe": 0}

    passed = failed = 0
    for name in OUTPUTS[level]:
        result = results.get(name)
        problems = []
        if result is None:
            problems.append("no result from the simulation")
        else:
            if result["unknown"]:
                problems.append(f"unknown in {result['unknown']} cycles, the first in cycle {result['first_unknown']}")
            if result["wrong"]:
                problems.append(f"high in {result['wrong']} cycles where it must be low, "
                                f"the first in cycle {result['first_wrong']}")
            if result["checked"] < 50:
                problems.append(f"only {result['checked']} cycles checked")
            if name in expected_high and result["high"] != expected_high[name]:
                problems.append(f"high in {result['high']} cycles, not {expected_high[name]}")
        window = f"{CLOCKS[name]} cycles {result['first']} to {result['last']}" if result else "no cycles"
        details = f", high {result['high']}, {'unknown' if result['start'] in 'xXzZ' else 'known'} before the first edge" \
            if result else ""
        print(f"{'FAIL' if problems else 'PASS'} {view} {name}: {window}{details}"
              + ("; " + "; ".join(problems) if problems else ""))
        passed += not problems
        failed += bool(problems)
    if status != 0 or not finished:
        print(f"FAIL {view} simulation: exit {status}, {'finished' if finished else 'not finished'} "
              f"({work / 'simulation.log'})")
        failed += 1
    print(f"{view} simulation {seconds:.0f} s")
    return passed, failed


# FAULTY COPY
# A copy of a netlist in which the flip-flop behind an output no longer sees the reset: the reset
# input of the gate in front of its D pin is tied to its inactive value.

def source(connections, net):
    inverters = 0
    while net not in connections.inputs:
        driver = connections.drivers.get(net)
        if driver is None or not one_input(driver[0]):
            return net, inverters
        inverters += driver[0].startswith(("INV", "CKINV"))
        net = driver[2]["A"][0]
    return net, inverters


def make_fault(arguments):
    modules = read_netlist(arguments.netlist)
    connections = Connections(modules, modules[arguments.module])
    flop, _ = source(connections, arguments.output_port)
    cell, name, pins = connections.drivers[flop]
    gate_cell, gate, gate_pins = connections.drivers[pins["D"][0]]
    for pin, nets in gate_pins.items():
        root, inverters = source(connections, nets[0])
        if root == arguments.reset_port:
            break
    else:
        raise SystemExit(f"{gate} in front of {name} has no input from {arguments.reset_port}")
    inactive = "1'b0" if inverters % 2 else "1'b1"
    text = pathlib.Path(arguments.netlist).read_text()
    match = re.search(re.escape(gate) + r"\s*\((.*?)\);", text, re.S)
    body = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({inactive})", match.group(1))
    text = text[:match.start(1)] + body + text[match.end(1):]
    pathlib.Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.output).write_text(text)
    print(f"{arguments.output}: {gate_cell} {gate} pin {pin} tied to {inactive}, "
          f"so {name} no longer sees {arguments.reset_port}")
    return 0


def main():
    if sys.argv[1:2] == ["fault"]:
        parser = argparse.ArgumentParser()
        parser.add_argument("command")
        parser.add_argument("netlist")
        parser.add_argument("output")
        parser.add_argument("--module", default="mlsd_tile")
        parser.add_argument("--output-port", default="det_valid")
        parser.add_argument("--reset-port", default="dsp_rst_n")
        return make_fault(parser.parse_args())

    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("netlist")
    parser.add_argument("work")
    parser.add_argument("--tile-netlist", help="the tile's netlist, for the top")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL sources with their cell and macro models")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--kit", required=True, help="the ASAP7 platform folder")
    arguments = parser.parse_args()

    template = os.environ.get("SIMULATE")
    if not template:
        raise SystemExit("SIMULATE is not set")
    work = pathlib.Path(arguments.work)
    started = time.time()

    # Netlist
    netlists = [arguments.netlist]
    if arguments.level == "top":
        if not arguments.tile_netlist:
            raise SystemExit("the top needs --tile-netlist")
        netlists.insert(0, arguments.tile_netlist)
    modules = {}
    for netlist in netlists:
        modules.update(read_netlist(netlist))
    (work / "netlist").mkdir(parents=True, exist_ok=True)
    write_cell_models(arguments.kit, cells_of(modules.values()), work / "netlist/cells.v")
    files = [work / "netlist/cells.v", *arguments.models, *netlists, BENCH]
    passed, failed = run(template, arguments.level, "netlist", work / "netlist", files, arguments.seed)

    # RTL
    if arguments.rtl:
        more_passed, more_failed = run(template, arguments.level, "rtl", work / "rtl", [*arguments.rtl, BENCH],
                                       arguments.seed)
        passed += more_passed
        failed += more_failed

    print(f"whole check {time.time() - started:.0f} s")
    print(f"reset_x: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
