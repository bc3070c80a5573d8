#!/bin/bash
# Runs every check of CI in order, keeps going after a failure, and fails if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

steps=(
    "model-test"
    "checks-selftest"
    "flow-selftest"
    "flat-timing-selftest"
    "cluster-check-selftest"
    "tile-reset"
    "cluster-reset"
    "tile-bench"
    "cluster-bench"
    "tile-bench-figures"
    "cluster-bench-figures"
    "tile-mutants"
    "cluster-mutants"
    "tile-coverage"
    "cluster-coverage"
    "tile-place"
    "tile-check"
    "tile-shift"
    "tile-slvt"
    "tile-spare-area"
    "tile-equiv"
    "tile-early"
    "cluster-early"
    "cluster-slvt"
)

passed=0
failed=0
failed_names=()
mkdir -p build/checks

for step in "${steps[@]}"; do
    start=$(date +%s)
    echo "=== $step"
    if make --no-print-directory "$step" > "build/checks/$step.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failed_names+=("$step")
        tail -40 "build/checks/$step.log"
    fi
    grep -h "^SIGNOFF " "build/checks/$step.log" | tail -1
    echo "$result $step ($(( $(date +%s) - start )) s)"
done

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
