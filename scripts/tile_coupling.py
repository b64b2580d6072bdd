#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

import numpy

DEF_UNITS = 1000
BIN = 1000
REACH_FRACTION = 0.05
LARGEST = 20
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}
WIRE, VIA, PATCH, SUPPLY = range(4)


def fail(message):
    print(f"tile_coupling: FAIL: {message}")
    sys.exit(1)


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# LEF
def lef_tokens(path):
    with open_input(path) as handle:
        text = handle.read()
    text = re.sub(r'"[^"]*"|#[^\n]*', " ", text)
    return text.replace(";", " ; ").split()


def lef_blocks(tokens):
    named = {"LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE"}
    plain = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word in named or word in plain:
            name = tokens[index + 1] if word in named else word
            start = index + (2 if word in named else 1)
            end = start
            while end < len(tokens) and not (tokens[end] == "END" and end + 1 < len(tokens) and tokens[end + 1] == name):
                end += 1
            if end >= len(tokens):
                fail(f"the LEF block {word} {name} has no end")
            statements = []
            statement = []
            for token in tokens[start:end]:
                if token == ";":
                    statements.append(statement)
                    statement = []
                else:
                    statement.append(token)
            if statement:
                statements.append(statement)
            yield word, name, statements
            index = end + 2
        elif word == "END":
            index += 2
        else:
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1


def microns(word):
    return round(float(word) * DEF_UNITS)


