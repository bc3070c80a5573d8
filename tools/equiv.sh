#!/bin/bash
# Usage: equiv.sh TOP FOLDER "LIBERTY FILES" SYNTH_FOLDER PLACED_NETLIST
set -euo pipefail
top=$1
folder=$2
libs=$3
synth=$4
placed=$5
here=$(pwd)

# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
mkdir -p "$folder/in"
work=$(realpath "$folder")
rm -rf "$work/in/stages"
cp -r "$(realpath "$synth/stages")" "$work/in/stages"
cp "$synth/reference.v" "$synth/reference.v.boxes" "$synth/$top.v" "$work/in/"
mv "$work/in/$top.v" "$work/in/synthesized.v"

# Scan outputs come off both netlists of the layout proof, since the chains drive them there.
drop_scan_out() {
    python3 - "$1" "$2" "$top" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
start = re.search(r"module\s+" + re.escape(sys.argv[3]) + r"\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in start.group(1).split(",") if port.strip() != "scan_out"]
text = text[:start.start(1)] + ",\n    ".join(ports) + text[start.end(1):]
text = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PYTHON
}

# JOBS
quoted=$(for lib in $libs; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')
for job in synth layout; do
    sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$quoted|" -e "s|@THREADS@|${EQUIV_THREADS:-8}|" \
        "$here/tools/equiv_$job.yaml" > "$work/$job.yaml"
done

# RTL AGAINST THE SYNTHESIZED NETLIST
cd "$work"
eqcheck --config synth.yaml

# SYNTHESIZED AGAINST THE PLACED NETLIST
drop_scan_out "$work/in/synthesized.v" "$work/in/synthesized_layout.v"
drop_scan_out "$here/$placed" "$work/in/placed.v"
eqcheck --config layout.yaml
