import argparse
import math
import os
import re
import sys
import tomllib

# TARGETS
TILE_UTILIZATION = 0.54
MAX_CHANNEL_UM = 10.0
MAX_SLVT_SHARE = 0.32
TILE_MASTER = "mlsd_tile"
FEED_LAYER = "M9"
GRID_UM = 0.005                 # a feed point is on the plan's array within this distance

results = []


def judge(passed, text):
    results.append((passed, text))
    print(("ok   " if passed else "FAIL ") + text)


# LEF
def read_lefs(paths):
    """Masters and sites by name, each with its class and size in um."""
    masters = {}
    sites = {}
    for path in paths:
        entry = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2 and (entry is None or words[0] == "MACRO"):
                    entry = {"name": words[1], "class": "", "width": 0.0, "height": 0.0}
                    (masters if words[0] == "MACRO" else sites)[words[1]] = entry
                elif entry and words[0] == "CLASS":
                    entry["class"] = " ".join(word for word in words[1:] if word != ";")
                elif entry and words[0] == "SIZE":
                    entry["width"] = float(words[1])
                    entry["height"] = float(words[3])
                elif entry and words[0] == "END" and len(words) > 1 and words[1] == entry["name"]:
                    entry = None
    return masters, sites


def layer_pitch(paths, name):
    """The routing pitch of one layer, from the technology LEF among the paths."""
    for path in paths:
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "LAYER":
                    layer = words[1]
                elif layer == name and words and words[0] == "PITCH":
                    return float(words[1])
                elif words[:2] == ["END", layer]:
                    layer = None
    raise SystemExit(f"check_targets: no LEF gives the pitch of {name}")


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


