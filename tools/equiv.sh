#!/bin/bash
# Usage: equiv.sh TOP NETLIST FOLDER "LIBERTY FILES" STAGES SOURCES...
set -euo pipefail
top=$1
netlist=$2
folder=$3
libs=$4
stages=$5
shift 5
here=$(pwd)

# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
mkdir -p "$folder/in"
work=$(realpath "$folder")
rm -rf "$work/in/stages"
cp -r "$(realpath "$stages")" "$work/in/stages"

# REFERENCE WITHOUT SCAN OUTPUTS
lib_flags=()
for lib in $libs; do
    lib_flags+=(--lib "$(realpath "$lib")")
done
sources=()
for source in "$@"; do
    sources+=("$(realpath "$source")")
done
gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port scan_out -o "$work/in/reference.v" "${sources[@]}"

# NETLIST WITHOUT SCAN OUTPUTS
python3 - "$netlist" "$work/in/netlist.v" "$top" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
top = sys.argv[3]
start = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in start.group(1).split(",") if port.strip() != "scan_out"]
text = text[:start.start(1)] + ",\n    ".join(ports) + text[start.end(1):]
text = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PYTHON

# JOB
quoted=$(for lib in $libs; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$quoted|" -e "s|@THREADS@|${EQUIV_THREADS:-8}|" \
    "$here/tools/equiv.yaml" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
