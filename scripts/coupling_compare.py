import argparse
import re
import sys
from collections import OrderedDict

SOURCES = ("flow", "signoff")
ROLES = ("common", "launch", "data", "capture")
ROLE_NOTE = {
    "common": "clock nets on both branches, whose late and early difference the timer credits back",
    "launch": "launch clock alone, early: ground only",
    "data": "data path, early: ground only",
    "capture": "capture clock alone, late: ground and twice the coupling",
}
HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*POWER_NETS",
               "*GROUND_NETS"}
TILE_NET = re.compile(r"^(u_tile_\d+)/(.+)$")


def fail(message):
    print(f"coupling_compare: FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is no number")


# SPEF
# Per net: the total of its *D_NET line, the sum of its grounded capacitances (three fields) and
# of its couplings (four fields), in fF. Any line that is not one of the forms below fails.
class Spef:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.nets = {}
        self.read()

    def read(self):
        try:
            handle = open(self.path)
        except OSError as error:
            fail(f"cannot read {self.path}: {error}")
        names = {}
        section = None
        net = None
        scale = None
        with handle:
            for count, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                where = f"{self.path}:{count}"
                key = fields[0]
                keyword = key.startswith("*") and not key[1:2].isdigit()
                if keyword and key == "*D_NET":
                    if len(fields) != 3 or net is not None:
                        fail(f"{where}: cannot parse '{line.strip()}'")
                    name = fields[1]
                    if name.startswith("*"):
                        if name not in names:
                            fail(f"{where}: net {name} is not in the name map")
                        name = names[name]
                    name = plain(name)
                    if name in self.nets:
                        fail(f"{where}: net {name} has a second *D_NET")
                    if scale is None:
                        fail(f"{where}: no *C_UNIT before the first net")
                    net = {"total": number(fields[2], where) * scale, "ground": 0.0, "coupling": 0.0, "pairs": 0}
                    self.nets[name] = net
                    section = "net"
                elif keyword and key in ("*CONN", "*CAP", "*RES") and net is not None and len(fields) == 1:
                    section = key[1:].lower()
                elif keyword and key == "*END" and net is not None:
                    net = None
                    section = None
                elif keyword and key in ("*P", "*I") and section == "conn" and len(fields) >= 3:
                    pass
                elif keyword and key == "*NAME_MAP" and net is None:
                    section = "name_map"
                elif keyword and key == "*PORTS" and net is None:
                    section = "ports"
                elif keyword and key in HEADER_KEYS and net is None:
                    self.header[key] = " ".join(fields[1:])
                    if key == "*C_UNIT":
                        unit = {"PF": 1000.0, "FF": 1.0}.get(fields[-1].upper())
                        if len(fields) != 3 or unit is None:
                            fail(f"{where}: capacitance unit '{line.strip()}' not understood")
                        scale = unit * number(fields[1], where)
                    section = None
                elif keyword:
                    fail(f"{where}: cannot parse '{line.strip()}'")
                elif section == "name_map" and len(fields) == 2 and key.startswith("*"):
                    names[key] = fields[1]
                elif section == "ports" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                    pass
                elif section == "cap" and len(fields) == 3:
                    net["ground"] += number(fields[2], where) * scale
                elif section == "cap" and len(fields) == 4:
                    net["coupling"] += number(fields[3], where) * scale
                    net["pairs"] += 1
                elif section == "res" and len(fields) == 4:
                    number(fields[3], where)
                else:
                    fail(f"{where}: cannot parse '{line.strip()}'")
        if net is not None:
            fail(f"{self.path}: the last net has no *END")
        if not self.nets:
            fail(f"{self.path} holds no net")

    def net(self, name):
        found = self.nets.get(plain(name))
        if found is None:
            fail(f"net {name} is not in {self.path}")
        if abs(found["total"] - found["ground"] - found["coupling"]) > max(0.001, 0.001 * found["total"]):
            fail(f"{self.path}: the capacitances of net {name} add up to {found['ground'] + found['coupling']:.4f} fF, "
                 f"its *D_NET line gives {found['total']:.4f} fF")
        return found

    def summary(self):
        ground = sum(net["ground"] for net in self.nets.values())
        coupling = sum(net["coupling"] for net in self.nets.values())
        total = sum(net["total"] for net in self.nets.values())
        pairs = sum(net["pairs"] for net in self.nets.values())
        off = max(abs(net["total"] - net["ground"] - net["coupling"]) for net in self.nets.values())
        program = f"{self.header.get('*PROGRAM', '?')} {self.header.get('*VERSION', '?')}".replace('"', "")
        return (f"{len(self.nets)} nets, *D_NET totals {total:.1f} fF, ground {ground:.1f} fF, coupling {coupling:.1f} fF "
                f"in {pairs} coupling lines ({100 * coupling / (ground + coupling):.1f}% coupling); "
                f"largest gap between a net's total and its parts {off:.4f} fF; written by {program}")


