import argparse
import concurrent.futures
import json
import pathlib
import subprocess
import sys


# A netlist starts from a random state, as the sign-off's netlist runs do.
NETLIST_START = ["--two-state=random:{seed}", "--two-state-module", "{top}"]


def run_one(command, log):
    run = subprocess.run(command, capture_output=True, text=True)
    log.write_text(run.stdout + run.stderr)
    lines = run.stdout.strip().splitlines()
    # A run passes only on exit 0 with BENCH PASS as its last line.
    return run.returncode == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("log_dir")
    parser.add_argument("--tests", help="comma-separated runs to keep, by +test=")
    parser.add_argument("--starts", nargs="*", default=[], help="ahb_clk start times in ns, one run each")
    parser.add_argument("--plusargs", default="", help="added to every run")
    parser.add_argument("--bench", help="a bench file in place of the design's")
    parser.add_argument("--netlist", nargs="*", help="files in place of the design's sources and models")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=1)
    arguments = parser.parse_args()

    design = json.loads(pathlib.Path(arguments.design).read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    # A netlist's file list brings its own cell and macro models.
    models = sorted(str(path) for path in pathlib.Path("tb/models").glob("*.v"))
    sources = arguments.netlist if arguments.netlist else design["files"] + models
    bench_files = [arguments.bench] if arguments.bench else bench["files"]
    files = sources + bench_files
    includes = [f"+incdir+{folder}" for folder in design["inc"] + bench["inc"]]
    options = []
    if arguments.netlist:
        options = [part.format(seed=arguments.seed, top=design["top"]) for part in NETLIST_START]
    log_dir = pathlib.Path(arguments.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)

    runs = bench["plusargs"]
    if arguments.tests:
        wanted = arguments.tests.split(",")
        runs = [plusargs for plusargs in runs
                if any(f"+test={name}" in plusargs.split() for name in wanted)]
        found = {part.split("=", 1)[1] for plusargs in runs for part in plusargs.split() if part.startswith("+test=")}
        missing = sorted(set(wanted) - found)
        if missing:
            print(f"FAIL  {arguments.design} has no run named {' '.join(missing)}")
            return 1
    jobs = []
    for index, plusargs in enumerate(runs):
        for start in arguments.starts or [None]:
            extra = arguments.plusargs.split()
            name = f"run{index}"
            if start is not None:
                extra.append(f"+ahb_start_ns={start}")
                name += f"_start{start}"
            command = ["poppy", "sim", "--top", bench["top"], *options, *includes, *files,
                       *plusargs.split(), f"+period_ns={period}", *extra]
            jobs.append((f"{plusargs} {' '.join(extra)}".strip(), command, log_dir / f"{name}.log"))

    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = pool.map(lambda job: run_one(job[1], job[2]), jobs)
        for (label, command, log), passed in zip(jobs, results):
            print(f"{'PASS' if passed else 'FAIL'}  {bench['top']} {label}  ({log})")
            failed += not passed
    print(f"{len(jobs) - failed} passed, {failed} failed")
    return 1 if failed or not jobs else 0


if __name__ == "__main__":
    sys.exit(main())
