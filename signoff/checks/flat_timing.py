#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess

import results

TIME_LIMIT_S = 900
KINDS = {"input>block": "port to block", "block>output": "block to port", "top>block": "top to block",
         "block>top": "block to top", "block>block": "block to block"}


def design_in_spef(path):
    with open(path, errors="replace") as file:
        for number, line in enumerate(file):
            found = re.match(r'\*DESIGN\s+"([^"]*)"', line)
            if found:
                return found.group(1)
            if number > 50:
                break
    raise results.Unreadable(f"{path} has no *DESIGN line in its header")


def modules_in_netlist(path):
    with open(path, errors="replace") as file:
        return set(re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", file.read(), re.M))


# INPUTS
# A SPEF of another design, or a netlist without the module, stops the check before any timing.
def check_inputs(arguments):
    for path in [arguments.top_netlist, arguments.top_spef, arguments.block_netlist, arguments.block_spef] \
            + arguments.lef + arguments.slow_lib + arguments.fast_lib + [sdc for _, sdc in arguments.modes]:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise results.Unreadable(f"{path} is missing or empty")
    for netlist, module in [(arguments.top_netlist, arguments.top), (arguments.block_netlist, arguments.block)]:
        if module not in modules_in_netlist(netlist):
            raise results.Unreadable(f"{netlist} holds no module {module}")
    for spef, module in [(arguments.top_spef, arguments.top), (arguments.block_spef, arguments.block)]:
        design = design_in_spef(spef)
        if design != module:
            raise results.Unreadable(f"{spef} describes {design}, not {module}")


def run_session(arguments, mode, sdc, corner, libs):
    name = f"{mode}_{corner}"
    figures = os.path.join(arguments.work, f"{name}.figures")
    if os.path.exists(figures):
        os.remove(figures)
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_SDC=sdc,
                       FLAT_LEFS=" ".join(arguments.lef), FLAT_LIBS=" ".join(libs),
                       FLAT_TOP=arguments.top, FLAT_TOP_NETLIST=arguments.top_netlist,
                       FLAT_TOP_SPEF=arguments.top_spef, FLAT_BLOCK=arguments.block,
                       FLAT_BLOCK_NETLIST=arguments.block_netlist, FLAT_BLOCK_SPEF=arguments.block_spef,
                       FLAT_INSTANCES=" ".join(arguments.instances), FLAT_PATHS=str(arguments.paths),
                       FLAT_REPORTS=arguments.work)
    log = os.path.join(arguments.work, f"{name}.log")
    command = shlex.split(arguments.timer) + [arguments.script]
    with open(log, "w") as output:
        run = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                             timeout=TIME_LIMIT_S)
    if run.returncode != 0 or not os.path.exists(figures):
        print("\n".join(open(log, errors="replace").read().splitlines()[-10:]))
        raise results.Unreadable(f"the {mode} session at the {corner} corner stopped (exit {run.returncode}), "
                                 f"see {log}")

    values = {}
    paths = []
    arrivals = []
    for line in open(figures):
        words = line.split()
        if words[0] == "path":
            paths.append(words[1:])
        elif words[0] == "arrival":
            arrivals.append(words[1:])
        elif len(words) == 2:
            values[words[0]] = float(words[1])
    for key in ["nets", "unannotated", f"flat_setup_{name}_ps", f"flat_hold_{name}_ps"]:
        if key not in values:
            raise results.Unreadable(f"{figures} has no {key}")
    return name, values, paths, arrivals


def main():
    parser = argparse.ArgumentParser(description="Flat timing of a top with its hardened blocks' own netlists")
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--script", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-spef", required=True)
    parser.add_argument("--instances", required=True, type=str.split, help="instances of the block in the top")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--slow-lib", action="append", required=True)
    parser.add_argument("--fast-lib", action="append", required=True)
    parser.add_argument("--paths", type=int, default=3, help="paths of each kind of boundary crossing")
    parser.add_argument("--unannotated", type=float, required=True,
                        help="largest share of loaded nets without parasitics, in percent")
    parser.add_argument("--work", required=True)
    parser.add_argument("--record", help="results table")
    arguments = parser.parse_args()
    arguments.modes = [item.split("=", 1) for item in arguments.mode]

    def body(check):
        check_inputs(arguments)
        os.makedirs(arguments.work, exist_ok=True)
        print(f"top {arguments.top}: {arguments.top_netlist}, {arguments.top_spef}")
        print(f"block {arguments.block} at {' '.join(arguments.instances)}: "
              f"{arguments.block_netlist}, {arguments.block_spef}")

        sessions = []
        for mode, sdc in arguments.modes:
            for corner, libs in [("slow", arguments.slow_lib), ("fast", arguments.fast_lib)]:
                sessions.append(run_session(arguments, mode, sdc, corner, libs))

        # ANNOTATION
        share = max(100.0 * values["unannotated"] / values["nets"] for _, values, _, _ in sessions)
        worst = max(int(values["unannotated"]) for _, values, _, _ in sessions)
        check.judge("flat_unannotated_pct", f"{share:.3f}", f"max {arguments.unannotated:g}",
                    share <= arguments.unannotated, f"{worst} loaded nets without parasitics")

        # SLACK
        for name, values, paths, arrivals in sessions:
            for clock, top, blocks in arrivals:
                print(f"{name}: mean arrival of {clock} {top} ps at the top's registers, "
                      f"{blocks} ps at the blocks'")
            for item in ["setup", "setup_tns", "hold", "hold_tns", "boundary_setup", "boundary_hold"]:
                figure = f"flat_{item}_{name}_ps"
                if figure in values:
                    check.judge(figure, f"{values[figure]:.1f}", "min 0", values[figure] >= 0)
            for check_name, kind, slack, start, end in paths:
                print(f"{name} {check_name} {KINDS.get(kind, kind)}: {slack} ps {start} -> {end}")

    results.run("flat-timing", arguments.record, body)


if __name__ == "__main__":
    main()
