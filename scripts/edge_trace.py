#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict

SECTIONS = {"setup": "Worst setup paths into the tiles", "hold": "Worst hold paths out of the tiles"}
TILE_NET = re.compile(r"^(u_tile_\d+)/(.+)$")
PIN_LINE = re.compile(r"^\s*((?:-?[\d.]+\s+){2,4})([\^v])\s+(\S+)\s+\((.+)\)\s*$")
NET_LINE = re.compile(r"^\s+(\S+) \(net\)\s*$")
VALUE_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.+?)\s*$")


def fail(message):
    print(f"edge_trace: FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# SELECT
# The worst paths into the tiles (setup) and out of them (hold) that the bound's sessions list,
# of every release, so that each is timed in both.
def listed_paths(path, check):
    lines = read_lines(path)
    title = SECTIONS[check]
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith(title))
    except StopIteration:
        fail(f"{path} has no list '{title}'")
    found = []
    for line in lines[start + 1:]:
        fields = line.split()
        if len(fields) != 4 or fields[2] != "->":
            break
        try:
            slack = float(fields[0])
        except ValueError:
            fail(f"{path}: cannot read the slack of '{line.strip()}'")
        found.append((slack, fields[1], fields[3]))
    if not found:
        fail(f"{path} lists no path under '{title}'")
    return found


def select(args):
    chosen = {"setup": [], "hold": []}
    lines = []
    listed = []
    for name, setup_report, hold_report in args.bound:
        for check, report in (("setup", setup_report), ("hold", hold_report)):
            paths = listed_paths(report, check)[:args.count]
            slack, start, end = paths[0]
            lines.append(f"{name} {check}: worst {slack:+.1f} ps, {start} -> {end} ({report})")
            for slack, start, end in paths:
                listed.append(f"{name}\t{check}\t{start}\t{end}\t{slack:.1f}")
                if (start, end) not in chosen[check]:
                    chosen[check].append((start, end))
    with open(args.listed, "w") as handle:
        handle.write("\n".join(listed) + "\n")
    for check, out in (("setup", args.setup_out), ("hold", args.hold_out)):
        with open(out, "w") as handle:
            for start, end in chosen[check]:
                handle.write(f"{check} {start} {end}\n")
        lines.append(f"{len(chosen[check])} {check} paths written to {out}")
    print("\n".join(lines))


# PATH REPORTS
# The full reports of the timer, with input pins and nets, split into the launch clock, the data
# and the capture clock. Pin rows carry the increment, so a load pin's row is its wire delay and
# a driver's row its cell delay.
def parse_path(key, block, source):
    start_name = None
    for line in block:
        if line.startswith("Startpoint: "):
            start_name = line.split()[1]
            break
    if start_name is None:
        fail(f"{source}: path {' '.join(key)} has no startpoint")

    rows = []
    figures = {}
    side = "launch"
    net = None
    in_path = False
    for line in block:
        if line.startswith("-----"):
            in_path = True
            continue
        if not in_path:
            continue
        match = PIN_LINE.match(line)
        if match:
            numbers = [float(value) for value in match.group(1).split()]
            cap = numbers[0] if len(numbers) == 4 else None
            slew, incr, time = numbers[-3:]
            pin, cell = match.group(3), match.group(4)
            driver = cap is not None
            row = {"side": side, "pin": pin, "cell": cell, "driver": driver, "incr": incr, "time": time,
                   "slew": slew, "cap": cap, "net": None if driver else net}
            rows.append(row)
            if side == "launch" and not driver and pin.rsplit("/", 1)[0] == start_name:
                figures["launch"] = time
                side = "data"
            continue
        match = NET_LINE.match(line)
        if match:
            net = match.group(1)
            if rows and rows[-1]["driver"]:
                rows[-1]["net"] = net
            continue
        text = line.strip()
        if text.endswith("slack (VIOLATED)") or text.endswith("slack (MET)"):
            figures["slack"] = float(text.split()[0])
            break
        if side == "summary":
            continue
        if text.endswith("data arrival time"):
            figures["arrival"] = float(text.split()[0])
            side = "capture"
            net = None
            continue
        if text.endswith("data required time"):
            figures["required"] = float(text.split()[0])
            side = "summary"
            continue
        match = VALUE_LINE.match(line)
        if match:
            value, time, label = float(match.group(1)), float(match.group(2)), match.group(3)
            if label == "input external delay":
                figures["launch"] = time - value
                side = "data"
                figures["input_delay"] = value
            elif label.startswith("clock ") and label.endswith("edge)"):
                figures[f"{side}_edge"] = time
            elif label == "clock uncertainty":
                figures["uncertainty"] = value
            elif label == "clock reconvergence pessimism":
                figures["crpr"] = value
            elif label.startswith("library "):
                figures["library"] = value
            elif label == "output external delay":
                figures["output_delay"] = value
    for needed in ("launch", "arrival", "required", "slack"):
        if needed not in figures:
            fail(f"{source}: path {' '.join(key)} has no {needed} time")
    capture = [row for row in rows if row["side"] == "capture"]
    figures["capture"] = capture[-1]["time"] if capture else figures.get("capture_edge", 0.0)
    return {"key": key, "rows": rows, "figures": figures}


