import argparse
import re
from collections import defaultdict

from parallel_runs import Buses, fail, read_def, read_lefs

# Instance names that the router's repair gives to the buffers it adds for slew, load, length and noise
REPAIR = re.compile(r"(load_slew|max_length|max_cap|wire|split)\d+$")

# Groups of the top's buses, the first that matches "ROOT to LOADS"
GROUPS = [
    ("scan enable tree", r"^port scan_en to"),
    ("scan chain ports", r"port scan_in|port scan_out|mlsd_tile/scan_"),
    ("resets", r"^port (dsp|ahb)_rst_n to"),
    ("equalizer and codeword inputs", r"^port (eq|cw)_"),
    ("configuration to the tiles", r" to mlsd_tile/cfg_"),
    ("samples to the tiles", r" to mlsd_tile/win_"),
    ("tile results", r"^mlsd_tile/det_"),
    ("record into the SRAMs", r" to (fakeregfile_128x64|fakeram_256x64)/"),
    ("SRAM read data", r"^(fakeregfile_128x64|fakeram_256x64)/"),
    ("fec_ outputs", r" to port fec_"),
    ("AHB ports", r"port ahb_"),
    ("inside the top", r"."),
]


def group(bus):
    return next(name for name, pattern in GROUPS if re.search(pattern, bus))


def added_repeaters(before_path, after_path, macros):
    before = read_def(before_path, [], {})
    after = read_def(after_path, [], {})
    if not after["components"]:
        fail(f"{after_path} places no instance")
    existing = {component[0] for component in before["components"]}
    buses = Buses(after, macros)
    counts = defaultdict(int)
    roots = defaultdict(set)
    group_counts = defaultdict(int)
    group_roots = defaultdict(set)
    for name, master, *_ in after["components"]:
        if name in existing or not REPAIR.match(name) or not buses.repeater(name):
            continue
        net = buses.outputs[name][0]
        bus = buses.bus(net)
        counts[bus] += 1
        roots[bus].add(buses.root(net))
        group_counts[group(bus)] += 1
        group_roots[group(bus)].add(buses.root(net))
    return (counts, roots), (group_counts, group_roots)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", nargs=3, action="append", required=True, metavar=("NAME", "BEFORE", "AFTER"),
                        help="a name and the DEFs before and after the repair")
    parser.add_argument("--lefs", required=True, nargs="+")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    _, macros = read_lefs(args.lefs, [])
    stages = [(name, added_repeaters(before, after, macros)) for name, before, after in args.stage]

    def table(index, names):
        rows = ["".join(f"{name + ' buffers':>16}{name + ' bits':>14}" for name, _ in stages)]
        for key in names:
            rows.append("".join(f"{tables[index][0].get(key, 0):16d}{len(tables[index][1].get(key, ())):14d}"
                                for _, tables in stages) + f"  {key}")
        return rows

    by_bus = {bus for _, tables in stages for bus in tables[0][0]}
    by_bus = sorted(by_bus, key=lambda bus: (-max(tables[0][0].get(bus, 0) for _, tables in stages), bus))
    lines = ["Repeaters added by the repair, by the bus of their net: the register, port or macro pin at the",
             "root of the chain and the family of most of its loads. Bits are the distinct roots.", ""]
    lines.append("By group")
    lines += table(1, [name for name, _ in GROUPS])
    lines.append("".join(f"{sum(tables[1][0].values()):16d}{len(set().union(*tables[1][1].values())):14d}"
                         for _, tables in stages) + "  all")
    lines += ["", "By bus"]
    lines += table(0, by_bus)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(next(line for line in lines if line.endswith("  all")))


if __name__ == "__main__":
    main()
