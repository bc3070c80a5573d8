#!/bin/bash
# Runs every check of CI, keeps going after a failure, and fails if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

# The lanes share no files, so they run side by side to keep CI near 20 minutes. Each lane runs
# its steps in order, after the quick self-tests.
first_steps=(
    "model-test"
    "checks-selftest"
    "flow-selftest"
    "flat-timing-selftest"
    "cluster-check-selftest"
    "grade-selftest"
    "released-masks-selftest"
    "grade-b-sources"
)
tile_steps=(
    "tile-reset"
    "conn-gating-test"
    "conn-gating-selftest"
    "tile-bench"
    "tile-bench-figures"
    "tile-mutants"
    "tile-coverage"
    "tile_1100_b_status-bench"
    "tile_1100_b-bench"
    "cluster_1100_b-bench"
)
cluster_steps=(
    "cluster-reset"
    "cluster-bench"
    "cluster-bench-figures"
    "cluster-mutants"
    "cluster-coverage"
)
revision_b_steps=(
    "rev-b-sources"
    "rev-b-model-test"
    "tile_b_status-bench"
    "tile_b-bench"
    "cluster_b-bench"
    "tile_b-mutants"
    "tile_b_status-mutants"
    "cluster_b_status-bench"
)
# The grade's RTL checks read the patched copy that tile_1100-place also builds, so they run in
# its lane, ahead of it.
layout_steps=(
    "grade-equiv"
    "grade-equiv-selftest"
    "grade-ready-test"
    "grade-ready-selftest"
    "grade-gates-test"
    "grade-gates-selftest"
    "tile-place"
    "tile-check"
    "tile-shift"
    "tile-slvt"
    "tile-spare-area"
    "tile-equiv"
    "tile-early"
    "cluster-early"
    "cluster-slvt"
    "tile_1100-place"
    "tile_1100-check"
    "cluster_1100_b_status-bench"
)

mkdir -p build/checks

run_lane() {
    local lane=$1
    shift
    local step start result
    : > "build/checks/$lane.results"
    for step in "$@"; do
        start=$(date +%s)
        if make --no-print-directory "$step" > "build/checks/$step.log" 2>&1; then
            result=PASS
        else
            result=FAIL
        fi
        echo "$result $step $(( $(date +%s) - start ))" >> "build/checks/$lane.results"
    done
}

run_lane first "${first_steps[@]}"
run_lane layout "${layout_steps[@]}" &
layout_pid=$!
run_lane cluster "${cluster_steps[@]}" &
cluster_pid=$!
run_lane revision_b "${revision_b_steps[@]}" &
revision_b_pid=$!
run_lane tile "${tile_steps[@]}"
wait "$layout_pid" "$cluster_pid" "$revision_b_pid"

passed=0
failed=0
failed_names=()
for lane in first tile cluster revision_b layout; do
    while read -r result step seconds; do
        echo "=== $step"
        if [ "$result" = FAIL ]; then
            failed=$((failed + 1))
            failed_names+=("$step")
            tail -40 "build/checks/$step.log"
        else
            passed=$((passed + 1))
        fi
        grep -h "^SIGNOFF " "build/checks/$step.log" | tail -1
        echo "$result $step ($seconds s)"
    done < "build/checks/$lane.results"
done

expected=$(( ${#first_steps[@]} + ${#tile_steps[@]} + ${#cluster_steps[@]} + ${#revision_b_steps[@]} + ${#layout_steps[@]} ))
if [ $((passed + failed)) -ne "$expected" ]; then
    echo "only $((passed + failed)) of $expected steps reported a result"
    failed=$((failed + 1))
fi

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
