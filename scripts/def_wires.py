import gzip
import re
from collections import defaultdict

ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


class InputError(Exception):
    pass


def open_text(path):
    try:
        return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# LEF
class Tech:
    def __init__(self):
        self.layers = {}
        self.order = []
        self.vias = {}
        self.macros = {}

    def spacing(self, layer, dbu):
        return round(self.layers[layer]["spacing"] * dbu)

    def width(self, layer, dbu):
        return round(self.layers[layer]["width"] * dbu)


def read_lefs(paths):
    """Layers, fixed vias, and each macro's size, class, pins and obstructions, in um."""
    tech = Tech()
    for path in paths:
        read_lef(path, tech)
    if not tech.order:
        raise InputError(f"no layer in {' '.join(map(str, paths))}")
    return tech


def lef_words(path):
    """Words of each LEF line, without comments and quoted strings, which may span lines."""
    quoted = False
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            kept = []
            for index, part in enumerate(line.split('"')):
                if index > 0:
                    quoted = not quoted
                if not quoted:
                    kept.append(part.split("#", 1)[0])
                    if "#" in part:
                        break
            words = " ".join(kept).replace(";", " ; ").split()
            if words:
                yield number, words


def read_lef(path, tech):
    block = []
    macro = pin = None
    geometry = None
    layer = None
    for number, words in lef_words(path):
        head = words[0]
        if geometry is not None:
            if head == "END":
                geometry = None
                if pin is not None and len(words) == 1:
                    continue
            elif head == "LAYER":
                layer = words[1]
                continue
            elif head == "RECT":
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+(e-?\d+)?", word)]
                if words[1] == "MASK":
                    numbers = numbers[1:]
                if len(numbers) < 4:
                    raise InputError(f"{path}:{number}: cannot read the rectangle")
                geometry[layer].append(tuple(numbers[:4]))
                continue
            elif head == "POLYGON":
                raise InputError(f"{path}:{number}: a polygon on {layer}, which this script does not read")
            else:
                continue
        if not block:
            if head == "LAYER" and len(words) >= 2:
                block = ["LAYER", words[1]]
                tech.layers[words[1]] = {"type": None, "direction": None, "width": None, "spacing": None,
                                         "pitch": None}
                if words[1] not in tech.order:
                    tech.order.append(words[1])
            elif head == "VIA" and len(words) >= 2:
                block = ["VIA", words[1]]
                tech.vias[words[1]] = defaultdict(list)
                geometry = tech.vias[words[1]]
            elif head == "MACRO":
                block = ["MACRO", words[1]]
                macro = {"size": None, "class": "", "pins": {}, "obstructions": defaultdict(list)}
                tech.macros[words[1]] = macro
            elif head in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                block = [head, words[1]]
            elif head in ("PROPERTYDEFINITIONS", "UNITS"):
                block = [head, head]
            continue
        kind, name = block
        if head == "END" and len(words) == 2 and words[1] == name:
            block = []
            macro = pin = None
            continue
        if kind == "LAYER":
            rules = tech.layers[name]
            if head == "TYPE":
                rules["type"] = words[1]
            elif head == "DIRECTION":
                rules["direction"] = words[1]
            elif head in ("WIDTH", "PITCH", "SPACING") and rules[head.lower()] is None and len(words) >= 3 \
                    and words[2] == ";":
                rules[head.lower()] = float(words[1])
        elif kind == "VIA" and head == "LAYER":
            layer = words[1]
            geometry = tech.vias[name]
        elif kind == "MACRO":
            if pin is not None:
                if head == "END" and len(words) == 2 and words[1] == pin["name"]:
                    pin = None
                elif head == "DIRECTION":
                    pin["direction"] = words[1]
                elif head == "USE":
                    pin["use"] = words[1]
                elif head == "PORT":
                    geometry = pin["shapes"]
                continue
            if head == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif head == "CLASS":
                macro["class"] = words[1]
            elif head == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": defaultdict(list)}
                macro["pins"][words[1]] = pin
            elif head == "OBS":
                geometry = macro["obstructions"]
    if block:
        raise InputError(f"{path}: the LEF block {block[0]} {block[1]} has no end")


