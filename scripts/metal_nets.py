#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict


def fail(message):
    print(f"metal_nets: FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# NETS OF THE ROUTED TOP
def read_def_nets(path):
    names = {}
    clocks = []
    inside = False
    current = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "-":
                current = fields[1]
                names[plain(current)] = current
            if current and "+ USE CLOCK" in line:
                clocks.append(current)
    if not names:
        fail(f"{path} has no NETS section")
    if not clocks:
        fail(f"{path} has no net of USE CLOCK, so the clock networks cannot be told")
    return names, clocks


# COUPLING TO THE VICTIMS
def aggressors(path, victims):
    names = {}
    totals = defaultdict(float)
    section = None
    net = None
    couplings = 0
    scale = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            text = line.strip()
            if text.startswith("*C_UNIT"):
                fields = text.split()
                unit = {"PF": 1000.0, "FF": 1.0}.get(fields[2].upper())
                if unit is None:
                    fail(f"{path}: capacitance unit {fields[2]} not understood")
                scale = unit * float(fields[1])
            elif text == "*NAME_MAP":
                section = "map"
            elif section == "map" and text.startswith("*") and not text.startswith(("*PORTS", "*D_NET")):
                fields = text.split()
                if len(fields) == 2:
                    names[fields[0]] = plain(fields[1])
            elif text.startswith("*D_NET"):
                key = text.split()[1]
                net = names.get(key, plain(key))
                section = None
            elif text == "*CAP":
                section = "cap"
            elif text in ("*RES", "*END"):
                section = None
            elif section == "cap":
                fields = text.split()
                if len(fields) != 4:
                    continue
                couplings += 1
                if net not in victims:
                    continue
                ends = [names.get(node.rsplit(":", 1)[0], plain(node.rsplit(":", 1)[0])) for node in fields[1:3]]
                other = ends[1] if ends[0] == net else ends[0]
                if other not in victims:
                    totals[other] += float(fields[3]) * scale
    if couplings == 0:
        fail(f"{path} holds no coupling capacitance")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--path-nets", required=True, help="nets on the paths that miss the setup bound")
    parser.add_argument("--port-net", action="append", default=[], help="a port net that the hand-off comparison names")
    parser.add_argument("--port-net-layers", action="append", default=[],
                        help="NET=LOW-HIGH: a port net routed again on these layers instead of kept")
    parser.add_argument("--threshold", type=float, default=0.05, help="least coupling to the victims, fF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names, clocks = read_def_nets(args.def_file)

    setup = []
    try:
        rows = [line.split() for line in open(args.path_nets) if line.strip()]
    except OSError as error:
        fail(f"cannot read {args.path_nets}: {error}")
    for row in rows:
        if len(row) != 2 or row[1] not in ("setup", "hold"):
            fail(f"{args.path_nets}: '{' '.join(row)}' is not NET setup|hold")
        name = plain(row[0])
        if row[1] == "setup" and name in names and names[name] not in clocks and name not in setup:
            setup.append(name)
    for port_net in args.port_net:
        if plain(port_net) not in names:
            fail(f"port net {port_net} is not in {args.def_file}")
    port_layers = {}
    for item in args.port_net_layers:
        net, _, layers = item.partition("=")
        if net not in args.port_net or not layers:
            fail(f"--port-net-layers {item} does not name a port net and its layers")
        port_layers[net] = layers

    victims = {plain(net) for net in clocks} | set(setup) | {plain(net) for net in args.port_net}
    totals = aggressors(args.spef, victims)
    chosen = [(net, value) for net, value in totals.items() if value >= args.threshold and net in names]
    chosen.sort(key=lambda item: (-item[1], item[0]))

    with open(args.out, "w") as out:
        out.write(f"# Written by scripts/metal_nets.py from {args.def_file}, {args.spef} and {args.path_nets}.\n")
        out.write("# NET SPACING route|keep: victims keep their wires under a wider spacing, and their neighbours\n")
        out.write(f"# of {args.threshold} fF or more are routed again around them.\n")
        out.write("\n# PORT NETS OF THE HAND-OFF COMPARISON\n")
        for port_net in args.port_net:
            if port_net in port_layers:
                out.write(f"{names[plain(port_net)]} 3 route layers={port_layers[port_net]}\n")
            else:
                out.write(f"{names[plain(port_net)]} 3 keep\n")
        out.write("\n# NETS ON PATHS THAT MISS THE SETUP BOUND\n")
        for net in setup:
            out.write(f"{names[net]} 2 keep\n")
        out.write("\n# CLOCK NETWORKS\n")
        for net in clocks:
            out.write(f"{net} 3 keep\n")
        out.write("\n# NEIGHBOURS, WITH THEIR COUPLING TO THE VICTIMS IN fF\n")
        for net, value in chosen:
            out.write(f"{names[net]} 1 route  # {value:.3f}\n")
    print(f"metal_nets: {len(args.port_net)} port nets, {len(setup)} setup-path nets and {len(clocks)} clock nets "
          f"kept at wider spacing, {len(chosen)} neighbours routed again ({sum(value for _, value in chosen):.1f} fF)")


if __name__ == "__main__":
    main()
