#!/usr/bin/env python3
import argparse
import json
import math
import sys
from collections import Counter, defaultdict
from pathlib import Path

import def_wires
from def_wires import InputError

SHIFT_UM = 0.02
PIN_REACH_UM = 0.5
REACH_UM = 0.2
EXAMPLES = 4

CAUSES = [
    ("routed", "Routed again by the ECO's list"),
    ("kept-moved", "Kept net whose wires the router moved"),
    ("kept-rule", "Kept net, same wires, written under another rule"),
    ("made-way", "Not listed, stood on or beside a new wire of a net routed again"),
    ("held-off", "Not listed, stood inside a kept net's wider spacing"),
    ("near", f"Not listed, within {REACH_UM * 1000:g} nm of a new wire of a listed net"),
    ("knock-on", "Not listed, beside a net that moved for one of these"),
    ("none", "Not listed, no cause found"),
]
UNCOUNTED = [
    ("routed-same", "Routed again by the ECO's list, same wires as before"),
    ("kept-same", "Kept net, unchanged"),
]


def fail(message):
    print(f"metal_changes: FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# ECO LISTS
def read_list(path):
    """NET FACTOR route|keep lines, as the ECO's net list and its stage report write them."""
    actions = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) < 3 or words[2] not in ("route", "keep") or not words[1].isdigit():
                fail(f"{path}:{number}: '{line.strip()}' is not NET SPACING route|keep")
            actions.setdefault(plain(words[0]), (words[2], int(words[1])))
    if not actions:
        fail(f"{path} lists no net")
    return actions


def read_moved(path):
    moved = set()
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words:
                moved.add(plain(words[0]))
    return moved


# WIRING
def wiring(net, written):
    """A net's wiring as sets: wires joined along each track, vias by name and place, patches.
    written keys each wire by the rule written for it in the DEF, else by its width."""
    tracks = defaultdict(list)
    for wire in net.wires:
        layer, x1, y1, x2, y2 = wire[:5]
        key = (wire[8], wire[7]) if written else wire[7]
        if x1 == x2:
            tracks[(layer, key, "vertical", x1)].append((min(y1, y2), max(y1, y2)))
        else:
            tracks[(layer, key, "horizontal", y1)].append((min(x1, x2), max(x1, x2)))
    wires = frozenset((track, span) for track, spans in tracks.items() for span in def_wires.union(spans))
    return wires, frozenset(net.vias), frozenset(net.patches)


def wire_span_rect(track, span):
    layer, key, direction, place = track
    width = key if isinstance(key, int) else key[1]
    half = width // 2
    if direction == "vertical":
        return layer, (place - half, span[0] - half, place + width - half, span[1] + width - half)
    return layer, (span[0] - half, place - half, span[1] + width - half, place + width - half)


def pieces(parts, design, tech):
    """(layer, rectangle, kind) of each element of a wiring, vias as the metal of their layers."""
    wires, vias, patches = parts
    shapes = []
    for track, span in wires:
        layer, rect = wire_span_rect(track, span)
        shapes.append((layer, rect, "wire"))
    for layer, *rect in patches:
        shapes.append((layer, tuple(rect), "patch"))
    for name, x, y in vias:
        for layer, rects in def_wires.via_shapes(design, tech, name, design.dbu).items():
            if layer in tech.layers and tech.layers[layer]["type"] == "ROUTING":
                for rect in rects:
                    shapes.append((layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), "via"))
    return shapes


def length(wires, less=frozenset()):
    """Length of wire along its tracks, less what the other wiring covers on the same tracks."""
    covered = defaultdict(list)
    for track, span in less:
        covered[track].append(span)
    total = 0
    for track, span in wires:
        low, high = span
        total += high - low
        for other_low, other_high in covered.get(track, ()):
            total -= max(0, min(high, other_high) - max(low, other_low))
    return total


