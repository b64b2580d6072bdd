import json
import pathlib
import subprocess
import sys


def main(design_file, log_dir):
    design = json.loads(pathlib.Path(design_file).read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    models = sorted(str(path) for path in pathlib.Path("tb/models").glob("*.v"))
    files = design["files"] + models + bench["files"]
    includes = [f"+incdir+{folder}" for folder in design["inc"] + bench["inc"]]
    log_dir = pathlib.Path(log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    failed = 0
    for index, plusargs in enumerate(bench["plusargs"]):
        command = ["poppy", "sim", "--top", bench["top"], *includes, *files,
                   *plusargs.split(), f"+period_ns={period}"]
        run = subprocess.run(command, capture_output=True, text=True)
        log = log_dir / f"run{index}.log"
        log.write_text(run.stdout + run.stderr)
        lines = run.stdout.strip().splitlines()
        # A run passes only on exit 0 with BENCH PASS as its last line.
        passed = run.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS"
        print(f"{'PASS' if passed else 'FAIL'}  {bench['top']} {plusargs}  ({log})")
        failed += not passed
    print(f"{len(bench['plusargs']) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
