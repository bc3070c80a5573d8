#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation


class Unreadable(Exception):
    pass


# TOKENS
def read_tokens(path):
    tokens = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.split("#", 1)[0]
            for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                tokens.append((word, number))
    return tokens


class Statements:
    def __init__(self, path):
        self.path = path
        self.tokens = read_tokens(path)
        self.position = 0

    def fail(self, line, message):
        raise Unreadable(f"{self.path} line {line}: {message}")

    def next(self, scope):
        if self.position >= len(self.tokens):
            raise Unreadable(f"{self.path}: the file ends inside {scope}")
        word, line = self.tokens[self.position]
        self.position += 1
        return word, line

    def more(self):
        return self.position < len(self.tokens)

    # Words up to the next ';', without it
    def rest(self, scope):
        words = []
        while True:
            word, _ = self.next(scope)
            if word == ";":
                return words
            words.append(word)

    def skip_to_end(self, name, scope):
        while True:
            word, _ = self.next(scope)
            if word == "END" and self.more() and self.tokens[self.position][0] == name:
                self.position += 1
                return


def number(statements, line, word):
    try:
        return Decimal(word).normalize()
    except InvalidOperation:
        statements.fail(line, f"'{word}' is not a number")


def text(value):
    return format(value, "f")


def rect_text(rect):
    return " ".join(text(value) for value in rect)


# MACRO
def read_port(statements, pin):
    scope = f"a port of pin {pin}"
    shapes = []
    layer = None
    while True:
        word, line = statements.next(scope)
        if word == "END":
            return shapes
        words = statements.rest(scope)
        if word == "LAYER" and len(words) == 1:
            layer = words[0]
        elif word == "RECT" and len(words) == 4:
            if layer is None:
                statements.fail(line, f"a RECT of pin {pin} comes before any LAYER")
            x1, y1, x2, y2 = (number(statements, line, value) for value in words)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        else:
            statements.fail(line, f"unparsed statement '{' '.join([word] + words)}' in {scope}")


def read_pin(statements, name):
    scope = f"pin {name}"
    pin = {"direction": None, "use": "SIGNAL", "shape": None, "ports": []}
    while True:
        word, line = statements.next(scope)
        if word == "END":
            end, line = statements.next(scope)
            if end != name:
                statements.fail(line, f"pin {name} ends as {end}")
            return pin
        if word == "PORT":
            pin["ports"].append(read_port(statements, name))
            continue
        words = statements.rest(scope)
        if word in ("DIRECTION", "USE", "SHAPE") and len(words) >= 1:
            pin[word.lower()] = " ".join(words)
        else:
            statements.fail(line, f"unparsed statement '{' '.join([word] + words)}' in {scope}")


def read_obstructions(statements, obstructions):
    layers = set()
    while True:
        word, _ = statements.next("the obstructions")
        if word == "END":
            obstructions["layers"] |= layers
            return
        words = statements.rest("the obstructions")
        if word == "LAYER" and words:
            layers.add(words[0])
        elif word in ("RECT", "POLYGON", "PATH", "VIA"):
            obstructions["shapes"] += 1


def read_macro(statements, name):
    scope = f"macro {name}"
    macro = {"class": None, "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {},
             "obstructions": {"shapes": 0, "layers": set()}}
    while True:
        word, line = statements.next(scope)
        if word == "END":
            end, line = statements.next(scope)
            if end != name:
                statements.fail(line, f"macro {name} ends as {end}")
            return macro
        if word == "PIN":
            pin, line = statements.next(scope)
            if pin in macro["pins"]:
                statements.fail(line, f"pin {pin} appears twice")
            macro["pins"][pin] = read_pin(statements, pin)
            continue
        if word == "OBS":
            read_obstructions(statements, macro["obstructions"])
            continue
        words = statements.rest(scope)
        if word == "CLASS" and words:
            macro["class"] = " ".join(words)
        elif word == "SIZE" and len(words) == 3 and words[1] == "BY":
            macro["size"] = (number(statements, line, words[0]), number(statements, line, words[2]))
        elif word == "ORIGIN" and len(words) == 2:
            macro["origin"] = tuple(number(statements, line, value) for value in words)
        elif word in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
            pass
        else:
            statements.fail(line, f"unparsed statement '{' '.join([word] + words)}' in {scope}")


# Other macros are passed over whole, and every statement of the one asked for is read.
def read_lef(path, name):
    statements = Statements(path)
    macro = None
    while statements.more():
        word, line = statements.next("the library")
        if word == "MACRO":
            found, _ = statements.next("the library")
            if found != name:
                statements.skip_to_end(found, f"macro {found}")
            elif macro is not None:
                statements.fail(line, f"macro {name} appears twice")
            else:
                macro = read_macro(statements, name)
        elif word == "END":
            statements.next("the library")
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
            block = word if word in ("UNITS", "PROPERTYDEFINITIONS") else statements.next("the library")[0]
            statements.skip_to_end(block, f"{word} {block}")
        else:
            statements.rest("the library")
    if macro is None:
        raise Unreadable(f"{path} has no macro {name}")
    if macro["size"] is None:
        raise Unreadable(f"macro {name} in {path} has no SIZE")
    return macro