def read_tech_lef(path):
    layers = {}
    order = []
    vias = {}
    for kind, name, statements in lef_blocks(lef_tokens(path)):
        if kind == "LAYER":
            settings = {}
            for statement in statements:
                if not statement:
                    continue
                key = statement[0]
                if key == "TYPE":
                    settings.setdefault("type", statement[1])
                elif key == "DIRECTION":
                    settings.setdefault("direction", statement[1])
                elif key in ("WIDTH", "PITCH") and len(statement) >= 2:
                    settings.setdefault(key.lower(), microns(statement[1]))
                elif key == "SPACING" and len(statement) == 2:
                    settings.setdefault("spacing", microns(statement[1]))
                elif statement[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"] and "WIDTH" in statement:
                    first = statement.index("WIDTH")
                    settings.setdefault("spacing", microns(statement[first + 2]))
            if settings.get("type") == "ROUTING":
                missing = [key for key in ("direction", "width", "pitch", "spacing") if key not in settings]
                if missing:
                    fail(f"{path} gives no {', '.join(missing)} for the routing layer {name}")
                settings["index"] = len(order) + 1
                settings["name"] = name
                layers[name] = settings
                order.append(name)
        elif kind == "VIA":
            shapes = []
            layer = None
            for statement in statements:
                if statement and statement[0] == "LAYER":
                    layer = statement[1]
                elif statement and statement[0] == "RECT":
                    numbers = statement[3:] if statement[1] == "MASK" else statement[1:]
                    shapes.append((layer, *normal_box([microns(word) for word in numbers[:4]])))
            vias[name] = shapes
    if not order:
        fail(f"{path} defines no routing layer")
    return layers, order, vias


def read_tile_lef(path, master):
    tokens = lef_tokens(path)
    start = next((index for index in range(len(tokens) - 1) if tokens[index:index + 2] == ["MACRO", master]), None)
    if start is None:
        fail(f"{path} has no MACRO {master}")
    end = next((index for index in range(start + 2, len(tokens) - 1) if tokens[index:index + 2] == ["END", master]), None)
    if end is None:
        fail(f"{path}: the MACRO {master} has no end")
    body = tokens[start + 2:end]
    if "SIZE" not in body:
        fail(f"{path} gives no SIZE for {master}")
    size_at = body.index("SIZE")
    size = (microns(body[size_at + 1]), microns(body[size_at + 3]))
    obstructions = defaultdict(list)
    if "OBS" in body:
        index = body.index("OBS") + 1
        layer = None
        while index < len(body) and body[index] != "END":
            if body[index] == "LAYER":
                layer = body[index + 1]
            elif body[index] == "RECT":
                first = index + (3 if body[index + 1] == "MASK" else 1)
                obstructions[layer].append(normal_box([microns(word) for word in body[first:first + 4]]))
            elif body[index] == "POLYGON":
                fail(f"{path}: a polygon obstruction in {master}, which the estimate does not read")
            index += 1
    return size, obstructions


# EXTRACTION RULES
def read_rules(path, layers, order):
    # The rules give pF per um: the tables keep fF per um.
    tables = {}
    key = None
    rows = None
    layer_count = None
    for number, line in enumerate(open_input(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "LayerCount":
            layer_count = int(words[1])
        elif words[0] == "Metal":
            metal = int(words[1])
            if metal < 1 or metal > len(order):
                fail(f"{path}:{number}: Metal {metal} of the rules is not one of the {len(order)} routing "
                     f"layers of the technology LEF")
            if layer_count is not None and metal > layer_count:
                fail(f"{path}:{number}: Metal {metal} lies above the rules' own LayerCount {layer_count}")
            context = words[2:]
            if len(context) == 2 and context[0] in ("OVER", "UNDER", "DIAGUNDER", "RESOVER"):
                key = (metal, context[0], int(context[1]))
            elif len(context) == 4 and context[0] == "OVER" and context[2] == "UNDER":
                key = (metal, "OVERUNDER", int(context[1]), int(context[3]))
            else:
                key = None
        elif words[0] == "DIST" and key is not None:
            rows = []
            width = float(words[words.index("width") + 1])
            if key in tables and tables[key]["width"] <= width:
                rows = None
            else:
                tables[key] = {"width": width, "rows": rows}
        elif words[0] == "END" and words[1:] == ["DIST"]:
            rows = None
        elif rows is not None:
            if len(words) != 4:
                fail(f"{path}:{number}: a table row with {len(words)} numbers, not 4")
            distance, coupling, fringe, _ = (float(word) for word in words)
            rows.append((distance, coupling * 1000, fringe * 1000))
    if not tables:
        fail(f"{path} holds no rule tables")
    return tables


def rule_table(tables, path, key):
    if key not in tables or not tables[key]["rows"]:
        words = ["Metal", str(key[0])] + (["OVER", str(key[2]), "UNDER", str(key[3])] if key[1] == "OVERUNDER"
                                          else [key[1], str(key[2])])
        fail(f"{path} has no table '{' '.join(words)}'")
    return sorted(tables[key]["rows"])


class LayerRules:
    def __init__(self, layer, tables, path):
        index = layer["index"]
        self.name = layer["name"]
        self.min_spacing = layer["spacing"] / DEF_UNITS
        # Side coupling over the layer below with nothing above: the tile fills the layer below,
        # and the top's M7 over a tile is sparse.
        self.side_key = (index, "OVER", index - 1)
        self.side_rows = [(distance, coupling) for distance, coupling, _ in rule_table(tables, path, self.side_key)]
        self.side_min = self.side_coupling(self.min_spacing)
        if self.side_min <= 0:
            fail(f"{path}: Metal {index} OVER {index - 1} gives no coupling at the minimum spacing {self.min_spacing}")
        self.reach = self.side_reach(REACH_FRACTION * self.side_min)
        self.zero = next((distance for distance, coupling in self.side_rows if coupling == 0), None)
        self.contexts = {}
        for key in ((index, "OVER", 0), (index, "OVERUNDER", index - 1, index + 1)):
            if key in tables and key != self.side_key:
                rows = [(distance, coupling) for distance, coupling, _ in sorted(tables[key]["rows"])]
                self.contexts[key] = interpolate(rows, self.min_spacing)
        self.layer = layer
        self.tables = tables
        self.path = path
        self.planes = {}

    def plane_coupling(self, other):
        # Coupling per area to the next layer: the plane under or over an isolated wire takes its
        # whole fringe, spread over the wire's pitch cell.
        if other not in self.planes:
            index = self.layer["index"]
            key = (index, "OVER" if other < index else "UNDER", other)
            rows = rule_table(self.tables, self.path, key)
            isolated = [fringe for _, coupling, fringe in rows if coupling == 0] or [rows[-1][2]]
            cell = (self.layer["width"] + self.layer["spacing"]) / DEF_UNITS
            self.planes[other] = max(isolated) / cell
        return self.planes[other]

    def side_coupling(self, spacing):
        return interpolate(self.side_rows, spacing)

    def side_reach(self, floor):
        previous = self.side_rows[0]
        for row in self.side_rows[1:]:
            if row[1] < floor:
                if previous[1] == row[1]:
                    return row[0]
                return previous[0] + (row[0] - previous[0]) * (previous[1] - floor) / (previous[1] - row[1])
            previous = row
        return self.side_rows[-1][0]


def interpolate(rows, spacing):
    if spacing <= rows[0][0]:
        return rows[0][1]
    for (low, low_value), (high, high_value) in zip(rows, rows[1:]):
        if spacing <= high:
            return low_value + (high_value - low_value) * (spacing - low) / (high - low)
    return rows[-1][1]


# DEF
class DefReader:
    """Strict reader of the DEF sections the estimate needs: any word it does not expect fails."""

    def __init__(self, path, layers, lef_vias):
        self.path = path
        self.layers = layers
        self.lef_vias = lef_vias
        self.design = None
        self.die = None
        self.vias = {}
        self.rules = {}
        self.components = []
        self.net_names = []
        self.connections = []
        self.shapes = []
        self.supply_nets = []

    def unparsed(self, line_number, line, what):
        fail(f"{self.path}:{line_number}: cannot parse {what}: {line.strip()[:120]}")

    def read(self, after_components=None):
        handle = open_input(self.path)
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                self.design = words[1]
            elif words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or int(words[3]) != DEF_UNITS:
                    fail(f"{self.path}:{number}: the estimate reads DEF in {DEF_UNITS} units a micron, not '{line.strip()}'")
            elif words[0] == "DIEAREA":
                numbers = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", " ".join(words))
                if not numbers:
                    self.unparsed(number, line, "the die area")
                self.die = normal_box([int(value) for value in numbers.groups()])
            elif words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "SPECIALNETS", "NETS"):
                section = words[0]
                for statement in self.statements(lines, section):
                    getattr(self, "read_" + section.lower())(statement)
                if section == "COMPONENTS" and after_components:
                    after_components(self)
        handle.close()
        if self.design is None or self.die is None:
            fail(f"{self.path} gives no DESIGN or DIEAREA")
        if not self.net_names:
            fail(f"{self.path} has no NETS section with nets in it")

    def statements(self, lines, section):
        """Statements up to their semicolon, as lists of (word, line number, line)."""
        words = []
        for number, line in lines:
            if line.startswith("END " + section):
                if words:
                    self.unparsed(number, line, f"the end of {section} inside a statement")
                return
            split = line.split()
            if not words and split and split[0] != "-":
                self.unparsed(number, line, f"a line of {section} outside a statement")
            words.extend((word, number, line) for word in split)
            if words and words[-1][0] == ";":
                yield words
                words = []
        fail(f"{self.path}: the section {section} has no end")

    # Sections
    def read_vias(self, statement):
        words = [word for word, _, _ in statement]
        name = words[1]
        shapes = []
        settings = {}
        index = 2
        while index < len(words) - 1:
            if words[index] != "+":
                self.unparsed(statement[index][1], statement[index][2], f"the via {name}")
            key = words[index + 1]
            if key == "RECT":
                layer = words[index + 2]
                if [words[index + offset] for offset in (3, 6, 7, 10)] != ["(", ")", "(", ")"]:
                    self.unparsed(statement[index][1], statement[index][2], f"the via {name}")
                corners = self.numbers(statement, index + 4, 2) + self.numbers(statement, index + 8, 2)
                shapes.append((layer, *normal_box(corners)))
                index += 11
            elif key in ("VIARULE", "PATTERN"):
                settings[key] = words[index + 2]
                index += 3
            elif key == "LAYERS":
                settings[key] = words[index + 2:index + 5]
                index += 5
            elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                settings[key] = [int(word) for word in words[index + 2:index + 4]]
                index += 4
            elif key in ("ENCLOSURE", "OFFSET"):
                settings[key] = [int(word) for word in words[index + 2:index + 6]]
                index += 6
            else:
                self.unparsed(statement[index][1], statement[index][2], f"the via {name}")
        if "VIARULE" in settings:
            shapes = generated_via(settings)
        self.vias[name] = shapes

    def read_nondefaultrules(self, statement):
        words = [word for word, _, _ in statement]
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3])
        self.rules[words[1]] = widths

    def read_components(self, statement):
        words = [word for word, _, _ in statement]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                if words[index + 1] != "(" or words[index + 4] != ")" or words[index + 5] not in ORIENTATIONS:
                    self.unparsed(statement[index][1], statement[index][2], "the placement")
                self.components.append((words[1], words[2], int(words[index + 2]), int(words[index + 3]),
                                        words[index + 5]))

    def read_specialnets(self, statement):
        net = -1 - len(self.supply_nets)
        self.supply_nets.append(statement[1][0])
        self.read_net(statement, net, special=True)

    def read_nets(self, statement):
        net = len(self.net_names)
        self.net_names.append(statement[1][0])
        self.connections.append([])
        self.read_net(statement, net, special=False)

    def read_net(self, statement, net, special):
        words = [word for word, _, _ in statement]
        rule = None
        net_shapes = []
        index = 2
        end = len(words) - 1
        while index < end:
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                if close - index < 3:
                    self.unparsed(statement[index][1], statement[index][2], "a connection")
                if not special:
                    self.connections[net].append((words[index + 1], words[index + 2]))
                index = close + 1
            elif word == "+":
                key = words[index + 1]
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    index = self.read_wiring(statement, index + 2, net, rule, special, net_shapes)
                elif key == "NONDEFAULTRULE":
                    rule = words[index + 2]
                    if rule not in self.rules:
                        self.unparsed(statement[index][1], statement[index][2], f"the undefined rule {rule}")
                    index += 3
                elif key in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "STYLE"):
                    index += 3
                else:
                    self.unparsed(statement[index + 1][1], statement[index + 1][2], f"the net keyword {key}")
            else:
                self.unparsed(statement[index][1], statement[index][2], f"the net {words[1]}")
        if net_shapes:
            self.shapes.extend(merged_shapes(net_shapes))

    def read_wiring(self, statement, index, net, rule, special, net_shapes):
        words = [word for word, _, _ in statement]
        while True:
            layer_name = words[index]
            if layer_name not in self.layers:
                self.unparsed(statement[index][1], statement[index][2], f"the layer {layer_name}")
            layer = self.layers[layer_name]
            index += 1
            width = self.rules[rule].get(layer_name, layer["width"]) if rule else layer["width"]
            extension = width // 2
            if special:
                if not words[index].isdigit():
                    self.unparsed(statement[index][1], statement[index][2], "the special wire's width")
                width = int(words[index])
                extension = 0
                index += 1
                if words[index] == "+" and words[index + 1] == "SHAPE":
                    index += 3
            while words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                if words[index] == "TAPER":
                    width = layer["width"]
                    extension = width // 2
                    index += 1
                elif words[index] == "TAPERRULE":
                    width = self.rules[words[index + 1]].get(layer_name, layer["width"]) \
                        if words[index + 1] in self.rules else layer["width"]
                    extension = width // 2
                    index += 2
                else:
                    index += 2
            if words[index] != "(":
                self.unparsed(statement[index][1], statement[index][2], f"the wiring on {layer_name}")
            point = None
            kind = SUPPLY if special else WIRE
            while words[index] not in ("NEW", "+", ";"):
                word = words[index]
                if word == "(":
                    close = index + 3 if words[index + 3] == ")" else index + 4
                    if words[close] != ")":
                        self.unparsed(statement[index][1], statement[index][2], "a routing point")
                    x = point[0] if words[index + 1] == "*" and point else self.number(statement, index + 1)
                    y = point[1] if words[index + 2] == "*" and point else self.number(statement, index + 2)
                    end_extension = self.number(statement, index + 3) if close == index + 4 else extension
                    if point is not None:
                        if point[0] != x and point[1] != y:
                            self.unparsed(statement[index][1], statement[index][2], "a diagonal segment")
                        box = segment_box(point, (x, y), width, point[2], end_extension)
                        net_shapes.append((layer["index"], *box, net, kind))
                    point = (x, y, end_extension)
                    index = close + 1
                elif word == "RECT":
                    if point is None or words[index + 1] != "(" or words[index + 6] != ")":
                        self.unparsed(statement[index][1], statement[index][2], "a patch")
                    box = self.numbers(statement, index + 2, 4)
                    box = normal_box([box[0] + point[0], box[1] + point[1], box[2] + point[0], box[3] + point[1]])
                    net_shapes.append((layer["index"], *box, net, SUPPLY if special else PATCH))
                    index += 7
                elif word == "MASK":
                    index += 2
                elif word == "VIRTUAL":
                    self.unparsed(statement[index][1], statement[index][2], "a virtual routing point")
                else:
                    if point is None:
                        self.unparsed(statement[index][1], statement[index][2], "a via without a point")
                    shapes = self.vias.get(word, self.lef_vias.get(word))
                    if shapes is None:
                        self.unparsed(statement[index][1], statement[index][2], f"the via {word}, which no VIAS or LEF defines")
                    index += 1
                    if index < len(words) and words[index] in ORIENTATIONS:
                        if words[index] != "N":
                            self.unparsed(statement[index][1], statement[index][2], "a rotated via")
                        index += 1
                    for via_layer, x0, y0, x1, y1 in shapes:
                        if via_layer in self.layers:
                            net_shapes.append((self.layers[via_layer]["index"], x0 + point[0], y0 + point[1],
                                               x1 + point[0], y1 + point[1], net, SUPPLY if special else VIA))
            if words[index] != "NEW":
                return index
            index += 1

    def number(self, statement, index):
        try:
            return int(statement[index][0])
        except ValueError:
            self.unparsed(statement[index][1], statement[index][2], f"the number '{statement[index][0]}'")

    def numbers(self, statement, index, count):
        return [self.number(statement, index + offset) for offset in range(count)]