# DEF
class Net:
    __slots__ = ("name", "use", "rule", "connections", "wires", "vias", "patches", "special")

    def __init__(self, name, special=False):
        self.name = name
        self.use = "SIGNAL"
        self.rule = None
        self.connections = []
        self.wires = []      # (layer, x1, y1, x2, y2, extension1, extension2, width, written rule, rule)
        self.vias = []       # (via, x, y)
        self.patches = []    # (layer, x1, y1, x2, y2)
        self.special = special


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.dbu = None
        self.die = None
        self.vias = {}
        self.tech_vias = {}
        self.via_layers = {}
        self.rules = {}
        self.rules_seen = False
        self.components = []
        self.pins = {}
        self.nets = {}
        self.special = {}


def def_lines(path):
    """Lines of a DEF, stripped, with their numbers."""
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            yield number, line.strip()


def statements(lines, path, section, count):
    """Statements of one section as word lists, each from its dash to its semicolon."""
    words = []
    seen = 0
    for number, line in lines:
        if not words and line.startswith("END " + section):
            if count is not None and seen != count:
                raise InputError(f"{path}:{number}: {section} holds {seen} statements, its head says {count}")
            return
        if not line:
            continue
        words.extend(line.split())
        if words[-1] == ";":
            if words[0] != "-":
                raise InputError(f"{path}:{number}: a statement of {section} that does not begin with a dash")
            seen += 1
            yield number, words
            words = []
    raise InputError(f"{path}: the section {section} has no end, the file is cut short")


def read_def(path, tech, nets=True, special=True, components=True):
    """A DEF as OpenROAD writes it; nets or special nets can be skipped when not wanted."""
    design = Design(path)
    lines = def_lines(path)
    ended = False
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        head = words[0]
        if head == "DESIGN":
            design.name = words[1]
        elif head == "UNITS":
            design.dbu = int(words[3])
        elif head == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design.die = tuple(numbers[:4])
        elif head == "PROPERTYDEFINITIONS":
            for number, line in lines:
                if line.startswith("END PROPERTYDEFINITIONS"):
                    break
            else:
                raise InputError(f"{path}: the section PROPERTYDEFINITIONS has no end, the file is cut short")
        elif head in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "FILLS",
                      "GROUPS", "REGIONS"):
            if design.dbu is None:
                raise InputError(f"{path}:{number}: {head} before the units")
            count = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
            body = statements(lines, path, head, count)
            if head == "VIAS":
                for _, statement in body:
                    design.vias[statement[1]] = def_via(statement, path)
            elif head == "NONDEFAULTRULES":
                design.rules_seen = True
                for _, statement in body:
                    design.rules[statement[1]] = def_rule(statement)
            elif head == "COMPONENTS" and components:
                for _, statement in body:
                    design.components.append(def_component(statement))
            elif head == "PINS":
                for _, statement in body:
                    design.pins[statement[1]] = statement
            elif head == "SPECIALNETS" and special:
                for number, statement in body:
                    net = def_net(statement, design, tech, path, number, True)
                    design.special[net.name] = net
            elif head == "NETS" and nets:
                for number, statement in body:
                    net = def_net(statement, design, tech, path, number, False)
                    design.nets[net.name] = net
            else:
                for _ in body:
                    pass
        elif head == "END" and words[1:] == ["DESIGN"]:
            ended = True
            break
    if not ended:
        raise InputError(f"{path} has no END DESIGN, the file is cut short")
    if design.dbu is None:
        raise InputError(f"{path} gives no units")
    return design


def def_rule(words):
    rule = {}
    for index, word in enumerate(words):
        if word == "LAYER":
            settings = {}
            position = index + 2
            while position + 1 < len(words) and words[position] in ("WIDTH", "SPACING", "WIREEXT", "DIAGWIDTH"):
                settings[words[position].lower()] = int(words[position + 1])
                position += 2
            rule[words[index + 1]] = settings
    return rule


