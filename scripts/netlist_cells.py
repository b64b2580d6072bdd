import argparse
import pathlib

from scan_shift import cells_of, read_netlist, write_cell_models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    modules = {}
    for netlist in arguments.netlists:
        modules.update(read_netlist(netlist))
    if not modules:
        raise SystemExit("netlist_cells: FAIL: no module in " + " ".join(arguments.netlists))
    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    write_cell_models(arguments.kit, cells_of(modules.values()), out)


if __name__ == "__main__":
    main()
