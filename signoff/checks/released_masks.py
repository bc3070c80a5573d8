#!/usr/bin/env python3

import argparse
import hashlib
import re

import results

LINE = re.compile(r"^(?P<name>\w+)\s+(?P<release>\d+\.\d+)\s+(?P<digest>[0-9a-f]{64})$")


def read_table(path):
    table = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = LINE.match(text)
            if not match:
                raise results.Unreadable(f"{path}:{number}: unparsed line '{text}'")
            if match["name"] in table:
                raise results.Unreadable(f"{path}:{number}: {match['name']} given twice")
            table[match["name"]] = (match["release"], match["digest"])
    return table


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Final DEF of a frozen start against its release's digest")
    parser.add_argument("--table", required=True, help="released digests, one configuration a line")
    parser.add_argument("--name", required=True, help="configuration of the frozen start")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF rebuilt from the checkout")
    parser.add_argument("--record", help="results table")
    arguments = parser.parse_args()

    def body(check):
        table = read_table(arguments.table)
        if arguments.name not in table:
            raise results.Unreadable(f"{arguments.table} has no digest of {arguments.name}")
        release, expected = table[arguments.name]
        found = digest(arguments.def_file)
        print(f"{arguments.def_file}: sha256 {found}")
        check.judge("def_digest_differs", 0 if found == expected else 1, 0, found == expected,
                    f"release {release} recorded {expected}")

    results.run(f"released-masks-{arguments.name.replace('_', '-')}", arguments.record, body)


if __name__ == "__main__":
    main()
