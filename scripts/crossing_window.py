import argparse
import json
import pathlib
import re
import sys

LINE = re.compile(r"^window (\S+) (SS|FF) (-?\d+\.\d) (-?\d+\.\d)$")


def fail(message):
    print(f"crossing_window: FAIL: {message}")
    sys.exit(1)


def bench_window(path):
    text = pathlib.Path(path).read_text()
    values = {}
    for name in ("WINDOW_BEFORE", "WINDOW_AFTER"):
        match = re.search(rf"localparam real {name} = (\d+\.\d+);", text)
        if not match:
            fail(f"no {name} in {path}")
        values[name] = float(match.group(1))
    return values["WINDOW_BEFORE"], values["WINDOW_AFTER"]


def design_window(path):
    runs = json.loads(pathlib.Path(path).read_text())["bench"]["plusargs"]
    windows = set()
    for plusargs in runs:
        before = re.search(r"\+window_before_ns=(\d+\.\d+)", plusargs)
        after = re.search(r"\+window_after_ns=(\d+\.\d+)", plusargs)
        if not before or not after:
            fail(f"a run of {path} sets no window: {plusargs}")
        windows.add((float(before.group(1)), float(after.group(1))))
    if len(windows) != 1:
        fail(f"the runs of {path} set {len(windows)} different windows")
    return windows.pop()


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--bench")
    source.add_argument("--design")
    parser.add_argument("--summary", required=True)
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()

    before, after = bench_window(arguments.bench) if arguments.bench else design_window(arguments.design)
    lines = [f"testbench window: {before * 1000:.1f} ps before a dsp_clk edge to {after * 1000:.1f} ps after it",
             f"{'level':<18} {'corner':<6} {'opens':>8} {'closes':>8}"]
    misses = []
    for report in arguments.reports:
        try:
            text = pathlib.Path(report).read_text().strip()
        except OSError:
            fail(f"cannot read {report}")
        match = LINE.match(text)
        if not match:
            fail(f"{report}: unparsed: {text!r}")
        level, corner, opens, closes = match.group(1), match.group(2), float(match.group(3)), float(match.group(4))
        lines.append(f"{level:<18} {corner:<6} {opens:8.1f} {closes:8.1f}")
        if opens < -before * 1000:
            misses.append(f"{level} {corner} opens {-opens:.1f} ps before a dsp_clk edge, "
                          f"past the window's {before * 1000:.1f} ps")
        if closes > after * 1000:
            misses.append(f"{level} {corner} closes {closes:.1f} ps after a dsp_clk edge, "
                          f"past the window's {after * 1000:.1f} ps")
    pathlib.Path(arguments.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for miss in misses:
        print(f"crossing_window: FAIL: {miss}")
    if misses:
        sys.exit(1)
    print(f"crossing_window: PASS: {len(arguments.reports)} sessions inside the testbench's window")


if __name__ == "__main__":
    main()
