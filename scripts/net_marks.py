#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"net_marks: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="the ECO's report: NET SPACING route|keep")
    parser.add_argument("--frame", required=True, help="core corners in database units and pixels per unit")
    parser.add_argument("--marks", required=True, help="drawing commands, one file a kind: MARKS.route and MARKS.keep")
    args = parser.parse_args()

    kinds = {}
    for line in open(args.nets):
        fields = line.split()
        if len(fields) != 3 or fields[2] not in ("route", "keep"):
            fail(f"{args.nets}: '{line.strip()}' is not NET SPACING route|keep")
        kinds[fields[0]] = fields[2]
    if not kinds:
        fail(f"{args.nets} names no net")
    x0, y0, x1, y1, scale = (float(value) for value in open(args.frame).read().split())

    # WIRES OF THE NAMED NETS
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    lines = {"route": [], "keep": []}
    found = set()
    inside = False
    kind = None
    with open(args.def_file) as handle:
        for text in handle:
            if text.startswith("NETS "):
                inside = True
                continue
            if text.startswith("END NETS"):
                break
            if not inside:
                continue
            fields = text.split()
            if fields and fields[0] == "-":
                kind = kinds.get(fields[1])
                if kind:
                    found.add(fields[1])
                continue
            if kind is None or not re.match(r"\s*(\+ ROUTED|NEW)\s", text):
                continue
            points = point.findall(text)
            if len(points) < 2:
                continue
            (ax, ay), (bx, by) = points[0], points[1]
            bx = ax if bx == "*" else bx
            by = ay if by == "*" else by
            coordinates = [int(ax), int(ay), int(bx), int(by)]
            pixels = [(coordinates[0] - x0) * scale, (y1 - coordinates[1]) * scale,
                      (coordinates[2] - x0) * scale, (y1 - coordinates[3]) * scale]
            lines[kind].append("line %d,%d %d,%d" % tuple(int(value) for value in pixels))
    missing = set(kinds) - found
    if missing:
        fail(f"{len(missing)} nets of {args.nets} are not in {args.def_file}, first {sorted(missing)[0]}")
    for kind, drawn in lines.items():
        with open(f"{args.marks}.{kind}", "w") as out:
            out.write("\n".join(drawn) + "\n")
    print(f"net_marks: {len(lines['route'])} segments of nets routed again, {len(lines['keep'])} of kept nets")


if __name__ == "__main__":
    main()
