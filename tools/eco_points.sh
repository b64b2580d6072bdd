#!/bin/bash
set -euo pipefail
work=$(realpath -m "$1")
old=$2
new=$3
shift 3
libs=($(realpath "$@"))

# FOLDER
# The checker refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"
cp "$old" "$work/in/old.v"
cp "$new" "$work/in/new.v"

# JOB
# Registers are paired by name. One sweep lists every point that differs; registers of the new
# netlist without a partner are the new ones.
quoted() { printf "'%s', " "$@" | sed 's/, $//'; }
cat > "$work/job.yaml" <<JOB
input_paths: ['in/old.v', 'in/new.v']
verilog_design1_top: 'pam4_mlsd'
verilog_design2_top: 'pam4_mlsd'
liberty_files: [$(quoted "${libs[@]}")]
registers: paired
clock: ['dsp_clk', 'ahb_clk']
control_rule: off
search: points
max_reported_differences: 5000
threads: ${THREADS:-8}
budget_wall_s: 1800
report_json: points.json
log_file: points.log
JOB

# The comparison cannot pass, since the netlists differ: exit 1 (not equivalent) and 2 (new
# registers without a partner) both give the list, and any other ending fails.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
if [ $status -ne 1 ] && [ $status -ne 2 ]; then
  tail -5 run.log
  exit 1
fi
grep -E 'diagnosis: (points that differ|registers without partner)' run.log | cut -c1-200
