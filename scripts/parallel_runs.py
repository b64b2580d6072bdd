import argparse
import bisect
import re
import sys
from collections import defaultdict
from pathlib import Path

BANDS = [(0, 5), (5, 20), (20, 50), (50, 100), (100, 200), (200, None)]
LONGEST = 20


def fail(message):
    print(f"{Path(sys.argv[0]).stem}: FAIL: {message}")
    sys.exit(1)


def band_name(low, high):
    return f">={low}" if high is None else f"{low}-{high}"


# LEF
def read_lefs(paths, layer_names):
    """Routing rules of the named layers, and each macro's size, pin directions and obstructions on
    those layers, in um."""
    layers = {}
    macros = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        layer = None
        macro = None
        obstruction_layer = None
        in_obstructions = False
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if macro is None and words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                    if layer in layer_names:
                        layers.setdefault(layer, {})
                elif layer and words[:2] == ["END", layer]:
                    layer = None
                elif layer in layer_names and words[0] in ("DIRECTION", "PITCH", "WIDTH", "SPACING") \
                        and ";" in words[2:4] and words[0].lower() not in layers[layer]:
                    value = words[1] if words[0] == "DIRECTION" else float(words[1])
                    layers[layer][words[0].lower()] = value
                elif words[0] == "MACRO" and len(words) == 2:
                    macro = {"size": None, "obstructions": defaultdict(list), "pins": {}, "class": ""}
                    macros[words[1]] = macro
                    name = words[1]
                    pin = None
                elif macro is not None and words[:2] == ["END", name]:
                    macro = None
                    in_obstructions = False
                elif macro is not None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif macro is not None and words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif macro is not None and words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                elif macro is not None and pin and words[0] == "DIRECTION":
                    macro["pins"][pin] = words[1]
                elif macro is not None and words[0] == "OBS":
                    in_obstructions = True
                elif in_obstructions and words == ["END"]:
                    in_obstructions = False
                elif in_obstructions and words[0] == "LAYER":
                    obstruction_layer = words[1]
                elif in_obstructions and obstruction_layer in layer_names:
                    if words[0] == "POLYGON":
                        fail(f"{path}: a polygon obstruction on {obstruction_layer}, which this script does not read")
                    if words[0] == "RECT":
                        numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                        if words[1] == "MASK":
                            numbers = numbers[1:]
                        macro["obstructions"][obstruction_layer].append(tuple(numbers[:4]))
    for name in layer_names:
        rules = layers.get(name, {})
        missing = [key for key in ("direction", "pitch", "width", "spacing") if key not in rules]
        if missing:
            fail(f"no LEF gives the {', '.join(missing)} of {name}")
    return layers, macros


# DEF
def def_statements(handle, section):
    """Statements of one DEF section, each as a list of words up to its semicolon."""
    words = []
    for line in handle:
        if line.startswith("END " + section):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []
    fail(f"the DEF section {section} has no end")


