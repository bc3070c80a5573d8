import gzip
import re

from results import Unreadable

PHYSICAL = ("TAPCELL", "FILLER", "FILLCELL", "DECAP")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def is_logic_cell(master):
    return bool(CELL.search(master)) and not master.startswith(PHYSICAL)


def threshold(master):
    return CELL.search(master).group(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


# LEF
def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in read_text(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    if not sizes:
        raise Unreadable("no cell sizes in the LEF files")
    return sizes


# DEF
def read_def(path, nets=False):
    text = read_text(path)
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        raise Unreadable(f"{path} has no units")
    unit = float(match.group(1))

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise Unreadable(f"{path} has no rows")
    height = min(int(y) for _, y, *_ in rows[1:] if int(y) > int(rows[0][1])) - int(rows[0][1]) \
        if len(rows) > 1 else 0
    core = (min(int(row[0]) for row in rows) / unit,
            min(int(row[1]) for row in rows) / unit,
            max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows) / unit,
            (max(int(row[1]) for row in rows) + height) / unit)

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no components")
    components = {}
    for item in section.group(1).split(";"):
        if not item.strip():
            continue
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          item, re.S)
        if not match:
            raise Unreadable(f"component not placed: {item.strip()[:60]}")
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, int(x) / unit, int(y) / unit, orient)

    design = {"core": core, "components": components}
    if nets:
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
        if not section:
            raise Unreadable(f"{path} has no nets")
        design["nets"] = {}
        for item in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", item)
            if name:
                design["nets"][name.group(1).replace("\\", "")] = [
                    (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)]
    return design


# VERILOG NETLIST
def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+(\S+)\s*\(.*?\)\s*;", text, re.S)
    if not match:
        raise Unreadable(f"{path} has no module")
    instances = {}
    aliases = []
    ranges = {}
    end = re.search(r"\bendmodule\b", text[match.end():])
    body = text[match.end():match.end() + end.start()] if end else text[match.end():]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\b\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            for name in declaration.group(4).split(","):
                if declaration.group(2):
                    ranges[name.strip().lstrip("\\")] = (int(declaration.group(2)), int(declaration.group(3)))
            continue
        if statement.startswith("assign"):
            sides = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not sides:
                raise Unreadable(f"unreadable assignment: {statement[:60]}")
            aliases.append((sides.group(2), sides.group(1)))
            continue
        head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not head:
            raise Unreadable(f"unreadable statement: {statement[:60]}")
        master, name, pins = head.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins):
            connections[pin] = net.strip()
        instances[name.lstrip("\\")] = (master, connections)
    if not instances:
        raise Unreadable(f"{path} has no instances")
    return {"top": match.group(1), "instances": instances, "aliases": aliases, "ranges": ranges}


# The single-bit nets of a connection, least significant first.
def bits(connection, ranges):
    nets = []
    for item in reversed([item.strip() for item in connection.strip("{} ").split(",")]):
        part = re.match(r"(\\?\S+?)\[(\d+):(\d+)\]$", item)
        if part:
            name, high, low = part.group(1), int(part.group(2)), int(part.group(3))
        elif item in ranges:
            name, (high, low) = item, ranges[item]
        else:
            nets.append(item)
            continue
        step = 1 if high >= low else -1
        nets.extend(f"{name}[{index}]" for index in range(low, high + step, step))
    return nets
