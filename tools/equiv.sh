#!/usr/bin/env bash
# =============================================================================
# equiv.sh : eqcheck run of one netlist against the RTL reference
# =============================================================================

# Arguments: NETLIST RUN_DIR, settings from tools/equiv.mk. The exit code is
# eqcheck's own, or 9 where the run could not be prepared, so that no fault of
# this script reads as a difference.

set -euo pipefail
trap 'echo "equiv: preparation failed at line $LINENO"; exit 9' ERR

netlist=$(realpath "$1")
reference=$(realpath "$EQUIV_REF")
stages=$(realpath "$EQUIV_STAGES")
tools_dir=$(realpath "$(dirname "$0")")

# eqcheck refuses paths through links and inputs beside the job, so it runs
# in the real folder with its inputs one folder below.
mkdir -p "$2"
run_dir=$(realpath "$2")
cd "$run_dir"
rm -rf inputs eqcheck.* job.yaml report.json
mkdir inputs

# Inputs
cp "$reference" inputs/ref.v
cp "$reference.boxes" inputs/ref.v.boxes
cp -r "$stages" inputs/stages

# The chains drive scan_out in the netlist, while the RTL ties it to 0
python3 "$tools_dir/equiv_ports.py" "$netlist" inputs/net.v scan_out

# Job. control_rule is off because of the two clocks.
libs=$(printf "'%s', " $EQUIV_LIBS)
cat > job.yaml <<EOF
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: 'rfe'
verilog_design2_top: 'rfe'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_ring']
control_rule: off
constants: {scan_en: 0}
${EQUIV_RESET:+reset: $EQUIV_RESET}
${EQUIV_RESET_CYCLES:+reset_cycles: $EQUIV_RESET_CYCLES}
${EQUIV_UNSET:+unset_registers: $EQUIV_UNSET}
hints: ['inputs/stages']
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Check
start=$SECONDS
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
elapsed=$((SECONDS - start))

grep -h 'Verdict' eqcheck.log eqcheck.out | sort -u | sed 's/^.*\] //' || true
echo "equiv: $1: eqcheck exit $status after $elapsed s ($run_dir)"
exit $status