def normal_box(box):
    x0, y0, x1, y1 = box
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def segment_box(start, end, width, start_extension, end_extension):
    half = width // 2
    if start[1] == end[1]:
        low, high = (start, end) if start[0] <= end[0] else (end, start)
        return (low[0] - (start_extension if low is start else end_extension), start[1] - half,
                high[0] + (end_extension if high is end else start_extension), start[1] + width - half)
    low, high = (start, end) if start[1] <= end[1] else (end, start)
    return (start[0] - half, low[1] - (start_extension if low is start else end_extension),
            start[0] + width - half, high[1] + (end_extension if high is end else start_extension))


def generated_via(settings):
    for key in ("LAYERS", "CUTSIZE", "CUTSPACING", "ENCLOSURE"):
        if key not in settings:
            fail(f"a generated via lacks its {key}")
    if "PATTERN" in settings:
        fail("a generated via with a cut PATTERN, which the estimate does not draw")
    rows, columns = settings.get("ROWCOL", [1, 1])
    cut_x, cut_y = settings["CUTSIZE"]
    space_x, space_y = settings["CUTSPACING"]
    origin_x, origin_y = settings.get("ORIGIN", [0, 0])
    offsets = settings.get("OFFSET", [0, 0, 0, 0])
    enclosure = settings["ENCLOSURE"]
    span_x = columns * cut_x + (columns - 1) * space_x
    span_y = rows * cut_y + (rows - 1) * space_y
    bottom, _, top = settings["LAYERS"]
    shapes = []
    for layer, (enclose_x, enclose_y), (offset_x, offset_y) in (
            (bottom, enclosure[0:2], offsets[0:2]), (top, enclosure[2:4], offsets[2:4])):
        x0 = origin_x + offset_x - span_x // 2 - enclose_x
        y0 = origin_y + offset_y - span_y // 2 - enclose_y
        shapes.append((layer, x0, y0, x0 + span_x + 2 * enclose_x, y0 + span_y + 2 * enclose_y))
    return shapes