def shifted(removed, added, limit):
    """The largest shift, up to limit, that maps each removed wire, via and patch onto an added one, or None."""
    if len(removed[0]) != len(added[0]) or len(removed[1]) != len(added[1]) or len(removed[2]) != len(added[2]):
        return None
    largest = 0
    pairs = []
    for (track, span) in removed[0]:
        pairs.append((("wire",) + track[:3], (track[3], span[0], span[1]),
                      [(("wire",) + other[:3], (other[3], other_span[0], other_span[1]))
                       for other, other_span in added[0]]))
    for name, x, y in removed[1]:
        pairs.append((("via", name), (x, y), [(("via", other[0]), other[1:]) for other in added[1]]))
    for layer, *rect in removed[2]:
        pairs.append((("patch", layer), tuple(rect), [(("patch", other[0]), tuple(other[1:])) for other in added[2]]))
    for kind, values, candidates in pairs:
        best = None
        for other_kind, other_values in candidates:
            if other_kind != kind:
                continue
            move = max(abs(first - second) for first, second in zip(values, other_values))
            best = move if best is None else min(best, move)
        if best is None or best > limit:
            return None
        largest = max(largest, best)
    return largest


# PINS
def pin_rects(net, design, tech, places):
    rects = []
    dbu = design.dbu
    for connection in net.connections:
        if connection[0] == "PIN" or len(connection) < 2:
            continue
        found = places.get(plain(connection[0]))
        if found is None:
            fail(f"{design.path}: net {net.name} connects {connection[0]}, which the DEF does not place")
        master, x, y, orient = found
        macro = tech.macros.get(master)
        if macro is None:
            fail(f"no LEF gives the master {master} of {connection[0]}")
        pin = macro["pins"].get(connection[1])
        if pin is None:
            continue
        size = (round(macro["size"][0] * dbu), round(macro["size"][1] * dbu))
        for layer, boxes in pin["shapes"].items():
            for box in boxes:
                rects.append(def_wires.place_rect(tuple(round(value * dbu) for value in box), orient, (x, y), size))
    return rects


