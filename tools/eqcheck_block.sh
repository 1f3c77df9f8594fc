#!/bin/sh
# ============================================================================
# eqcheck_block.sh : prove a synthesized netlist equal to its RTL
# ============================================================================

set -eu

top=$1
netlist=$3
stages=$4

# The checker refuses paths through a link and inputs in its own folder
mkdir -p "$2"
work=$(cd "$2" && pwd -P)
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir "$work/in"

# Reference
gatesyn ref --top "$top" $(for lib in $EQ_LIBERTY; do printf -- '--lib %s ' "$lib"; done) \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQ_RTL > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# The reference must hold the product's queues, when their count is given
if [ -n "${EQ_QUEUES:-}" ]; then
  "${PYTHON_EXE:-python3}" "$(dirname "$0")/../scripts/queue_count.py" --top "$top" --expect "$EQ_QUEUES" \
    "$work/in/ref.v" || exit 1
fi

cp "$netlist" "$work/in/synth.v"
cp -r "$stages" "$work/in/stages"

# Job file
list() { printf "'%s', " "$@" | sed 's/, $//'; }
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(list $EQ_LIBERTY)]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(list $EQ_CLOCKS)]
hints: ['in/stages']
report_json: 'report.json'
threads: 4
budget_wall_s: ${EQ_BUDGET_S:-3600}
JOB

# Proof; only exit 0 passes
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -E "Verdict|PASS|FAIL" eqcheck.log | tail -3 || true
echo "eqcheck exit $status"
exit $status