def merged_shapes(shapes):
    # Segments meeting end to end overlap by their extensions, and a via pad whose centre lies on a
    # wire of its own net adds no edge of its own: either would count a stretch of run twice.
    lines = defaultdict(list)
    others = []
    for shape in shapes:
        layer, x0, y0, x1, y1, net, kind = shape
        if kind != WIRE:
            others.append(shape)
        elif x1 - x0 >= y1 - y0:
            lines[(layer, 0, y0, y1)].append((x0, x1))
        else:
            lines[(layer, 1, x0, x1)].append((y0, y1))
    wires = []
    for (layer, vertical, low, high), spans in lines.items():
        spans.sort()
        start, end = spans[0]
        for next_start, next_end in spans[1:] + [(None, None)]:
            if next_start is not None and next_start <= end:
                end = max(end, next_end)
                continue
            box = (low, start, high, end) if vertical else (start, low, end, high)
            wires.append((layer, *box, shapes[0][5], WIRE))
            start, end = next_start, next_end
    kept = wires
    for shape in others:
        if shape[6] == VIA:
            x = (shape[1] + shape[3]) // 2
            y = (shape[2] + shape[4]) // 2
            if any(wire[0] == shape[0] and wire[1] <= x <= wire[3] and wire[2] <= y <= wire[4] for wire in wires):
                continue
        kept.append(shape)
    return kept


