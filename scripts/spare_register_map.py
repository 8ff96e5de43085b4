#!/usr/bin/env python3
"""Find which register of a reference netlist each spare register of a changed netlist holds, from the
ports and registers that feed it, and write them, with the registers whose form the reference changed, as
lines of OLD NEW."""
import argparse
import gzip
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*$")


def fail(message):
    sys.exit(f"FAIL {message}")


def read_libraries(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            outputs = set()
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*(\w+)", body):
                if pin.group(2) in ("output", "inout"):
                    outputs.add(pin.group(1))
            register = re.search(r"\bff\s*\(", body) is not None
            storage = register or re.search(r"\b(latch|memory|statetable)\s*\(|clock_gating_integrated_cell", body)
            cells[name] = {"outputs": outputs, "register": register, "storage": bool(storage)}
    return cells


def plain(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.ranges = {}
        self.inputs = set()
        self.instances = {}
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, token):
        found = self.next()
        if found != token:
            fail(f"expected {token!r}, found {found!r}")

    def skip_statement(self):
        while self.next() != ";":
            pass

    def parse(self):
        while self.peek() != "module":
            self.next()
        self.next()
        self.next()
        self.skip_statement()
        while True:
            word = self.next()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                fail("assign statements are not read")
            else:
                self.instance(word)

    def declaration(self, kind):
        bounds = None
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            self.expect(":")
            low = int(self.next())
            self.expect("]")
            bounds = (high, low)
        while True:
            name = plain(self.next())
            if bounds:
                self.ranges[name] = bounds
            if kind == "input":
                self.inputs.update(self.bits(name))
            if self.next() == ";":
                return

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.next() == "}":
                    return bits
        if re.match(r"\d+'", token):
            width, digits = token.split("'")
            value = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()])
            return [f"{(value >> bit) & 1}'const" for bit in range(int(width) - 1, -1, -1)]
        name = plain(token)
        if self.peek() == "[":
            self.next()
            bit = self.next()
            self.expect("]")
            return [f"{name}[{bit}]"]
        return self.bits(name)

    def instance(self, cell):
        name = plain(self.next())
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.next()
        self.expect(";")
        self.instances[name] = (cell, pins)


class Design:
    def __init__(self, path, cells):
        self.netlist = Netlist(path)
        self.cells = cells
        self.drivers = {}
        for name, (cell, pins) in self.netlist.instances.items():
            if cell not in cells:
                fail(f"{path}: no library has cell {cell} of {name}")
            for pin in cells[cell]["outputs"] & set(pins):
                width = len(pins[pin])
                for position, bit in enumerate(pins[pin]):
                    self.drivers[bit] = (name, pin, width - 1 - position)
        self.registers = {name for name, (cell, _) in self.netlist.instances.items() if cells[cell]["register"]}
        self.cone = {}

    def support(self, bit):
        if bit in self.cone:
            return self.cone[bit]
        self.cone[bit] = frozenset()
        if bit.endswith("'const"):
            found = frozenset()
        elif bit in self.netlist.inputs:
            found = frozenset([bit])
        elif bit not in self.drivers:
            fail(f"net {bit} has no driver")
        else:
            name, pin, index = self.drivers[bit]
            cell, pins = self.netlist.instances[name]
            if self.cells[cell]["storage"]:
                found = frozenset([name if name in self.registers else f"{name}/{pin}[{index}]"])
            else:
                found = frozenset()
                for other, bits in pins.items():
                    if other not in self.cells[cell]["outputs"]:
                        for each in bits:
                            found |= self.support(each)
        self.cone[bit] = found
        return found

    def data_support(self, register):
        pins = self.netlist.instances[register][1]
        if len(pins.get("D", [])) != 1:
            fail(f"register {register} has no single D pin")
        return self.support(pins["D"][0])


def rtl_name(name):
    return SUFFIX.sub("", name)


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="netlist synthesized from the changed RTL")
    parser.add_argument("changed", help="netlist of the metal-only change")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    cells = read_libraries(args.lib)
    reference = Design(args.reference, cells)
    changed = Design(args.changed, cells)

    # registers that the change added, and the spare registers that it wired
    held = {rtl_name(name) for name in changed.registers}
    added = sorted(name for name in reference.registers if rtl_name(name) not in held)
    spares = sorted(name for name in changed.registers
                    if name.startswith(args.spare_prefix) and changed.data_support(name))
    print(f"{len(added)} registers of the reference are not in the changed netlist, {len(spares)} spare registers are wired")
    if len(added) != len(spares):
        fail(f"{len(added)} added registers ({' '.join(added)}) against {len(spares)} wired spares ({' '.join(spares)})")
    if not added:
        fail("the change holds no register")

    # pair them in rounds, each spare once the spares that feed it have names
    wanted = {name: frozenset(rtl_name(item) for item in reference.data_support(name)) for name in added}
    found = {}
    while len(found) < len(spares):
        progress = False
        for spare in spares:
            if spare in found:
                continue
            support = changed.data_support(spare)
            if any(item in spares and item not in found for item in support):
                continue
            labels = frozenset(rtl_name(found.get(item, item)) for item in support)
            matches = [name for name in added if wanted[name] == labels and name not in found.values()]
            if len(matches) != 1:
                fail(f"{spare} is fed by {' '.join(sorted(labels))}, which {len(matches)} added registers match")
            found[spare] = matches[0]
            print(f"{spare} holds {matches[0]}, fed by {' '.join(sorted(labels))}")
            progress = True
        if not progress:
            fail("spares that feed only one another: " + " ".join(s for s in spares if s not in found))

    # registers that the change left in place but that the patched synthesis gives another form, such as a
    # register that lost its enable
    forms = {}
    for name in reference.registers:
        if forms.setdefault(rtl_name(name), name) != name:
            fail(f"{forms[rtl_name(name)]} and {name} hold one register of the reference")
    reformed = sorted(name for name in changed.registers if forms.get(rtl_name(name), name) != name)
    for name in reformed:
        print(f"{name} takes the form {forms[rtl_name(name)]}")

    with open(args.output, "w") as handle:
        for spare in spares:
            handle.write(f"{spare} {found[spare]}\n")
        for name in reformed:
            handle.write(f"{name} {forms[rtl_name(name)]}\n")


if __name__ == "__main__":
    main()
