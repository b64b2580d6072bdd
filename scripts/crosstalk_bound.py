#!/usr/bin/env python3
import argparse
import os
import re
import sys

JUDGED = {"SS": "setup", "FF": "hold"}
COLUMNS = [("setup_wns", "setup"), ("hold_wns", "hold"), ("tile_setup", "tile setup"), ("tile_hold", "tile hold"),
           ("top_setup", "top setup"), ("top_hold", "top hold"), ("setup_failing", "setup ends"),
           ("hold_failing", "hold ends")]


def fail(message, lines=None, summary=None):
    if lines is not None and summary:
        with open(summary, "w") as out:
            out.write("\n".join(lines + ["", f"crosstalk_bound: FAIL: {message}"]) + "\n")
    print(f"crosstalk_bound: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True)
    parser.add_argument("sessions", nargs="+", help="reports named bound_MODE_CORNER.txt")
    args = parser.parse_args()

    sessions = []
    for path in args.sessions:
        match = re.fullmatch(r"bound_(\w+)_(SS|FF)\.txt", os.path.basename(path))
        if not match:
            fail(f"cannot tell mode and corner from {path}")
        verdict = None
        if os.path.exists(path):
            with open(path) as handle:
                for line in handle:
                    if line.startswith("flat_timing: "):
                        verdict = line.strip()
        if verdict is None:
            fail(f"{path} left no verdict")
        sessions.append((match.group(1), match.group(2), path, verdict))

    lines = ["Crosstalk bound: coupling x2 in late delays, x0 in early delays (slack in ps)", ""]
    header = f"{'mode':<6} {'corner':<6} {'judged':<6}" + "".join(f" {title:>11}" for _, title in COLUMNS)
    lines += [header, "-" * len(header)]
    failures = []
    for mode, corner, path, verdict in sorted(sessions):
        figures = {}
        tsv = path[:-len(".txt")] + ".tsv"
        if not os.path.exists(tsv):
            fail(f"{tsv} is missing", lines, args.summary)
        with open(tsv) as handle:
            for line in handle:
                name, value = line.rstrip("\n").split("\t")
                figures[name] = value
        check = JUDGED[corner]
        if f"{check}_wns" not in figures:
            fail(f"{tsv} has no {check} slack", lines, args.summary)
        lines.append(f"{mode:<6} {corner:<6} {check:<6}" + "".join(f" {figures.get(key, '-'):>11}" for key, _ in COLUMNS))
        if float(figures[f"{check}_wns"]) < 0:
            failures.append(f"{mode} {corner} {check} {figures[f'{check}_wns']} ps")

    lines.append("")
    if failures:
        lines.append(f"crosstalk_bound: FAIL: {', '.join(failures)}")
    else:
        lines.append("crosstalk_bound: PASS")
    with open(args.summary, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
