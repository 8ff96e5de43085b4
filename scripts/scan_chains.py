#!/usr/bin/env python3
"""Trace every scan chain of a stitched netlist and write the chain list and the shift bench's inputs."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"SDF[HL]x\d")
BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"(INV|CKINV)")
VT_SUFFIX = re.compile(r"\b(\w+_ASAP7_75t)_(L|SL)\b")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        elif token == "endmodule":
            if current:
                yield current
            yield [token]
            current = []
        else:
            current.append(token)
    if current:
        yield current


def parse_range(tokens, position):
    """A [msb:lsb] range at position, as (msb, lsb, next position), or None."""
    if position < len(tokens) and tokens[position] == "[":
        msb = int(tokens[position + 1])
        lsb = int(tokens[position + 3])
        return msb, lsb, position + 5
    return None


def bits_of(module, tokens):
    """The net bits of one connection expression, most significant first."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if "'" in token:
            size, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                text = digits.rjust(int(size), "0")
            elif base == "h":
                text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
                text = text.rjust(int(size), "0")[-int(size):]
            else:
                text = format(int(digits), "b").rjust(int(size), "0")
            bits.extend("const" + bit.lower() for bit in text)
            position += 1
            continue
        if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
            bits.append(f"{token}[{tokens[position + 2]}]")
            position += 4
        elif position + 1 < len(tokens) and tokens[position + 1] == "[":
            msb, lsb, position = parse_range(tokens, position + 1)
            step = -1 if msb >= lsb else 1
            bits.extend(f"{token}[{index}]" for index in range(msb, lsb + step, step))
        else:
            if token in module.width:
                msb, lsb = module.width[token]
                step = -1 if msb >= lsb else 1
                bits.extend(f"{token}[{index}]" for index in range(msb, lsb + step, step))
            else:
                bits.append(token)
            position += 1
    return bits


def parse(paths):
    modules = {}
    module = None
    for path in paths:
        with open(path) as handle:
            tokens = TOKEN.findall(strip_comments(handle.read()))
        for statement in statements(tokens):
            if not statement:
                continue
            keyword = statement[0]
            if keyword == "module":
                module = Module(statement[1])
                modules[module.name] = module
                module.ports = [token for token in statement[2:] if token not in "(),"]
            elif keyword == "endmodule":
                module = None
            elif module is None:
                continue
            elif keyword in ("input", "output", "inout", "wire"):
                selected = parse_range(statement, 1)
                names = statement[selected[2] if selected else 1:]
                for name in names:
                    if name == ",":
                        continue
                    if selected:
                        module.width[name] = selected[:2]
                    if keyword != "wire":
                        module.direction[name] = keyword
            elif keyword == "assign":
                equal = statement.index("=")
                module.assigns.append((statement[1:equal], statement[equal + 1:]))
            else:
                master, name = statement[0], statement[1]
                pins = {}
                position = 3
                while position < len(statement):
                    if statement[position] == ".":
                        pin = statement[position + 1]
                        depth = 0
                        start = position + 3
                        position = start
                        while True:
                            token = statement[position]
                            if token == "(":
                                depth += 1
                            elif token == ")":
                                if depth == 0:
                                    break
                                depth -= 1
                            position += 1
                        pins[pin] = statement[start:position]
                    position += 1
                module.instances.append((master, name, pins))
    return modules


