import re

from results import Unreadable


class Scope:
    def __init__(self, name, parent=None):
        self.name = name
        self.parent = parent
        self.children = {}
        self.variables = {}   # name: (code, width)

    def path(self):
        names = []
        scope = self
        while scope and scope.name is not None:
            names.append(scope.name)
            scope = scope.parent
        return ".".join(reversed(names))

    def find(self, path):
        scope = self
        for name in path.split("."):
            if name not in scope.children:
                raise Unreadable(f"no scope {path} in the dump")
            scope = scope.children[name]
        return scope


def unknown(value):
    return any(bit in "xXzZ" for bit in value)


# Reads the header of a VCD file and returns its scope tree and the rest of the file.
def read_header(file):
    root = Scope(None)
    scope = root
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            name = words[2]
            scope = scope.children.setdefault(name, Scope(name, scope))
        elif words[0] == "$upscope":
            scope = scope.parent
        elif words[0] == "$var":
            if len(words) < 6:
                raise Unreadable(f"unreadable variable: {line.strip()}")
            scope.variables[words[4]] = (words[3], int(words[2]))
        elif words[0] == "$enddefinitions":
            return root
    raise Unreadable("the dump has no end of definitions")


# Calls sample(values) with the values that the watched codes held just before each rising edge
# of the clock code, and changed(code, old, new, values) for each change of a code in 'edges'.
def sample_edges(file, clock, codes, sample, edges=(), changed=None):
    values = {code: "x" for code in codes}
    values.update({code: "x" for code in edges})
    values[clock] = "x"
    changes = {}

    def settle():
        if changes.get(clock) == "1" and values[clock] == "0":
            sample(values)
        for code in edges:
            if code in changes and changes[code] != values[code]:
                changed(code, values[code], changes[code], values)
        values.update(changes)
        changes.clear()

    for line in file:
        line = line.strip()
        if not line or line.startswith(("$dumpvars", "$end", "$comment", "$dumpall", "$dumpon", "$dumpoff")):
            continue
        head = line[0]
        if head == "#":
            settle()
        elif head in "01xXzZ":
            code = line[1:]
            if code in values:
                changes[code] = head.lower()
        elif head in "bBrR":
            parts = line.split()
            if len(parts) != 2:
                raise Unreadable(f"unreadable change: {line}")
            if parts[1] in values:
                changes[parts[1]] = parts[0][1:].lower()
        else:
            raise Unreadable(f"unreadable line in the dump: {line[:60]}")
    settle()


# RTL
KEYWORDS = {"if", "else", "begin", "end", "assign", "always_ff", "always_comb", "always_latch", "for",
            "case", "return", "module", "function", "task", "while", "foreach", "initial", "localparam",
            "parameter", "logic", "wire", "input", "output", "generate", "typedef", "import"}


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def closing(text, start, opening="(", closing_mark=")"):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == opening:
            depth += 1
        elif text[index] == closing_mark:
            depth -= 1
            if depth == 0:
                return index
    raise Unreadable(f"unbalanced {opening} in the RTL")


def block_end(text, start):
    depth = 0
    for match in re.finditer(r"\b(begin|end)\b", text[start:]):
        depth += 1 if match.group(1) == "begin" else -1
        if depth == 0:
            return start + match.end()
    raise Unreadable("unbalanced begin and end in the RTL")


# The first statement of a block, when it is an 'if' on a reset, gives the registers it resets.
def reset_targets(body):
    match = re.match(r"\s*begin\s+if\s*\(", body)
    if not match:
        return set()
    condition_end = closing(body, match.end() - 1)
    condition = body[match.end():condition_end]
    if not re.search(r"[!~]\s*\w*rst\w*", condition):
        return set()
    rest = body[condition_end + 1:]
    branch = re.match(r"\s*begin\b", rest)
    if branch:
        rest = rest[:block_end(rest, branch.start())]
    else:
        rest = rest[:rest.index(";") + 1]
    return set(re.findall(r"\b(\w+)\s*(?:\[[^\]]*\]\s*)*<=", rest))


def read_modules(paths):
    modules = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)", text):
            name = match.group(1)
            position = match.end()
            imports = re.match(r"(\s*import\s+[\w:*,\s]+;)+", text[position:])
            if imports:
                position += imports.end()
            parameters = re.match(r"\s*#\s*\(", text[position:])
            if parameters:
                position = closing(text, position + parameters.end() - 1) + 1
            ports_start = text.index("(", position)
            ports_end = closing(text, ports_start)
            body = text[ports_end:text.index("endmodule", ports_end)]
            module = {"instances": {}, "gated": {}, "outputs": re.findall(
                r"\boutput\s+(?:logic|wire|reg)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)*(\w+)", text[ports_start:ports_end])}

            for instance in re.finditer(r"^\s*(\w+)\s+(#\s*\()?", body, re.M):
                kind = instance.group(1)
                if kind in KEYWORDS:
                    continue
                position = instance.end()
                if instance.group(2):
                    position = closing(body, position - 1) + 1
                named = re.match(r"\s*(\w+)\s*\(", body[position:])
                if not named or named.group(1) in KEYWORDS:
                    continue
                if module["instances"].get(named.group(1), kind) != kind:
                    raise Unreadable(f"instance {named.group(1)} of {name} has two types")
                module["instances"][named.group(1)] = kind

            gated_clocks = set(re.findall(r"\bclk_gate\b[^;]*?\.gclk\s*\(\s*(\w+)\s*\)", body, re.S))
            for block in re.finditer(r"\balways_ff\s*@\s*\(\s*posedge\s+(\w+)\s*\)", body):
                if block.group(1) not in gated_clocks:
                    continue
                start = re.compile(r"\bbegin\b").search(body, block.end()).start()
                for register in reset_targets(body[start:block_end(body, start)]):
                    module["gated"][register] = block.group(1)
            modules[name] = module
    return modules