def orient_point(orient, x, y, width, height):
    """A point of a master, placed in orientation orient with its box at the origin."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def wire_points(words, start):
    """Points and vias of one routing statement from its layer on, and the index after it."""
    items = []
    index = start
    while index < len(words) and words[index] not in ("NEW", "+", ";"):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            items.append(("point", words[index + 1:end]))
            index = end + 1
        elif word == "RECT":
            end = words.index(")", index)
            index = end + 1
        elif word == "VIRTUAL":
            end = words.index(")", index)
            items.append(("virtual", words[index + 2:end]))
            index = end + 1
        elif word == "MASK" or word == "STYLE":
            index += 2
        elif word == "TAPER":
            items.append(("taper", None))
            index += 1
        elif word == "TAPERRULE":
            items.append(("taperrule", words[index + 1]))
            index += 2
        else:
            items.append(("via", word))
            index += 1
    return items, index


def read_def(path, layer_names, layers):
    """Wire segments of the named layers by net, with the design's units, rules and macros."""
    design = {"dbu": None, "rules": {}, "components": [], "ports": {}, "nets": [], "net_rules": [],
              "connections": [], "segments": []}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    nets_seen = False
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "NONDEFAULTRULES":
                for statement in def_statements(handle, "NONDEFAULTRULES"):
                    rule = {}
                    for index, word in enumerate(statement):
                        if word == "LAYER" and statement[index + 1] in layer_names:
                            settings = statement[index + 2:index + 6]
                            rule[statement[index + 1]] = {settings[i].lower(): int(settings[i + 1])
                                                          for i in (0, 2) if settings[i] in ("WIDTH", "SPACING")}
                    design["rules"][statement[1]] = rule
            elif words[0] == "COMPONENTS":
                for statement in def_statements(handle, "COMPONENTS"):
                    placement = (None, None, None)
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "COVER"):
                            placement = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                    design["components"].append((statement[1], statement[2]) + placement)
            elif words[0] == "PINS":
                for statement in def_statements(handle, "PINS"):
                    if "DIRECTION" in statement:
                        design["ports"][statement[1]] = statement[statement.index("DIRECTION") + 1]
            elif words[0] == "NETS":
                nets_seen = True
                if design["dbu"] is None:
                    fail(f"{path} gives no units before its nets")
                for statement in def_statements(handle, "NETS"):
                    read_net(statement, design, layer_names, layers)
    if not nets_seen:
        fail(f"{path} has no NETS section")
    return design


def read_net(words, design, layer_names, layers):
    net = len(design["nets"])
    design["nets"].append(words[1])
    rule_name = None
    if "NONDEFAULTRULE" in words:
        rule_name = words[words.index("NONDEFAULTRULE") + 1]
        if rule_name not in design["rules"]:
            fail(f"net {words[1]} names the rule {rule_name}, which the DEF does not define")
    design["net_rules"].append(rule_name)
    header = words[2:words.index("+")] if "+" in words else words[2:-1]
    design["connections"].append([(header[index + 1], header[index + 2]) for index, word in enumerate(header)
                                  if word == "(" and index + 3 < len(header) and header[index + 3] == ")"])
    dbu = design["dbu"]
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and words[index - 1] == "+" or word == "NEW":
            layer = words[index + 1]
            items, index = wire_points(words, index + 2)
            if layer not in layer_names:
                continue
            width = round(layers[layer]["width"] * dbu)
            rule = design["rules"].get(rule_name, {}).get(layer, {})
            width = rule.get("width", width)
            previous = None
            for kind, value in items:
                if kind == "taper":
                    width = round(layers[layer]["width"] * dbu)
                elif kind == "taperrule":
                    width = design["rules"].get(value, {}).get(layer, {}).get("width", width)
                elif kind == "virtual":
                    previous = None
                elif kind == "via":
                    if items[-1] != (kind, value):
                        fail(f"net {words[1]} goes on after the via {value}, which this script does not follow")
                elif kind == "point":
                    x = previous[0] if value[0] == "*" else int(value[0])
                    y = previous[1] if value[1] == "*" else int(value[1])
                    extension = int(value[2]) if len(value) > 2 else width // 2
                    if previous is not None:
                        add_segment(design, net, layer, width, previous, (x, y, extension))
                    previous = (x, y, extension)
            continue
        index += 1


def add_segment(design, net, layer, width, start, end):
    (x0, y0, e0), (x1, y1, e1) = start, end
    if y0 == y1 and x0 != x1:
        low, high = (x0 - e0, x1 + e1) if x0 < x1 else (x1 - e1, x0 + e0)
        design["segments"].append((layer, "x", y0, low, high, net, width))
    elif x0 == x1 and y0 != y1:
        low, high = (y0 - e0, y1 + e1) if y0 < y1 else (y1 - e1, y0 + e0)
        design["segments"].append((layer, "y", x0, low, high, net, width))
    elif x0 != x1:
        fail(f"net {design['nets'][net]} has a diagonal wire on {layer}")


