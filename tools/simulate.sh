#!/bin/bash
# Usage: simulate.sh THREADS TOP DUMP FILES...   (DUMP is a VCD file, or "none")
set -euo pipefail
threads=$1
top=$2
dump=$3
shift 3

# Cell models run without their specify blocks, and a dump holds arrays too.
options=(--threads "$threads" -nospecify)
if [ "$dump" != none ]; then
    options+=(+vcd_arrays -vcd "$dump")
fi
exec poppy sim "${options[@]}" --top "$top" "$@"
