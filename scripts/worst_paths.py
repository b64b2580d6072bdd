import argparse
import json
import re
import sys
from pathlib import Path

CHECKS = [("setup", "SS", "max"), ("hold", "FF", "min")]
TOLERANCE_PS = 0.05 + 1e-6  # the path reports print 0.1 ps
SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)")
FLAT_WNS = re.compile(r"^(setup|hold)\s+(-?\d+(?:\.\d+)?)\s+-?\d+(?:\.\d+)?\s+\d+\s*$")


def fail(message):
    print(f"{Path(sys.argv[0]).stem}: FAIL: {message}")
    sys.exit(1)


# PATH BLOCKS
def read_lines(path):
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not text.strip():
        fail(f"{path} is empty")
    return text.splitlines()


def header_field(lines, key, path, line_number):
    for line in lines:
        if line.startswith(key + ":"):
            value = line.split(":", 1)[1].strip()
            if value:
                return value
    fail(f"{path}:{line_number}: the path has no {key}")


def parse_block(lines, path, line_number, scale):
    where = f"{path}:{line_number}"
    start_text = header_field(lines, "Startpoint", path, line_number)
    start = start_text.split()[0]
    end = header_field(lines, "Endpoint", path, line_number).split()[0]
    group = header_field(lines, "Path Group", path, line_number)
    kind = header_field(lines, "Path Type", path, line_number)

    slacks = [(index, SLACK.match(line)) for index, line in enumerate(lines) if SLACK.match(line)]
    if len(slacks) != 1:
        fail(f"{where}: the path from {start} has {len(slacks)} slack lines, not one")
    slack_index, match = slacks[0]

    arrivals = [index for index, line in enumerate(lines) if line.rstrip().endswith("data arrival time")]
    required = [index for index, line in enumerate(lines) if line.rstrip().endswith("data required time")]
    rules = [index for index, line in enumerate(lines) if line.startswith("---")]
    if not arrivals or not required or not rules or rules[0] >= arrivals[0]:
        fail(f"{where}: the path from {start} has no arrival and required times")
    steps = list(range(rules[0] + 1, arrivals[0]))

    # An input port launches at its external delay, a register at its clock pin.
    if "input port" in start_text:
        named = [index for index in steps if re.search(r"\s" + re.escape(start) + r" \(in\)", lines[index])]
        if named and "input external delay" in lines[named[0] - 1]:
            named[0] -= 1
    else:
        named = [index for index in steps if re.search(r"\s" + re.escape(start) + r"/\S+ \(", lines[index])]
    if not named:
        fail(f"{where}: no line of the path names its startpoint {start}")
    if not steps or end not in lines[steps[-1]]:
        fail(f"{where}: the last line of the path does not name its endpoint {end}")

    launch = named[0]
    first = [index for index in range(launch, launch + 3) if index < steps[-1]]
    excerpt = [lines[index] for index in first]
    if first[-1] + 1 < steps[-1]:
        excerpt.append("    ...")
    excerpt += [lines[steps[-1]], lines[required[0]], lines[slack_index]]

    return {
        "start": start,
        "end": end,
        "group": group,
        "kind": kind,
        "slack": float(match.group(1)) * scale,
        "lines": [line.rstrip() for line in excerpt],
    }


def worst_path(path, kind, scale):
    lines = read_lines(path)
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        fail(f"{path} holds no path")
    blocks = []
    for number, first in enumerate(starts):
        last = starts[number + 1] if number + 1 < len(starts) else len(lines)
        blocks.append(parse_block(lines[first:last], path, first + 1, scale))
    chosen = [block for block in blocks if block["kind"] == kind]
    if not chosen:
        fail(f"{path} holds no path of type {kind}")
    worst = min(chosen, key=lambda block: block["slack"])
    return worst, lines


