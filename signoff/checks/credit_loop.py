#!/usr/bin/env python3

import argparse
import re

import results

LOOP = re.compile(r"^credit loop setup slack (-?\d+(?:\.\d+)?) ps")
ECO_PATH = re.compile(r"^ECO path through (\S+)\s+slow setup\s+(-?\d+(?:\.\d+)?) ps")
ECO_SPARE = re.compile(r"^ECO spare (\S+) \((\S+)\)")


def loop_slack(path):
    found = []
    with open(path) as file:
        for line in file:
            if line.startswith("credit loop"):
                match = LOOP.match(line)
                if not match:
                    raise results.Unreadable(f"{path}: unparsed line '{line.strip()}'")
                found.append(float(match.group(1)))
    if len(found) != 1:
        raise results.Unreadable(f"{path}: {len(found)} credit loop lines, not one")
    return found[0]


def eco_slack(path, master):
    with open(path) as file:
        lines = file.readlines()
    cells = [match.group(1) for match in map(ECO_SPARE.match, lines) if match and match.group(2).startswith(master)]
    if len(cells) != 1:
        raise results.Unreadable(f"{path}: {len(cells)} spares of {master}, not one")
    slacks = [float(match.group(2)) for match in map(ECO_PATH.match, lines)
              if match and match.group(1).split("/")[0] == cells[0]]
    if not slacks:
        raise results.Unreadable(f"{path}: no slow path through {cells[0]}")
    return cells[0], min(slacks)


def main():
    parser = argparse.ArgumentParser(description="Setup slack of the credit loop at SS on the final layout")
    parser.add_argument("--level", required=True)
    parser.add_argument("--summary", required=True, help="final report summary of the tile")
    parser.add_argument("--min", type=float, required=True, help="least slack in ps")
    parser.add_argument("--eco-log", help="log of the ECO that put a cell into the loop")
    parser.add_argument("--through", help="master of that spare, whose slow path must keep the same slack")
    parser.add_argument("--record", help="results table")
    arguments = parser.parse_args()

    def body(check):
        slack = loop_slack(arguments.summary)
        check.judge("credit_loop_ps", f"{slack:.1f}", arguments.min, slack >= arguments.min,
                    f"worst path through the credit check at SS, at least {arguments.min:g} ps")
        if arguments.through:
            if not arguments.eco_log:
                raise results.Unreadable("--through needs --eco-log")
            cell, through = eco_slack(arguments.eco_log, arguments.through)
            check.judge("credit_loop_eco_cell_ps", f"{through:.1f}", arguments.min, through >= arguments.min,
                        f"path through {cell} at SS, at least {arguments.min:g} ps")

    results.run(f"credit-loop-{arguments.level}", arguments.record, body)


if __name__ == "__main__":
    main()