def def_component(words):
    name, master = words[1], words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            return name, master, int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return name, master, None, None, None


def def_via(words, path):
    """Metal and cut rectangles of a DEF via, in database units about its origin."""
    shapes = defaultdict(list)
    if "VIARULE" in words:
        values = {}
        index = 0
        while index < len(words):
            if words[index] == "+":
                values[words[index + 1]] = words[index + 2:]
                index += 2
            else:
                index += 1

        def numbers(key, count):
            found = values.get(key)
            if found is None:
                return [0] * count
            return [int(word) for word in found[:count]]

        if len(values.get("LAYERS", [])) < 3:
            raise InputError(f"{path}: the via {words[1]} names no layers")
        bottom, cut, top = values["LAYERS"][:3]
        cut_x, cut_y = numbers("CUTSIZE", 2)
        space_x, space_y = numbers("CUTSPACING", 2)
        bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
        rows, columns = numbers("ROWCOL", 2) if "ROWCOL" in values else (1, 1)
        offset = numbers("OFFSET", 4)
        array_x = columns * cut_x + (columns - 1) * space_x
        array_y = rows * cut_y + (rows - 1) * space_y
        for layer, enclose_x, enclose_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offset[0], offset[1]),
                                                                (top, top_x, top_y, offset[2], offset[3])):
            shapes[layer].append((-array_x // 2 - enclose_x + shift_x, -array_y // 2 - enclose_y + shift_y,
                                  array_x // 2 + enclose_x + shift_x, array_y // 2 + enclose_y + shift_y))
        shapes[cut].append((-array_x // 2, -array_y // 2, array_x // 2, array_y // 2))
    else:
        for index, word in enumerate(words):
            if word == "RECT":
                layer = words[index + 1]
                x1, y1, x2, y2 = (int(words[index + offset]) for offset in (3, 4, 7, 8))
                shapes[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if not shapes:
        raise InputError(f"{path}: the via {words[1]} has no shapes")
    return shapes


def via_layers(design, tech, name):
    """Layers of a via from bottom to top, in the technology's order."""
    if name not in design.via_layers:
        if name in design.vias:
            layers = design.vias[name].keys()
        elif name in tech.vias:
            layers = tech.vias[name].keys()
        else:
            return None
        design.via_layers[name] = sorted(layers, key=lambda layer: tech.order.index(layer) if layer in tech.order
                                         else -1)
    return design.via_layers[name]


def via_shapes(design, tech, name, dbu):
    if name in design.vias:
        return design.vias[name]
    if name not in design.tech_vias:
        design.tech_vias[name] = {layer: [tuple(round(value * dbu) for value in rect) for rect in rects]
                                  for layer, rects in tech.vias[name].items()}
    return design.tech_vias[name]


def def_net(words, design, tech, path, number, special):
    net = Net(words[1], special)
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        net.connections.append(tuple(words[index + 1:end]))
        index = end + 1
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "USE":
                net.use = words[index + 2]
                index += 3
            elif key == "NONDEFAULTRULE":
                net.rule = words[index + 2]
                if design.rules_seen and net.rule not in design.rules:
                    raise InputError(f"{path}:{number}: net {net.name} names the rule {net.rule}, which the DEF "
                                     "does not define")
                index += 3
            elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = def_path(words, index + 2, net, design, tech, path, number)
            elif key == "SHIELD":
                index = def_path(words, index + 3, net, design, tech, path, number)
            else:
                index += 2
        elif word == "NEW":
            index = def_path(words, index + 1, net, design, tech, path, number)
        elif word == ";":
            break
        else:
            index += 1
    return net


def def_path(words, index, net, design, tech, path, number):
    """One routing path from its layer on; returns the index of the word after it."""
    dbu = design.dbu
    layer = words[index]
    if layer not in tech.layers or tech.layers[layer]["width"] is None:
        raise InputError(f"{path}:{number}: net {net.name} routes on {layer}, whose width no LEF gives")
    index += 1
    width = None
    if net.special and index < len(words) and re.fullmatch(r"\d+", words[index]):
        width = int(words[index])
        index += 1
    taper = None
    point = None
    broken = True
    while index < len(words):
        word = words[index]
        if word == "TAPER":
            taper = ""
            index += 1
        elif word == "TAPERRULE":
            taper = words[index + 1]
            if design.rules_seen and taper not in design.rules:
                raise InputError(f"{path}:{number}: net {net.name} tapers to the rule {taper}, which the DEF does "
                                 "not define")
            index += 2
        elif word in ("MASK", "STYLE"):
            index += 2
        elif word == "+" and words[index + 1] in ("SHAPE", "MASK"):
            index += 3
        elif word in ("NEW", ";", "+"):
            break
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) < 2 or point is None and "*" in values[:2]:
                raise InputError(f"{path}:{number}: net {net.name} has the point ( {' '.join(values)} )")
            try:
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
            except ValueError:
                raise InputError(f"{path}:{number}: net {net.name} has the point ( {' '.join(values)} )")
            written = net.rule if taper is None else ""
            rule = net.rule if taper is None else taper
            if net.special:
                segment_width = width
            else:
                segment_width = design.rules.get(rule, {}).get(layer, {}).get("width") if rule else None
                segment_width = segment_width or tech.width(layer, dbu)
            if point is not None and not broken:
                if x != point[0] and y != point[1]:
                    raise InputError(f"{path}:{number}: net {net.name} has a diagonal wire on {layer}")
                # A special wire ends at its points, as OpenROAD writes its stripes and rails.
                default = 0 if net.special else segment_width // 2
                start_extension = point[2] if point[2] is not None else default
                end_extension = extension if extension is not None else default
                net.wires.append((layer, point[0], point[1], x, y, start_extension, end_extension, segment_width,
                                  written or "", rule or ""))
            point = (x, y, extension)
            broken = False
            index = end + 1
        elif word == "VIRTUAL":
            end = words.index(")", index)
            values = words[index + 2:end]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            point = (x, y, None)
            broken = True
            index = end + 1
        elif word == "RECT":
            end = words.index(")", index)
            values = [int(value) for value in words[index + 2:end]]
            if point is None or len(values) != 4:
                raise InputError(f"{path}:{number}: net {net.name} has a patch it cannot place")
            net.patches.append((layer, point[0] + values[0], point[1] + values[1], point[0] + values[2],
                                point[1] + values[3]))
            index = end + 1
        elif re.fullmatch(r"[A-Za-z_][\w.\-\[\]]*", word):
            layers = via_layers(design, tech, word)
            if layers is None:
                raise InputError(f"{path}:{number}: net {net.name} uses the via {word}, which neither the DEF "
                                 "nor a LEF defines")
            if point is None:
                raise InputError(f"{path}:{number}: net {net.name} places the via {word} before any point")
            if index + 1 < len(words) and words[index + 1] == "DO":
                raise InputError(f"{path}:{number}: net {net.name} has an array of vias, which this script "
                                 "does not read")
            net.vias.append((word, point[0], point[1]))
            if layer == layers[0]:
                layer = layers[-1]
            elif layer == layers[-1]:
                layer = layers[0]
            index += 1
        else:
            raise InputError(f"{path}:{number}: net {net.name}: cannot read '{word}' on {layer}")
    return index


# PLACEMENT
def place(orient, x, y, width, height):
    """A master's point in the placed frame, with the master's box at the origin."""
    a, b, c, d = ORIENTATIONS[orient]
    px, py = a * x + b * y, c * x + d * y
    corners = [(a * cx + b * cy, c * cx + d * cy) for cx, cy in ((0, 0), (width, height))]
    return px - min(corner[0] for corner in corners), py - min(corner[1] for corner in corners)


def place_rect(rect, orient, origin, size):
    x1, y1 = place(orient, rect[0], rect[1], *size)
    x2, y2 = place(orient, rect[2], rect[3], *size)
    return (min(x1, x2) + origin[0], min(y1, y2) + origin[1], max(x1, x2) + origin[0], max(y1, y2) + origin[1])


# SHAPES
def union(spans):
    """Spans merged where they overlap or touch."""
    out = []
    for low, high in sorted(spans):
        if out and low <= out[-1][1]:
            out[-1] = (out[-1][0], max(out[-1][1], high))
        else:
            out.append((low, high))
    return out


def wire_rect(wire):
    """The rectangle of a wire segment with its width and extensions."""
    layer, x1, y1, x2, y2, e1, e2, width = wire[:8]
    half = width // 2
    if y1 == y2 and x1 != x2:
        (low, low_extension), (high, high_extension) = sorted(((x1, e1), (x2, e2)))
        return (low - low_extension, y1 - half, high + high_extension, y1 + width - half)
    (low, low_extension), (high, high_extension) = sorted(((y1, e1), (y2, e2)))
    return (x1 - half, low - low_extension, x1 + width - half, high + high_extension)


def net_shapes(net, design, tech, layers=None):
    """(layer, rectangle, what) of a net's wires, patches and via metal."""
    shapes = []
    for wire in net.wires:
        if layers is None or wire[0] in layers:
            shapes.append((wire[0], wire_rect(wire), "wire"))
    for patch in net.patches:
        if layers is None or patch[0] in layers:
            shapes.append((patch[0], patch[1:], "patch"))
    for name, x, y in net.vias:
        for layer, rects in via_shapes(design, tech, name, design.dbu).items():
            if layers is None or layer in layers:
                for rect in rects:
                    shapes.append((layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), "via " + name))
    return shapes


class Grid:
    """Rectangles binned by layer and square, for look-ups near a point or box."""

    def __init__(self, size):
        self.size = size
        self.bins = defaultdict(list)

    def add(self, layer, rect, item):
        size = self.size
        for bx in range(rect[0] // size, rect[2] // size + 1):
            for by in range(rect[1] // size, rect[3] // size + 1):
                self.bins[(layer, bx, by)].append((rect, item))

    def near(self, layer, rect, reach):
        size = self.size
        seen = set()
        for bx in range((rect[0] - reach) // size, (rect[2] + reach) // size + 1):
            for by in range((rect[1] - reach) // size, (rect[3] + reach) // size + 1):
                for found in self.bins.get((layer, bx, by), ()):
                    key = id(found)
                    if key not in seen:
                        seen.add(key)
                        yield found


def gap(first, second):
    """Edge-to-edge distance of two rectangles: (along x, along y), each 0 where they overlap."""
    dx = max(second[0] - first[2], first[0] - second[2], 0)
    dy = max(second[1] - first[3], first[1] - second[3], 0)
    return dx, dy


def port_shapes(statement):
    """(layer, rectangle) of each port of a DEF pin statement."""
    shapes = []
    pending = []
    index = 0
    while index < len(statement):
        word = statement[index]
        if word == "LAYER":
            layer = statement[index + 1]
            position = index + 2
            while statement[position] != "(":
                position += 1
            x1, y1 = int(statement[position + 1]), int(statement[position + 2])
            x2, y2 = int(statement[position + 5]), int(statement[position + 6])
            pending.append((layer, (x1, y1, x2, y2)))
            index = position + 8
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(statement[index + 2]), int(statement[index + 3]), statement[index + 5]
            a, b, c, d = ORIENTATIONS[orient]
            for layer, (x1, y1, x2, y2) in pending:
                corners = [(a * px + b * py, c * px + d * py) for px, py in ((x1, y1), (x2, y2))]
                shapes.append((layer, (min(p[0] for p in corners) + x, min(p[1] for p in corners) + y,
                                       max(p[0] for p in corners) + x, max(p[1] for p in corners) + y)))
            pending = []
            index += 6
        else:
            index += 1
    return shapes
