#!/usr/bin/env python3
"""Kept modules of a revised synthesis against the first revision's.

A unit that synthesis keeps with its ports, and that no patch of the revision touches, must come
out text-identical in both netlists, so that a metal-only layout of the first revision still
holds the revision's logic gate for gate. Variants of a parameterised module (name__hash, name$1)
are compared by their full names.
"""

import argparse
import os
import re

import results

MODULE = re.compile(r"^module\s+(\S+?)\s*\(.*?^endmodule\b", re.S | re.M)
PATCHED_FILE = re.compile(r"^\+\+\+ b/(\S+)$", re.M)
DECLARED = re.compile(r"^\s*module\s+(\w+)", re.M)


def modules(path):
    if not os.path.isfile(path):
        raise results.Unreadable(f"no netlist {path}")
    with open(path) as file:
        text = file.read()
    found = {match.group(1): match.group(0) for match in MODULE.finditer(text)}
    if not found:
        raise results.Unreadable(f"{path} holds no module")
    return found


def touched_modules(patches, rtl_root):
    """Modules declared in the RTL files that the patches change."""
    touched = {}
    for patch in patches:
        if not os.path.isfile(patch):
            raise results.Unreadable(f"no patch {patch}")
        with open(patch) as file:
            text = file.read()
        for name in PATCHED_FILE.findall(text):
            if not name.startswith("rtl/"):
                continue
            source = os.path.join(rtl_root, name)
            if not os.path.isfile(source):
                raise results.Unreadable(f"{patch} changes {name}, which is not in {rtl_root}")
            with open(source) as file:
                for module in DECLARED.findall(file.read()):
                    touched[module] = name
    return touched


def base_name(name):
    return re.split(r"__|\$", name, maxsplit=1)[0]


def first_difference(left, right):
    left_lines = left.splitlines()
    right_lines = right.splitlines()
    for number, (a, b) in enumerate(zip(left_lines, right_lines), 1):
        if a != b:
            return f"line {number} of the module: '{a.strip()[:60]}' against '{b.strip()[:60]}'"
    return f"{len(left_lines)} lines against {len(right_lines)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, help="name of the revised configuration")
    parser.add_argument("--reference", required=True, help="netlist of the first revision's synthesis")
    parser.add_argument("--netlist", required=True, help="netlist of the revision's synthesis")
    parser.add_argument("--keep", required=True, help="modules that synthesis keeps, space-separated")
    parser.add_argument("--patch", action="append", default=[], help="a patch of the revision")
    parser.add_argument("--rtl-root", default=".", help="folder that holds the first revision's rtl/")
    parser.add_argument("--record")
    args = parser.parse_args()

    def body(check):
        keep = args.keep.split()
        if not keep:
            raise results.Unreadable("no kept module named")
        touched = touched_modules(args.patch, args.rtl_root)
        reference = modules(args.reference)
        revised = modules(args.netlist)
        compared = 0
        differing = []
        missing = []
        for module in keep:
            if module in touched:
                print(f"NOTE {module}: changed by a patch in {touched[module]}, not compared")
                continue
            names = sorted(name for name in reference if base_name(name) == module)
            if not names:
                missing.append(f"{module} (not in {args.reference})")
                continue
            for name in names:
                if name not in revised:
                    missing.append(f"{name} (not in {args.netlist})")
                    continue
                compared += 1
                if reference[name] == revised[name]:
                    print(f"SAME {name}: {len(reference[name].splitlines())} lines")
                else:
                    differing.append(name)
                    print(f"DIFFERS {name}: {first_difference(reference[name], revised[name])}")
        check.judge("kept_modules_compared", compared, "at least 1", compared > 0)
        check.judge("kept_modules_differing", len(differing), 0, not differing,
                    " ".join(differing))
        check.judge("kept_modules_missing", len(missing), 0, not missing, "; ".join(missing))

    results.run(f"kept-modules-{args.level.replace('_', '-')}", args.record, body)


if __name__ == "__main__":
    main()
