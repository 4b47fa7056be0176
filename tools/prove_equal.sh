#!/usr/bin/env bash
# ============================================================================
# prove_equal.sh    Equivalence of a placed netlist and the RTL
# ============================================================================
# Usage: prove_equal.sh TOP WORK NETLIST STAGES 'CLOCKS' 'LIBS' RTL..
set -euo pipefail

top=$1
work=$2
netlist=$3
stages=$4
clocks=$5
libs=$6
shift 6
rtl=("$@")
project=$(pwd)

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below
mkdir -p "$work/in"
work=$(realpath "$work")
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

# Reference from the RTL, without the scan outputs that the RTL ties to 0
lib_flags=()
for lib in $libs; do
    lib_flags+=(--lib "$(realpath "$lib")")
done
gatesyn ref --top "$top" "${lib_flags[@]}" -o "$work/in/ref.v" --findings "$work/in/ref.found" \
    --remove-port scan_out "${rtl[@]/#/$project/}"

# Netlist copy without the scan outputs, which stay as inner wires
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
ports = [port.strip() for port in head.split("(", 1)[1].split(",")]
head = head.split("(", 1)[0] + "(" + ",\n    ".join(port for port in ports if port != "scan_out")
body = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + body)
PY

lib_list=$(for lib in $libs; do printf "'%s', " "$(realpath "$lib")"; done)
clock_list=$(for clock in $clocks; do printf "'%s', " "$clock"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: ${EQUIV_BUDGET_S:-1200}
threads: ${EQUIV_THREADS:-8}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
    echo "prove_equal: $top netlist not proved equal (exit $status)"
    exit 1
fi
echo "prove_equal: $top netlist equal to the RTL"
