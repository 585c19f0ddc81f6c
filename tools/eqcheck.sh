#!/bin/bash
# Equivalence of a netlist to its RTL
set -euo pipefail

top=$EQUIV_TOP
netlist=$(realpath "$EQUIV_NETLIST")
threads=${EQUIV_THREADS:-4}
wall_s=${EQUIV_WALL_S:-600}
ref_tool=${EQUIV_REF_TOOL:-gatesyn}
check_tool=${EQUIV_CHECK_TOOL:-eqcheck}
read -r -a clocks <<< "$EQUIV_CLOCKS"
read -r -a libs <<< "$EQUIV_LIBS"
read -r -a blackboxes <<< "${EQUIV_BLACKBOXES:-}"
read -r -a files <<< "$EQUIV_FILES"

for tool in "$ref_tool" "$check_tool" perl; do
    command -v "$tool" > /dev/null || { echo "equivalence: $tool is not installed"; exit 1; }
done

# Work below the real path
# The checker refuses a path through a symbolic link, and inputs that lie in
# its working folder, so every input goes into in/ below the real folder.
out=$(realpath -m "$EQUIV_OUT")
rm -rf "$out/in" "$out/job.yaml" "$out/report.json" "$out/eqcheck.log" "$out/check.log"
mkdir -p "$out/in"
echo "equivalence: $top, netlist $EQUIV_NETLIST, in $out"

# Write the reference
# The RTL ties the scan outputs to 0 and the layout flow stitches the chains
# to them, so they leave the reference and the netlist copy alike.
ref_args=(--top "$top" --remove-port scan_out --threads "$threads"
    --findings "$out/in/findings.txt" -o "$out/in/reference.v")
for lib in "${libs[@]}"; do
    ref_args+=(--lib "$(realpath "$lib")")
done
for box in "${blackboxes[@]}"; do
    ref_args+=(--blackbox "$box")
done
echo "equivalence: writing the reference from ${#files[@]} RTL files"
"$ref_tool" ref "${ref_args[@]}" "${files[@]}" > "$out/in/reference.log" 2>&1 || {
    cat "$out/in/reference.log"; echo "equivalence: FAIL, no reference"; exit 1; }
if grep -q '^stop' "$out/in/findings.txt"; then
    grep '^stop' "$out/in/findings.txt"
    echo "equivalence: FAIL, the reference was stopped"
    exit 1
fi
echo "equivalence: reference findings other than names:"
awk '$1 !~ /^(wire|memory|module|file)$/ { print "  " $0 }' "$out/in/findings.txt"

# Copy the netlist without the scan outputs
perl -0777 -pe '
    s{^(module\s+\w+\s*\()([^;]*?)\);}{
        $1 . join(",", grep { !/^\s*scan_out\s*$/ } split(/,/, $2)) . ");"
    }me;
    s{^(\s*)output(\s*\[[^\]]*\]\s*scan_out\s*;)}{$1wire$2}m;
' "$netlist" > "$out/in/netlist.v"
if grep -Eq '^\s*output\b.*\bscan_out\b' "$out/in/netlist.v"; then
    echo "equivalence: FAIL, scan_out is still a port of the netlist copy"
    exit 1
fi

# Copy the synthesis stages as hints
hints=""
if [ -n "${EQUIV_STAGES:-}" ]; then
    cp -r "$(realpath "$EQUIV_STAGES")" "$out/in/stages"
    hints="hints: ['in/stages']"
fi

# Write the job
# Mode replace asks that every power-up of the netlist acts as one of the
# RTL, and golden_x free that the netlist agrees whatever an x of the RTL
# holds. Scan enable is held off, so the scan flops act as plain ones.
# With several clocks the pulse rule is off, so crossings are not judged here.
lib_list=""
for lib in "${libs[@]}"; do
    lib_list+="${lib_list:+, }'$(realpath "$lib")'"
done
clock_list=""
for clock in "${clocks[@]}"; do
    clock_list+="${clock_list:+, }$clock"
done
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: $top"
    echo "verilog_design2_top: $top"
    echo "liberty_files: [$lib_list]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$clock_list]"
    if [ "${#clocks[@]}" -gt 1 ]; then
        echo "control_rule: off"
    fi
    echo "constants: {scan_en: 0}"
    if [ -n "$hints" ]; then
        echo "$hints"
    fi
    echo "threads: $threads"
    echo "budget_wall_s: $wall_s"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$out/job.yaml"

# Run the proof
echo "equivalence: proving with $threads threads, at most $wall_s s"
cd "$out"
started=$SECONDS
set +e
"$check_tool" --config job.yaml > check.log 2>&1
status=$?
set -e
elapsed=$((SECONDS - started))
grep -E 'Found difference for|diagnosis: (points|suspect)|Verdict:' check.log | cut -c1-400 || true

# Judge the exit code
# Only 0 is a proof. A budget that runs out, or a search that finds no
# relation between the registers, ends as 2 and fails like a difference.
case $status in
    0) verdict="PASS, equivalent" ;;
    1) verdict="FAIL, not equivalent" ;;
    2) verdict="FAIL, undecided (budget or no proof found)" ;;
    3) verdict="FAIL, the netlist was refused" ;;
    4) verdict="FAIL, the job, a library or the reference was refused" ;;
    *) verdict="FAIL, the checker could not run (exit $status)" ;;
esac
if [ "$status" -eq 0 ] && ! grep -q 'Verdict: EQUIVALENT' check.log; then
    verdict="FAIL, exit 0 without an equivalent verdict"
    status=1
fi
echo "equivalence: $top $verdict in $elapsed s (log $out/check.log)"
[ "$status" -eq 0 ]
