#!/usr/bin/env python3

import argparse
import glob
import os
import re
import shlex
import subprocess

import layout
import results

TIME_LIMIT_S = 1800
MARGIN_CYCLES = 64
FOLLOWED = {"BUF": 0, "HB": 0, "INV": 1, "CKINV": 1}


def kind(master):
    for prefix, inversion in FOLLOWED.items():
        if master.startswith(prefix):
            return inversion
    return None


# CHAINS IN THE NETLIST
# From each scan input, the walk passes buffers and inverters to the one scan input (SI) that
# the net reaches, then continues from that flop's QN, until it meets the scan output. A hardened
# block's chain counts as one step with that chain's length and inversion.
def trace_chains(netlist, chains, blocks):
    instances = netlist["instances"]
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, connection in pins.items():
            if master in blocks:
                for index, net in enumerate(layout.bits(connection, netlist["ranges"])):
                    loads.setdefault(net, []).append((name, f"{pin}[{index}]"))
            else:
                loads.setdefault(connection, []).append((name, pin))
    for source, target in netlist["aliases"]:
        loads.setdefault(source, []).append(("=", target))
    flops = {name for name, (master, _) in instances.items() if master.startswith("SDF")}
    if not flops and not blocks:
        raise results.Unreadable("no scan flops in the netlist")

    def step(inst, pin):
        master, pins = instances[inst]
        if master in blocks:
            index = int(re.match(r"scan_in\[(\d+)\]$", pin).group(1))
            chain = blocks[master]["chains"][index]
            outputs = layout.bits(pins.get("scan_out", ""), netlist["ranges"])
            return (inst, index), chain["length"], chain["parity"], outputs[index] if index < len(outputs) else None
        return (inst, 0), 1, 1, pins.get("QN")

    traced = []
    seen = set()
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        if start not in loads:
            raise results.Unreadable(f"{start} drives nothing")
        net, parity, length, ended = start, 0, 0, False
        while True:
            found = []
            reached = None
            frontier = [(net, parity)]
            visited = set()
            while frontier:
                current, current_parity = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current == end:
                    reached = current_parity
                for inst, pin in loads.get(current, []):
                    if inst == "=":
                        frontier.append((pin, current_parity))
                    elif (inst in flops and pin == "SI") or pin.startswith("scan_in["):
                        found.append((inst, pin, current_parity))
                    elif pin == "A" and kind(instances[inst][0]) is not None:
                        output = instances[inst][1].get("Y")
                        if output:
                            frontier.append((output, current_parity ^ kind(instances[inst][0])))
            found = [item for item in found if step(item[0], item[1])[0] not in seen]
            if not found and reached is not None:
                parity, ended = reached, True
                break
            if len(found) != 1:
                print(f"chain {chain}: {len(found)} scan inputs after {length} flops "
                      f"{[name for name, _, _ in found[:3]]}")
                break
            inst, pin, parity = found[0]
            key, flops_in_step, inversion, net = step(inst, pin)
            seen.add(key)
            length += flops_in_step
            parity ^= inversion
            if net is None:
                print(f"chain {chain}: {inst} has no scan output")
                break
        traced.append({"length": length, "parity": parity, "ended": ended})

    off_chain = len(flops - {key[0] for key in seen})
    total = len(flops)
    for name, (master, _) in instances.items():
        if master in blocks:
            total += blocks[master]["flops"]
            off_chain += blocks[master]["off_chain"]
            off_chain += sum(item["length"] for index, item in enumerate(blocks[master]["chains"])
                             if (name, index) not in seen)
    return traced, off_chain, total


# CELL MODELS
# The kit models only its RVT cells. Other flavours get run-time copies under their own names,
# without the primitives, which the RVT files already define.
def cell_models(netlists, folder, work):
    rvt = sorted(glob.glob(os.path.join(folder, "*_RVT_*.v")))
    if not rvt:
        raise results.Unreadable(f"no RVT cell models in {folder}")
    models = list(rvt)
    masters = {master for netlist in netlists for master, _ in netlist["instances"].values()}
    for flavour in sorted({layout.threshold(master) for master in masters if layout.CELL.search(master)} - {"R"}):
        copy = os.path.join(work, f"cells_{flavour}.v")
        with open(copy, "w") as output:
            for path in rvt:
                text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", open(path).read(), flags=re.S)
                output.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        models.append(copy)

    defined = set()
    for path in models:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    empty = sorted({master for netlist in netlists for master, pins in netlist["instances"].values()
                    if not pins} - defined)
    if empty:
        stub = os.path.join(work, "physical_cells.v")
        with open(stub, "w") as output:
            output.write("".join(f"module {master};\nendmodule\n" for master in empty))
        models.append(stub)
    return models