# SOURCES
# Sign-off runs report in ns and record their worst slacks in report.json. Flat timing reports in
# ps, and its own summary at the head of each report gives the worst slack of each check.
def signoff_path(run, mode, check, corner, kind):
    report = run / "timing" / mode / corner / f"{check}.rpt"
    worst, _ = worst_path(report, kind, 1000.0)
    key = f"{check}_slack_{mode}_{corner}_ns"
    try:
        recorded = json.loads((run / "report.json").read_text())["figures"][key] * 1000.0
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read {key} from {run / 'report.json'}: {error!r}")
    worst["report"] = report.relative_to(run)
    return worst, recorded


def flat_path(folder, mode, check, corner, kind):
    report = folder / f"flat_{mode}_{corner}.txt"
    worst, lines = worst_path(report, kind, 1.0)
    if not any("(slack ps" in line for line in lines):
        fail(f"{report} does not say that its slacks are in ps")
    recorded = [float(match.group(2)) for match in map(FLAT_WNS.match, lines) if match and match.group(1) == check]
    if len(recorded) != 1:
        fail(f"{report} gives no single worst {check} slack in its summary")
    worst["report"] = report.relative_to(folder)
    return worst, recorded[0]


def collect(sources, modes):
    rows = []
    for name, reader, folder in sources:
        for mode in modes:
            for check, corner, kind in CHECKS:
                worst, recorded = reader(folder, mode, check, corner, kind)
                if abs(worst["slack"] - recorded) > TOLERANCE_PS:
                    fail(f"the worst {check} path of {folder / worst['report']} has {worst['slack']:+.1f} ps, "
                         f"but the run records {recorded:+.3f} ps")
                worst.update(source=name, mode=mode, check=check, corner=corner)
                rows.append(worst)
    return rows


# EXCERPT
def table(rows, title):
    text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    cells = [["Source", "Check", "Path group", "Slack (ps)", "Startpoint", "Endpoint"]]
    for row in rows:
        cells.append([row["source"], f"{row['check']}, {row['corner']}", f"``{row['group']}``",
                      f"{row['slack']:+.1f}", f"``{row['start']}``", f"``{row['end']}``"])
    for cell_row in cells:
        text.append(f"   * - {cell_row[0]}")
        text += [f"     - {cell}" for cell in cell_row[1:]]
    return text + [""]


def excerpt(rows, label, modes):
    text = [f"Worst paths of {label} by slack across every path group, setup at SS and hold at FF. "
            "The sign-off runs report in ns and flat timing in ps, and every slack here is in ps.", ""]
    first = [row for row in rows if row["mode"] == modes[0]]
    text += table(first, f"Worst paths of {label}, {modes[0]} mode")
    for row in first:
        text.append(f"{row['source']}, {row['check']} at {row['corner']} in ``{row['report']}`` "
                    f"(``{row['group']}``, {row['slack']:+.1f} ps)::")
        text.append("")
        text += ["    " + line for line in row["lines"]]
        text.append("")
    for mode in modes[1:]:
        text += table([row for row in rows if row["mode"] == mode], f"Worst paths of {label}, {mode} mode")
    return "\n".join(text).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--tile-run", type=Path, required=True)
    parser.add_argument("--top-run", type=Path, required=True)
    parser.add_argument("--eco-run", type=Path)
    parser.add_argument("--flat", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    sources = [(f"tile sign-off (``{args.tile_run.name}``)", signoff_path, args.tile_run),
               (f"top sign-off (``{args.top_run.name}``)", signoff_path, args.top_run)]
    if args.eco_run:
        sources.append((f"ECO top sign-off (``{args.eco_run.name}``)", signoff_path, args.eco_run))
    sources.append(("flat timing", flat_path, args.flat))
    rows = collect(sources, args.modes)

    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text(excerpt(rows, args.label, args.modes))
    for row in rows:
        print(f"{row['mode']:6} {row['check']:5} {row['corner']}  {row['slack']:+8.1f} ps  {row['group']:12}  "
              f"{row['source'].replace('``', '')}: {row['start']} -> {row['end']}")
    print(f"worst_paths: {len(rows)} worst paths of {args.label} written to {args.report}")


if __name__ == "__main__":
    main()