# PATH LISTINGS
# session <verdict> | path <rank> <slack> <start> <end> | net <rank> <role> <net> | end <count>
def read_paths(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if lines and lines[0].startswith("coupling_paths: FAIL"):
        fail(f"{path}: {lines[0]}")
    paths = OrderedDict()
    verdict = None
    ended = None
    for count, line in enumerate(lines, 1):
        fields = line.split("\t")
        where = f"{path}:{count}"
        if fields[0] == "session" and len(fields) == 2 and verdict is None:
            verdict = fields[1]
        elif fields[0] == "path" and len(fields) == 5 and ended is None:
            rank = int(fields[1]) if fields[1].isdigit() else fail(f"{where}: cannot parse '{line}'")
            paths[rank] = {"slack": number(fields[2], where), "start": fields[3], "end": fields[4], "nets": []}
        elif fields[0] == "net" and len(fields) == 4 and ended is None:
            rank = int(fields[1]) if fields[1].isdigit() else fail(f"{where}: cannot parse '{line}'")
            if rank not in paths or fields[2] not in ("launch_clock", "data", "capture_clock") or not fields[3]:
                fail(f"{where}: cannot parse '{line}'")
            paths[rank]["nets"].append((fields[2], fields[3]))
        elif fields[0] == "end" and len(fields) == 2 and ended is None:
            ended = fields[1]
        else:
            fail(f"{where}: cannot parse '{line}'")
    if verdict is None or not verdict.startswith("flat_timing: "):
        fail(f"{path} names no verdict of the bound's session")
    if ended is None or ended != str(len(paths)):
        fail(f"{path} is cut short: it ends without 'end {len(paths)}'")
    if not paths:
        fail(f"{path} lists no endpoint")
    for rank, found in paths.items():
        if not any(role == "data" for role, _ in found["nets"]):
            fail(f"{path}: the path to {found['end']} has no data net")
    return verdict, list(paths.values())


# Roles
# A clock net on both branches of a path is common; the others keep their branch.
def roles(path):
    launch = {name for role, name in path["nets"] if role == "launch_clock"}
    capture = {name for role, name in path["nets"] if role == "capture_clock"}
    seen = OrderedDict()
    for role, name in path["nets"]:
        if role != "data" and name in launch and name in capture:
            kind = "common"
        else:
            kind = {"launch_clock": "launch", "data": "data", "capture_clock": "capture"}[role]
        seen.setdefault((kind, name), None)
    return list(seen)


# THE BOUND'S OWN REPORT AND NETS
# The listing must be the bound's session: its worst slack and the slacks that the bound's report
# lists must agree, and the top's data nets of each failing path must be in the .nets file.
def check_bound(report, nets_file, verdict, paths):
    try:
        with open(report) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {report}: {error}")
    match = re.search(r"^hold\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\d+)\s*$", text, re.M)
    if not match:
        fail(f"{report} has no hold line in its slack table")
    wns, failing = float(match.group(1)), int(match.group(3))
    if abs(paths[0]["slack"] - wns) > 0.051:
        fail(f"the listing's worst hold slack {paths[0]['slack']:.1f} ps is not the bound's {wns:.1f} ps in {report}")
    last = text.strip().splitlines()[-1]
    if last.split(" (")[0] != verdict.split(" (")[0]:
        fail(f"the listing's session ended '{verdict}', the bound's report '{last}'")
    listed = {}
    for section in re.findall(r"^Worst hold paths ending in the [^\n]*\n((?:[ \t]*-?[0-9.]+ +\S+ -> \S+\n)*)", text, re.M):
        for line in re.findall(r"^\s*(-?[0-9.]+)\s+(\S+) -> (\S+)\s*$", section, re.M):
            listed.setdefault(line[2], float(line[0]))
    if not listed:
        fail(f"{report} lists no worst hold path")
    for path in paths:
        if path["end"] in listed and abs(listed[path["end"]] - path["slack"]) > 0.051:
            fail(f"{path['end']}: the listing reads {path['slack']:.1f} ps, the bound's report {listed[path['end']]:.1f} ps")
    try:
        with open(nets_file) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {nets_file}: {error}")
    names = set()
    for count, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 2 or fields[1] not in ("setup", "hold"):
            fail(f"{nets_file}:{count}: cannot parse '{line}'")
        if fields[1] == "hold":
            names.add(fields[0])
    if failing and not names:
        fail(f"{nets_file} names no net of a failing hold path, and the bound has {failing} failing endpoints")
    for path in paths:
        if path["slack"] >= 0:
            continue
        missing = [name for role, name in path["nets"] if role == "data" and not TILE_NET.match(name) and name not in names]
        if missing:
            fail(f"the data net {missing[0]} of the path to {path['end']} is not in {nets_file}")
    return wns, failing, len(names)


def ratio(signoff, flow):
    if flow > 0:
        return f"{signoff / flow:.2f}"
    return "-" if signoff == 0 else "inf"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--paths", required=True, help="listing of the bound's session, which picks the endpoints")
    parser.add_argument("--paths-source", required=True, choices=SOURCES, help="parasitics of that session")
    parser.add_argument("--other-paths", help="listing of the same endpoints on the other source's parasitics")
    parser.add_argument("--bound-report", required=True)
    parser.add_argument("--bound-nets", required=True)
    parser.add_argument("--count", type=int, default=20)
    for source in SOURCES:
        parser.add_argument(f"--{source}-top-spef", required=True)
        parser.add_argument(f"--{source}-tile-spef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.count < 1:
        fail("--count must be 1 or more")

    verdict, paths = read_paths(args.paths)
    paths = paths[:args.count]
    wns, failing, bound_nets = check_bound(args.bound_report, args.bound_nets, verdict, paths)
    other_source = [source for source in SOURCES if source != args.paths_source][0]
    slacks = {args.paths_source: {path["end"]: path for path in paths}}
    if args.other_paths:
        other_verdict, others = read_paths(args.other_paths)
        slacks[other_source] = {path["end"]: path for path in others}
        missing = [path["end"] for path in paths if path["end"] not in slacks[other_source]]
        if missing:
            fail(f"{args.other_paths} has no path to {missing[0]}")

    spefs = {}
    for source in SOURCES:
        spefs[(source, "top")] = Spef(getattr(args, f"{source}_top_spef"))
        spefs[(source, "tile")] = Spef(getattr(args, f"{source}_tile_spef"))

    def values(name):
        match = TILE_NET.match(name)
        level, key = ("tile", match.group(2)) if match else ("top", name)
        return level, {source: spefs[(source, level)].net(key) for source in SOURCES}

    out = []
    out.append("Coupling of the nets on the worst hold paths of the crosstalk bound")
    out.append(f"Bound: {args.bound_report}: hold {wns:.1f} ps on {failing} endpoints; {args.bound_nets}: {bound_nets} nets")
    out.append(f"Endpoints and paths: {args.paths} ({args.paths_source} parasitics, {verdict})")
    if args.other_paths:
        out.append(f"Same endpoints on the {other_source} parasitics: {args.other_paths} ({other_verdict})")
    for (source, level), spef in spefs.items():
        out.append(f"{source:8s}{level:5s}{spef.path}: {spef.summary()}")
    out.append("Capacitance in fF; ratio = signoff / flow. Roles:")
    for role in ROLES:
        out.append(f"  {role:8s} {ROLE_NOTE[role]}")
    out.append("")

    columns = "  {:8s} {:5s} {:42s} {:>9s} {:>9s} {:>6s} {:>9s} {:>9s} {:>9s} {:>9s}"
    titles = ("role", "level", "net", "cc flow", "cc s-off", "ratio", "gnd flow", "gnd s-off", "tot flow", "tot s-off")
    everything = OrderedDict()
    short = []
    for rank, path in enumerate(paths, 1):
        other = slacks.get(other_source, {}).get(path["end"])
        text = f"#{rank} {path['slack']:.1f} ps on {args.paths_source}"
        if other:
            text += f", {other['slack']:.1f} ps on {other_source}"
            if other["start"] != path["start"]:
                text += f" (from {other['start']})"
        out.append(f"{text}: {path['start']} -> {path['end']}")
        out.append(columns.format(*titles))
        sums = {role: {source: [0.0, 0.0] for source in SOURCES} for role in ROLES}
        rises = []
        for role, name in roles(path):
            level, found = values(name)
            everything.setdefault((role, name), found)
            flow, signoff = found["flow"], found["signoff"]
            out.append(columns.format(role, level, name, f"{flow['coupling']:.3f}", f"{signoff['coupling']:.3f}",
                                      ratio(signoff["coupling"], flow["coupling"]), f"{flow['ground']:.3f}",
                                      f"{signoff['ground']:.3f}", f"{flow['total']:.3f}", f"{signoff['total']:.3f}"))
            for source in SOURCES:
                sums[role][source][0] += found[source]["coupling"]
                sums[role][source][1] += found[source]["ground"]
            if role == "capture":
                rises.append(("capture", signoff["coupling"] - flow["coupling"], name, flow["coupling"], signoff["coupling"]))
            elif role in ("launch", "data"):
                rises.append((role, flow["ground"] - signoff["ground"], name, flow["ground"], signoff["ground"]))
        for role in ROLES:
            flow, signoff = sums[role]["flow"], sums[role]["signoff"]
            out.append(columns.format(role, "sum", "", f"{flow[0]:.3f}", f"{signoff[0]:.3f}", ratio(signoff[0], flow[0]),
                                      f"{flow[1]:.3f}", f"{signoff[1]:.3f}", f"{flow[0] + flow[1]:.3f}",
                                      f"{signoff[0] + signoff[1]:.3f}"))
        out.append("")
        # The nets that cost hold most under the bound: the capture clock's that gained most coupling,
        # and the launch clock's and data's that lost most ground.
        late = max((rise for rise in rises if rise[0] == "capture"), key=lambda rise: rise[1], default=None)
        early = max((rise for rise in rises if rise[0] != "capture"), key=lambda rise: rise[1], default=None)
        worst = "; ".join(f"{kind} {name} {'cc' if kind == 'capture' else 'gnd'} {flow:.2f} -> {signoff:.2f}"
                          for kind, _, name, flow, signoff in [rise for rise in (late, early) if rise])
        capture = sums["capture"]
        data = sums["data"]
        other_slack = f"{other['slack']:6.1f}" if other else f"{'-':>6s}"
        short.append(f"#{rank:<2d} {path['slack']:6.1f} {other_slack}  {path['end']}\n"
                     f"      capture cc {capture['flow'][0]:.2f} -> {capture['signoff'][0]:.2f}, data gnd "
                     f"{data['flow'][1]:.2f} -> {data['signoff'][1]:.2f}, cc {data['flow'][0]:.2f} -> "
                     f"{data['signoff'][0]:.2f}; most moved: {worst}")

    out.append(f"All {len(everything)} nets of the {len(paths)} paths, each once a role")
    out.append(columns.format(*titles))
    for role in ROLES:
        chosen = [found for (kind, _), found in everything.items() if kind == role]
        flow = [sum(found["flow"][part] for found in chosen) for part in ("coupling", "ground", "total")]
        signoff = [sum(found["signoff"][part] for found in chosen) for part in ("coupling", "ground", "total")]
        out.append(columns.format(role, str(len(chosen)), "nets", f"{flow[0]:.3f}", f"{signoff[0]:.3f}",
                                  ratio(signoff[0], flow[0]), f"{flow[1]:.3f}", f"{signoff[1]:.3f}", f"{flow[2]:.3f}",
                                  f"{signoff[2]:.3f}"))
    out.append("")
    out.append("Short form: rank, slack on the listing's parasitics and on the other's, endpoint; sums in fF flow -> signoff")
    out.extend(short)

    try:
        with open(args.out, "w") as handle:
            handle.write("\n".join(out) + "\n")
    except OSError as error:
        fail(f"cannot write {args.out}: {error}")
    print("\n".join(out[:out.index("") + 1]))
    print("\n".join(short))
    print(f"coupling_compare: {len(paths)} endpoints, {len(everything)} nets by role, table in {args.out}")


if __name__ == "__main__":
    main()
