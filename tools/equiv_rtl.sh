#!/bin/bash
# Usage: equiv_rtl.sh FOLDER TOP "LIBERTY FILES" "GOLDEN FILES" "CANDIDATE FILES"
# Proves a module's new text against its earlier one. The new text is synthesized, and its netlist
# is proved against the reference of the earlier text with every clock gate taken as the enable
# of its flip-flops and scan_en held low, then against the reference of the new text itself.
set -euo pipefail
folder=$1
top=$2
libs=$3
golden=$4
candidate=$5
threads=${EQUIV_THREADS:-4}

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in"
mkdir -p "$work/in"
quoted=$(for lib in $libs; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')
gate_libs=$(for lib in $libs; do printf -- "--lib %s " "$(realpath "$lib")"; done)

# EARLIER TEXT
gatesyn ref --top "$top" $gate_libs -o "$work/in/golden.v" --findings "$work/in/golden.findings" \
    $golden > "$work/golden_ref.log" 2>&1

# NEW TEXT
cat > "$work/synth.tcl" <<TCL
set_thread_count $threads
foreach lib {$libs} { read_liberty \$lib }
set_dont_use {DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_rtl -top $top $candidate
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength \$gates]} { set_dont_touch \$gates }
synthesize -effort high -stages $work/in/stages
write_netlist $work/in/netlist.v
write_reference $work/in/candidate.v
TCL
gatesyn "$work/synth.tcl" > "$work/synth.log" 2>&1

# JOBS
job() {
    local name=$1 reference=$2
    shift 2
    {
        echo "input_paths:"
        echo "  - ['in/$reference.v', 'in/$reference.v.boxes']"
        echo "  - ['in/netlist.v', 'in/$reference.v.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [$quoted]"
        echo "mode: replace"
        echo "reset: {rst_n: 0}"
        echo "reset_cycles: 2"
        echo "golden_x: dont_care"
        echo "coarse_cells: true"
        echo "clock: ['clk']"
        echo "hints: ['in/stages']"
        echo "threads: $threads"
        echo "budget_wall_s: 1800"
        echo "report_json: '$name.json'"
        echo "log_file: '$name.log'"
        printf '%s\n' "$@"
    } > "$work/$name.yaml"
}
job earlier golden "constants: {scan_en: 0}" "clock_gates: as_enables"
job own candidate

# POINTS
# The report's counts are checked as well as the exit code: a point that was left open, broken,
# skipped or on one side only fails the job.
points() {
    python3 - "$1" <<'PY'
import json
import sys

try:
    report = json.load(open(sys.argv[1]))
    comparison = report["comparison"]
    compared = comparison["compare_points_compared"]
    comparable = comparison["compare_points_comparable"]
    sides = [design["compare_points"] for design in report["designs"]]
    common = sides[0]["common"]
    open_points = sum(side["open"] + side["agreed_open"] for side in sides)
    broken = sum(side["broken"] for side in sides)
    one_sided = sum(side["one_sided"] for side in sides)
    skipped = sum(sum(side["skipped"].values()) for side in sides)
    differences = comparison["differences_found"]
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"points: no counts in {sys.argv[1]} ({error!r})")
    sys.exit(1)

print(f"points: {compared} of {common} compared, {open_points} open, {broken} broken, "
      f"{one_sided} on one side, {skipped} skipped, {differences} differ")
for difference in comparison.get("differences", []):
    print(f"differs: {difference.get('golden')} in frame {difference.get('frames')}")
if report.get("why"):
    print(f"why: {report['why']}")
for reason in report.get("reasons") or []:
    print(f"reason: {reason.get('code')}: {reason.get('detail')}, {reason.get('objects_count')} points")
    for name in (reason.get("objects") or [])[:20]:
        print(f"undecided: {name}")
sys.exit(int(compared != common or comparable != common or open_points or broken or one_sided or skipped
             or differences))
PY
}

cd "$work"
status=0
for name in earlier own; do
    rm -f "$name.json"
    code=0
    eqcheck --config "$name.yaml" > "$name.out" 2>&1 || code=$?
    counted=0
    points "$name.json" > "$name.points" || counted=1
    if [ "$code" = 0 ] && [ "$counted" = 0 ]; then
        result=PASS
    else
        result="FAIL (exit $code)"
        status=1
    fi
    echo "EQUIV $name $result"
    grep -m1 "Verdict:" "$name.out" | sed 's/.*Verdict: //' || echo "no verdict in $name.out"
    cat "$name.points"
    if [ "$result" != PASS ]; then
        grep -i -E "difference for|diagnosis|undecided|open|unknown|budget" "$name.out" | head -20 | sed 's/.*\[eqcheck\] //' || true
    fi
done
exit $status