def distance(first, second):
    dx, dy = def_wires.gap(first, second)
    return math.hypot(dx, dy)


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF before the ECO")
    parser.add_argument("--after", required=True, help="DEF after the ECO")
    parser.add_argument("--lefs", required=True, nargs="+")
    parser.add_argument("--nets", required=True, help="the ECO's net list, NET SPACING route|keep")
    parser.add_argument("--moved", required=True, help="kept nets that the stage found moved")
    parser.add_argument("--signoff-report", help="the sign-off's report.json, for its nets_rerouted figure")
    parser.add_argument("--list", required=True, help="every changed net with its cause, written here")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    try:
        tech = def_wires.read_lefs(args.lefs)
        before = def_wires.read_def(args.before, tech)
        after = def_wires.read_def(args.after, tech)
    except InputError as error:
        fail(str(error))
    if before.dbu != after.dbu:
        fail(f"the DEFs have {before.dbu} and {after.dbu} units to the micron")
    actions = read_list(args.nets)
    moved = read_moved(args.moved)

    # Same nets on both sides
    names_before = {plain(name): name for name in before.nets}
    names_after = {plain(name): name for name in after.nets}
    for one, other, side in ((names_before, names_after, args.after), (names_after, names_before, args.before)):
        missing = sorted(set(one) - set(other))
        if missing:
            fail(f"{len(missing)} nets are not in {side}, the first {missing[0]}")
    for name in sorted(set(actions) - set(names_after)):
        fail(f"{args.nets} lists {name}, which is not in {args.after}")
    for name in sorted(moved):
        if actions.get(name, ("",))[0] != "keep":
            fail(f"{args.moved} lists {name}, which {args.nets} does not keep")

    # Changed nets
    written = {}
    geometry = {}
    for name in sorted(names_after):
        old, new = before.nets[names_before[name]], after.nets[names_after[name]]
        written[name] = wiring(old, True) != wiring(new, True)
        geometry[name] = (wiring(old, False), wiring(new, False))
    special = sorted(plain(name) for name in set(before.special) | set(after.special)
                     if name not in before.special or name not in after.special
                     or wiring(before.special[name], True) != wiring(after.special[name], True))

    # What changed
    dbu = after.dbu
    nm = dbu / 1000
    reach = round(REACH_UM * dbu)
    places = {plain(component[0]): (component[1],) + component[2:] for component in after.components}
    rows = {}
    changes = {}
    for name in sorted(names_after):
        action, factor = actions.get(name, (None, "-"))
        old, new = geometry[name]
        if not written[name]:
            if action:
                rows[name] = [name, "routed-same" if action == "route" else "kept-same", "-", "-", 0, 0, "-", factor]
            continue
        removed = tuple(first - second for first, second in zip(old, new))
        added = tuple(second - first for first, second in zip(old, new))
        changes[name] = (removed, added)
        layers = sorted({track[0] for track, _ in removed[0] | added[0]}
                        | {via[0] for via in removed[1] | added[1]} | {patch[0] for patch in removed[2] | added[2]})
        gone, new_length = length(old[0], new[0]), length(new[0], old[0])
        if old == new:
            what = "rule written only"
        elif not removed[0] and not added[0] and not removed[2] and not added[2]:
            what = "vias only"
        elif not removed[0] and not added[0] and not removed[1] and not added[1]:
            what = "patches only"
        elif shifted(removed, added, round(SHIFT_UM * dbu)) is not None:
            what = f"shifted by {shifted(removed, added, round(SHIFT_UM * dbu)) / nm:g} nm"
        else:
            pins = pin_rects(after.nets[names_after[name]], after, tech, places)
            if pins and all(min(distance(rect, pin) for pin in pins) <= PIN_REACH_UM * dbu
                            for _, rect, _ in pieces(removed, before, tech) + pieces(added, after, tech)):
                what = "at its pins only"
            elif gone >= 0.8 * length(old[0]):
                what = "all of its wiring"
            else:
                what = "part of its wiring"
        if action == "keep" and old != new and name not in moved:
            what += ", not in the moved list"
        elif action == "keep" and old == new and name in moved:
            what += ", in the moved list"
        cause = {"route": "routed", "keep": "kept-moved" if old != new else "kept-rule"}.get(action)
        rows[name] = [name, cause, what, " ".join(layers) or "-", gone / dbu, new_length / dbu, "-", factor]

    # Why the nets not listed changed
    # A wire that stood where a new wire now runs, or inside a kept net's wider spacing, had to move.
    # The router's repair also rips up and routes again wires near its own, hence the reach.
    index = def_wires.Grid(2 * dbu)
    for name, (action, _) in actions.items():
        if rows.get(name, [None, None])[1] in ("routed", "kept-moved", "kept-same", "kept-rule"):
            net = after.nets[names_after[name]]
            rule = after.rules.get(net.rule, {}) if action == "keep" else {}
            fresh = {(layer, rect) for layer, rect, _ in pieces(changes[name][1], after, tech)} \
                if name in changes else set()
            for layer, rect, _ in pieces(geometry[name][1], after, tech):
                spacing = rule.get(layer, {}).get("spacing") or tech.spacing(layer, dbu)
                index.add(layer, rect, (name, action, spacing, (layer, rect) in fresh))

    def nearest(name, grid):
        best = None
        for layer, rect, _ in pieces(changes[name][0], before, tech):
            for other, (other_name, other_action, spacing, fresh) in grid.near(layer, rect, reach):
                if other_name == name:
                    continue
                space = distance(rect, other)
                if space < spacing:
                    found = (0, space, other_name, other_action, layer)
                elif fresh and space <= reach:
                    found = (1, space, other_name, other_action, layer)
                else:
                    continue
                if best is None or found < best:
                    best = found
        return best

    unlisted = [name for name in changes if name not in actions]
    for name in unlisted:
        best = nearest(name, index)
        if best is None:
            rows[name][1] = "none"
            continue
        close, space, other_name, other_action, layer = best
        rows[name][1] = ("made-way" if other_action == "route" else "held-off") if close == 0 else "near"
        rows[name][6] = f"{other_name} {layer} {space / nm:.0f}"
    while True:
        moved_index = def_wires.Grid(2 * dbu)
        for name in unlisted:
            if rows[name][1] != "none":
                for layer, rect, _ in pieces(changes[name][1], after, tech):
                    moved_index.add(layer, rect, (name, "moved", tech.spacing(layer, dbu), True))
        found = 0
        for name in unlisted:
            if rows[name][1] == "none":
                best = nearest(name, moved_index)
                if best is not None:
                    rows[name][1] = "knock-on"
                    rows[name][6] = f"{best[2]} {best[4]} {best[1] / nm:.0f}"
                    found += 1
        if not found:
            break
    rows = [rows[name] for name in sorted(rows)]

    # List
    with open(args.list, "w") as handle:
        handle.write(f"# Nets whose wiring differs between {args.before} and {args.after}, with the ECO's "
                     f"own listed nets that did not change; written by scripts/metal_changes.py.\n")
        handle.write("# net\tcause\twhat changed\tlayers\tremoved um\tadded um\tnearest listed net, layer, gap nm\t"
                     "spacing factor\n")
        for row in rows:
            handle.write("\t".join([row[0], row[1], row[2], row[3], f"{row[4]:.3f}", f"{row[5]:.3f}", row[6],
                                    str(row[7])]) + "\n")

    # Summary
    counts = Counter(row[1] for row in rows)
    total = sum(counts[key] for key, _ in CAUSES) + len(special)
    unlisted_causes = ("made-way", "held-off", "near", "knock-on", "none")
    examples = defaultdict(list)
    for row in rows:
        if len(examples[row[1]]) < EXAMPLES:
            examples[row[1]].append(row[0])
    lines = [f"Nets whose wiring changed: {args.before} to {args.after}", ""]
    lines.append(f"{'cause':<66} {'nets':>6}  examples")
    for key, title in CAUSES + UNCOUNTED:
        lines.append(f"{title:<66} {counts[key]:6d}  {' '.join(examples[key])}")
    lines.append(f"{'Changed, special nets':<66} {len(special):6d}  {' '.join(special[:EXAMPLES])}")
    lines.append("")

    lines.append("Nets not listed, by what changed")
    lines.append(f"{'cause':<10} {'what changed':<24} {'nets':>6}")
    what_counts = Counter((row[1], "shifted" if row[2].startswith("shifted") else row[2])
                          for row in rows if row[1] in unlisted_causes)
    for (cause, what), count in sorted(what_counts.items(), key=lambda item: (item[0][0], -item[1])):
        lines.append(f"{cause:<10} {what:<24} {count:6d}")
    lines.append("")

    lines.append("Nets not listed, by the gap from their old wire to the nearest wire that explains them")
    bands = ((0, 0, "overlap"), (0.5, 50, "1-50 nm"), (50.5, 100, "51-100 nm"),
             (100.5, REACH_UM * 1000, f"101-{REACH_UM * 1000:g} nm"))
    lines.append(f"{'cause':<10}" + "".join(f"{title:>12}" for _, _, title in bands))
    for cause in unlisted_causes[:-1]:
        gaps = [float(row[6].split()[-1]) for row in rows if row[1] == cause]
        lines.append(f"{cause:<10}" + "".join(f"{sum(1 for gap in gaps if low <= gap <= high):12d}"
                                              for low, high, _ in bands))
    lines.append("")

    changed = [row for row in rows if row[1] in dict(CAUSES)]
    rule_only = sum(1 for row in changed if row[2].startswith("rule written only"))
    lines.append(f"changed wires, layers, points or vias: {len(changed) - rule_only} nets; the rule written for a "
                 f"wire alone: {rule_only} more")
    if args.signoff_report:
        try:
            figure = json.loads(Path(args.signoff_report).read_text())["figures"]["nets_rerouted"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"cannot read nets_rerouted from {args.signoff_report}: {error}")
        lines.append(f"sign-off's nets_rerouted: {figure}, against {total} here")
    lines.append(f"metal_changes: {total} nets changed, {counts['none']} with no cause found")
    Path(args.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

if __name__ == "__main__":
    main()