def main():
    parser = argparse.ArgumentParser(description="Shift through every scan chain of a netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="netlist of a hardened block that the chains pass through")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--simulator", required=True, help="command that takes TOP DUMP FILES...")
    parser.add_argument("--work", required=True)
    parser.add_argument("--record", help="results table")
    arguments = parser.parse_args()

    def body(check):
        os.makedirs(arguments.work, exist_ok=True)
        blocks = {}
        block_netlists = []
        for item in arguments.block:
            module, path = item.split("=", 1)
            block = layout.read_netlist(path)
            if block["top"] != module or "scan_in" not in block["ranges"]:
                raise results.Unreadable(f"{path} holds no {module} with a scan_in bus")
            high, low = block["ranges"]["scan_in"]
            chains, off_chain, flops = trace_chains(block, abs(high - low) + 1, {})
            if not all(chain["ended"] for chain in chains):
                raise results.Unreadable(f"a chain of {module} does not reach its scan output")
            blocks[module] = {"chains": chains, "flops": flops, "off_chain": off_chain}
            block_netlists.append((path, block))
            print(f"{module}: chains of {' '.join(str(chain['length']) for chain in chains)} flops")

        netlist = layout.read_netlist(arguments.netlist)
        traced, off_chain, flops = trace_chains(netlist, arguments.chains, blocks)
        for chain, item in enumerate(traced):
            print(f"chain {chain}: {item['length']} flops in the netlist, "
                  f"{'inverting' if item['parity'] else 'not inverting'}"
                  + ("" if item["ended"] else ", does not reach its scan output"))

        # SIMULATION
        cycles = max(item["length"] for item in traced) + MARGIN_CYCLES
        bench_top = os.path.splitext(os.path.basename(arguments.bench))[0]
        log = os.path.join(arguments.work, "shift.log")
        models = cell_models([netlist] + [block for _, block in block_netlists], arguments.cells, arguments.work)
        command = shlex.split(arguments.simulator) + [bench_top, "none", f"+cycles={cycles}", arguments.netlist] \
            + [path for path, _ in block_netlists] + models + arguments.model + [arguments.bench]
        with open(log, "w") as output:
            run = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
        text = open(log).read()
        if run.returncode != 0 or "SCAN DONE" not in text:
            print("\n".join(text.splitlines()[-15:]))
            raise results.Unreadable(f"the simulation stopped (exit {run.returncode}), see {log}")
        lines = re.findall(r"^SCAN (\d+) ([01xXzZ]+) ([01]+)$", text, re.M)
        if len(lines) != cycles:
            raise results.Unreadable(f"{len(lines)} shift cycles in the log, {cycles} expected")
        # Bit 0 of a vector is its last character.
        outputs = [line[1][::-1].lower() for line in lines]
        inputs = [line[2][::-1] for line in lines]

        # COMPARE
        errors = 0
        for chain, item in enumerate(traced):
            # After edge n the last of L flops holds what edge n - L + 1 took.
            known = [cycle for cycle in range(cycles) if outputs[cycle][chain] in "01"]
            length = known[0] + 1 if known else None
            wrong = None
            parity = None
            if length is not None:
                parity = int(outputs[length - 1][chain]) ^ int(inputs[0][chain])
                for cycle in range(length - 1, cycles):
                    if outputs[cycle][chain] != str(int(inputs[cycle - length + 1][chain]) ^ parity):
                        wrong = cycle
                        break
            good = item["ended"] and length == item["length"] and wrong is None and parity == item["parity"]
            if length is None:
                detail = "scan output never known"
            else:
                detail = (f"shifts through {length} flops, {'inverting' if parity else 'not inverting'}"
                          + (f", first wrong bit at cycle {wrong}" if wrong is not None else ""))
            print(f"{'PASS' if good else 'FAIL'} chain {chain}: {detail}")
            errors += not good

        results.figure("scan_flops", flops)
        check.judge("scan_chains_failing", errors, 0, not errors,
                    f"{arguments.chains} chains shifted in the simulator against the netlist")
        check.judge("scan_flops_off_chain", off_chain, 0, not off_chain, f"of {flops} scan flops")

    results.run(f"scan-{arguments.level}", arguments.record, body)


if __name__ == "__main__":
    main()
