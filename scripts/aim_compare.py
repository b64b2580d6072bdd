import pathlib
import re
import sys

AIM = re.compile(r"^\[(\d+)\] (\w+): (aimed read of 0x[0-9a-f]{3}: address phase in cycle \d+, beat \d+ in cycle \d+, "
                 r"fetch in cycle \d+)$")
AIMING_RUNS = ("hist", "log")


def fail(message):
    print(f"aim_compare: FAIL: {message}")
    sys.exit(1)


def read_runs(folder):
    folder = pathlib.Path(folder)
    logs = sorted(folder.glob("run*.log"))
    if not logs:
        fail(f"no run logs in {folder}")
    runs = {}
    for log in logs:
        lines = log.read_text().splitlines()
        if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
            fail(f"{log} did not pass")
        aims = []
        test = None
        for line in lines:
            match = AIM.match(line)
            if match:
                aims.append(f"{match.group(1)} {match.group(3)}")
                test = match.group(2)
            elif "aimed read" in line and "BENCH" not in line:
                fail(f"{log}: unparsed line: {line}")
        runs[log.name] = (test, aims)
    return runs


def main(rule_folder, fixed_folder):
    rule = read_runs(rule_folder)
    fixed = read_runs(fixed_folder)
    if sorted(rule) != sorted(fixed):
        fail(f"{rule_folder} and {fixed_folder} hold different runs")
    tests = {test for test, aims in rule.values() if aims}
    missing = [name for name in AIMING_RUNS if name not in tests]
    if missing:
        fail(f"no aimed read in the {' and '.join(missing)} run of {rule_folder}")
    total = 0
    for name in sorted(rule, key=lambda log: int(re.sub(r"\D", "", log))):
        if rule[name][1] != fixed[name][1]:
            for ours, theirs in zip(rule[name][1] + [""] * len(fixed[name][1]), fixed[name][1] + [""] * len(rule[name][1])):
                if ours != theirs:
                    fail(f"{name}: '{ours}' under the rule, '{theirs}' under the fixed fetch")
        total += len(rule[name][1])
        print(f"{name} ({rule[name][0] or 'no aimed read'}): {len(rule[name][1])} aimed reads, the same under both")
    print(f"aim_compare: PASS: {total} aimed reads in {len(rule)} runs, the same under both")


if __name__ == "__main__":
    main(*sys.argv[1:])
