#!/usr/bin/env bash
# ============================================================================
# prove_rtl.sh    Equivalence of the gated RTL and the base RTL
# ============================================================================
# Usage: prove_rtl.sh WORK BASE_ROOT NEW_ROOT 'LIBS' NAMES TOP:DESIGN[:BOX,..]..
set -uo pipefail

work=$1
base_root=$(realpath "$2")
new_root=$(realpath "$3")
libs=$4
names=$(realpath "$5")
shift 5
units=("$@")

synth_tool=${SYNTH_TOOL:-gatesyn}
equiv_tool=${EQUIV_TOOL:-eqcheck}
python=${PYTHON:-python3}
budget=${EQUIV_BUDGET_S:-1200}
threads=${EQUIV_THREADS:-4}

# The checker refuses paths through links, so the work folder is resolved
mkdir -p "$work"
work=$(realpath "$work")

lib_flags=()
for lib in $libs; do
    lib_flags+=(--lib "$(realpath "$lib")")
done
lib_list=$(for lib in $libs; do printf "'%s', " "$(realpath "$lib")"; done)

# $1 root, $2 design file: the RTL files of that tree
design_files() {
    "$python" -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/' + sys.argv[2]))['files']))" "$1" "$2"
}

# $1 root, $2 design file: the clock ports, quoted for a job file
design_clocks() {
    "$python" -c "import json, sys; print(', '.join(\"'%s'\" % c['port'] for c in json.load(open(sys.argv[1] + '/' + sys.argv[2]))['clocks']))" "$1" "$2"
}

# ============================================================================
# Synthesis for the proof
# ============================================================================

# Registers keep their names and polarity. A register list of the other
# release keeps the bits that one release reads and the other does not.
cat > "$work/synth.tcl" <<'TCL'
foreach lib $env(PROOF_LIBS) {
    read_liberty $lib
}
set_thread_count $env(PROOF_THREADS)
set boxes {}
foreach box $env(PROOF_BOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $env(PROOF_TOP) {*}$boxes {*}$env(PROOF_RTL)
if {$env(PROOF_ALSO) ne ""} {
    set_register_policy -also $env(PROOF_ALSO) keep
} else {
    set_register_policy keep
}
set_keep_registers
set_design_rules -same_polarity
synthesize -provable -stages $env(PROOF_OUT)/stages
write_netlist $env(PROOF_OUT)/netlist.v
TCL

# $1 output folder, $2 top, $3 boxes, $4 register list or "", $5.. RTL
synthesize() {
    local out=$1 top=$2 boxes=$3 also=$4
    shift 4
    rm -rf "$out" && mkdir -p "$out"
    PROOF_LIBS="$(for lib in $libs; do realpath "$lib"; done | tr '\n' ' ')" PROOF_THREADS=$threads \
        PROOF_TOP=$top PROOF_BOXES="$boxes" PROOF_ALSO=$also PROOF_RTL="$*" PROOF_OUT=$out \
        "$synth_tool" "$work/synth.tcl" > "$out/synth.log" 2>&1 \
        || { tail -20 "$out/synth.log"; echo "prove_rtl: synthesis failed in $out"; return 1; }
}

# ============================================================================
# Checker runs
# ============================================================================

# $1 unit folder, $2 name, $3 golden, $4 candidate, $5 boxes file, $6 top,
# $7 clocks, $8 extra job lines
prove() {
    local unit=$1 name=$2 golden=$3 candidate=$4 boxes=$5 top=$6 clocks=$7 extra=$8
    cat > "$unit/$name.yaml" <<JOB
input_paths:
  - ['$golden', '$boxes']
  - ['$candidate', '$boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
golden_x: free
clock: [$clocks]
control_rule: off
$extra
budget_wall_s: $budget
threads: $threads
report_json: '$name.json'
log_file: '$name.log'
JOB
    local status=0
    local start=$SECONDS
    (cd "$unit" && "$equiv_tool" --config "$name.yaml" > "$name.run" 2>&1) || status=$?
    local verdict
    verdict=$(grep -o 'Verdict: .*' "$unit/$name.run" | cut -c1-240)
    echo "prove_rtl: $(basename "$unit") $name exit $status in $((SECONDS - start)) s: ${verdict:-no verdict}"
    if [ "$status" -ne 0 ]; then
        grep -o 'diagnosis: \(points that differ\|suspect\|registers without partner (none found)\).*' \
            "$unit/$name.run" | head -4 | cut -c1-300 | sed "s/^/prove_rtl:   /"
    fi
    return $status
}

# ============================================================================
# Units
# ============================================================================

failed=0
for spec in "${units[@]}"; do
    IFS=: read -r top design box_list <<< "$spec"
    boxes=${box_list//,/ }
    unit=$work/$top
    rm -rf "$unit" && mkdir -p "$unit/in"
    base_rtl=$(design_files "$base_root" "$design")
    new_rtl=$(design_files "$new_root" "$design")
    clocks=$(design_clocks "$new_root" "$design")
    box_flags=()
    for box in $boxes; do
        box_flags+=(--blackbox "$box")
    done

    # References from both RTL trees; the boxes file serves both releases
    # because the boxed modules keep their ports
    for release in base new; do
        root_rtl=$base_rtl
        [ "$release" = new ] && root_rtl=$new_rtl
        "$synth_tool" ref --top "$top" "${lib_flags[@]}" "${box_flags[@]}" -o "$unit/in/${release}_ref.v" \
            --findings "$unit/in/${release}_ref.found" $root_rtl > "$unit/${release}_ref.log" 2>&1 \
            || { tail -20 "$unit/${release}_ref.log"; echo "prove_rtl: $top $release reference failed"; failed=1; continue 2; }
    done

    # First builds give the register lists, the second keep each other's bits
    synthesize "$unit/first_base" "$top" "$boxes" "" $base_rtl || { failed=1; continue; }
    synthesize "$unit/first_new" "$top" "$boxes" "" $new_rtl || { failed=1; continue; }
    "$python" "$names" registers --to old "$unit/first_new/netlist.v" "$unit/new_registers.txt"
    "$python" "$names" registers --to new "$unit/first_base/netlist.v" "$unit/base_registers.txt"
    synthesize "$unit/in/base" "$top" "$boxes" "$unit/new_registers.txt" $base_rtl || { failed=1; continue; }
    synthesize "$unit/in/new" "$top" "$boxes" "$unit/base_registers.txt" $new_rtl || { failed=1; continue; }
    "$python" "$names" netlist --to new "$unit/in/base/netlist.v" "$unit/in/base_renamed.v"

    # Each netlist equals its own RTL, with clock gates as cells
    prove "$unit" base_netlist in/base_ref.v in/base/netlist.v in/base_ref.v.boxes "$top" "$clocks" \
        "$(printf "mode: replace\ncoarse_cells: true\nhints: ['in/base/stages']")" || failed=1
    prove "$unit" new_netlist in/new_ref.v in/new/netlist.v in/base_ref.v.boxes "$top" "$clocks" \
        "$(printf "mode: replace\ncoarse_cells: true\nhints: ['in/new/stages']")" || failed=1

    # Register by register, a clock gate of either release read as the
    # enable of its flip-flops
    prove "$unit" gated_as_enables in/base_renamed.v in/new/netlist.v in/base_ref.v.boxes "$top" "$clocks" \
        "$(printf "registers: paired\nclock_gates: as_enables")" || failed=1
done

if [ "$failed" -ne 0 ]; then
    echo "prove_rtl: FAIL"
    exit 1
fi
echo "prove_rtl: PASS ${units[*]%%:*}"
