#!/usr/bin/env python3
"""Compares two abstracts of one macro in outline and pins; obstructions may differ."""

import argparse
import re
import sys


def read(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, flags=re.M | re.S)
    if len(macros) != 1:
        raise ValueError("{} holds {} macros, not one".format(path, len(macros)))
    name, body = macros[0]
    outline = {}
    for key in ("ORIGIN", "SIZE", "SYMMETRY", "SITE", "CLASS"):
        match = re.search(r"^\s*" + key + r" ([^;]*);", body, flags=re.M)
        if match:
            outline[key] = " ".join(match.group(1).split())
    pins = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, flags=re.M | re.S):
        lines = [" ".join(line.split()) for line in pin_body.splitlines() if line.strip()]
        pins[pin] = lines
    if "SIZE" not in outline or not pins:
        raise ValueError("{} has no SIZE or no pins".format(path))
    return name, outline, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    lines = []
    failed = 0
    try:
        reference = read(args.reference)
        candidate = read(args.candidate)
    except (OSError, ValueError) as error:
        print("lef_compare: FAIL: " + str(error))
        sys.exit(1)

    if reference[0] != candidate[0]:
        lines.append("FAIL macro name {} against {}".format(candidate[0], reference[0]))
        failed += 1
    for key in sorted(set(reference[1]) | set(candidate[1])):
        if reference[1].get(key) != candidate[1].get(key):
            lines.append("FAIL {} {} against {}".format(key, candidate[1].get(key), reference[1].get(key)))
            failed += 1
    missing = sorted(set(reference[2]) - set(candidate[2]))
    extra = sorted(set(candidate[2]) - set(reference[2]))
    if missing or extra:
        lines.append("FAIL pins: {} missing (first {}), {} new (first {})".format(len(missing), missing[:3], len(extra), extra[:3]))
        failed += 1
    changed = sorted(pin for pin in set(reference[2]) & set(candidate[2]) if reference[2][pin] != candidate[2][pin])
    if changed:
        lines.append("FAIL {} pins differ in direction, use, layer or shape (first {})".format(len(changed), changed[:3]))
        failed += 1
    lines.append("lef_compare: {} pins and the outline of {} compared, {} differences".format(
        len(reference[2]), reference[0], failed))
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
