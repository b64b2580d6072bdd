#!/usr/bin/env python3
"""Splits the top's sign-off power into the tiles, the SRAMs and the top's own cells."""
import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path

# Instance names that the layout steps give to the cells they add
PURPOSES = [
    ("clock tree", ("clkbuf", "clkload", "clkinv")),
    ("hold cells", ("hold",)),
    ("port buffers", ("input", "output")),
    ("repeaters", ("load_slew", "max_length", "max_cap", "wire", "split", "rebuffer")),
]
PHYSICAL = ("DECAP", "FILLER", "TAPCELL")
TOLERANCE_MW = 0.01


def fail(message):
    print(f"power_groups: FAIL: {message}")
    sys.exit(1)


def read_json(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        fail(f"{path} has no figure {name}")
    return float(value)


def purpose(instance):
    for name, prefixes in PURPOSES:
        if instance.startswith(prefixes):
            return name
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--tile-master", default="mlsd_tile")
    parser.add_argument("--report", required=True)
    parser.add_argument("--own-at-most", type=float, help="bound on the top's own cells, in mW")
    args = parser.parse_args()

    top = read_json(args.top_report)
    tile = read_json(args.tile_report)
    total_mw = figure(top, "power_mw", args.top_report)
    macro_mw = figure(top, "macro_power_mw", args.top_report)
    tile_mw = figure(tile, "power_mw", args.tile_report)
    try:
        planned = tomllib.loads(Path(args.limits).read_text())["power"]["macro_mw"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no [power] macro_mw in {args.limits}: {error}")

    # INSTANCES
    tiles = 0
    sram_count = {}
    sram_liberty_mw = 0.0
    own_mw = {}
    own_count = {}
    try:
        with open(args.instances, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {args.instances}: {error}")
    if not rows:
        fail(f"{args.instances} lists no instance")
    for line, row in enumerate(rows, start=2):
        try:
            power_mw = float(row["total_w"]) * 1e3
            cell = row["cell"]
            instance = row["instance"]
        except (KeyError, TypeError, ValueError):
            fail(f"{args.instances} line {line} cannot be read")
        if cell == args.tile_master:
            tiles += 1
            if power_mw != 0:
                fail(f"{instance} carries {power_mw:.3f} mW in the top's own analysis")
        elif cell in planned:
            sram_count[cell] = sram_count.get(cell, 0) + 1
            sram_liberty_mw += power_mw
        elif cell.startswith(PHYSICAL):
            if power_mw != 0:
                fail(f"{instance} ({cell}) carries {power_mw:.3f} mW")
        else:
            group = purpose(instance)
            own_mw[group] = own_mw.get(group, 0.0) + power_mw
            own_count[group] = own_count.get(group, 0) + 1
    if tiles == 0 or not sram_count:
        fail(f"{args.instances} holds {tiles} tiles and {sum(sram_count.values())} SRAMs")

    # GROUPS
    tiles_mw = tiles * tile_mw
    sram_planned_mw = sum(count * planned[cell] for cell, count in sram_count.items())
    own_total_mw = sum(own_mw.values())
    if abs(tiles_mw + sram_liberty_mw + sram_planned_mw - macro_mw) > TOLERANCE_MW:
        fail(f"macro power {macro_mw:.3f} mW is not tiles {tiles_mw:.3f} + SRAMs by Liberty "
             f"{sram_liberty_mw:.3f} + SRAMs as planned {sram_planned_mw:.3f} mW")
    if abs(macro_mw + own_total_mw - total_mw) > TOLERANCE_MW:
        fail(f"total {total_mw:.3f} mW is not macros {macro_mw:.3f} + own cells {own_total_mw:.3f} mW")

    # REPORT
    lines = [
        f"{'group':<34} {'cells':>7} {'mW':>9}",
        f"{'tiles, from their own run':<34} {tiles:>7} {tiles_mw:>9.2f}",
        f"{'SRAMs by their Liberty':<34} {sum(sram_count.values()):>7} {sram_liberty_mw:>9.2f}",
        f"{'SRAMs as planned (added on top)':<34} {sum(sram_count.values()):>7} {sram_planned_mw:>9.2f}",
        f"{'top own cells':<34} {sum(own_count.values()):>7} {own_total_mw:>9.2f}",
    ]
    for group, _ in [("logic", None)] + PURPOSES:
        lines.append(f"{'  ' + group:<34} {own_count.get(group, 0):>7} {own_mw.get(group, 0.0):>9.2f}")
    lines.append(f"{'total':<34} {'':>7} {total_mw:>9.2f}")
    if args.own_at_most is not None and own_total_mw > args.own_at_most:
        lines.append(f"power_groups: FAIL: the top's own cells draw {own_total_mw:.2f} mW, over {args.own_at_most:.2f} mW")
        Path(args.report).write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        sys.exit(1)
    lines.append(f"power_groups: PASS, the groups add up to the sign-off total of {total_mw:.2f} mW")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