# TRACKS
def merged_tracks(segments):
    """Wires of each net merged along each track: {(layer, along, place): [(low, high, net, width)]}."""
    pieces = defaultdict(list)
    for layer, along, place, low, high, net, width in segments:
        pieces[(layer, along, place, net)].append((low, high, width))
    tracks = defaultdict(list)
    for (layer, along, place, net), spans in pieces.items():
        spans.sort()
        low, high, width = spans[0]
        for span_low, span_high, span_width in spans[1:]:
            if span_low <= high:
                high = max(high, span_high)
                width = max(width, span_width)
            else:
                tracks[(layer, along, place)].append((low, high, net, width))
                low, high, width = span_low, span_high, span_width
        tracks[(layer, along, place)].append((low, high, net, width))
    for spans in tracks.values():
        spans.sort()
    return tracks


def reach(tracks):
    """For each track, the furthest end of its spans up to each one, to find the first span that can overlap."""
    furthest = {}
    for key, spans in tracks.items():
        ends = []
        for span in spans:
            ends.append(max(ends[-1], span[1]) if ends else span[1])
        furthest[key] = ends
    return furthest


def neighbour_runs(tracks, layers, dbu):
    """Overlaps of wires of different nets whose facing edges are at most the layer's spacing apart."""
    runs = []
    furthest = reach(tracks)
    by_line = defaultdict(list)
    widest = defaultdict(int)
    for (layer, along, place), spans in tracks.items():
        by_line[(layer, along)].append(place)
        widest[layer] = max(widest[layer], max(span[3] for span in spans))
    for (layer, along), places in by_line.items():
        places.sort()
        spacing = round(layers[layer]["spacing"] * dbu)
        for position, place in enumerate(places):
            limit = place + spacing + widest[layer]
            for other in places[position + 1:bisect.bisect_right(places, limit)]:
                upper = tracks[(layer, along, other)]
                upper_reach = furthest[(layer, along, other)]
                for low, high, net, width in tracks[(layer, along, place)]:
                    start = bisect.bisect_right(upper_reach, low)
                    for upper_low, upper_high, upper_net, upper_width in upper[start:]:
                        if upper_low >= high:
                            break
                        if upper_high <= low or upper_net == net:
                            continue
                        if other - place - (width + upper_width) / 2 > spacing:
                            continue
                        runs.append((layer, along, place, other, max(low, upper_low), min(high, upper_high),
                                     net, upper_net))
    return runs


def macro_edges(design, macros, dbu):
    """Edges of the placed macros' obstructions that face the wires of each layer and direction."""
    edges = defaultdict(list)
    for name, master, x, y, orient in design["components"]:
        macro = macros.get(master)
        if macro is None or macro["size"] is None or orient is None:
            continue
        width, height = (round(value * dbu) for value in macro["size"])
        for layer, rects in macro["obstructions"].items():
            for rect in rects:
                corners = [orient_point(orient, round(rect[0] * dbu), round(rect[1] * dbu), width, height),
                           orient_point(orient, round(rect[2] * dbu), round(rect[3] * dbu), width, height)]
                x0, x1 = sorted(corner[0] + x for corner in corners)
                y0, y1 = sorted(corner[1] + y for corner in corners)
                edges[(layer, "x")].append((y0, "above", x0, x1, name, master))
                edges[(layer, "x")].append((y1, "below", x0, x1, name, master))
                edges[(layer, "y")].append((x0, "above", y0, y1, name, master))
                edges[(layer, "y")].append((x1, "below", y0, y1, name, master))
    for edge_list in edges.values():
        edge_list.sort()
    return edges


def blockage_runs(tracks, design, macros, layers, dbu):
    """Lengths of wire with a placed macro's obstruction at most the layer's spacing away, by net and
    instance, on either side and on both."""
    edges = macro_edges(design, macros, dbu)
    lengths = defaultdict(int)
    both = defaultdict(int)
    for (layer, along, place), spans in tracks.items():
        edge_list = edges.get((layer, along))
        if not edge_list:
            continue
        spacing = round(layers[layer]["spacing"] * dbu)
        for low, high, net, width in spans:
            half = width / 2
            beside = defaultdict(lambda: defaultdict(list))
            start = bisect.bisect_left(edge_list, (place - half - spacing,))
            for edge, facing, edge_low, edge_high, name, master in edge_list[start:]:
                if edge > place + half + spacing:
                    break
                if facing == "below" and edge < place - half:
                    side = "low"
                elif facing == "above" and edge > place + half:
                    side = "high"
                else:
                    continue
                if min(high, edge_high) > max(low, edge_low):
                    beside[(name, master)][side].append((max(low, edge_low), min(high, edge_high)))
            for key, sides in beside.items():
                covered = {side: union(side_spans) for side, side_spans in sides.items()}
                lengths[(net, key)] += sum(end - begin for begin, end in union(
                    [span for side_spans in covered.values() for span in side_spans]))
                if len(covered) == 2:
                    both[(net, key)] += sum(end - begin for begin, end in intersect(covered["low"], covered["high"]))
    return lengths, both


