import argparse
import os
import re
import sys

COLUMNS = [
    ("setup_wns", "setup WNS"), ("setup_tns", "setup TNS"), ("hold_wns", "hold WNS"), ("hold_tns", "hold TNS"),
    ("into_setup", "in setup"), ("into_hold", "in hold"), ("out_of_setup", "out setup"), ("out_of_hold", "out hold"),
    ("seconds", "s"),
]


def read_session(path):
    """Verdict line, figures and pin slacks of one session, or None where it left no verdict."""
    verdict = None
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                if line.startswith("flat_timing: "):
                    verdict = line.strip()
    base = path[:-len(".txt")]
    figures = {}
    pins = {}
    if os.path.exists(base + ".tsv"):
        with open(base + ".tsv") as handle:
            for line in handle:
                name, value = line.rstrip("\n").split("\t")
                figures[name] = value
    if os.path.exists(base + ".pins.tsv"):
        with open(base + ".pins.tsv") as handle:
            for line in handle:
                direction, pin, setup, hold = line.rstrip("\n").split("\t")
                pins[pin] = (setup, hold, direction)
    return verdict, figures, pins


def pin_differences(flat_pins, liberty_pins, index, direction):
    """Liberty slack less flat slack at each pin of one direction that both views time."""
    differences = []
    for pin, slacks in flat_pins.items():
        other = liberty_pins.get(pin)
        if slacks[2] != direction or other is None or slacks[index] == "-" or other[index] == "-":
            continue
        differences.append((float(other[index]) - float(slacks[index]), pin))
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True)
    parser.add_argument("sessions", nargs="+", help="reports named VIEW_MODE_CORNER.txt")
    options = parser.parse_args()

    sessions = {}
    for path in options.sessions:
        match = re.fullmatch(r"(flat|liberty)_(\w+)_(\w+)\.txt", os.path.basename(path))
        if not match:
            raise SystemExit(f"flat_timing: cannot tell view, mode and corner from {path}")
        sessions[match.groups()] = read_session(path)

    lines = ["Flat timing and the top's own view, by mode and corner (slack in ps)", ""]
    header = f"{'mode':<6} {'corner':<6} {'view':<8}" + "".join(f" {title:>10}" for _, title in COLUMNS) + "  verdict"
    lines += [header, "-" * len(header)]
    failures = []
    keys = sorted({(mode, corner) for _, mode, corner in sessions})
    for mode, corner in keys:
        for view in ("flat", "liberty"):
            verdict, figures, _ = sessions.get((view, mode, corner), (None, {}, {}))
            row = f"{mode:<6} {corner:<6} {view:<8}" + "".join(f" {figures.get(key, '-'):>10}" for key, _ in COLUMNS)
            if verdict is None:
                row += "  no verdict"
                failures.append(f"{view} {mode} {corner} left no verdict")
            else:
                row += "  " + verdict.split(":")[1].strip().split()[0]
                if view == "flat" and not verdict.startswith("flat_timing: PASS"):
                    failures.append(f"{mode} {corner}: {verdict[len('flat_timing: '):]}")
            lines.append(row)

    lines += ["", "The top's view less the flat view at the tile pins (ps); positive where the Liberty is optimistic", ""]
    header = f"{'mode':<6} {'corner':<6} {'pins':<7} {'check':<6} {'count':>6} {'mean':>8} {'least':>8} {'largest':>8}  at pin"
    lines += [header, "-" * len(header)]
    for mode, corner in keys:
        flat = sessions.get(("flat", mode, corner))
        liberty = sessions.get(("liberty", mode, corner))
        if not flat or not liberty or not flat[2] or not liberty[2]:
            lines.append(f"{mode:<6} {corner:<6} no pin slacks to compare")
            failures.append(f"{mode} {corner}: no pin slacks to compare")
            continue
        for direction, label in (("into", "inputs"), ("out_of", "outputs")):
            for index, check in ((0, "setup"), (1, "hold")):
                differences = pin_differences(flat[2], liberty[2], index, direction)
                row = f"{mode:<6} {corner:<6} {label:<7} {check:<6} {len(differences):>6}"
                if differences:
                    mean = sum(value for value, _ in differences) / len(differences)
                    least = min(differences)
                    largest = max(differences)
                    row += f" {mean:>8.1f} {least[0]:>8.1f} {largest[0]:>8.1f}  {largest[1]}"
                lines.append(row)

    lines.append("")
    if failures:
        lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"flat_timing: {'FAIL' if failures else 'PASS'}, {len(keys)} modes and corners")
    text = "\n".join(lines) + "\n"
    with open(options.summary, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
