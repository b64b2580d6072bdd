#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import defaultdict


def fail(message):
    print(f"spef_ground: FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# EXTRA COUPLING BY NET
# A top net takes its sum over every tile it crosses. A tile net takes the largest sum over the
# tile's instances, since every instance reads the same parasitics.
def extra_by_net(path, level):
    per_instance = defaultdict(float)
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    needed = {"victim_level", "victim_net", "tile_instance", "coupling_ff"}
    if not rows or not needed <= set(rows[0]):
        fail(f"{path} has no rows with the columns {', '.join(sorted(needed))}")
    for row in rows:
        if row["victim_level"] != level:
            continue
        try:
            value = float(row["coupling_ff"])
        except ValueError:
            fail(f"{path}: coupling '{row['coupling_ff']}' of {row['victim_net']} is no number")
        per_instance[(plain(row["victim_net"]), row["tile_instance"])] += value
    extra = defaultdict(float)
    for (net, _), value in per_instance.items():
        extra[net] = max(extra[net], value) if level == "tile" else extra[net] + value
    return extra


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--extra", required=True, help="coupling pairs that the level's extraction does not see")
    parser.add_argument("--level", required=True, choices=["top", "tile"])
    parser.add_argument("--factor", type=float, default=2.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    extra = extra_by_net(args.extra, args.level)

    try:
        source = open(args.spef)
    except OSError as error:
        fail(f"cannot read {args.spef}: {error}")

    # SPEF
    # The pairs are in fF, and unit_scale is the fF of one capacitance unit of the SPEF.
    names = {}
    lines = []
    net = None
    loads = []
    cap_ids = 0
    couplings = 0
    nets_seen = set()
    added_total = 0.0
    section = None
    unit_scale = None
    with source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("*C_UNIT"):
                fields = stripped.split()
                scale = {"PF": 1000.0, "FF": 1.0}.get(fields[2].upper())
                if scale is None:
                    fail(f"{args.spef}: capacitance unit {fields[2]} not understood")
                unit_scale = scale * float(fields[1])
            elif stripped == "*NAME_MAP":
                section = "map"
            elif section == "map" and stripped.startswith("*") and not stripped.startswith("*PORTS") \
                    and not stripped.startswith("*D_NET"):
                fields = stripped.split()
                if len(fields) == 2:
                    names[fields[0]] = plain(fields[1])
            elif stripped.startswith("*PORTS") or stripped.startswith("*D_NET"):
                section = None

            if stripped.startswith("*D_NET"):
                fields = stripped.split()
                net = names.get(fields[1], plain(fields[1]))
                nets_seen.add(net)
                loads = []
                cap_ids = 0
                section = "net"
            elif net is not None and (stripped.startswith("*I ") or stripped.startswith("*P ")):
                fields = stripped.split()
                if fields[2] == ("I" if fields[0] == "*I" else "O"):
                    loads.append(fields[1])
            elif net is not None and stripped and stripped[0].isdigit() and section == "cap":
                fields = stripped.split()
                cap_ids = max(cap_ids, int(fields[0]))
                if len(fields) == 4:
                    couplings += 1
            elif stripped == "*CAP":
                section = "cap"
            elif stripped in ("*RES", "*END") and net is not None:
                if section == "cap" and net in extra and extra[net] > 0:
                    if unit_scale is None:
                        fail(f"{args.spef} has no *C_UNIT")
                    if not loads:
                        fail(f"{args.spef}: net {net} has extra coupling but no load pin")
                    share = args.factor * extra[net] / unit_scale / len(loads)
                    for load in loads:
                        cap_ids += 1
                        lines.append(f"{cap_ids} {load} {share:.6g}\n")
                    added_total += args.factor * extra[net]
                    extra[net] = -extra[net]
                section = "res" if stripped == "*RES" else None
                if stripped == "*END":
                    net = None
            lines.append(line)

    if couplings == 0:
        fail(f"{args.spef} holds no coupling capacitance, so the bound would count none")
    missing = [net for net, value in extra.items() if value > 0]
    if missing:
        fail(f"{len(missing)} nets of the pairs are not in {args.spef} or have no *CAP section, first {missing[0]}")

    with open(args.out, "w") as out:
        out.writelines(lines)
    print(f"spef_ground: {args.out}: {couplings} coupling capacitances kept, "
          f"{sum(1 for value in extra.values() if value < 0)} {args.level} nets given "
          f"{added_total:.1f} fF of ground capacitance for coupling over the tiles")


if __name__ == "__main__":
    main()
