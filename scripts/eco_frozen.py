#!/usr/bin/env python3
"""Keeps the swept cells listed in the ECO's frozen table equal to those that the ECO swept."""

import argparse
import re
import sys

BEGIN = "  # SWEPT CELLS, written by scripts/eco_frozen.py --write from the ECO's report\n"
END = "  # END OF SWEPT CELLS\n"


def fail(message):
    print("eco_frozen: FAIL: " + message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the ECO's figures, with one line for each swept cell")
    parser.add_argument("--config", required=True)
    parser.add_argument("--write", action="store_true")
    args = parser.parse_args()

    swept = []
    counted = None
    for line in open(args.report):
        words = line.split()
        if words[:1] == ["removed"] and len(words) == 3:
            swept.append(words[1])
        elif words[:1] == ["cells_removed"]:
            counted = int(words[1])
    if counted is None or counted != len(swept):
        fail("the report gives {} swept cells and lists {}".format(counted, len(swept)))

    text = open(args.config).read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        fail("the configuration has no single block of swept cells")
    head, rest = text.split(BEGIN)
    block, tail = rest.split(END)
    listed = re.findall(r'"([^"]+)"', block)

    names = sorted(swept)
    if args.write:
        lines = ["  " + ", ".join('"{}"'.format(name) for name in names[i:i + 8]) + ",\n"
                 for i in range(0, len(names), 8)]
        open(args.config, "w").write(head + BEGIN + "".join(lines) + END + tail)
        print("eco_frozen: {} swept cells written".format(len(names)))
        return
    missing = sorted(set(names) - set(listed))
    extra = sorted(set(listed) - set(names))
    if missing or extra:
        fail("{} swept cells not listed (first {}), {} listed but not swept (first {})".format(
            len(missing), missing[:3], len(extra), extra[:3]))
    print("eco_frozen: PASS: the {} swept cells are listed".format(len(names)))


if __name__ == "__main__":
    main()
