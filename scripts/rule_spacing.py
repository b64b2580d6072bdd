#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict, namedtuple

import def_wires
from def_wires import InputError, union

PIN_REACH_UM = 0.5
BIN_UM = 2
LONGEST = 25

Piece = namedtuple("Piece", "net layer along place rect asks taper rule segment")
Row = namedtuple("Row", "net rule layer box length gap asks other kinds cause taper over_tile alongside")

CAUSES = [
    ("tile", "beside a tile's own wiring, over the tile"),
    ("supply", "beside a power strap, rail or supply via"),
    ("pin", "beside a cell or macro pin or obstruction, or a port"),
    ("pin-access", f"beside another net within {PIN_REACH_UM:g} um of a pin of either net"),
    ("before", "beside another net, both wires as in the earlier DEF"),
    ("new-beside", "beside another net's new wire, own wire as in the earlier DEF"),
    ("own-new", "beside another net, own wire new since the earlier DEF"),
    ("router", "beside another net, no such reason: the router did not keep the rule"),
]
EARLIER = ("before", "new-beside", "own-new")


def fail(message):
    print(f"rule_spacing: FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# VICTIMS
def chosen_nets(design, args):
    nets = {}
    if args.clock:
        nets.update({name: net for name, net in design.nets.items() if net.use == "CLOCK"})
        if not nets:
            fail(f"{args.def_path} has no net of USE CLOCK")
    for rule in args.rules or []:
        if rule not in design.rules:
            fail(f"the rule {rule} is not defined in {args.def_path}")
        found = {name: net for name, net in design.nets.items() if net.rule == rule}
        if not found:
            fail(f"no net of {args.def_path} is under the rule {rule}")
        nets.update(found)
    plain_names = {plain(name): name for name in design.nets}
    for name in args.net or []:
        if plain(name) not in plain_names:
            fail(f"the net {name} is not in {args.def_path}")
        nets[plain_names[plain(name)]] = design.nets[plain_names[plain(name)]]
    if not nets:
        fail("no net to check: give --clock, --rules or --net")
    return nets


def required_spacing(net, layer, design, tech, args):
    """The spacing that a net's wire on a layer asks, in database units."""
    dbu = design.dbu
    if args.spacing:
        if re.fullmatch(r"\d+(\.\d+)?", args.spacing):
            return round(float(args.spacing) * tech.spacing(layer, dbu))
        rule = design.rules[args.spacing]
    else:
        rule = design.rules.get(net.rule, {})
    return rule.get(layer, {}).get("spacing") or tech.spacing(layer, dbu)


# SHAPES
def component_shapes(design, tech, tile_master, layers, outside):
    """(layer, rectangle, owner, kind, joined net) of every placed cell's and macro's pins and obstructions on
    the layers."""
    dbu = design.dbu
    for name, master, x, y, orient in design.components:
        if orient is None or master == tile_master:
            continue
        macro = tech.macros.get(master)
        if macro is None:
            fail(f"no LEF gives the master {master} of {name}")
        size = (round(macro["size"][0] * dbu), round(macro["size"][1] * dbu))
        for pin_name, pin in macro["pins"].items():
            kind = "supply" if pin["use"] in ("POWER", "GROUND") else "pin"
            for layer, rects in pin["shapes"].items():
                if layer not in layers:
                    continue
                for rect in rects:
                    box = def_wires.place_rect(tuple(round(value * dbu) for value in rect), orient, (x, y), size)
                    yield layer, box, f"{plain(name)}/{pin_name}", kind, outside[plain(name)].get(pin_name)
        for layer, rects in macro["obstructions"].items():
            if layer not in layers:
                continue
            for rect in rects:
                box = def_wires.place_rect(tuple(round(value * dbu) for value in rect), orient, (x, y), size)
                yield layer, box, f"{plain(name)} obstruction", "pin", None


def tile_shapes(tile, tech, instance, x, y, orient, size, layers, outside):
    """The tile's own wiring, pins and supply on the given layers, placed as one instance of the top, each
    with the top net that its pin joins (outside maps the tile's pins to the top's nets)."""
    for nets in (tile.nets, tile.special):
        for net in nets.values():
            joined = next((outside[pin] for kind, pin, *_ in net.connections if kind == "PIN" and pin in outside), None)
            for layer, rect, _ in def_wires.net_shapes(net, tile, tech, layers):
                yield (layer, def_wires.place_rect(rect, orient, (x, y), size), f"{instance}/{plain(net.name)}",
                       joined)
    for name, statement in tile.pins.items():
        for layer, rect in def_wires.port_shapes(statement):
            if layer in layers:
                yield layer, def_wires.place_rect(rect, orient, (x, y), size), f"{instance}/{plain(name)}", \
                    outside.get(name)


def spans_by_track(design, tech, names, layers):
    """Wire of each net along each track, merged: {(net, layer, along, place): [(low, high)]}."""
    spans = defaultdict(list)
    for name in names:
        for wire in design.nets[name].wires:
            if wire[0] not in layers:
                continue
            layer, x1, y1, x2, y2 = wire[:5]
            rect = def_wires.wire_rect(wire)
            if y1 == y2 and x1 != x2:
                spans[(plain(name), layer, "x", y1)].append((rect[0], rect[2]))
            elif x1 == x2 and y1 != y2:
                spans[(plain(name), layer, "y", x1)].append((rect[1], rect[3]))
    return {key: union(value) for key, value in spans.items()}


def covered(spans, low, high):
    return any(span_low <= low and high <= span_high for span_low, span_high in spans)


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", required=True, nargs="+")
    parser.add_argument("--tile-def", help="the tile's routed DEF, placed at each instance of --tile-master")
    parser.add_argument("--tile-master", default="mlsd_tile")
    parser.add_argument("--clock", action="store_true", help="check every net of USE CLOCK")
    parser.add_argument("--rules", nargs="+", help="check every net under these non-default rules")
    parser.add_argument("--net", action="append", help="check this net too")
    parser.add_argument("--spacing", help="a rule of the DEF, or a multiple of each layer's spacing, for every net")
    parser.add_argument("--layers", nargs="+", default=["M1", "M2", "M3", "M4", "M5", "M6", "M7"])
    parser.add_argument("--before", help="an earlier DEF of the same top, to tell wires that did not move")
    parser.add_argument("--runs", required=True, help="every run closer than its rule, written here")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    try:
        tech = def_wires.read_lefs(args.lefs)
        design = def_wires.read_def(args.def_path, tech)
        tile = def_wires.read_def(args.tile_def, tech, components=False) if args.tile_def else None
        before = def_wires.read_def(args.before, tech, special=False, components=False) if args.before else None
    except InputError as error:
        fail(str(error))
    if not design.rules_seen:
        fail(f"{args.def_path} has no NONDEFAULTRULES section, so the nets' rules cannot be read")
    if args.spacing and not re.fullmatch(r"\d+(\.\d+)?", args.spacing) and args.spacing not in design.rules:
        fail(f"the spacing {args.spacing} is neither a number nor a rule of {args.def_path}")
    for layer in args.layers:
        if layer not in tech.layers or tech.layers[layer]["type"] != "ROUTING":
            fail(f"{layer} is not a routing layer of the LEFs")
        if tech.layers[layer]["spacing"] is None:
            fail(f"no LEF gives the spacing of {layer}")
    dbu = design.dbu
    bin_size = BIN_UM * dbu
    pin_reach = round(PIN_REACH_UM * dbu)
    victims = chosen_nets(design, args)
    layers = set(args.layers)

    # Wires of the chosen nets
    pieces = []
    for name, net in sorted(victims.items()):
        label = args.spacing or net.rule or "default"
        for wire in net.wires:
            layer, x1, y1, x2, y2 = wire[:5]
            if layer not in layers or (x1 == x2 and y1 == y2):
                continue
            along = "x" if y1 == y2 else "y"
            taper = wire[8] == "" and bool(net.rule)
            pieces.append(Piece(plain(name), layer, along, y1 if along == "x" else x1, def_wires.wire_rect(wire),
                                required_spacing(net, layer, design, tech, args), taper, label, True))
        for layer, *rect in net.patches:
            if layer in layers:
                along = "x" if rect[2] - rect[0] >= rect[3] - rect[1] else "y"
                place = (rect[1] + rect[3]) // 2 if along == "x" else (rect[0] + rect[2]) // 2
                pieces.append(Piece(plain(name), layer, along, place, tuple(rect),
                                    required_spacing(net, layer, design, tech, args), False, label, False))
    if not pieces:
        fail(f"the chosen nets have no wire on {' '.join(args.layers)}")
    reach = {layer: max([piece.asks for piece in pieces if piece.layer == layer] or [0]) for layer in layers}
    bins = defaultdict(list)
    for number, piece in enumerate(pieces):
        rect = piece.rect
        for bx in range(rect[0] // bin_size, rect[2] // bin_size + 1):
            for by in range(rect[1] // bin_size, rect[3] // bin_size + 1):
                bins[(piece.layer, bx, by)].append(number)

    # Close shapes
    # A shape beside a wire with less than the rule's gap between them is counted along their common
    # length. Ends and corners closer than the rule have no such length and are only counted.
    runs = defaultdict(list)
    corners = Counter()

    def test(layer, rect, owner, kind, net_name=None, other=None):
        if layer not in layers:
            return
        space = reach[layer]
        seen = set()
        for bx in range((rect[0] - space) // bin_size, (rect[2] + space) // bin_size + 1):
            for by in range((rect[1] - space) // bin_size, (rect[3] + space) // bin_size + 1):
                for number in bins.get((layer, bx, by), ()):
                    if number in seen:
                        continue
                    seen.add(number)
                    piece = pieces[number]
                    if piece.net == net_name:
                        continue
                    along, wire = piece.along, piece.rect
                    dx, dy = def_wires.gap(wire, rect)
                    if along == "x":
                        low, high, across = max(wire[0], rect[0]), min(wire[2], rect[2]), dy
                        side = 1 if rect[1] + rect[3] > wire[1] + wire[3] else -1
                    else:
                        low, high, across = max(wire[1], rect[1]), min(wire[3], rect[3]), dx
                        side = 1 if rect[0] + rect[2] > wire[0] + wire[2] else -1
                    if high > low and across < piece.asks:
                        track = (piece.net, piece.layer, along, piece.place, piece.segment or number)
                        runs[track + (owner, side)].append((low, high, across, kind, other, number))
                    elif high <= low and math.hypot(dx, dy) < piece.asks:
                        corners[kind] += 1

    for name, net in design.nets.items():
        for wire in net.wires:
            layer, x1, y1, x2, y2 = wire[:5]
            if layer in layers:
                along = "x" if y1 == y2 and x1 != x2 else "y" if x1 == x2 and y1 != y2 else None
                place = y1 if along == "x" else x1
                test(layer, def_wires.wire_rect(wire), plain(name), "net", plain(name), ("wire", along, place))
        for layer, *rect in net.patches:
            test(layer, tuple(rect), plain(name), "net", plain(name), ("shape", layer, tuple(rect)))
        for via, x, y in net.vias:
            for layer, rects in def_wires.via_shapes(design, tech, via, dbu).items():
                for rect in rects:
                    test(layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), plain(name), "net",
                         plain(name), ("via", via, x, y))
    for name, net in design.special.items():
        for layer, rect, _ in def_wires.net_shapes(net, design, tech, layers):
            test(layer, rect, plain(name), "supply")
    outside = defaultdict(dict)
    for name, net in design.nets.items():
        for connection in net.connections:
            outside[plain(connection[0])][connection[1]] = plain(name)
    for layer, rect, owner, kind, joined in component_shapes(design, tech, args.tile_master if tile else None, layers,
                                                             outside):
        test(layer, rect, owner, kind, joined)
    tile_boxes = []
    for name, statement in design.pins.items():
        for layer, rect in def_wires.port_shapes(statement):
            test(layer, rect, f"port {plain(name)}", "pin", outside["PIN"].get(name))
    if tile:
        macro = tech.macros.get(args.tile_master)
        if macro is None:
            fail(f"no LEF gives the tile master {args.tile_master}")
        size = (round(macro["size"][0] * dbu), round(macro["size"][1] * dbu))
        if tile.die is None or (tile.die[2] - tile.die[0], tile.die[3] - tile.die[1]) != size:
            fail(f"the die of {args.tile_def} is not the {size[0] / dbu} by {size[1] / dbu} um of the abstract")
        tiles = [(name, x, y, orient) for name, master, x, y, orient in design.components
                 if master == args.tile_master and orient is not None]
        if not tiles:
            fail(f"{args.def_path} places no instance of {args.tile_master}")
        for name, x, y, orient in tiles:
            turned = orient in ("W", "E", "FW", "FE")
            box = (x, y, x + size[1 if turned else 0], y + size[0 if turned else 1])
            tile_boxes.append(box)
            above = {piece.layer for piece in pieces if def_wires.gap(piece.rect, box) == (0, 0)}
            for layer, rect, owner, joined in tile_shapes(tile, tech, plain(name), x, y, orient, size, above,
                                                          outside[plain(name)]):
                test(layer, rect, owner, "tile", joined)

    # Pins of the chosen nets and their neighbours
    places = {plain(component[0]): component for component in design.components}
    plain_nets = {plain(name): net for name, net in design.nets.items()}
    pin_cache = {}

    def pin_boxes(net):
        boxes = []
        for connection in net.connections:
            if connection[0] == "PIN":
                boxes += [rect for _, rect in def_wires.port_shapes(design.pins.get(connection[1], []))]
                continue
            component = places.get(plain(connection[0]))
            if component is None or component[4] is None:
                continue
            macro = tech.macros.get(component[1])
            pin = macro["pins"].get(connection[1]) if macro else None
            if pin is None:
                continue
            size = (round(macro["size"][0] * dbu), round(macro["size"][1] * dbu))
            for rects in pin["shapes"].values():
                boxes += [def_wires.place_rect(tuple(round(value * dbu) for value in rect), component[4],
                                               component[2:4], size) for rect in rects]
        return boxes

    def near_pin(net_name, box):
        if net_name not in plain_nets:
            return False
        if net_name not in pin_cache:
            pin_cache[net_name] = pin_boxes(plain_nets[net_name])
        return any(math.hypot(*def_wires.gap(box, pin)) <= pin_reach for pin in pin_cache[net_name])

    # The earlier DEF's wiring of the nets concerned
    before_spans = {}
    before_shapes = set()
    if before:
        wanted = {plain(name) for name in victims} | {key[5] for key, found in runs.items() if found[0][4]}
        names = [name for name in before.nets if plain(name) in wanted]
        before_spans = spans_by_track(before, tech, names, layers)
        for name in names:
            net = before.nets[name]
            before_shapes |= {(plain(name), "via", via, x, y) for via, x, y in net.vias}
            before_shapes |= {(plain(name), "shape", patch[0], tuple(patch[1:])) for patch in net.patches}

    def stood_before(owner, layer, other, low, high):
        if other[0] == "wire":
            return covered(before_spans.get((owner, layer, other[1], other[2]), []), low, high)
        return (owner,) + other in before_shapes

    # Runs
    minimum = {layer: tech.spacing(layer, dbu) for layer in layers}
    labels = {piece.net: piece.rule for piece in pieces}
    rows = []
    for (name, layer, along, place, _, owner, side), found in runs.items():
        for low, high in union([(entry[0], entry[1]) for entry in found]):
            inside = [entry for entry in found if entry[0] < high and entry[1] > low]
            first = pieces[inside[0][5]]
            wire, label = first.rect, first.rule
            taper = any(pieces[entry[5]].taper for entry in inside)
            kinds = {entry[3] for entry in inside}
            across = min(entry[2] for entry in inside)
            box = (low, wire[1], high, wire[3]) if along == "x" else (wire[0], low, wire[2], high)
            over_tile = any(def_wires.gap(box, tile_box) == (0, 0) for tile_box in tile_boxes)
            alongside = sum(end - start for start, end in union(
                [(max(entry[0], low), min(entry[1], high)) for entry in inside
                 if entry[4] and entry[4][0] == "wire" and entry[4][1] == along and entry[2] <= minimum[layer]]))
            if "tile" in kinds:
                cause = "tile"
            elif "supply" in kinds:
                cause = "supply"
            elif "pin" in kinds:
                cause = "pin"
            elif near_pin(name, box) or near_pin(owner, box):
                cause = "pin-access"
            elif before:
                own_before = covered(before_spans.get((name, layer, along, place), []), low, high)
                other_before = all(stood_before(owner, layer, entry[4], max(entry[0], low), min(entry[1], high))
                                   for entry in inside)
                cause = "before" if own_before and other_before else "new-beside" if own_before else "own-new"
            else:
                cause = "router"
            # A run between two chosen nets under one rule counts once in the measure, as in parallel runs.
            if owner in labels and labels[owner] == label and owner < name or not first.segment:
                alongside = 0
            rows.append(Row(name, label, layer, box, high - low, across, first.asks, owner, "/".join(sorted(kinds)),
                            cause, taper, over_tile, alongside))
    rows.sort(key=lambda row: (row.net, row.layer, row.box))

    # Listing
    with open(args.runs, "w") as handle:
        handle.write(f"# Wires closer to another shape than their rule asks, in {args.def_path}; written by "
                     "scripts/rule_spacing.py. Lengths and gaps in um.\n")
        handle.write("# net\trule\tlayer\tx1\ty1\tx2\ty2\tlength\tgap\tasks\tother\tother is\tcause\ttaper\t"
                     "over a tile\talongside length\n")
        for row in rows:
            handle.write("\t".join([row.net, row.rule, row.layer] + [f"{value / dbu:.3f}" for value in row.box]
                                   + [f"{row.length / dbu:.3f}", f"{row.gap / dbu:.3f}", f"{row.asks / dbu:.3f}",
                                      row.other, row.kinds, row.cause, "taper" if row.taper else "-",
                                      "tile" if row.over_tile else "-", f"{row.alongside / dbu:.3f}"]) + "\n")

    # Summary
    def um(chosen, field="length"):
        return sum(getattr(row, field) for row in chosen) / dbu

    lines = [f"Wires closer to another shape than their rule asks: {args.def_path}",
             f"nets checked: {len(victims)}, on {' '.join(args.layers)}; rule: "
             + (f"{args.spacing} for every net" if args.spacing else "each net's own non-default rule"), ""]
    shown = EARLIER if before else ("router",)
    titles = [(key, title) for key, title in CAUSES if key in shown or key not in EARLIER + ("router",)]
    rules = sorted({row.rule for row in rows})
    lines.append(f"{'cause':<72}" + "".join(f"{rule:>18}" for rule in rules) + f"{'all (um)':>12}{'runs':>8}{'nets':>7}")
    for key, title in titles + [("", "all")]:
        chosen = [row for row in rows if row.cause == key or not key]
        lines.append(f"{title:<72}" + "".join(f"{um([row for row in chosen if row.rule == rule]):18.1f}"
                                              for rule in rules)
                     + f"{um(chosen):12.1f}{len(chosen):8d}{len({row.net for row in chosen}):7d}")
    lines.append("")
    lines.append("Beside another net's wire alongside at the layer's minimum spacing (the parallel-runs measure), um")
    lines.append(f"{'cause':<72}" + "".join(f"{rule:>18}" for rule in rules) + f"{'taper':>12}")
    for key, title in titles + [("", "all")]:
        chosen = [row for row in rows if (row.cause == key or not key) and row.alongside]
        if chosen or not key:
            lines.append(f"{title:<72}" + "".join(f"{um([row for row in chosen if row.rule == rule], 'alongside'):18.1f}"
                                                  for rule in rules)
                         + f"{um([row for row in chosen if row.taper], 'alongside'):12.1f}")
    lines.append("")
    lines.append("By layer (um), with the part alongside another net's wire at minimum spacing")
    for layer in args.layers:
        chosen = [row for row in rows if row.layer == layer]
        if chosen:
            lines.append(f"{layer:<6}{um(chosen):10.1f}  " + ", ".join(
                f"{key} {um([row for row in chosen if row.cause == key]):.1f}"
                for key, _ in titles if any(row.cause == key for row in chosen))
                + f"; alongside {um(chosen, 'alongside'):.1f}")
    lines.append("")
    lines.append(f"Ends and corners closer than the rule, not counted in the lengths: {sum(corners.values())}")
    lines.append("")
    lines.append(f"Longest {LONGEST} runs (um)")
    for row in sorted(rows, key=lambda row: -row.length)[:LONGEST]:
        box = [value / dbu for value in row.box]
        lines.append(f"{row.length / dbu:8.2f}  {row.net} ({row.rule}) {row.layer} at {box[0]:.3f} {box[1]:.3f} "
                     f"to {box[2]:.3f} {box[3]:.3f}, gap {row.gap / dbu:.3f} against {row.asks / dbu:.3f}, "
                     f"{row.other}: {row.cause}")
    lines.append("")
    lines.append(f"rule_spacing: {um(rows):.1f} um of {len({row.net for row in rows})} nets closer than their rule, "
                 f"{len(rows)} runs")
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