class Nets:
    """Union of net bits across the hierarchy."""

    def __init__(self):
        self.parent = {}

    def find(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(name, name) != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def port_bits(module, port):
    if port in module.width:
        msb, lsb = module.width[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
    return [port]


def elaborate(modules, top):
    """Leaf scan, buffer and inverter pins with their global nets, and the names of modules left undefined."""
    nets = Nets()
    leaves = []
    missing = set()

    def global_name(path, bit):
        return bit if bit.startswith("const") else path + bit

    def walk(module, path):
        for left, right in module.assigns:
            for first, second in zip(bits_of(module, left), bits_of(module, right)):
                nets.join(global_name(path, first), global_name(path, second))
        for master, name, pins in module.instances:
            child = modules.get(master)
            if child is not None:
                inner = f"{path}{name}/"
                for pin, expression in pins.items():
                    for outer, bit in zip(bits_of(module, expression), port_bits(child, pin)):
                        nets.join(global_name(path, outer), inner + bit)
                walk(child, inner)
            elif SCAN_FLOP.match(master) or BUFFER.match(master) or INVERTER.match(master):
                connected = {pin: bits_of(module, expression) for pin, expression in pins.items()}
                leaves.append((master, path + name, {pin: global_name(path, bits[0]) for pin, bits in connected.items() if bits}))
            elif re.match(r"[A-Za-z]", master) and "ASAP7" not in master and master != "fakeram_256x128":
                missing.add(master)

    walk(modules[top], "")
    return nets, leaves, missing


def trace(modules, top):
    nets, leaves, missing = elaborate(modules, top)
    loads = {}
    drivers = {}
    for master, name, pins in leaves:
        if SCAN_FLOP.match(master):
            if "SI" in pins:
                loads.setdefault(nets.find(pins["SI"]), []).append(("flop", name))
            if "QN" in pins:
                drivers[name] = nets.find(pins["QN"])
        elif "A" in pins and "Y" in pins:
            kind = "inverter" if INVERTER.match(master) else "buffer"
            loads.setdefault(nets.find(pins["A"]), []).append((kind, nets.find(pins["Y"])))

    module = modules[top]
    inputs = sorted(port_bits(module, "scan_in"), key=lambda bit: int(bit[8:-1]))
    outputs = {nets.find(bit): int(bit[9:-1]) for bit in port_bits(module, "scan_out")}

    def next_stage(net):
        """Every scan input or chain end that the net reaches through buffers and inverters, with the inversions."""
        found = []
        frontier = [(net, 0)]
        visited = set()
        while frontier:
            current, inversions = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in outputs:
                found.append(("end", outputs[current], inversions))
            for kind, target in loads.get(current, []):
                if kind == "flop":
                    found.append(("flop", target, inversions))
                else:
                    frontier.append((target, inversions + (kind == "inverter")))
        return found

    chains = []
    failures = []
    for port in inputs:
        index = int(port[8:-1])
        net = nets.find(port)
        stages = []
        inversions = 0
        while True:
            found = next_stage(net)
            if len(found) != 1:
                where = stages[-1] if stages else port
                reached = ", ".join(f"{kind} {target}" for kind, target, _ in found) or "nothing"
                failures.append(f"chain {index} after {where} reaches {reached}")
                break
            kind, target, count = found[0]
            inversions += count
            if kind == "end":
                if target != index:
                    failures.append(f"chain {index} ends at scan_out[{target}]")
                break
            if target in stages:
                failures.append(f"chain {index} loops at {target}")
                break
            stages.append(target)
            inversions += 1
            net = drivers[target]
        chains.append((index, stages, inversions % 2))
    if missing:
        failures.append("no netlist for " + ", ".join(sorted(missing)))
    return chains, failures


def write_chain_list(path, chains):
    with open(path, "w") as handle:
        handle.write("# chain length invert first last\n")
        for index, stages, invert in chains:
            handle.write(f"{index} {len(stages)} {invert} {stages[0]} {stages[-1]}\n")


def write_stage_list(path, chains):
    with open(path, "w") as handle:
        for index, stages, _ in chains:
            for position, name in enumerate(stages):
                handle.write(f"{index} {position} {name}\n")


def write_parameters(path, chains):
    lengths = ", ".join(str(len(stages)) for _, stages, _ in sorted(chains, key=lambda chain: chain[0]))
    inverts = ", ".join(str(invert) for _, _, invert in sorted(chains, key=lambda chain: chain[0]))
    with open(path, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit INVERT [CHAINS] = '{{{inverts}}};\n")


def write_instance(path, module, clocks):
    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        if port in clocks:
            connections.append(f".{port}(shift_clock)")
        elif port == "scan_en":
            connections.append(f".{port}(scan_enable)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    with open(path, "w") as handle:
        handle.write(f"{module.name} dut (\n  " + ",\n  ".join(connections) + "\n);\n")


def write_simulation_netlist(path, sources):
    # the kit's simulation models exist for RVT only, and the threshold flavour never changes a cell's function
    with open(path, "w") as handle:
        for source in sources:
            with open(source) as netlist:
                for line in netlist:
                    handle.write(VT_SUFFIX.sub(r"\1_R", line))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="a netlist file, the top's first")
    parser.add_argument("--clock", action="append", default=[], help="a clock port driven at the shift period")
    parser.add_argument("--out", required=True, help="folder for the chain list and the bench's include files")
    args = parser.parse_args()

    modules = parse(args.netlist)
    if args.top not in modules:
        sys.exit(f"FAIL no module {args.top} in {' '.join(args.netlist)}")
    module = modules[args.top]
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in module.direction:
            sys.exit(f"FAIL {args.top} has no port {port}")

    chains, failures = trace(modules, args.top)
    for index, stages, invert in chains:
        print(f"chain {index}: {len(stages)} flops, {'inverting' if invert else 'not inverting'}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures or not chains:
        sys.exit("scan chain trace failed")

    write_chain_list(f"{args.out}/CHAINS.txt", chains)
    write_stage_list(f"{args.out}/stages.txt", chains)
    write_parameters(f"{args.out}/scan_chains.svh", chains)
    write_instance(f"{args.out}/scan_dut.svh", module, set(args.clock))
    write_simulation_netlist(f"{args.out}/netlist.v", args.netlist)


if __name__ == "__main__":
    main()
