#!/bin/bash
set -euo pipefail
work=$(realpath -m "$1")
top=$2
golden=$3
candidate=$4
shift 4
libs=($(realpath "$@"))

# FOLDER
# The checker refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"
python3 flow/common/drop_outputs.py "$golden" "$work/in/golden.v" $EQ_REMOVE
python3 flow/common/drop_outputs.py "$candidate" "$work/in/candidate.v" $EQ_REMOVE

# JOB
# Registers are paired by name, and both netlists are read through the same libraries.
quoted() { printf "'%s', " "$@" | sed 's/, $//'; }
constants=$(for pair in $EQ_CONSTANTS; do printf "%s: %s, " "${pair%=*}" "${pair#*=}"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(quoted "${libs[@]}")]
registers: paired
clock: [$(quoted $EQ_CLOCKS)]
control_rule: off
constants: {$constants}
threads: ${THREADS:-8}
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
JOB

# PROOF
# Only exit 0 is a pass; 2 is no answer, which can hide a real difference.
cd "$work"
if ! eqcheck --config job.yaml > run.log 2>&1; then
  tail -5 run.log | cut -c1-300
  exit 1
fi
grep Verdict run.log