def read_paths(path):
    lines = read_lines(path)
    blocks = []
    for line in lines:
        if line.startswith("PATH "):
            fields = line.split()
            if len(fields) != 4:
                fail(f"{path}: cannot read '{line}'")
            blocks.append((tuple(fields[1:]), []))
        elif blocks:
            blocks[-1][1].append(line)
    if not blocks:
        fail(f"{path} holds no path")
    if not any(line.startswith("edge_paths: ") for line in lines):
        fail(f"{path} has no closing line, so its session did not finish")
    return {key: parse_path(key, block, path) for key, block in blocks}


# Late and early arrivals meet at the last pin that both clock paths share, where the credit for
# the common path is taken. Past it the slack is the branches, the data and the margins alone.
def branches(path):
    launch = [row for row in path["rows"] if row["side"] == "launch"]
    capture = [row for row in path["rows"] if row["side"] == "capture"]
    common = None
    for first, second in zip(launch, capture):
        if first["pin"] != second["pin"]:
            break
        common = (first, second)
    figures = path["figures"]
    check = path["key"][0]
    if common is None:
        launch_branch = figures["launch"]
        capture_branch = figures["capture"]
        pin = "-"
    else:
        launch_branch = figures["launch"] - common[0]["time"]
        capture_branch = figures["capture"] - common[1]["time"]
        pin = common[0]["pin"]
    data = figures["arrival"] - figures["launch"]
    margins = figures.get("uncertainty", 0.0) + figures.get("library", 0.0) + figures.get("output_delay", 0.0)
    if check == "setup":
        period = figures.get("capture_edge", 0.0) - figures.get("launch_edge", 0.0)
        model = period + capture_branch - launch_branch - data + margins
    else:
        model = launch_branch + data - capture_branch - margins
    return {"common": pin, "launch_branch": launch_branch, "capture_branch": capture_branch, "data": data,
            "margins": margins, "crpr": figures.get("crpr", 0.0), "slack": figures["slack"],
            "rest": figures["slack"] - model}


