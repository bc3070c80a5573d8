#!/usr/bin/env python3

import argparse
import collections

import layout
import results


def count_cells(path):
    if path.endswith((".def", ".def.gz")):
        masters = [item[0] for item in layout.read_def(path)["components"].values()]
    else:
        masters = [item[0] for item in layout.read_netlist(path)["instances"].values()]
    counts = collections.Counter(layout.threshold(master) for master in masters if layout.is_logic_cell(master))
    if not counts:
        raise results.Unreadable(f"no standard cells in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in one level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", required=True, help="placed DEF or netlist of the level")
    parser.add_argument("--limit", type=float, required=True, help="largest share in percent")
    parser.add_argument("--record", help="results table")
    arguments = parser.parse_args()

    def body(check):
        counts = count_cells(arguments.design)
        total = sum(counts.values())
        share = 100.0 * counts["SL"] / total
        results.figure("cells", total)
        check.judge("slvt_pct", f"{share:.1f}", arguments.limit, share <= arguments.limit,
                    f"{counts['SL']} SLVT of {total} cells ({counts['L']} LVT, {counts['R']} RVT), "
                    f"at most {arguments.limit:g}%")

    results.run(f"slvt-{arguments.level}", arguments.record, body)


if __name__ == "__main__":
    main()
