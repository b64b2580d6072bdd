#!/bin/bash
set -euo pipefail
work=$(realpath -m "$1")
top=$2
netlist=$3
stages=$4
shift 4
sources=("$@")

# FOLDER
# The checker refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/golden" "$work/candidate"
cp -r "$stages" "$work/stages"

# REFERENCE AND CANDIDATE
# Outputs that only the netlist drives (EQ_REMOVE, the scan outputs) are left out of both.
lib_flags=$(for lib in $EQ_LIBS; do echo "--lib $lib"; done)
remove_flags=$(for port in $EQ_REMOVE; do echo "--remove-port $port"; done)
gatesyn ref --top "$top" $lib_flags $remove_flags -o "$work/golden/ref.v" \
  --findings "$work/golden/findings.txt" "${sources[@]}" > "$work/reference.log" 2>&1
python3 flow/common/drop_outputs.py "$netlist" "$work/candidate/netlist.v" $EQ_REMOVE

# JOB
quoted() { printf "'%s', " "$@" | sed 's/, $//'; }
constants=$(for pair in $EQ_CONSTANTS; do printf "%s: %s, " "${pair%=*}" "${pair#*=}"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['golden/ref.v', 'golden/ref.v.boxes']
  - ['candidate/netlist.v', 'golden/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(quoted $EQ_LIBS)]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(quoted $EQ_CLOCKS)]
hints: ['stages']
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
  tail -5 run.log
  exit 1
fi
grep Verdict run.log
