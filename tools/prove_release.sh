#!/usr/bin/env bash
# ============================================================================
# prove_release.sh    Equivalence of two releases' RTL from git history
# ============================================================================
# Usage: prove_release.sh BASE NEW WORK 'LIBS' TOP:DESIGN[:BOX,..]..
set -uo pipefail

base_commit=$1
new_commit=$2
work=$3
libs=$4
shift 4
units=("$@")

synth_tool=${SYNTH_TOOL:-gatesyn}
equiv_tool=${EQUIV_TOOL:-eqcheck}
python=${PYTHON:-python3}
budget=${EQUIV_BUDGET_S:-1200}
threads=${EQUIV_THREADS:-4}
patches=${PROOF_PATCHES:-eco/*.patch eco/1.2.2/*.patch}

# The checker refuses paths through links, so the work folder is resolved
rm -rf "$work" && mkdir -p "$work"
work=$(realpath "$work")
repo=$(git rev-parse --show-toplevel)

lib_flags=()
lib_paths=()
for lib in $libs; do
    lib_flags+=(--lib "$(realpath "$lib")")
    lib_paths+=("$(realpath "$lib")")
done
lib_list=$(printf "'%s', " "${lib_paths[@]}")

# ============================================================================
# Trees from history
# ============================================================================

for commit in "$base_commit" "$new_commit"; do
    git -C "$repo" rev-parse --verify --quiet "$commit^{commit}" > /dev/null \
        || { echo "prove_release: FAIL no commit $commit"; exit 1; }
done
echo "prove_release: base $(git -C "$repo" rev-parse --short "$base_commit"), new $(git -C "$repo" rev-parse --short "$new_commit")"

mkdir -p "$work/base" "$work/new"
git -C "$repo" archive "$base_commit" rtl model tb tests designs eco | tar -x -C "$work/base" \
    || { echo "prove_release: FAIL export of $base_commit"; exit 1; }
git -C "$repo" archive "$new_commit" rtl designs | tar -x -C "$work/new" \
    || { echo "prove_release: FAIL export of $new_commit"; exit 1; }

# The base's patches in name order, each group after the one before. A
# patch must apply exactly, as the ECO build applies it: no fuzz, no
# offset and no hunk refused.
(
    cd "$work/base" || exit 1
    for pattern in $patches; do
        group=$(ls $pattern 2> /dev/null | sort)
        [ -n "$group" ] || { echo "no patch matches $pattern"; exit 1; }
        for patch in $group; do
            echo "== $patch"
            patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -i "$patch" || exit 1
        done
    done
) > "$work/patches.log" 2>&1 || { cat "$work/patches.log"; echo "prove_release: FAIL a patch is missing or does not apply"; exit 1; }
if grep -q '^Hunk' "$work/patches.log"; then
    grep '^Hunk' "$work/patches.log"
    echo "prove_release: FAIL a patch applies only with an offset or fuzz"
    exit 1
fi
applied=$(grep -c '^== ' "$work/patches.log")
echo "prove_release: $applied patches on the base: $(grep '^== ' "$work/patches.log" | cut -c4- | tr '\n' ' ')"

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

# Registers keep their names and polarity, and the list of the other
# release keeps the bits that only one of them reads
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
    PROOF_LIBS="${lib_paths[*]}" PROOF_THREADS=$threads PROOF_TOP=$top PROOF_BOXES="$boxes" \
        PROOF_ALSO=$also PROOF_RTL="$*" PROOF_OUT=$out \
        "$synth_tool" "$work/synth.tcl" > "$out/synth.log" 2>&1 \
        || { tail -20 "$out/synth.log"; echo "prove_release: synthesis failed in $out"; return 1; }
}

# $1 netlist, $2 list: names of its registers
register_list() {
    "$python" - "$1" "$2" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
names = sorted(set(re.findall(r"^\s*\w+\s+\\([^\s$]+)\$_\w+\s*\(", text, re.M)))
open(sys.argv[2], "w").write("".join(name + "\n" for name in names))
PY
}

# $1 netlist, $2 copy, $3 width of scan_in or 0: the copy has no scan_out
# port, which stays an inner wire, and scan_in cut to the given width. The
# cut is refused if a bit above it has a load.
scan_aside() {
    "$python" - "$1" "$2" "$3" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
width = int(sys.argv[3])
head, body = text.split(");", 1)
ports = [port.strip() for port in head.split("(", 1)[1].split(",")]
head = head.split("(", 1)[0] + "(" + ",\n    ".join(port for port in ports if port != "scan_out")
body = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
if width:
    loads = [int(bit) for bit in re.findall(r"scan_in\[(\d+)\]", body) if int(bit) >= width]
    if loads or re.search(r"scan_in\[\d+:\d+\]|[(,{]\s*scan_in\s*[),}]", body):
        sys.exit("scan_in bits above %d are read" % (width - 1))
    body = re.sub(r"^(\s*)(input|wire)\s+\[\d+:0\]\s+scan_in;", r"\1\2 [%d:0] scan_in;" % (width - 1), body, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + body)
PY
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
    verdict=$(grep -o 'Verdict: .*' "$unit/$name.run" | tail -1 | cut -c1-240)
    echo "prove_release: $(basename "$unit") $name exit $status in $((SECONDS - start)) s: ${verdict:-no verdict}"
    if [ "$status" -ne 0 ]; then
        grep -o 'diagnosis: .*\|Found difference: .*' "$unit/$name.run" | head -6 | cut -c1-300 \
            | sed "s/^/prove_release:   /"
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
    mkdir -p "$unit/in"
    base_rtl=$(design_files "$work/base" "$design")
    new_rtl=$(design_files "$work/new" "$design")
    clocks=$(design_clocks "$work/new" "$design")
    box_flags=()
    for box in $boxes; do
        box_flags+=(--blackbox "$box")
    done

    # References without scan_out, which the RTL ties off until the chains
    # are stitched in the layout
    for release in base new; do
        root_rtl=$base_rtl
        [ "$release" = new ] && root_rtl=$new_rtl
        "$synth_tool" ref --top "$top" "${lib_flags[@]}" "${box_flags[@]}" --remove-port scan_out \
            -o "$unit/in/${release}_ref.v" --findings "$unit/in/${release}_ref.found" $root_rtl \
            > "$unit/${release}_ref.log" 2>&1 \
            || { tail -20 "$unit/${release}_ref.log"; echo "prove_release: $top $release reference failed"; failed=1; continue 2; }
    done

    # First builds give the register lists, the second keep each other's bits
    synthesize "$unit/first_base" "$top" "$boxes" "" $base_rtl || { failed=1; continue; }
    synthesize "$unit/first_new" "$top" "$boxes" "" $new_rtl || { failed=1; continue; }
    register_list "$unit/first_base/netlist.v" "$unit/base_registers.txt"
    register_list "$unit/first_new/netlist.v" "$unit/new_registers.txt"
    synthesize "$unit/in/base" "$top" "$boxes" "$unit/new_registers.txt" $base_rtl || { failed=1; continue; }
    synthesize "$unit/in/new" "$top" "$boxes" "$unit/base_registers.txt" $new_rtl || { failed=1; continue; }

    # The new netlist's scan_in is cut to the base's width for the paired
    # job, so that the added chain inputs, which nothing reads, fall away
    base_width=$(grep -oE '^\s*input\s+\[[0-9]+:0\]\s+scan_in;' "$unit/in/base/netlist.v" | grep -oE '[0-9]+' | head -1)
    base_width=$(( ${base_width:--1} + 1 ))
    scan_aside "$unit/in/base/netlist.v" "$unit/in/base_net.v" 0 || { failed=1; continue; }
    scan_aside "$unit/in/new/netlist.v" "$unit/in/new_net.v" 0 || { failed=1; continue; }
    scan_aside "$unit/in/new/netlist.v" "$unit/in/new_net_cut.v" "$base_width" \
        || { echo "prove_release: $top new scan_in cannot be cut to $base_width bits"; failed=1; continue; }

    # Each netlist equals its own RTL, then the two netlists register by
    # register
    prove "$unit" base_netlist in/base_ref.v in/base_net.v in/base_ref.v.boxes "$top" "$clocks" \
        "$(printf "mode: replace\ncoarse_cells: true\nhints: ['in/base/stages']")" || failed=1
    prove "$unit" new_netlist in/new_ref.v in/new_net.v in/base_ref.v.boxes "$top" "$clocks" \
        "$(printf "mode: replace\ncoarse_cells: true\nhints: ['in/new/stages']")" || failed=1
    prove "$unit" releases in/base_net.v in/new_net_cut.v in/base_ref.v.boxes "$top" "$clocks" \
        "registers: paired" || failed=1
done

if [ "$failed" -ne 0 ]; then
    echo "prove_release: FAIL"
    exit 1
fi
echo "prove_release: PASS ${units[*]%%:*}"
