#!/usr/bin/env python3
"""Writes a speed grade's whole settings file from its base settings and its own values."""
import argparse
import re
import sys

SETTING = re.compile(r"^\s*([A-Z_0-9]+)\s*=\s*(.*?)\s*$")


def read(path):
    with open(path) as handle:
        return handle.read().splitlines()


# The grade names its base as BASE = PATH. Its values replace the base's lines in place, and
# settings that the base doesn't have go at the end.
def merge(grade_path):
    grade = read(grade_path)
    values = {}
    order = []
    base_path = None
    for number, line in enumerate(grade, 1):
        if line.rstrip().endswith("\\"):
            raise SystemExit(f"settings: {grade_path}:{number} continues on the next line, which is not read")
        match = SETTING.match(line)
        if not match:
            if line.strip() and not line.lstrip().startswith("#"):
                raise SystemExit(f"settings: {grade_path}:{number} is neither a setting nor a comment")
            continue
        name, value = match.groups()
        if name == "BASE":
            base_path = value
            continue
        if name in values:
            raise SystemExit(f"settings: {grade_path} sets {name} twice")
        values[name] = value
        order.append(name)
    if base_path is None:
        raise SystemExit(f"settings: {grade_path} names no BASE")
    out = [f"# Written by flow/settings.py from {base_path} and {grade_path}; not to be edited."]
    seen = set()
    for line in read(base_path):
        match = SETTING.match(line)
        if match and match.group(1) in values:
            name = match.group(1)
            if name in seen:
                raise SystemExit(f"settings: {base_path} sets {name} twice")
            seen.add(name)
            out.append(f"{name} = {values[name]}")
        else:
            out.append(line)
    added = [name for name in order if name not in seen]
    if added:
        out.append("")
        out.append(f"# Settings of {grade_path} that {base_path} doesn't have")
        out.extend(f"{name} = {values[name]}" for name in added)
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("grade", help="the grade's settings file, with BASE = PATH")
    parser.add_argument("out", help="the whole settings file to write")
    args = parser.parse_args()
    text = merge(args.grade)

    # Rewritten only on new content, which the stamps go by
    try:
        with open(args.out) as handle:
            if handle.read() == text:
                return 0
    except FileNotFoundError:
        pass
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
