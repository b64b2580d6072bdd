import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Shift every value of one timing arc of a Liberty pin.")
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("pin")
    parser.add_argument("timing_type")
    parser.add_argument("shift", type=float, help="ps added to each value of the arc")
    options = parser.parse_args()

    with open(options.liberty) as handle:
        lines = handle.read().split("\n")

    # The pin's group, then its timing group of the type asked for
    pin_start = next((index for index, line in enumerate(lines)
                      if re.fullmatch(rf'\s*pin\("{re.escape(options.pin)}"\)\s*\{{\s*', line)), None)
    if pin_start is None:
        sys.exit(f"handoff_shift_arc: no pin {options.pin} in {options.liberty}")
    depth = 0
    arc_start = arc_end = None
    for index in range(pin_start, len(lines)):
        line = lines[index]
        if re.match(r"\s*timing\(\)\s*\{", line):
            timing_start = index
            timing_depth = depth
        if re.fullmatch(rf"\s*timing_type\s*:\s*{options.timing_type}\s*;\s*", line) and arc_start is None:
            arc_start = timing_start
            arc_depth = timing_depth
        depth += line.count("{") - line.count("}")
        if arc_start is not None and arc_end is None and depth == arc_depth:
            arc_end = index
        if depth == 0:
            break
    if arc_start is None or arc_end is None:
        sys.exit(f"handoff_shift_arc: pin {options.pin} has no {options.timing_type} arc")

    changed = 0
    inside = False
    for index in range(arc_start, arc_end + 1):
        if "values(" in lines[index]:
            inside = True
        if inside:
            lines[index] = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                                  lambda match: f"{float(match.group()) + options.shift:g}", lines[index])
            changed += 1
            if ");" in lines[index]:
                inside = False
    if changed == 0:
        sys.exit(f"handoff_shift_arc: the {options.timing_type} arc of {options.pin} has no values")

    with open(options.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"handoff_shift_arc: {options.timing_type} of {options.pin} shifted by {options.shift:g} ps on {changed} lines")


if __name__ == "__main__":
    main()
