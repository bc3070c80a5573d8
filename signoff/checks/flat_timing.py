#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess

import results

TIME_LIMIT_S = 900
# The sign-off command's timing help (item "clocks") holds every register on a port path of an
# ASAP7 design within 5% of the period or 30 ps of the mean clock arrival, whichever is larger, at
# every corner. Its cluster run states this as 0.05 ns for clk in func (port_skew/func/SS/clk) but
# counts only the top's own registers. The same bound is applied here to the port registers of
# both levels, against their own mean, and the mean over all registers is printed beside it.
SPREAD_SHARE = 0.05
SPREAD_FLOOR_PS = 30.0
SPREAD_SHOWN = 2
KINDS = {"input>block": "port to block", "block>output": "block to port", "top>block": "top to block",
         "block>top": "block to top", "block>block": "block to block"}


class Session:
    def __init__(self, name, mode):
        self.name = name
        self.mode = mode
        self.values = {}
        self.paths = []
        self.arrivals = []
        self.sinks = {}
        self.registers = []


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
    for mode in arguments.port_mode:
        if mode not in [name for name, _ in arguments.modes]:
            raise results.Unreadable(f"port registers are to be judged in {mode}, which is not timed")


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
                       FLAT_PORT_MODES=" ".join(arguments.port_mode), FLAT_REPORTS=arguments.work)
    log = os.path.join(arguments.work, f"{name}.log")
    command = shlex.split(arguments.timer) + [arguments.script]
    with open(log, "w") as output:
        run = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                             timeout=TIME_LIMIT_S)
    if run.returncode != 0 or not os.path.exists(figures):
        print("\n".join(open(log, errors="replace").read().splitlines()[-10:]))
        raise results.Unreadable(f"the {mode} session at the {corner} corner stopped (exit {run.returncode}), "
                                 f"see {log}")

    session = Session(name, mode)
    for number, line in enumerate(open(figures), 1):
        words = line.split()
        kind = words[0] if words else ""
        if kind == "path" and len(words) == 6:
            session.paths.append(words[1:])
        elif kind == "arrival" and len(words) == 4:
            session.arrivals.append(words[1:])
        elif kind == "sinks" and len(words) == 5:
            session.sinks[words[1]] = (int(words[2]), float(words[3]), float(words[4]))
        elif kind == "register" and len(words) == 6:
            clock, arrival, level, sides, cell = words[1:]
            session.registers.append((clock, float(arrival), level, sides, cell))
        elif len(words) == 2:
            session.values[kind] = float(words[1])
        else:
            raise results.Unreadable(f"{figures} line {number} is not understood: {line.strip()}")
    for key in ["nets", "unannotated", f"flat_setup_{name}_ps", f"flat_hold_{name}_ps"]:
        if key not in session.values:
            raise results.Unreadable(f"{figures} has no {key}")
    if mode in arguments.port_mode and "other_port_ends" not in session.values:
        raise results.Unreadable(f"{figures} has no port registers")
    return session


# PORT REGISTER SPREAD
def spread_bound(period):
    return max(SPREAD_SHARE * period, SPREAD_FLOOR_PS)


def judge_spread(check, session):
    if not session.registers:
        raise results.Unreadable(f"the {session.name} session found no register on a port path")
    print(f"{session.name}: {int(session.values['other_port_ends'])} ends of port paths are not registers "
          f"(clock gates, SRAMs, tied outputs)")
    for clock in sorted({register[0] for register in session.registers}):
        if clock not in session.sinks:
            raise results.Unreadable(f"the {session.name} session gives no mean arrival of {clock}")
        count, mean, period = session.sinks[clock]
        group = [register for register in session.registers if register[0] == clock]
        ranked = sorted(group, key=lambda register: register[1])
        inside = sum(1 for register in group if register[2] == "block")
        own_mean = sum(register[1] for register in group) / len(group)
        print(f"{session.name} {clock}: {len(group)} port registers, {inside} of them in blocks, "
              f"mean arrival {own_mean:.1f} ps against {mean:.1f} ps over all {count} registers, "
              f"deviation from their mean {ranked[0][1] - own_mean:+.1f} to {ranked[-1][1] - own_mean:+.1f} ps")
        shown = min(SPREAD_SHOWN, len(ranked) // 2)
        for label, extremes in [("earliest", ranked[:shown]), ("latest", ranked[::-1][:shown])]:
            for _, arrival, level, sides, cell in extremes:
                print(f"    {label} {arrival - own_mean:+.1f} ps {cell} ({level}, {sides.replace('+', ' and ')})")

        worst = max(ranked[0], ranked[-1], key=lambda register: abs(register[1] - own_mean))
        deviation = abs(worst[1] - own_mean)
        bound = spread_bound(period)
        check.judge(f"port_register_spread_{session.name}_{clock}_ps", f"{deviation:.1f}", f"max {bound:g}",
                    deviation <= bound, f"{worst[4]} lies {worst[1] - own_mean:+.1f} ps from the port registers' mean")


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
    parser.add_argument("--port-mode", action="append", default=[],
                        help="mode in which the clock arrival at the port registers is judged")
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
        share = max(100.0 * session.values["unannotated"] / session.values["nets"] for session in sessions)
        worst = max(int(session.values["unannotated"]) for session in sessions)
        check.judge("flat_unannotated_pct", f"{share:.3f}", f"max {arguments.unannotated:g}",
                    share <= arguments.unannotated, f"{worst} loaded nets without parasitics")

        # SLACK
        for session in sessions:
            name = session.name
            for clock, top, blocks in session.arrivals:
                print(f"{name}: mean arrival of {clock} {top} ps at the top's registers, "
                      f"{blocks} ps at the blocks'")
            for item in ["setup", "setup_tns", "hold", "hold_tns", "boundary_setup", "boundary_hold"]:
                figure = f"flat_{item}_{name}_ps"
                if figure in session.values:
                    check.judge(figure, f"{session.values[figure]:.1f}", "min 0", session.values[figure] >= 0)
            for check_name, kind, slack, start, end in session.paths:
                print(f"{name} {check_name} {KINDS.get(kind, kind)}: {slack} ps {start} -> {end}")

        # PORT REGISTERS
        for session in sessions:
            if session.mode in arguments.port_mode:
                judge_spread(check, session)

    results.run("flat-timing", arguments.record, body)


if __name__ == "__main__":
    main()