# SPATIAL INDEX
class Grid:
    def __init__(self, shapes):
        self.shapes = shapes
        self.cells = defaultdict(list)
        for index, (layer, x0, y0, x1, y1, _, _) in enumerate(shapes):
            for column in range(x0 // BIN, (x1 - 1) // BIN + 1):
                for row in range(y0 // BIN, (y1 - 1) // BIN + 1):
                    self.cells[(layer, column, row)].append(index)

    def query(self, layer, x0, y0, x1, y1):
        """Indices of the shapes on the layer that overlap the open box."""
        found = set()
        for column in range(x0 // BIN, (x1 - 1) // BIN + 1):
            for row in range(y0 // BIN, (y1 - 1) // BIN + 1):
                found.update(self.cells.get((layer, column, row), ()))
        shapes = self.shapes
        return [index for index in found
                if shapes[index][1] < x1 and shapes[index][3] > x0 and shapes[index][2] < y1 and shapes[index][4] > y0]


# PLACEMENT
class Placement:
    def __init__(self, name, x, y, orientation, die):
        self.name = name
        self.matrix = ORIENTATIONS[orientation]
        corners = [self.rotate(die[0], die[1]), self.rotate(die[2], die[3])]
        self.offset = (x - min(corners[0][0], corners[1][0]), y - min(corners[0][1], corners[1][1]))
        width, height = die[2] - die[0], die[3] - die[1]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        self.footprint = (x, y, x + width, y + height)

    def rotate(self, x, y):
        a, b, c, d = self.matrix
        return a * x + b * y, c * x + d * y

    def to_tile(self, box):
        """A box of the top in the tile's coordinates: the transpose undoes the orientation."""
        a, b, c, d = self.matrix
        points = []
        for x, y in ((box[0], box[1]), (box[2], box[3])):
            x -= self.offset[0]
            y -= self.offset[1]
            points.append((a * x + c * y, b * x + d * y))
        return normal_box([points[0][0], points[0][1], points[1][0], points[1][1]])


# COUPLING
def side_pairs(top_shape, tile_grid, top_grid, top_index, layer_rules, excluded, overlaps):
    """Same-layer runs of one top shape against tile shapes, less the parts a third shape screens."""
    layer, x0, y0, x1, y1, top_net, _ = top_shape
    rules = layer_rules[layer]
    reach = round(rules.reach * DEF_UNITS)
    found = []
    for index in tile_grid.query(layer, x0 - reach, y0 - reach, x1 + reach, y1 + reach):
        tile_shape = tile_grid.shapes[index]
        tile_net, kind = tile_shape[5], tile_shape[6]
        if kind == SUPPLY or (top_net, tile_net) in excluded:
            continue
        low_x, high_x = max(x0, tile_shape[1]), min(x1, tile_shape[3])
        low_y, high_y = max(y0, tile_shape[2]), min(y1, tile_shape[4])
        if high_x > low_x and low_y >= high_y:
            gap = low_y - high_y
            gap_box = (low_x, high_y, high_x, low_y)
            along = 0
        elif high_y > low_y and low_x >= high_x:
            gap = low_x - high_x
            gap_box = (high_x, low_y, low_x, high_y)
            along = 1
        else:
            if high_x > low_x and high_y > low_y:
                overlaps.append((top_net, tile_net, layer, (low_x, low_y, high_x, high_y)))
            continue
        if gap == 0 or gap > reach:
            continue
        run = (gap_box[along], gap_box[along + 2])
        screens = []
        for grid, skip in ((tile_grid, index), (top_grid, top_index)):
            for other in grid.query(layer, *gap_box):
                if other != skip:
                    shape = grid.shapes[other]
                    screens.append((max(run[0], shape[1 + along]), min(run[1], shape[3 + along])))
        length = run[1] - run[0] - covered_length(screens)
        if length > 0:
            coupling = rules.side_coupling(gap / DEF_UNITS) * length / DEF_UNITS
            found.append((tile_net, rules.name, coupling, length / DEF_UNITS))
    return found


def covered_length(intervals):
    total = 0
    end = None
    for low, high in sorted(intervals):
        if high <= low:
            continue
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def cross_pairs(top_shape, tile_grid, layer_rules, excluded, layer_names):
    """Couplings of one top shape to tile shapes one layer below and above, by overlap of pitch cells."""
    layer, x0, y0, x1, y1, top_net, _ = top_shape
    found = []
    for other_layer in (layer - 1, layer + 1):
        if other_layer not in layer_rules:
            continue
        upper, lower = (layer, other_layer) if other_layer < layer else (other_layer, layer)
        per_area = max(layer_rules[upper].plane_coupling(lower), layer_rules[lower].plane_coupling(upper))
        top_margin = round(layer_rules[layer].min_spacing * DEF_UNITS) // 2
        tile_margin = round(layer_rules[other_layer].min_spacing * DEF_UNITS) // 2
        margin = top_margin + tile_margin
        along = 0 if (x1 - x0) >= (y1 - y0) else 1
        for index in tile_grid.query(other_layer, x0 - margin, y0 - margin, x1 + margin, y1 + margin):
            tile_shape = tile_grid.shapes[index]
            tile_net, kind = tile_shape[5], tile_shape[6]
            if kind == SUPPLY or (top_net, tile_net) in excluded:
                continue
            width = min(x1 + top_margin, tile_shape[3] + tile_margin) - max(x0 - top_margin, tile_shape[1] - tile_margin)
            height = min(y1 + top_margin, tile_shape[4] + tile_margin) - max(y0 - top_margin, tile_shape[2] - tile_margin)
            if width <= 0 or height <= 0:
                continue
            area = width * height / DEF_UNITS ** 2
            label = f"{layer_names[lower - 1]}-{layer_names[upper - 1]}"
            found.append((tile_net, label, per_area * area, (width, height)[along] / DEF_UNITS))
    return found


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Coupling between the top's wires over the tiles and the tiles' own wires")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-lef", required=True, help="the tile's abstract, for its footprint and obstructions")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rules", required=True, help="OpenRCX extraction rules")
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()
    started = time.time()
    for path in (arguments.top_def, arguments.tile_def, arguments.tile_lef, arguments.tech_lef, arguments.rules):
        if not Path(path).is_file():
            fail(f"cannot read {path}: no such file")

    # Technology and rules
    layers, order, lef_vias = read_tech_lef(arguments.tech_lef)
    tables = read_rules(arguments.rules, layers, order)

    # Tile
    tile = DefReader(arguments.tile_def, layers, lef_vias)
    tile.read()
    size, obstructions = read_tile_lef(arguments.tile_lef, tile.design)
    die_size = (tile.die[2] - tile.die[0], tile.die[3] - tile.die[1])
    if die_size != size:
        fail(f"the die of {arguments.tile_def} is {die_size[0] / DEF_UNITS:g} x {die_size[1] / DEF_UNITS:g} um, "
             f"but the abstract places {tile.design} as {size[0] / DEF_UNITS:g} x {size[1] / DEF_UNITS:g} um")
    tile_pin_nets = {}
    for net, connections in enumerate(tile.connections):
        for component, pin in connections:
            if component == "PIN":
                tile_pin_nets[pin] = net
    print(f"tile {tile.design}: {len(tile.net_names)} nets, {len(tile.shapes)} shapes, "
          f"die {die_size[0] / DEF_UNITS:g} x {die_size[1] / DEF_UNITS:g} um ({time.time() - started:.0f} s)")

    # Top
    def check_instances(reader):
        placed = [component for component in reader.components if component[1] == tile.design]
        if not placed:
            fail(f"{arguments.top_def} places no instance of {tile.design}")

    top = DefReader(arguments.top_def, layers, lef_vias)
    top.read(after_components=check_instances)
    placements = [Placement(name, x, y, orientation, tile.die)
                  for name, master, x, y, orientation in top.components if master == tile.design]
    print(f"top {top.design}: {len(top.net_names)} nets, {len(top.shapes)} shapes, "
          f"{len(placements)} placed {tile.design} ({time.time() - started:.0f} s)")

    # Layer rules
    used = sorted({shape[0] for shape in top.shapes + tile.shapes})
    layer_rules = {}
    for index in used:
        layer = layers[order[index - 1]]
        layer_rules[index] = LayerRules(layer, tables, arguments.rules)

    # Pairs by tile instance
    tile_grid = Grid(tile.shapes)
    top_array = numpy.array([shape[1:5] for shape in top.shapes], dtype=numpy.int64)
    margin = round(max(rules.reach for rules in layer_rules.values()) * DEF_UNITS) + BIN
    couplings = defaultdict(lambda: [0.0, 0.0])
    crossing_nets = set()
    pin_nets = set()
    overlaps = defaultdict(list)
    over_tile = defaultdict(float)
    for placement in placements:
        left, bottom, right, upper = placement.footprint
        near = numpy.nonzero((top_array[:, 0] < right + margin) & (top_array[:, 2] > left - margin)
                             & (top_array[:, 1] < upper + margin) & (top_array[:, 3] > bottom - margin))[0]
        local = []
        for index in near:
            shape = top.shapes[index]
            local.append((shape[0], *placement.to_tile(shape[1:5]), shape[5], shape[6]))
        top_grid = Grid(local)
        excluded = set()
        connected = set()
        for net, connections in enumerate(top.connections):
            for component, pin in connections:
                if component == placement.name:
                    connected.add(net)
                    if pin in tile_pin_nets:
                        excluded.add((net, tile_pin_nets[pin]))
        for top_index, shape in enumerate(local):
            layer, x0, y0, x1, y1, top_net, kind = shape
            if kind == SUPPLY:
                continue
            inside_x = min(x1, tile.die[2]) - max(x0, tile.die[0])
            inside_y = min(y1, tile.die[3]) - max(y0, tile.die[1])
            if inside_x > 0 and inside_y > 0:
                (pin_nets if top_net in connected else crossing_nets).add(top_net)
                if kind == WIRE:
                    over_tile[layer] += max(inside_x, inside_y) / DEF_UNITS
            pairs = side_pairs(shape, tile_grid, top_grid, top_index, layer_rules, excluded, overlaps[placement.name])
            pairs += cross_pairs(shape, tile_grid, layer_rules, excluded, order)
            for tile_net, label, coupling, length in pairs:
                entry = couplings[(top_net, tile_net, placement.name, label)]
                entry[0] += coupling
                entry[1] += length
        print(f"{placement.name}: {len(near)} top shapes near the tile ({time.time() - started:.0f} s)")

    if not couplings:
        fail("no top wire couples to a tile wire: the inputs or the rules are not what the estimate expects")

    # CSV
    Path(arguments.csv).parent.mkdir(parents=True, exist_ok=True)
    rows = sorted(couplings.items(), key=lambda item: -item[1][0])
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["victim_level", "victim_net", "tile_instance", "aggressor_level", "aggressor_net",
                         "coupling_ff", "length_um", "layer"])
        for (top_net, tile_net, instance, label), (coupling, length) in rows:
            top_name, tile_name = top.net_names[top_net], tile.net_names[tile_net]
            values = [f"{coupling:.6f}", f"{length:.3f}", label]
            writer.writerow(["top", top_name, instance, "tile", tile_name] + values)
            writer.writerow(["tile", tile_name, instance, "top", top_name] + values)

    summarize(rows, top, tile, layer_rules, order, obstructions, die_size, crossing_nets - pin_nets, pin_nets, over_tile,
              overlaps, len(placements), arguments.csv, time.time() - started)


# SUMMARY
def summarize(rows, top, tile, layer_rules, order, obstructions, die_size, crossing_nets, pin_nets, over_tile,
              overlaps, instances, csv_path, elapsed):
    print()
    print("Rules")
    for index, rules in sorted(layer_rules.items()):
        contexts = ", ".join(f"{' '.join(map(str, key[1:]))}: {value:.4f}" for key, value in rules.contexts.items())
        print(f"  {rules.name}: side coupling {rules.side_min:.4f} fF/um at {rules.min_spacing:g} um "
              f"(OVER {index - 1}; {contexts or 'no other context'}), reach {rules.reach:.3f} um "
              f"(rules drop it at {rules.zero if rules.zero is not None else '-'} um)"
              + "".join(f", plane coupling to {order[other - 1]} {value:.3f} fF/um2"
                        for other, value in sorted(rules.planes.items())))

    print()
    print("Top wires over the tiles")
    die_area = die_size[0] * die_size[1]
    for index in sorted(set(over_tile) | {order.index(name) + 1 for name in obstructions if name in order}):
        name = order[index - 1]
        blocked = sum((box[2] - box[0]) * (box[3] - box[1]) for box in obstructions.get(name, [])) / die_area
        print(f"  {name}: {over_tile.get(index, 0) / instances:10.1f} um of wire a tile, "
              f"abstract obstruction over {100 * min(blocked, 1):.1f}% of the tile")
    print(f"  top signal nets crossing a tile: {len(crossing_nets)} of {len(top.net_names)}, and "
          f"{len(pin_nets)} more reaching into a tile only at its own pins")
    # A top shape over a tile shape of another net on the same layer is a short, or a sign that the
    # tile was mapped in the wrong orientation.
    found = [(name, entry) for name, entries in sorted(overlaps.items()) for entry in entries]
    print(f"  top shapes overlapping a tile shape of another net on the same layer: {len(found)}")
    for name, (top_net, tile_net, layer, box) in found[:LARGEST]:
        print(f"    {name} {order[layer - 1]} {top.net_names[top_net]} over {tile.net_names[tile_net]} at "
              f"({box[0] / DEF_UNITS:g} {box[1] / DEF_UNITS:g}) in the tile")

    print()
    print("Pairs by layer")
    by_layer = defaultdict(lambda: [0, 0.0, 0.0])
    for (_, _, _, label), (coupling, length) in rows:
        by_layer[label][0] += 1
        by_layer[label][1] += coupling
        by_layer[label][2] += length
    print(f"  {'layer':8} {'pairs':>8} {'coupling fF':>12} {'length um':>11}")
    for label, (count, coupling, length) in sorted(by_layer.items()):
        print(f"  {label:8} {count:8d} {coupling:12.3f} {length:11.1f}")
    total = sum(entry[0] for _, entry in rows)
    print(f"  {'all':8} {len(rows):8d} {total:12.3f}")

    print()
    print("Victims by level")
    victims = {"top": defaultdict(float), "tile": defaultdict(float)}
    for (top_net, tile_net, instance, _), (coupling, _) in rows:
        victims["top"][top.net_names[top_net]] += coupling
        victims["tile"][f"{instance}/{tile.net_names[tile_net]}"] += coupling
    for level in ("top", "tile"):
        nets = victims[level]
        print(f"  {level}: {len(nets)} victim nets, {sum(nets.values()):.3f} fF in all, "
              f"largest {max(nets.values()):.4f} fF")
    for level in ("top", "tile"):
        print()
        print(f"Largest {LARGEST} {level} victims (fF, all tiles and layers)")
        for name, coupling in sorted(victims[level].items(), key=lambda item: -item[1])[:LARGEST]:
            print(f"  {coupling:9.4f}  {name}")

    print()
    print(f"Largest {LARGEST} pairs (fF)")
    for (top_net, tile_net, instance, label), (coupling, length) in rows[:LARGEST]:
        print(f"  {coupling:9.4f}  {length:8.3f} um  {label:6} {top.net_names[top_net]} / "
              f"{instance} {tile.net_names[tile_net]}")

    print()
    print(f"tile_coupling: {len(rows)} pairs, {2 * len(rows)} rows in {csv_path}, {total:.3f} fF, {elapsed:.0f} s")


if __name__ == "__main__":
    main()