# PARASITICS
# Ground and coupling capacitance of the named nets in fF, the coupling by neighbour, and the
# resistance from the driver to each pin, with the ground and coupling of every net beside. A
# coupling node is a net's own node or one of its pins, which the *CONN sections name.
def read_spef(path, wanted):
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    names = {}
    pin_net = {}
    nets = {}
    totals = {}
    unit = None
    section = None
    net = None
    net_id = None
    with source:
        for line in source:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                unit = {"PF": 1000.0, "FF": 1.0}.get(fields[2].upper(), 0.0) * float(fields[1])
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                net_id = fields[1]
                net = plain(names.get(net_id, net_id))
                section = "conn"
                totals[net] = [0.0, 0.0]
                if net in wanted:
                    nets[net] = {"total": float(fields[2]), "ground": 0.0, "coupling": 0.0, "nodes": [],
                                 "edges": [], "driver": None}
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                    continue
                if fields:
                    section = None
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                section = None
                continue
            if section == "conn" and (line.startswith("*I ") or line.startswith("*P ")):
                fields = line.split()
                pin_net[fields[1]] = net
                driving = fields[2] == ("O" if fields[0] == "*I" else "I")
                if net in nets and driving:
                    nets[net]["driver"] = fields[1]
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    totals[net][0] += float(fields[2])
                elif len(fields) == 4:
                    totals[net][1] += float(fields[3])
                if net not in nets:
                    continue
                record = nets[net]
                if len(fields) == 3:
                    record["ground"] += float(fields[2])
                elif len(fields) == 4:
                    value = float(fields[3])
                    record["coupling"] += value
                    own = fields[1].split(":")[0] == net_id or pin_net.get(fields[1]) == net
                    record["nodes"].append((fields[2] if own else fields[1], value))
            elif section == "res" and net in nets:
                fields = line.split()
                if len(fields) == 4:
                    nets[net]["edges"].append((fields[1], fields[2], float(fields[3])))
    if unit is None:
        fail(f"{path} has no *C_UNIT")
    if nets and not any(record["coupling"] for record in nets.values()):
        fail(f"{path} holds no coupling capacitance on the {len(nets)} nets of the paths")
    missing = sorted(set(wanted) - set(nets))
    if missing:
        fail(f"{len(missing)} nets of the paths are not in {path}, first {missing[0]}")

    def readable(node):
        prefix, _, pin = node.partition(":")
        if prefix in names:
            return plain(names[prefix]) + ("/" + pin if pin else "")
        return plain(node)

    for record in nets.values():
        neighbours = defaultdict(float)
        for node, value in record.pop("nodes"):
            prefix = node.split(":")[0]
            other = pin_net.get(node) or plain(names.get(prefix, prefix))
            neighbours[other] += value * unit
        record["neighbours"] = dict(neighbours)
        for field in ("total", "ground", "coupling"):
            record[field] *= unit
        record["resistance"] = sum(value for _, _, value in record["edges"])
        record["to_pin"] = pin_resistance(record.pop("edges"), record["driver"], readable)
    totals = {name: (ground * unit, coupling * unit) for name, (ground, coupling) in totals.items()}
    return nets, totals


# The wires of a net form a tree from its driver, so each pin has one resistance from it.
def pin_resistance(edges, driver, readable):
    links = defaultdict(list)
    for first, second, value in edges:
        links[first].append((second, value))
        links[second].append((first, value))
    found = {}
    if driver is None:
        return found
    seen = {driver: 0.0}
    stack = [driver]
    while stack:
        node = stack.pop()
        found[readable(node)] = seen[node]
        for other, value in links[node]:
            if other not in seen:
                seen[other] = seen[node] + value
                stack.append(other)
    return found


# COUPLING OVER THE TILES
# A top net's estimate is its sum over every tile. A tile net's late parasitics carry the largest
# sum over the eight instances, which need not be the instance on the path.
def read_pairs(path):
    top = defaultdict(float)
    tile = defaultdict(lambda: defaultdict(float))
    aggressors = defaultdict(lambda: defaultdict(float))
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    needed = {"victim_level", "victim_net", "tile_instance", "aggressor_net", "coupling_ff"}
    if not rows or not needed <= set(rows[0]):
        fail(f"{path} has no rows with the columns {', '.join(sorted(needed))}")
    for row in rows:
        try:
            value = float(row["coupling_ff"])
        except ValueError:
            fail(f"{path}: coupling '{row['coupling_ff']}' of {row['victim_net']} is no number")
        victim = plain(row["victim_net"])
        if row["victim_level"] == "top":
            top[victim] += value
        else:
            tile[victim][row["tile_instance"]] += value
            aggressors[(victim, row["tile_instance"])][plain(row["aggressor_net"])] += value
    return {"top": top, "tile": tile, "aggressors": aggressors}


def over_tiles(pairs, net):
    match = TILE_NET.match(net)
    if not match:
        return pairs["top"].get(net, 0.0), None, None
    instance, name = match.groups()
    by_instance = pairs["tile"].get(name, {})
    if not by_instance:
        return 0.0, 0.0, None
    worst = max(by_instance, key=by_instance.get)
    return by_instance[worst], by_instance.get(instance, 0.0), worst


