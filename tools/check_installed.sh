#!/bin/bash
# Fails unless every program that the flow calls is on PATH, and the layout platform is where the flow looks.
status=0
for program in signoff gatesyn laypnr eqcheck poppy openroad yosys verilator python3 make; do
  if ! command -v "$program" > /dev/null; then
    echo "missing program: $program"
    status=1
  fi
done
# The same default as the makefiles take where FLOW_HOME is not set
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
if [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
  echo "FLOW_HOME does not hold the asap7 platform"
  status=1
fi
exit $status