def union(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        else:
            merged.append((low, high))
    return merged


def intersect(first, second):
    common = []
    for low, high in first:
        for other_low, other_high in second:
            if min(high, other_high) > max(low, other_low):
                common.append((max(low, other_low), min(high, other_high)))
    return common


# BUSES
# A net is named by the register, port or macro pin at the root of its chain of buffers, and by the
# family of loads at its ends, so that the wires of one bus can be told apart from the names that
# the layout gave to its buffered pieces.
REPEATER = re.compile(r"(BUF|HB|INV)")
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC)")


def plain(name):
    return re.sub(r"\$.*", "", name.replace("\\", ""))


def family(name):
    return re.sub(r"\[\d+\]", "", name)


class Buses:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.masters = {}
        for name, master, *_ in design["components"]:
            if master not in macros:
                fail(f"no LEF gives the master {master} of {name}")
            self.masters[name] = master
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for net, connections in enumerate(design["connections"]):
            for inst, pin in connections:
                if inst == "PIN":
                    if design["ports"].get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                if inst not in self.masters:
                    fail(f"net {design['nets'][net]} connects {inst}, which the DEF does not list")
                direction = macros[self.masters[inst]]["pins"].get(pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                    self.outputs[inst].append(net)
                elif direction == "INPUT":
                    self.loads[net].append((inst, pin))
                    self.inputs[inst].append(net)

    def repeater(self, inst):
        return inst != "PIN" and REPEATER.match(self.masters[inst]) and len(self.inputs[inst]) == 1 \
            and len(self.outputs[inst]) == 1

    def end(self, inst, pin, net, whole):
        """An end of a chain; whole keeps the bit and the instance, else the end's family."""
        if inst == "PIN":
            return f"port {pin if whole else family(pin)}"
        master = self.masters[inst]
        if self.macros[master]["class"] == "BLOCK":
            return f"{inst}/{pin}" if whole else f"{master}/{family(pin)}"
        if REGISTER.match(master):
            return f"reg {plain(inst) if whole else family(plain(inst))}"
        if master.startswith("ICG"):
            return f"clock gate {plain(inst) if whole else family(plain(inst))}"
        return f"logic {plain(self.design['nets'][net])}" if whole else "logic"

    def root(self, net, whole=True):
        for _ in range(1000):
            driver = self.driver.get(net)
            if driver is None:
                return "undriven"
            inst, pin = driver
            if not self.repeater(inst):
                return self.end(inst, pin, net, whole)
            net = self.inputs[inst][0]
        return "a loop of buffers"

    def sinks(self, net, whole=True, others=True):
        ends = defaultdict(int)
        pending = [net]
        seen = {net}
        while pending and len(seen) < 10000:
            current = pending.pop()
            for inst, pin in self.loads[current]:
                if self.repeater(inst):
                    following = self.outputs[inst][0]
                    if following not in seen:
                        seen.add(following)
                        pending.append(following)
                else:
                    ends[self.end(inst, pin, current, whole)] += 1
        if not ends:
            return "no load"
        ranked = sorted(ends, key=lambda end: (-ends[end], end))
        more = f" and {len(ranked) - 1} more" if len(ranked) > 1 and others else ""
        return ranked[0] + more

    def label(self, net):
        return f"{self.root(net)} to {self.sinks(net)}"

    def bus(self, net):
        return f"{self.root(net, whole=False)} to {self.sinks(net, whole=False, others=False)}"


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", required=True, nargs="+")
    parser.add_argument("--layers", nargs="+", default=["M6", "M7"])
    parser.add_argument("--min-length", type=float, default=20.0, help="um of parallel run to list a pair")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layers, macros = read_lefs(args.lefs, args.layers)
    design = read_def(args.def_path, args.layers, layers)
    for layer in args.layers:
        if not any(segment[0] == layer for segment in design["segments"]):
            fail(f"{args.def_path} holds no signal wire on {layer}")
    buses = Buses(design, macros)
    dbu = design["dbu"]
    nets = design["nets"]

    def um(value):
        return value / dbu

    tracks = merged_tracks(design["segments"])
    runs = neighbour_runs(tracks, layers, dbu)
    lengths, both = blockage_runs(tracks, design, macros, layers, dbu)

    # Pairs
    pairs = defaultdict(lambda: {"length": 0, "longest": None})
    for run in runs:
        layer, along, place, other, low, high, net, upper_net = run
        first, second = sorted((net, upper_net), key=lambda index: nets[index])
        pair = pairs[(layer, first, second)]
        pair["length"] += high - low
        if pair["longest"] is None or high - low > pair["longest"][5] - pair["longest"][4]:
            pair["longest"] = run
    ranked = sorted(pairs, key=lambda key: (-pairs[key]["length"], key[0], nets[key[1]], nets[key[2]]))
    listed = [key for key in ranked if um(pairs[key]["length"]) >= args.min_length]

    def location(run):
        layer, along, place, other, low, high = run[:6]
        across = "y" if along == "x" else "x"
        return f"{across} {um(place):.3f} and {um(other):.3f}, {along} {um(low):.3f} to {um(high):.3f}"

    def pair_lines(key):
        layer, first, second = key
        pair = pairs[key]
        longest = pair["longest"]
        return [f"{layer:<5} {um(pair['length']):7.1f}  longest {um(longest[5] - longest[4]):.1f} at {location(longest)}",
                f"        {nets[first]}: {buses.label(first)}",
                f"        {nets[second]}: {buses.label(second)}"]

    lines = [f"Parallel runs at minimum spacing on {' and '.join(args.layers)}: {args.def_path}",
             "An analysis of the routed signal wires, not a sign-off check.", ""]

    # Layers
    wire_length = defaultdict(int)
    wire_nets = defaultdict(set)
    for (layer, along, place), spans in tracks.items():
        for low, high, net, width in spans:
            wire_length[layer] += high - low
            wire_nets[layer].add(net)
    lines.append("layer  direction   pitch  width  spacing   nets   wire (um)")
    for layer in args.layers:
        rules = layers[layer]
        lines.append(f"{layer:<6} {rules['direction'].lower():<10} {rules['pitch']:6.3f} {rules['width']:6.3f} "
                     f"{rules['spacing']:8.3f} {len(wire_nets[layer]):6d} {um(wire_length[layer]):11.1f}")
    lines += ["",
              "Two wires of different nets are counted where their facing edges are at most the layer's",
              "spacing apart, that is on neighbouring tracks at the default width. A pair's length is the",
              "sum of its parallel runs on one layer.", ""]

    # Bands
    lines.append("Pairs by parallel length")
    lines.append("layer " + "".join(f"{band_name(low, high) + ' um':>12}" for low, high in BANDS)
                 + "     pairs  length (um)")
    for layer in args.layers:
        lengths_um = [um(pair["length"]) for (pair_layer, _, _), pair in pairs.items() if pair_layer == layer]
        counts = [sum(1 for length in lengths_um if length >= low and (high is None or length < high))
                  for low, high in BANDS]
        lines.append(f"{layer:<6}" + "".join(f"{count:12d}" for count in counts)
                     + f"{len(lengths_um):10d} {sum(lengths_um):12.1f}")
    lines.append("")
    for layer in args.layers:
        chosen = [key for key in listed if key[0] == layer]
        length = sum(um(pairs[key]["length"]) for key in chosen)
        lines.append(f"{layer}: {len(chosen)} pairs of {args.min_length:g} um or more, {length:.1f} um of parallel run")
    lines.append("")

    lines.append(f"Longest {LONGEST} pairs (um), each net with the root of its chain and its loads")
    for key in ranked[:LONGEST]:
        lines += pair_lines(key)
    lines.append("")

    # Buses side by side
    groups = defaultdict(lambda: [0, 0, 0])
    for key in listed:
        layer, first, second = key
        group = groups[(layer,) + tuple(sorted((buses.bus(first), buses.bus(second))))]
        group[0] += 1
        group[1] += pairs[key]["length"]
        group[2] = max(group[2], pairs[key]["length"])
    lines.append(f"Pairs of {args.min_length:g} um or more by the buses of their nets")
    lines.append("layer  pairs  length (um)  longest (um)  buses")
    for key in sorted(groups, key=lambda key: (-groups[key][1], key)):
        count, length, longest = groups[key]
        lines.append(f"{key[0]:<5} {count:6d} {um(length):12.1f} {um(longest):13.1f}  {key[1]}  beside  {key[2]}")
    lines.append("")

    # Obstructions of macros
    lines.append("Wires beside a macro's own obstruction at minimum spacing, where the macro's wiring is not in the DEF")
    by_master = defaultdict(lambda: [set(), set(), 0, 0])
    for (net, (name, master)), length in lengths.items():
        entry = by_master[master]
        entry[0].add(name)
        entry[1].add(net)
        entry[2] += length
        entry[3] += both.get((net, (name, master)), 0)
    lines.append("master                instances   nets   length (um)   both sides (um)")
    for master, (names, beside_nets, length, both_length) in sorted(by_master.items()):
        lines.append(f"{master:<21} {len(names):9d} {len(beside_nets):6d} {um(length):13.1f} {um(both_length):17.1f}")
    if not by_master:
        lines.append("none")
    lines.append("")
    if lengths:
        beside_groups = defaultdict(lambda: [set(), 0])
        for (net, (name, master)), length in lengths.items():
            group = beside_groups[(master, buses.bus(net))]
            group[0].add(net)
            group[1] += length
        lines.append("By bus")
        lines.append("master                 nets   length (um)  bus")
        for key in sorted(beside_groups, key=lambda key: (-beside_groups[key][1], key)):
            beside_nets, length = beside_groups[key]
            lines.append(f"{key[0]:<21} {len(beside_nets):5d} {um(length):13.1f}  {key[1]}")
        lines.append("")
        lines.append(f"Longest {LONGEST} beside one instance (um)")
        lines.append("length  both sides  instance  net")
        ranked_beside = sorted(lengths, key=lambda key: (-lengths[key], nets[key[0]]))
        for net, (name, master) in ranked_beside[:LONGEST]:
            lines.append(f"{um(lengths[(net, (name, master))]):7.1f} {um(both.get((net, (name, master)), 0)):9.1f}  "
                         f"{name}  {nets[net]}: {buses.label(net)}")
        lines.append("")

    # Non-default rules
    lines.append(f"Nets under a non-default rule, wires on {' and '.join(args.layers)}")
    lines.append("rule                  nets   wire (um)   at minimum spacing to another net (um)")
    rule_wire = defaultdict(int)
    for (layer, along, place), spans in tracks.items():
        for low, high, net, width in spans:
            if design["net_rules"][net]:
                rule_wire[design["net_rules"][net]] += high - low
    for rule in sorted(design["rules"]):
        near = sum(run[5] - run[4] for run in runs if rule in (design["net_rules"][run[6]], design["net_rules"][run[7]]))
        count = sum(1 for name in design["net_rules"] if name == rule)
        lines.append(f"{rule:<20} {count:6d} {um(rule_wire[rule]):11.1f} {um(near):11.1f}")
    lines.append("")

    lines.append(f"Every pair of {args.min_length:g} um or more ({len(listed)})")
    for key in listed:
        lines += pair_lines(key)
    lines.append("")
    total = sum(um(pairs[key]["length"]) for key in listed)
    lines.append(f"parallel_runs: {len(listed)} pairs of {args.min_length:g} um or more on "
                 f"{' and '.join(args.layers)}, {total:.1f} um of parallel run")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])


if __name__ == "__main__":
    main()
