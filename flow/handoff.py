#!/usr/bin/env python3

import argparse
import hashlib
import os
import shutil
import subprocess
import sys

CORNERS = ["slow", "typical", "fast"]

parser = argparse.ArgumentParser(description="One hand-off folder of a level and revision, with its manifest")
parser.add_argument("--views", required=True, help="folder of the level's final views")
parser.add_argument("--top", required=True)
parser.add_argument("--title", required=True, help="revision and level, for the manifest")
parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
parser.add_argument("--extra", action="append", default=[], help="further files, such as ECO scripts")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        sys.exit(f"handoff: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


# FILES
# The kit has one set of extraction rules, so the three SPEF files carry the same parasitics
# under each corner's name.
top = arguments.top
files = [(f"{top}.gds", f"{top}.gds"), (f"{top}.lef", f"{top}.lef"), (f"{top}.v", f"{top}.v")]
files += [(f"{top}_{corner}.lib", f"{top}_{corner}.lib") for corner in CORNERS]
files += [(f"{top}.spef", f"{top}_{corner}.spef") for corner in CORNERS]
sources = [(os.path.join(arguments.views, source), name) for source, name in files]
for item in arguments.sdc:
    mode, path = item.split("=", 1)
    sources.append((path, f"{top}_{mode}.sdc"))
# Further files keep their place in the repository, since two changes each have an rtl.patch.
sources += [(path, os.path.normpath(path)) for path in arguments.extra]

missing = [path for path, _ in sources if not os.path.isfile(path)]
if missing:
    sys.exit(f"handoff: {arguments.out} lacks {len(missing)} files, such as {', '.join(missing[:3])}")

if os.path.isdir(arguments.out):
    shutil.rmtree(arguments.out)
os.makedirs(arguments.out)
for path, name in sources:
    os.makedirs(os.path.dirname(os.path.join(arguments.out, name)), exist_ok=True)
    shutil.copyfile(path, os.path.join(arguments.out, name))

# MANIFEST
commit = git("rev-parse", "HEAD").strip()
changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
lines = [f"{arguments.title} ({top})",
         f"commit {commit}",
         "work tree clean" if not changed else f"work tree not clean: {len(changed)} paths changed or untracked",
         f"views from {arguments.views}",
         "The SPEF files of the three corners are one extraction, since the kit has one set of rules.",
         "The SDC files source the sign-off command's sdc.tcl for at_mean_arrival.",
         ""]
for path, name in sources:
    digest = hashlib.sha256()
    with open(os.path.join(arguments.out, name), "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    lines.append(f"{digest.hexdigest()}  {name}  from {path}")
with open(os.path.join(arguments.out, "MANIFEST"), "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"handoff: {arguments.out} holds {len(sources)} files")
