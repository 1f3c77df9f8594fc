#!/bin/sh
# ============================================================================
# eqcheck_scan.sh : prove a scan-stitched netlist equal to its RTL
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

# Reference without the scan outputs
gatesyn ref --top "$top" $(for lib in $EQ_LIBERTY; do printf -- '--lib %s ' "$lib"; done) \
  $(for port in $EQ_SCAN_OUT; do printf -- '--remove-port %s ' "$port"; done) \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQ_RTL > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# The reference must hold the product's queues, when their count is given
if [ -n "${EQ_QUEUES:-}" ]; then
  "${PYTHON_EXE:-python3}" "$(dirname "$0")/../scripts/queue_count.py" --top "$top" --expect "$EQ_QUEUES" \
    "$work/in/ref.v" || exit 1
fi

# Netlist copy whose scan outputs become plain wires
for port in $EQ_SCAN_OUT; do
  printf '%s\n' "/^module $top /,/);\$/{/^ *$port,\$/d;}" \
    "s/^ output \(\[[0-9:]*\] \)\{0,1\}$port;/ wire \1$port;/"
done > "$work/scan_ports.sed"
sed -f "$work/scan_ports.sed" "$netlist" > "$work/in/netlist.v"
for port in $EQ_SCAN_OUT; do
  if grep -qE "^ output .*\b$port;|^ +$port(,|\);)\$" "$work/in/netlist.v"; then
    echo "scan output $port is still a port of the netlist copy"
    exit 1
  fi
done

cp -r "$stages" "$work/in/stages"

# Job file
list() { printf "'%s', " "$@" | sed 's/, $//'; }
held=$(for port in $EQ_HOLD; do printf '%s: 0, ' "$port"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(list $EQ_LIBERTY)]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(list $EQ_CLOCKS)]
constants: {$held}
hints: ['in/stages']
report_json: 'report.json'
threads: 4
budget_wall_s: $EQ_BUDGET_S
JOB

# Proof; only exit 0 passes, and a hang past the budget is ended
cd "$work"
status=0
timeout $((EQ_BUDGET_S + 60)) eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -E "Verdict" eqcheck.log | tail -1 || true
echo "equivalence exit $status"
exit $status