# COMPARISON
class Report:
    def __init__(self):
        self.failed = 0

    def check(self, good, passing, failing):
        print(f"PASS {passing}" if good else f"FAIL {failing}")
        if not good:
            self.failed += 1


def outline(macro):
    width, height = macro["size"]
    return f"{text(width)} BY {text(height)} origin {' '.join(text(value) for value in macro['origin'])}"


def first_of(names, detail):
    names = sorted(names)
    return f"{len(names)} (first: {detail(names[0])})" if names else "0"


def shapes_of(pin):
    return Counter(shape for port in pin["ports"] for shape in port)


# Ports compare as a multiset of their shape multisets, so neither pin, port nor shape order counts.
def ports_of(pin):
    return sorted(sorted(port) for port in pin["ports"])


def compare(reference, candidate):
    report = Report()

    report.check(reference["size"] == candidate["size"] and reference["origin"] == candidate["origin"],
                 f"outline {outline(candidate)}", f"outline {outline(reference)} vs {outline(candidate)}")
    report.check(reference["class"] == candidate["class"], f"class {candidate['class']}",
                 f"class {reference['class']} vs {candidate['class']}")

    missing = set(reference["pins"]) - set(candidate["pins"])
    extra = set(candidate["pins"]) - set(reference["pins"])
    report.check(not missing, f"pins present: {len(reference['pins'])}",
                 f"pins missing: {first_of(missing, str)}")
    report.check(not extra, "pins extra: 0", f"pins extra: {first_of(extra, str)}")

    common = set(reference["pins"]) & set(candidate["pins"])

    def kind(pin):
        return f"{pin['direction']} {pin['use']}" + (f" {pin['shape']}" if pin["shape"] else "")

    retyped = {name for name in common if kind(reference["pins"][name]) != kind(candidate["pins"][name])}
    report.check(not retyped, f"pin directions and uses: {len(common)}", "pin directions and uses differing: "
                 + first_of(retyped, lambda name: f"{name} {kind(reference['pins'][name])} vs "
                            f"{kind(candidate['pins'][name])}"))

    relayered, moved, regrouped = set(), set(), set()
    for name in common:
        old, new = shapes_of(reference["pins"][name]), shapes_of(candidate["pins"][name])
        if old != new:
            layers = (Counter(layer for layer, _ in old.elements()), Counter(layer for layer, _ in new.elements()))
            (relayered if layers[0] != layers[1] else moved).add(name)
        elif ports_of(reference["pins"][name]) != ports_of(candidate["pins"][name]):
            regrouped.add(name)

    def layer_detail(name):
        old, new = shapes_of(reference["pins"][name]), shapes_of(candidate["pins"][name])
        return f"{name} {' '.join(sorted(set(layer for layer, _ in old)))} vs " \
               f"{' '.join(sorted(set(layer for layer, _ in new)))}"

    def move_detail(name):
        old, new = shapes_of(reference["pins"][name]), shapes_of(candidate["pins"][name])
        layer, before = min(old - new)
        after = min((rect for shape_layer, rect in new - old if shape_layer == layer), default=None)
        return f"{name} {layer} {rect_text(before)} vs {rect_text(after) if after else 'none'}"

    shapes = sum(sum(shapes_of(reference["pins"][name]).values()) for name in common)
    report.check(not relayered, f"pins on their layers: {len(common)}",
                 f"pins on other layers: {first_of(relayered, layer_detail)}")
    report.check(not moved, f"pin shapes: {shapes} in {len(common)} pins",
                 f"pins moved: {first_of(moved, move_detail)}")
    report.check(not regrouped, f"pin ports: {sum(len(reference['pins'][name]['ports']) for name in common)}",
                 f"pins with their shapes in other ports: {first_of(regrouped, str)}")

    print("INFO obstructions: " + " vs ".join(
        f"{macro['obstructions']['shapes']} shapes on {len(macro['obstructions']['layers'])} layers"
        for macro in (reference, candidate)))
    return report.failed


def main():
    parser = argparse.ArgumentParser(description="Compare a macro's abstract in two LEF files.")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("macro")
    arguments = parser.parse_args()

    print(f"INFO reference {arguments.reference}")
    print(f"INFO candidate {arguments.candidate}")
    print(f"INFO macro {arguments.macro}")
    try:
        reference = read_lef(arguments.reference, arguments.macro)
        candidate = read_lef(arguments.candidate, arguments.macro)
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print(f"FAIL cannot read: {error}")
        print("LEF FAIL")
        return 1

    failed = compare(reference, candidate)
    print("LEF FAIL" if failed else "LEF PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
