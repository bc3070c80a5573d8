#!/usr/bin/env python3

import argparse
import fnmatch
import json
import os
import shlex
import subprocess

import results
import waves

TIME_LIMIT_S = 900


def design_files(design, replacements):
    with open(design) as file:
        files = json.load(file)["files"]
    for old, new in replacements:
        if old not in files:
            raise results.Unreadable(f"{old} is not a file of {design}")
        files[files.index(old)] = new
    return files


# Registers that a module resets behind a clock gate, with their gated clocks, found in every
# instance of the dump. A scope that is no instance is a generate block of the module around it.
def gated_registers(scope, module, modules, found, module_scope=None):
    instance = module_scope is None
    module_scope = module_scope or scope
    names = set()
    for name, clock in modules[module]["gated"].items():
        for variable, (code, _) in scope.variables.items():
            if variable != name and not variable.startswith(name + "["):
                continue
            holder = scope
            while clock not in holder.variables and holder is not module_scope:
                holder = holder.parent
            if clock not in holder.variables:
                raise results.Unreadable(f"no clock {clock} for {scope.path()}.{variable} in the dump")
            found.append((f"{scope.path()}.{variable}", code, holder.variables[clock][0]))
            names.add(name)
    for child_name, child in scope.children.items():
        kind = modules[module]["instances"].get(child_name)
        if kind is None:
            names |= gated_registers(child, module, modules, found, module_scope)
        elif kind in modules:
            gated_registers(child, kind, modules, found)
    missing = set(modules[module]["gated"]) - names
    if instance and missing:
        raise results.Unreadable(f"{scope.path()} ({module}) has no {' '.join(sorted(missing))} in the dump")
    return names


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of one level's RTL")
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", required=True, help="design JSON with the RTL files")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro or cell")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of one RTL file")
    parser.add_argument("--simulator", required=True, help="command that takes TOP DUMP FILES...")
    parser.add_argument("--control", required=True, help="patterns of the control outputs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--record", help="results table")
    arguments = parser.parse_args()

    def body(check):
        os.makedirs(arguments.work, exist_ok=True)
        with open(arguments.design) as file:
            top = json.load(file)["top"]
        bench_top = os.path.splitext(os.path.basename(arguments.bench))[0]
        rtl = design_files(arguments.design, [item.split("=", 1) for item in arguments.replace])
        dump = os.path.join(arguments.work, "reset.vcd")
        log = os.path.join(arguments.work, "reset.log")
        if os.path.exists(dump):
            os.remove(dump)

        # SIMULATION
        command = shlex.split(arguments.simulator) + [bench_top, dump] + rtl + arguments.model + [arguments.bench]
        with open(log, "w") as output:
            run = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
        text = open(log).read()
        if run.returncode != 0 or "XCHECK DONE" not in text:
            print("\n".join(text.splitlines()[-15:]))
            raise results.Unreadable(f"the simulation stopped (exit {run.returncode}), see {log}")

        # WATCHED SIGNALS
        modules = waves.read_modules(rtl)
        if top not in modules:
            raise results.Unreadable(f"no module {top} in the RTL")
        patterns = arguments.control.split()
        with open(dump) as file:
            root = waves.read_header(file)
            bench = root.find(bench_top)
            dut = bench.find("dut")
            names = [name for name in modules[top]["outputs"]
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
            missing = [name for name in names if name not in dut.variables]
            if not names or missing:
                raise results.Unreadable(f"control outputs not in the dump: {missing or patterns}")
            controls = [(name, dut.variables[name][0]) for name in names]
            registers = []
            gated_registers(dut, top, modules, registers)
            flags = {name: bench.variables[name][0] for name in ("clk", "check_outputs", "check_registers")}

            unknown_outputs = {}
            unknown_registers = {}
            sampled = {"outputs": 0, "registers": 0}
            opened = set()

            def sample(values):
                if values[flags["check_outputs"]] == "1":
                    sampled["outputs"] += 1
                    for name, code in controls:
                        if waves.unknown(values[code]):
                            unknown_outputs.setdefault(name, sampled["outputs"])
                if values[flags["check_registers"]] == "1":
                    sampled["registers"] += 1
                    for name, code, clock in registers:
                        if waves.unknown(values[code]):
                            unknown_registers.setdefault(name, sampled["registers"])
                        elif clock not in opened:
                            unknown_registers.setdefault(name, 0)

            # A rise of a gated clock from an unknown level also triggers the register in
            # simulation, so only a clean rise during the reset counts as the gate opening.
            def changed(code, old, new, values):
                if old == "0" and new == "1" and values[flags["check_registers"]] != "1":
                    opened.add(code)

            codes = [code for _, code in controls] + [code for _, code, _ in registers] \
                + [flags["check_outputs"], flags["check_registers"]]
            clocks = sorted({clock for _, _, clock in registers})
            waves.sample_edges(file, flags["clk"], codes, sample, clocks, changed)
        if not sampled["outputs"] or not sampled["registers"]:
            raise results.Unreadable("the bench never raised check_outputs and check_registers")

        # VERDICT
        print(f"{len(controls)} control outputs over {sampled['outputs']} cycles, "
              f"{len(registers)} registers behind clock gates over {sampled['registers']} cycles")
        for name, cycle in sorted(unknown_outputs.items())[:20]:
            print(f"unknown output {name} from checked cycle {cycle}")
        for name, cycle in sorted(unknown_registers.items())[:20]:
            if cycle:
                print(f"unknown register {name} from checked cycle {cycle}")
            else:
                print(f"register {name} is known, but its clock gate never opened with a known enable during the reset")
        results.figure("control_outputs", len(controls))
        results.figure("gated_registers", len(registers))
        check.judge("unknown_control_outputs", len(unknown_outputs), 0, not unknown_outputs,
                    "control outputs that were X or Z after the reset had acted")
        check.judge("unknown_gated_registers", len(unknown_registers), 0, not unknown_registers,
                    "registers behind clock gates that missed their reset")

    results.run(f"reset-{arguments.level}", arguments.record, body)


if __name__ == "__main__":
    main()