# ROUTES
# Wire length by layer of every net, the part of it over a tile, and the net's rule.
def read_def(path, tile_size):
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = None
    tiles = []
    routes = {}
    section = None
    net = None
    with source:
        for line in source:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("END COMPONENTS"):
                section = None
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END NETS"):
                section = None
            elif section == "components" and text.startswith("- ") and " mlsd_tile " in text:
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
                if not match:
                    fail(f"{path}: cannot read the place of '{text}'")
                if units is None:
                    fail(f"{path} places its components before it gives its units")
                tiles.append((int(match.group(1)) / units, int(match.group(2)) / units))
            elif section == "nets":
                if text.startswith("- "):
                    net = plain(text.split()[1])
                    routes[net] = {"layers": defaultdict(float), "over": defaultdict(float), "rule": "default"}
                if net is None:
                    continue
                rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
                if rule:
                    routes[net]["rule"] = rule.group(1)
                tokens = text.replace("(", " ( ").replace(")", " ) ").split()
                for index, token in enumerate(tokens):
                    if token in ("ROUTED", "NEW") and index + 1 < len(tokens):
                        add_segment(routes[net], tokens[index + 1], tokens[index + 2:], units, tiles, tile_size)
    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    if not tiles:
        fail(f"{path} places no instance of mlsd_tile")
    for record in routes.values():
        for field in ("layers", "over"):
            record[field] = dict(record[field])
    return routes


# One wire of a net: a layer and two or more points, where * repeats the coordinate before. A
# patch (RECT) or a via alone adds no length.
def segment_points(tokens, units):
    points = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "RECT":
            return []
        if token != "(":
            if points:
                break
            index += 1
            continue
        close = tokens.index(")", index)
        points.append(tokens[index + 1:close][:2])
        index = close + 1
    found = []
    for x_text, y_text in points:
        x = found[-1][0] if x_text == "*" else int(x_text) / units
        y = found[-1][1] if y_text == "*" else int(y_text) / units
        found.append((x, y))
    return found


