import argparse
import csv
import sys

COLUMNS = ["port", "direction", "check", "launch", "capture", "value", "external", "slack", "register"]
KINDS = [
    ("input", "setup", "input setup requirement"),
    ("input", "hold", "input hold requirement"),
    ("output", "setup", "clock to output, latest"),
    ("output", "hold", "clock to output, earliest"),
]


def read_table(path):
    """Rows of one session by port and check."""
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != COLUMNS:
                raise SystemExit(f"handoff_compare: {path} has columns {reader.fieldnames}, not {COLUMNS}")
            rows = {(row["port"], row["check"]): row for row in reader}
    except FileNotFoundError:
        raise SystemExit(f"handoff_compare: no table {path}")
    if not rows:
        raise SystemExit(f"handoff_compare: {path} has no rows")
    return rows


def optimism(flat, liberty):
    """How far the Liberty is optimistic against flat timing (ps); negative where it is pessimistic."""
    flat_value = float(flat["value"])
    liberty_value = float(liberty["value"])
    if flat["direction"] == "output" and flat["check"] == "hold":
        return liberty_value - flat_value
    return flat_value - liberty_value


def compare_corner(corner, flat_path, liberty_path, tolerance):
    flat_rows = read_table(flat_path)
    liberty_rows = read_table(liberty_path)
    failures = []
    differences = []
    exceptions = []
    untimed = []
    for key in sorted(set(flat_rows) | set(liberty_rows)):
        port, check = key
        flat = flat_rows.get(key)
        liberty = liberty_rows.get(key)
        if flat is None or liberty is None:
            failures.append(f"{corner} {port} {check}: only in the {'Liberty' if flat is None else 'flat'} table")
            continue
        flat_timed = flat["value"] != "-"
        liberty_timed = liberty["value"] != "-"
        if flat["launch"] == "none":
            exceptions.append(f"{port} {check}")
            continue
        if not flat_timed and not liberty_timed:
            untimed.append(f"{port} {check}")
            continue
        if flat_timed != liberty_timed:
            failures.append(f"{corner} {port} {check}: timed in the {'flat' if flat_timed else 'Liberty'} view alone")
            continue
        if (flat["launch"], flat["capture"]) != (liberty["launch"], liberty["capture"]):
            failures.append(f"{corner} {port} {check}: clocks {flat['launch']} to {flat['capture']} flat, "
                            f"{liberty['launch']} to {liberty['capture']} in the Liberty")
            continue
        difference = optimism(flat, liberty)
        differences.append((difference, port, flat, liberty))
        if difference > tolerance:
            failures.append(f"{corner} {port} {check}: the Liberty is {difference:.2f} ps optimistic "
                            f"({float(liberty['value']):.2f} against {float(flat['value']):.2f} ps flat)")
    return differences, exceptions, untimed, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, required=True, help="ps of optimism allowed")
    parser.add_argument("--report", required=True)
    parser.add_argument("--worst", type=int, default=10, help="ports listed per corner")
    parser.add_argument("--mode", help="the constraints' mode, named in the title unless functional")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "FLAT", "LIBERTY"))
    options = parser.parse_args()

    title = "The top's Liberty against flat timing at its ports (ps)"
    if options.mode:
        title = f"The top's Liberty of the {options.mode} mode against flat timing at its ports (ps)"
    lines = [title, "",
             "Difference: positive where the Liberty is optimistic", ""]
    header = f"{'corner':<7} {'check':<27} {'ports':>6} {'mean':>8} {'least':>8} {'worst':>8}  at port"
    lines += [header, "-" * len(header)]
    failures = []
    passed = 0
    details = []
    for corner, flat_path, liberty_path in options.corner:
        differences, exceptions, untimed, corner_failures = compare_corner(
            corner, flat_path, liberty_path, options.tolerance)
        failures += corner_failures
        passed += sum(1 for entry in differences if entry[0] <= options.tolerance)
        for direction, check, title in KINDS:
            values = [entry for entry in differences if entry[2]["direction"] == direction and entry[2]["check"] == check]
            if not values:
                lines.append(f"{corner:<7} {title:<27} {0:>6}")
                failures.append(f"{corner} {title}: no port compared")
                continue
            mean = sum(entry[0] for entry in values) / len(values)
            least = min(values, key=lambda entry: entry[0])
            worst = max(values, key=lambda entry: entry[0])
            lines.append(f"{corner:<7} {title:<27} {len(values):>6} {mean:>8.2f} {least[0]:>8.2f} {worst[0]:>8.2f}  {worst[1]}")

        details += ["", f"Worst ports at {corner}", "",
                    f"{'port':<20} {'check':<10} {'flat':>9} {'Liberty':>9} {'diff':>7}  register"]
        for difference, port, flat, liberty in sorted(differences, key=lambda entry: -entry[0])[:options.worst]:
            label = f"{'in' if flat['direction'] == 'input' else 'out'} {flat['check']}"
            details.append(f"{port:<20} {label:<10} {float(flat['value']):>9.2f} "
                           f"{float(liberty['value']):>9.2f} {difference:>7.2f}  {flat['register']}")
        if exceptions:
            details.append(f"Not compared at {corner}, bounded by set_max_delay alone: {', '.join(exceptions)}")
        details.append(f"Untimed in both views at {corner}: {len(untimed)} port checks")

    lines += details + [""]
    lines += [f"FAIL {failure}" for failure in failures[:50]]
    if len(failures) > 50:
        lines.append(f"... and {len(failures) - 50} more")
    lines.append(f"Tolerance {options.tolerance:g} ps of optimism")
    lines.append(f"handoff_compare: {passed} passed, {len(failures)} failed")
    text = "\n".join(lines) + "\n"
    with open(options.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