def read_def(path, with_supply=False):
    design = {"components": [], "rows": [], "die": None, "supply": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                x, y = float(words[3]), float(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x, step_y = float(words[11]), float(words[12])
                design["rows"].append((words[2], x, y, count_x, count_y, step_x, step_y))
            elif words[0] == "COMPONENTS":
                for statement in def_statements(handle, "COMPONENTS"):
                    component = {"name": statement[1], "master": statement[2], "placed": None}
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "COVER"):
                            component["placed"] = (float(statement[index + 2]), float(statement[index + 3]),
                                                   statement[index + 5])
                    design["components"].append(component)
            elif words[0] == "SPECIALNETS" and with_supply:
                for statement in def_statements(handle, "SPECIALNETS"):
                    design["supply"][statement[1]] = supply_rects(statement)
    if "dbu" not in design or design["die"] is None:
        raise SystemExit(f"check_targets: {path} gives no units or die area")
    return design


def supply_rects(statement):
    """Rectangles of the routed paths of a special net, as {layer: [(x0, y0, x1, y1)]}.
    Path ends are taken flush, without extension."""
    rects = {}
    layer = None
    width = 0.0
    points = []
    index = 0

    def close_path():
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            half = width / 2
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            elif y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                continue
            rects.setdefault(layer, []).append(box)

    while index < len(statement):
        word = statement[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 2 < len(statement):
            close_path()
            layer = statement[index + 1]
            width = float(statement[index + 2]) if re.fullmatch(r"\d+", statement[index + 2]) else 0.0
            points = []
            index += 3
            continue
        if word == "(" and layer is not None:
            end = statement.index(")", index)
            coordinates = statement[index + 1:end]
            last = points[-1] if points else (0.0, 0.0)
            x = last[0] if coordinates[0] == "*" else float(coordinates[0])
            y = last[1] if coordinates[1] == "*" else float(coordinates[1])
            points.append((x, y))
            index = end + 1
            continue
        if word == "+" and index + 1 < len(statement) and statement[index + 1] in ("USE", "POLYGON", "RECT"):
            close_path()
            layer = None
            points = []
        index += 1
    close_path()
    return rects


def standard_cells(design, masters, path):
    """Instances counted as cells: every standard cell but taps, fill and decap."""
    cells = []
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            raise SystemExit(f"check_targets: no LEF gives {component['master']}, used in {path}")
        kind = master["class"]
        if kind.startswith("CORE") and kind not in ("CORE WELLTAP", "CORE SPACER"):
            cells.append((component, master))
    return cells


def core_box(design, sites):
    """The box that the rows span, in um."""
    dbu = design["dbu"]
    boxes = []
    for site_name, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        site = sites.get(site_name)
        if site is None:
            raise SystemExit(f"check_targets: no LEF gives the site {site_name}")
        width = count_x * step_x / dbu if count_x > 1 else site["width"]
        height = count_y * step_y / dbu if count_y > 1 else site["height"]
        boxes.append((x / dbu, y / dbu, x / dbu + width, y / dbu + height))
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def slvt_share(cells):
    slvt = sum(1 for component, _ in cells if component["master"].endswith("_SL"))
    return slvt, len(cells)


# PLAN
def plan_bump_arrays(path):
    """Rows of the plan's bump table by rail: first bump centre x and y, pitch x and y, bump width,
    and the offsets of the feed points along each strap."""
    arrays = {}
    number = r"(-?\d+(?:\.\d+)?)"
    pattern = re.compile(rf"^\s*(\w+)\s+{number}\s+{number}\s+{number}\s+{number}\s+{number}\s+(-?\d[-\d., ]*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                offsets = [float(value) for value in re.split(r"[,\s]+", match.group(7).strip()) if value]
                arrays[match.group(1)] = [float(match.group(index)) for index in range(2, 7)] + [offsets]
    return arrays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-floorplan-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lefs", required=True, nargs="+")
    parser.add_argument("--power", required=True, help="the top's sign-off configuration with [power] sources")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tile-outline", metavar="WIDTHxHEIGHT",
                        help="a speed grade's tile keeps this outline in um, and its utilization is reported")
    options = parser.parse_args()
    for path in [options.tile_def, options.tile_floorplan_def, options.top_def, options.power, options.plan] + options.lefs:
        if not os.path.isfile(path):
            raise SystemExit(f"check_targets: {path} does not exist")

    masters, sites = read_lefs(options.lefs)
    tile = read_def(options.tile_def)
    top = read_def(options.top_def, with_supply=True)
    tile_dbu = tile["dbu"]
    top_dbu = top["dbu"]

    # TILE UTILIZATION
    # The floorplan's cells, every flip-flop already a scan flip-flop and no tap, tree or repair
    # cell yet, over the core that the rows span. The outline is the smallest on the M6 track grid
    # that holds them at the target, so one track less must exceed it.
    floorplan = read_def(options.tile_floorplan_def)
    floorplan_dbu = floorplan["dbu"]
    floorplan_cells = standard_cells(floorplan, masters, options.tile_floorplan_def)
    floorplan_area = sum(master["width"] * master["height"] for _, master in floorplan_cells)
    core = core_box(floorplan, sites)
    routed_core = core_box(tile, sites)
    tile_cells = standard_cells(tile, masters, options.tile_def)
    routed_area = sum(master["width"] * master["height"] for _, master in tile_cells)
    if core is None or routed_core is None:
        judge(False, "tile utilization: a tile DEF has no rows")
    else:
        core_width, core_height = core[2] - core[0], core[3] - core[1]
        utilization = floorplan_area / (core_width * core_height)
        die = [value / floorplan_dbu for value in floorplan["die"]]
        die_width, die_height = die[2] - die[0], die[3] - die[1]
        margin = core[1] - die[1]
        row_height = min(sites[name]["height"] for name, *_ in floorplan["rows"])
        site_width = min(sites[name]["width"] for name, *_ in floorplan["rows"])
        pitch = layer_pitch(options.lefs, "M6")
        smaller_height = die_height - pitch
        smaller_rows = math.floor((smaller_height - 2 * margin) / row_height + 1e-9)
        smaller_sites = math.floor((smaller_height * die_width / die_height - 2 * margin) / site_width + 1e-9)
        smaller = floorplan_area / (smaller_rows * row_height * smaller_sites * site_width)
        routed = routed_area / ((routed_core[2] - routed_core[0]) * (routed_core[3] - routed_core[1]))
        if options.tile_outline:
            # A speed grade keeps the outline that the 1.0 GHz tile took at the target, so its cells
            # may fill that core further.
            outline_width, outline_height = (float(value) for value in options.tile_outline.split("x"))
            judge(abs(die_width - outline_width) < 1e-3 and abs(die_height - outline_height) < 1e-3,
                  f"tile outline {die_width:.3f} x {die_height:.3f} um, to keep {outline_width:.3f} x {outline_height:.3f} um; "
                  f"utilization {100 * utilization:.2f}% at the floorplan ({len(floorplan_cells)} cells, {floorplan_area:.1f} um2), "
                  f"routed {100 * routed:.1f}% ({len(tile_cells)} cells with the tree, repair and hold cells, no taps or fill)")
        else:
            judge(utilization <= TILE_UTILIZATION < smaller,
                  f"tile utilization {100 * utilization:.2f}% at the floorplan ({len(floorplan_cells)} cells, {floorplan_area:.1f} um2 "
                  f"over a core of {core_width:.3f} x {core_height:.3f} um), target {100 * TILE_UTILIZATION:.0f}%, and "
                  f"{100 * smaller:.2f}% on the outline one M6 track lower; routed {100 * routed:.1f}% "
                  f"({len(tile_cells)} cells with the tree, repair and hold cells, no taps or fill)")

    # CHANNELS BETWEEN TILES
    tile_width = (tile["die"][2] - tile["die"][0]) / tile_dbu
    tile_height = (tile["die"][3] - tile["die"][1]) / tile_dbu
    placed_tiles = []
    for component in top["components"]:
        if component["master"] != TILE_MASTER:
            continue
        if component["placed"] is None:
            judge(False, f"channels between tiles: {component['name']} is not placed")
            continue
        x, y, orientation = component["placed"]
        width, height = (tile_height, tile_width) if orientation in ("E", "W", "FE", "FW") else (tile_width, tile_height)
        placed_tiles.append((component["name"], x / top_dbu, y / top_dbu, x / top_dbu + width, y / top_dbu + height))
    rows = {}
    for placed in placed_tiles:
        rows.setdefault(round(placed[2], 3), []).append(placed)
    channels = []
    for row in rows.values():
        row.sort(key=lambda placed: placed[1])
        for left, right in zip(row, row[1:]):
            channels.append((right[1] - left[3], left[0], right[0]))
    if len(placed_tiles) < 2 or not channels:
        judge(False, f"channels between tiles: {len(placed_tiles)} tiles placed in the top, no channel to measure")
    else:
        widest = max(channels)
        narrowest = min(channels)
        judge(narrowest[0] >= 0 and widest[0] <= MAX_CHANNEL_UM,
              f"channels between tiles: {len(channels)} in {len(rows)} rows, {narrowest[0]:.3f} to {widest[0]:.3f} um "
              f"(widest between {widest[1]} and {widest[2]}), at most {MAX_CHANNEL_UM:.0f} um")

    # SLVT SHARE
    tile_slvt, tile_count = slvt_share(tile_cells)
    top_cells = standard_cells(top, masters, options.top_def)
    top_slvt, top_count = slvt_share(top_cells)
    copies = len(placed_tiles)
    whole_slvt = top_slvt + copies * tile_slvt
    whole_count = top_count + copies * tile_count
    for level, slvt, count in (("tile", tile_slvt, tile_count), ("top", top_slvt, top_count),
                               (f"whole (top and {copies} tiles)", whole_slvt, whole_count)):
        share = slvt / count if count else math.inf
        judge(count > 0 and share <= MAX_SLVT_SHARE,
              f"SLVT share of the {level}: {100 * share:.1f}% ({slvt} of {count} cells), at most {100 * MAX_SLVT_SHARE:.0f}%")

    # IR FEED POINTS
    # The sign-off configuration's sources stand for the bumps. Each must lie on an M9 strap of
    # its rail, and every strap of the rail under a bump of the plan's array must be fed at the
    # plan's points along it.
    with open(options.power, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    arrays = plan_bump_arrays(options.plan)
    die_width = (top["die"][2] - top["die"][0]) / top_dbu
    die_height = (top["die"][3] - top["die"][1]) / top_dbu
    if not sources:
        judge(False, f"IR feed points: {options.power} gives no [power] sources")
    for rail, points in sorted(sources.items()):
        straps = [tuple(value / top_dbu for value in box)
                  for box in top["supply"].get(rail, {}).get(FEED_LAYER, [])]
        off_strap = [(x, y) for layer, x, y in points
                     if layer != FEED_LAYER or not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in straps)]
        text = f"{rail} feed points on the {FEED_LAYER} straps of the routed top: {len(points) - len(off_strap)} of {len(points)}"
        if off_strap:
            text += f", first one off at ({off_strap[0][0]:.3f}, {off_strap[0][1]:.3f})"
        judge(bool(points) and bool(straps) and not off_strap, text + f" ({len(straps)} straps)")

        if rail not in arrays:
            judge(False, f"{rail} feed points against the plan: the plan gives no bump array for {rail}")
            continue
        first_x, first_y, pitch_x, pitch_y, bump, offsets = arrays[rail]
        columns = [first_x + index * pitch_x for index in range(math.ceil(-first_x / pitch_x), 1 + math.floor((die_width - first_x) / pitch_x))]
        rows = [first_y + index * pitch_y for index in range(math.ceil(-first_y / pitch_y), 1 + math.floor((die_height - first_y) / pitch_y))]
        expected = set()
        for centre_x in columns:
            for x0, y0, x1, y1 in straps:
                if abs((x0 + x1) / 2 - centre_x) > bump / 2 or x1 - x0 > y1 - y0:
                    continue
                for centre_y in rows:
                    for offset in offsets:
                        if y0 <= centre_y + offset <= y1:
                            expected.add((round((x0 + x1) / 2, 3), round(centre_y + offset, 3)))
        given = [(x, y) for _, x, y in points]
        unplanned = [point for point in given
                     if not any(abs(point[0] - x) <= GRID_UM and abs(point[1] - y) <= GRID_UM for x, y in expected)]
        missing = [point for point in sorted(expected)
                   if not any(abs(point[0] - x) <= GRID_UM and abs(point[1] - y) <= GRID_UM for x, y in given)]
        text = (f"{rail} feed points against the plan ({len(columns)} x {len(rows)} bumps of {bump:g} um from "
                f"({first_x:g}, {first_y:g}) at {pitch_x:g} x {pitch_y:g} um, {len(offsets)} points a strap): "
                f"{len(given) - len(unplanned)} of {len(given)} where the plan puts them, {len(missing)} of {len(expected)} missing")
        if unplanned:
            text += f", first unplanned at ({unplanned[0][0]:.3f}, {unplanned[0][1]:.3f})"
        if missing:
            text += f", first missing at ({missing[0][0]:.3f}, {missing[0][1]:.3f})"
        judge(bool(expected) and not unplanned and not missing, text)

    passed = sum(1 for ok, _ in results if ok)
    failed = len(results) - passed
    summary = f"targets: {passed} passed, {failed} failed"
    print(summary)
    with open(options.report, "w") as report:
        for ok, text in results:
            report.write(("ok   " if ok else "FAIL ") + text + "\n")
        report.write(summary + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