def add_segment(route, layer, tokens, units, tiles, size):
    points = segment_points(tokens, units)
    for previous, point in zip(points, points[1:]):
        route["layers"][layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
        route["over"][layer] += over_length(previous, point, tiles, size)


# The tile's M6 near its pin edge, its north edge: the length within the band, and each net's
# nearest M6 wire to the edge.
def pin_edge_wires(path, height, band):
    units = None
    section = None
    net = None
    nearest = {}
    within = defaultdict(float)
    for line in read_lines(path):
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = float(text.split()[3])
        elif text.startswith("NETS "):
            section = "nets"
        elif text.startswith("END NETS"):
            section = None
        elif section == "nets":
            if text.startswith("- "):
                net = plain(text.split()[1])
            tokens = text.replace("(", " ( ").replace(")", " ) ").split()
            for index, token in enumerate(tokens):
                if token not in ("ROUTED", "NEW") or index + 1 >= len(tokens) or tokens[index + 1] != "M6":
                    continue
                if units is None:
                    fail(f"{path} gives its wires before its units")
                points = segment_points(tokens[index + 2:], units)
                for previous, point in zip(points, points[1:]):
                    distance = height - max(previous[1], point[1])
                    nearest[net] = min(nearest.get(net, distance), distance)
                    if previous[1] == point[1] and distance <= band:
                        within[net] += abs(point[0] - previous[0])
    if not nearest:
        fail(f"{path} has no M6 wire")
    return nearest, within


def over_length(first, second, tiles, size):
    total = 0
    for x, y in tiles:
        low_x, high_x = sorted((first[0], second[0]))
        low_y, high_y = sorted((first[1], second[1]))
        if low_y == high_y and y <= low_y <= y + size[1]:
            total += max(0, min(high_x, x + size[0]) - max(low_x, x))
        elif low_x == high_x and x <= low_x <= x + size[0]:
            total += max(0, min(high_y, y + size[1]) - max(low_y, y))
    return total


def tile_size(path):
    units = None
    for line in read_lines(path)[:200]:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match and units:
            low_x, low_y, high_x, high_y = (int(value) for value in match.groups())
            return (high_x - low_x) / units, (high_y - low_y) / units
    fail(f"{path} has no UNITS and DIEAREA in its head")


def read_metal(nets_path, moved_path):
    status = {}
    for line in read_lines(nets_path):
        fields = line.split()
        if len(fields) != 3 or fields[2] not in ("keep", "route"):
            fail(f"{nets_path}: cannot read '{line}'")
        status[fields[0]] = f"{fields[2]} x{fields[1]}"
    for line in read_lines(moved_path):
        fields = line.split()
        if len(fields) != 4:
            fail(f"{moved_path}: cannot read '{line}'")
        status[fields[0]] += f", moved {fields[1]} to {fields[2]} um"
    return status


# TRIAL PARASITICS
# A wider spacing or a shield, as the coupling of the named nets scaled by a factor each. The
# part taken off becomes ground capacitance at both ends, which is what a grounded wire between
# the two nets would leave. Every other line is copied as it stands.
def scale(args):
    factors = {}
    for line in read_lines(args.nets):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            factor = float(fields[1])
        except (IndexError, ValueError):
            fail(f"{args.nets}: cannot read '{line}'")
        if not 0.0 <= factor <= 1.0:
            fail(f"{args.nets}: factor {factor} of {fields[0]} is not between 0 and 1")
        factors[plain(fields[0])] = factor
    if not factors:
        fail(f"{args.nets} names no net")

    # First pass: the nets of the name map and of every pin, since a coupling line may name a pin
    # of a net that comes later.
    names = {}
    pin_net = {}
    section = None
    net = None
    for line in read_lines(args.spef):
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            fields = line.split()
            net = plain(names.get(fields[1], fields[1]))
            section = "conn"
        elif section == "map":
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = fields[1]
            elif fields:
                section = None
        elif section == "conn" and (line.startswith("*I ") or line.startswith("*P ")):
            pin_net[line.split()[1]] = net
        elif line.startswith("*CAP"):
            section = None

    def node_net(node):
        if node in pin_net:
            return pin_net[node]
        prefix = node.split(":")[0]
        return plain(names.get(prefix, prefix))

    missing = sorted(set(factors) - set(pin_net.values()))
    if missing:
        fail(f"{len(missing)} nets to scale are not in {args.spef}, first {missing[0]}")

    # Second pass
    out = []
    section = None
    number = 0
    scaled = 0
    moved = 0.0
    net = None
    for line in read_lines(args.spef):
        if line.startswith("*D_NET"):
            fields = line.split()
            net = plain(names.get(fields[1], fields[1]))
        elif line.startswith("*CAP"):
            section = "cap"
            number = 0
            out.append(line)
            continue
        elif line.startswith("*RES") or line.startswith("*END"):
            section = None
        if section == "cap":
            fields = line.split()
            if len(fields) == 4:
                first, second = node_net(fields[1]), node_net(fields[2])
                factor = min(factors.get(first, 1.0), factors.get(second, 1.0))
                if factor < 1.0:
                    value = float(fields[3])
                    own = fields[1] if first == net else fields[2]
                    if factor > 0.0:
                        number += 1
                        out.append(f"{number} {fields[1]} {fields[2]} {value * factor:.6g}")
                    number += 1
                    out.append(f"{number} {own} {value * (1.0 - factor):.6g}")
                    scaled += 1
                    moved += value * (1.0 - factor)
                    continue
            if len(fields) in (3, 4):
                number += 1
                out.append(" ".join([str(number)] + fields[1:]))
                continue
        out.append(line)
    if scaled == 0:
        fail(f"no coupling capacitance of the named nets in {args.spef}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"edge_trace: {args.out}: {scaled} coupling capacitances of {len(factors)} nets scaled, "
          f"{moved:.6g} capacitance units moved to ground")


# COMPARISON
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def compare(args):
    before_name, after_name = args.names
    paths = []
    for reports in args.reports:
        merged = {}
        for report in reports:
            for key, path in read_paths(report).items():
                if key in merged:
                    fail(f"path {' '.join(key)} is timed twice in {', '.join(reports)}")
                merged[key] = path
        paths.append(merged)
    keys = [key for key in paths[0] if key in paths[1]]
    missing = [key for key in list(paths[0]) + list(paths[1]) if key not in keys]
    if missing:
        fail(f"path {' '.join(missing[0])} is timed in one release only")

    # Each path timed again must read the slack that the bound's session listed for it. A trial
    # layout has no listed slacks of its own.
    checked = 0
    for line in read_lines(args.listed):
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{args.listed}: cannot read '{line}'")
        name, check, start, end, slack = fields
        if name not in args.names:
            continue
        checked += 1
        path = paths[args.names.index(name)].get((check, start, end))
        if path is None:
            fail(f"the {name} {check} path {start} -> {end} that the bound lists was not timed again")
        if abs(path["figures"]["slack"] - float(slack)) > 0.051:
            fail(f"the {name} {check} path {start} -> {end} reads {path['figures']['slack']:.2f} ps, "
                 f"and the bound listed {slack}")

    if checked == 0:
        fail(f"{args.listed} lists no path of {' or '.join(args.names)}")

    nets = set()
    for release in paths:
        for path in release.values():
            nets.update(row["net"] for row in path["rows"] if row["net"])
    top_nets = {net for net in nets if not TILE_NET.match(net)}
    tile_nets = {TILE_NET.match(net).group(2) for net in nets if TILE_NET.match(net)}

    status = read_metal(args.metal_nets, args.metal_moved)
    tile_spef, _ = read_spef(args.tile_spef, tile_nets)
    top_spefs, top_totals = zip(*(read_spef(path, top_nets) for path in args.top_spef))
    pairs = [read_pairs(path) for path in args.pairs]
    size = tile_size(args.tile_def)
    nearest, within = pin_edge_wires(args.tile_def, size[1], args.band)
    routes = [read_def(path, size) for path in args.defs]
    missing = sorted((top_nets | set(status)) - set(routes[0]) - set(routes[1]))
    if missing:
        fail(f"{len(missing)} top nets of the paths or the ECO are not in {' or '.join(args.defs)}, first {missing[0]}")

    def parasitics(index, net):
        match = TILE_NET.match(net)
        return tile_spef[match.group(2)] if match else top_spefs[index][net]

    def net_figures(index, net):
        record = parasitics(index, net)
        bound, own, worst = over_tiles(pairs[index], net)
        return {"ground": record["ground"], "coupling": record["coupling"], "over": bound, "own": own,
                "worst": worst, "late": record["ground"] + 2 * record["coupling"] + 2 * bound,
                "resistance": record["resistance"], "neighbours": record["neighbours"]}

    def to_pin(index, net, pin):
        if net is None:
            return None
        match = TILE_NET.match(net)
        name = TILE_NET.match(pin).group(2) if match and TILE_NET.match(pin) else pin
        return parasitics(index, net)["to_pin"].get(name)

    out = []
    stage_rows = []
    for key in keys:
        before, after = paths[0][key], paths[1][key]
        check, start, end = key
        parts = [branches(before), branches(after)]
        for name, part in zip(args.names, parts):
            if abs(part["rest"]) > 0.1:
                fail(f"the {name} {check} path {start} -> {end} does not add up past the common pin "
                     f"{part['common']}: {part['rest']:+.2f} ps left over")
        out.append(f"PATH {check} {start} -> {end}")
        out.append(f"  common clock pin: {parts[0]['common']} ({before_name}), {parts[1]['common']} ({after_name})")
        out.append(f"  {'ps':<36}{before_name:>10}{after_name:>10}{'change':>10}")
        for label, field in (("launch clock past the common pin", "launch_branch"), ("data", "data"),
                             ("capture clock past the common pin", "capture_branch"),
                             ("uncertainty, library and port", "margins"), ("common path credit", "crpr"),
                             ("slack", "slack"), ("left over by rounding", "rest")):
            out.append(f"  {label:<36}{parts[0][field]:>10.2f}{parts[1][field]:>10.2f}"
                       f"{parts[1][field] - parts[0][field]:>+10.2f}")

        # Stages
        before_rows = {(row["side"], row["pin"]): row for row in before["rows"]}
        out.append(f"  stages that changed by {args.least} ps or more: delay {before_name} and {after_name} (ps), "
                   f"then a driver's load (fF) or a wire's resistance to the pin (ohm)")
        after_rows = {(row["side"], row["pin"]) for row in after["rows"]}
        for row in before["rows"]:
            if (row["side"], row["pin"]) not in after_rows:
                out.append(f"    {row['side']:<8} {row['pin']} is on the {before_name} path only")
        for row in after["rows"]:
            other = before_rows.get((row["side"], row["pin"]))
            if other is None:
                out.append(f"    {row['side']:<8} {row['pin']} is on the {after_name} path only")
                continue
            change = row["incr"] - other["incr"]
            kind = "cell" if row["driver"] else "wire"
            if row["driver"]:
                detail = [other["cap"], row["cap"]]
            else:
                detail = [to_pin(0, row["net"], row["pin"]), to_pin(1, row["net"], row["pin"])]
            detail_text = " ".join("-" if value is None else f"{value:.1f}" for value in detail)
            stage_rows.append([check, start, end, row["side"], kind, row["pin"], row["net"] or "",
                               f"{other['incr']:.2f}", f"{row['incr']:.2f}", f"{change:.2f}",
                               *("" if value is None else f"{value:.2f}" for value in detail)])
            if abs(change) >= args.least:
                out.append(f"    {row['side']:<8} {kind:<4} {row['pin']:<56} {row['net'] or '':<28}"
                           f"{other['incr']:8.2f}{row['incr']:8.2f}{change:+8.2f}   {detail_text}")

        # A driver's delay goes with the net it drives, as does the wire to the next pin.
        by_net = defaultdict(float)
        for row in after["rows"]:
            other = before_rows.get((row["side"], row["pin"]))
            if other is not None and row["net"]:
                by_net[(row["side"], row["net"])] += row["incr"] - other["incr"]
        listed = [(side, net, change) for (side, net), change in by_net.items() if abs(change) >= args.least]
        out.append(f"  change by net, its driver and its wire to the next pin, {args.least} ps or more:")
        for side, net, change in sorted(listed, key=lambda item: -abs(item[2])):
            out.append(f"    {side:<8} {net:<40}{change:+8.2f}")
        out.append("")

    # Nets
    out.append(f"NETS ON THE PATHS (fF, {before_name} | {after_name}): ground, coupling, over-tile estimate that the bound "
               f"adds (a tile net's own instance after the slash), late load of the bound; wire resistance (ohm)")
    ranked = []
    for net in sorted(nets):
        figures = [net_figures(0, net), net_figures(1, net)]
        ranked.append((-abs(figures[1]["late"] - figures[0]["late"]), net, figures))
    ranked.sort()
    for _, net, figures in ranked:
        text = f"  {net:<32}"
        for figure in figures:
            own = "" if figure["own"] is None else f"/{figure['own']:.2f}"
            text += (f" | {figure['ground']:6.2f} {figure['coupling']:6.2f} {figure['over']:5.2f}{own:<6}"
                     f" {figure['late']:6.2f} {figure['resistance']:6.0f}")
        text += f" | {figures[1]['late'] - figures[0]['late']:+6.2f}"
        match = TILE_NET.match(net)
        if match:
            edge = nearest.get(match.group(2))
            edge_text = "" if edge is None else f"; M6 {edge:.2f} um from the pin edge"
            out.append(text + f"  estimate from {figures[0]['worst'] or '-'} | {figures[1]['worst'] or '-'}{edge_text}")
            for index in (0, 1):
                worst = figures[index]["worst"]
                if worst is None:
                    continue
                sources = pairs[index]["aggressors"].get((match.group(2), worst), {})
                listed = sorted(sources.items(), key=lambda item: -item[1])[:args.neighbours]
                out.append(f"      {args.names[index]} top wires over {worst}: "
                           + ", ".join(f"{name} {value:.2f} ({status.get(name, 'not in the ECO')})"
                                       for name, value in listed))
                for name, _ in listed:
                    over = [routes[release][name]["over"].get("M6", 0.0) if name in routes[release] else 0.0
                            for release in (0, 1)]
                    out.append(f"        {name}: M6 over the tiles {over[0]:.1f} um in {args.names[0]}, "
                               f"{over[1]:.1f} um in {args.names[1]}")
        else:
            out.append(text + f"  {status.get(net, 'not in the ECO')}; rule {routes[0][net]['rule']} | "
                       f"{routes[1][net]['rule']}")
            for index in (0, 1):
                route = routes[index][net]
                layers = " ".join(f"{layer} {route['layers'].get(layer, 0.0):.1f}" for layer in LAYERS)
                over = sum(route["over"].values())
                out.append(f"      {args.names[index]} route um: {layers}"
                           + (f", over a tile {over:.1f}" if over >= 0.05 else ""))
            neighbours = set(figures[0]["neighbours"]) | set(figures[1]["neighbours"])
            moved = sorted(neighbours, key=lambda name: (-abs(figures[1]["neighbours"].get(name, 0.0)
                                                               - figures[0]["neighbours"].get(name, 0.0)), name))
            for name in moved[:args.neighbours]:
                values = [figure["neighbours"].get(name, 0.0) for figure in figures]
                if abs(values[1] - values[0]) < 0.05:
                    break
                out.append(f"      neighbour {name:<32} {values[0]:6.2f} {values[1]:6.2f} {values[1] - values[0]:+6.2f}"
                           f"  {status.get(name, 'not in the ECO')}")

    # The tile's pin edge
    out.append("")
    out.append(f"THE TILE'S M6 WITHIN {args.band} um OF ITS PIN EDGE: {sum(within.values()):.1f} um on {len(within)} nets, "
               f"of {sum(1 for net in nearest)} nets with M6")

    # Layers of the ECO's nets
    out.append("")
    out.append(f"WIRE OF THE ECO'S NETS BY LAYER (um, {before_name} -> {after_name})")
    for action in ("keep", "route"):
        chosen = [net for net, text in status.items() if text.startswith(action)]
        totals = [defaultdict(float), defaultdict(float)]
        for index in (0, 1):
            for net in chosen:
                for layer, length in routes[index][net]["layers"].items():
                    totals[index][layer] += length
        out.append(f"  {action:<6} {len(chosen):5d} nets: " + ", ".join(
            f"{layer} {totals[0][layer]:.0f} -> {totals[1][layer]:.0f}" for layer in LAYERS))

    # Coupling by routing rule
    out.append("")
    out.append(f"COUPLING AND GROUND BY ROUTING RULE, nets of {args.longest} um or more (aF/um)")
    for index, capacitance in enumerate(top_totals):
        totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for net, route in routes[index].items():
            length = sum(route["layers"].values())
            if length < args.longest or net not in capacitance:
                continue
            total = totals[route["rule"]]
            total[0] += 1
            total[1] += length
            total[2] += capacitance[net][1]
            total[3] += capacitance[net][0]
        for rule, (count, length, coupling, ground) in sorted(totals.items()):
            out.append(f"  {args.names[index]:<8} {rule:<18} {count:6d} nets {length:10.0f} um  coupling "
                       f"{1000 * coupling / length:6.1f}  ground {1000 * ground / length:6.1f}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    with open(args.stages, "w") as handle:
        handle.write("\t".join(["check", "start", "end", "side", "kind", "pin", "net", before_name, after_name,
                                "change", f"load_or_ohm_{before_name}", f"load_or_ohm_{after_name}"]) + "\n")
        for row in stage_rows:
            handle.write("\t".join(row) + "\n")
    print(f"edge_trace: {len(keys)} paths and {len(nets)} nets compared in {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    chosen = commands.add_parser("select")
    chosen.add_argument("--bound", nargs=3, action="append", required=True, metavar=("NAME", "SS_REPORT", "FF_REPORT"))
    chosen.add_argument("--count", type=int, default=5)
    chosen.add_argument("--setup-out", required=True)
    chosen.add_argument("--hold-out", required=True)
    chosen.add_argument("--listed", required=True, help="the slack that each release's session lists for each path")
    compared = commands.add_parser("compare")
    compared.add_argument("--names", nargs=2, required=True)
    compared.add_argument("--reports", nargs="+", action="append", required=True)
    compared.add_argument("--top-spef", nargs=2, required=True)
    compared.add_argument("--tile-spef", required=True)
    compared.add_argument("--pairs", nargs=2, required=True)
    compared.add_argument("--defs", nargs=2, required=True)
    compared.add_argument("--tile-def", required=True)
    compared.add_argument("--metal-nets", required=True)
    compared.add_argument("--metal-moved", required=True)
    compared.add_argument("--listed", required=True)
    compared.add_argument("--least", type=float, default=0.5, help="smallest change of a stage to list, ps")
    compared.add_argument("--neighbours", type=int, default=3)
    compared.add_argument("--longest", type=float, default=20.0, help="least length of a net in the table by rule, um")
    compared.add_argument("--band", type=float, default=5.0, help="depth of the band along the tile's pin edge, um")
    compared.add_argument("--out", required=True)
    compared.add_argument("--stages", required=True)
    scaled = commands.add_parser("scale")
    scaled.add_argument("--spef", required=True)
    scaled.add_argument("--nets", required=True, help="lines of a net and the factor of its coupling")
    scaled.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "select":
        select(args)
    elif args.command == "scale":
        scale(args)
    else:
        if len(args.reports) != 2:
            fail("--reports must be given once for each release")
        compare(args)


if __name__ == "__main__":
    main()
