#!/usr/bin/env python3
# Scan chain tracer

import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


def log(message):
    print(f"chains.py: {message}", flush=True)


# Read a cell library's pin directions
def read_directions(path):
    directions = {}
    module = None
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").replace(",", " ").split()
            if not words:
                continue
            if words[0] == "module":
                module = words[1].split("(")[0]
                directions[module] = {}
            elif words[0] in ("input", "output", "inout") and module:
                for name in words[1:]:
                    if not name.startswith("["):
                        directions[module][name] = words[0]
            elif words[0] == "endmodule":
                module = None
    return directions


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.range = {}
        self.instances = []
        self.assigns = []


# Parse a flat gate netlist into modules
def read_netlist(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    count = len(tokens)

    def statement_end(start):
        end = start
        while tokens[end] != ";":
            end += 1
        return end

    while position < count:
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position = statement_end(position) + 1
        while tokens[position] != "endmodule":
            word = tokens[position]
            end = statement_end(position)
            body = tokens[position + 1:end]
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                declared = None
                if body and body[0] == "[":
                    declared = (int(body[1]), int(body[3]))
                    body = body[5:]
                for name in body:
                    if name == ",":
                        continue
                    if word in ("input", "output", "inout"):
                        module.ports.append(name)
                        module.direction[name] = word
                    if declared is not None or name not in module.range:
                        module.range[name] = declared
                        module.width[name] = abs(declared[0] - declared[1]) + 1 if declared else 1
            elif word == "assign":
                split = body.index("=")
                module.assigns.append((body[:split], body[split + 1:]))
            else:
                if body[0] == "#":
                    sys.exit(f"chains.py: parameters on {body[1]} in {path}, which a gate netlist does not have")
                name = body[0]
                pins = {}
                rest = body[2:-1]
                cursor = 0
                while cursor < len(rest):
                    if rest[cursor] == ".":
                        pin = rest[cursor + 1]
                        depth = 0
                        start = cursor + 2
                        cursor = start
                        while True:
                            if rest[cursor] == "(":
                                depth += 1
                            elif rest[cursor] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            cursor += 1
                        pins[pin] = rest[start + 1:cursor]
                    cursor += 1
                module.instances.append((word, name, pins))
            position = end + 1
        position += 1
    return modules


# Expand an expression into bit names, most significant first
def expand(module, expression):
    bits = []
    cursor = 0
    while cursor < len(expression):
        token = expression[cursor]
        if token in ("{", "}", ","):
            cursor += 1
            continue
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            for bit in reversed(range(int(size))):
                bits.append(f"1'b{(number >> bit) & 1}")
            cursor += 1
            continue
        name = token
        declared = module.range.get(name)
        if cursor + 1 < len(expression) and expression[cursor + 1] == "[":
            if expression[cursor + 3] == ":":
                high = int(expression[cursor + 2])
                low = int(expression[cursor + 4])
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                cursor += 6
            else:
                bits.append(f"{name}[{expression[cursor + 2]}]")
                cursor += 4
            continue
        if declared:
            high, low = declared
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(name)
        cursor += 1
    return bits


# Pin bits of a cell or macro, most significant first
def pin_bits(macros, cell, pin):
    macro = macros.get(cell)
    if macro and macro.range.get(pin):
        high, low = macro.range[pin]
        step = -1 if high >= low else 1
        return [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
    return [pin]


class Netlist:
    def __init__(self, module, directions, macros):
        self.module = module
        self.driver = {}
        self.cell = {}
        self.connection = {}
        self.alias = {}
        for target, source in module.assigns:
            for left, right in zip(expand(module, target), expand(module, source)):
                self.alias[left] = right
        for cell, name, pins in module.instances:
            self.cell[name] = cell
            connection = {}
            for pin, expression in pins.items():
                for bit, net in zip(pin_bits(macros, cell, pin), expand(module, expression)):
                    connection[bit] = net
                    base = bit.split("[")[0]
                    if cell in macros:
                        output = macros[cell].direction.get(base) == "output"
                    else:
                        output = directions.get(cell, {}).get(base) == "output"
                    if output:
                        self.driver[net] = (name, bit)
            self.connection[name] = connection

    def source(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


# Trace every chain from its scan_out bit back to scan_in
def trace(netlist, chain_count, sub_chains):
    results = []
    owner = {}
    problems = []
    for chain in range(chain_count):
        net = netlist.source(f"scan_out[{chain}]")
        length = 0
        inversions = 0
        members = set()
        broken = None
        while True:
            if net == f"scan_in[{chain}]":
                break
            if net.startswith("scan_in[") or net.startswith("1'b"):
                broken = f"reaches {net}"
                break
            if netlist.module.direction.get(net.split("[")[0]) == "input":
                broken = f"reaches the input port {net}"
                break
            if net not in netlist.driver:
                broken = f"net {net} has no driver"
                break
            instance, pin = netlist.driver[net]
            cell = netlist.cell[instance]
            pins = netlist.connection[instance]
            if SCAN_FLOP.match(cell) and pin == "QN":
                if instance in members or instance in owner:
                    broken = f"flop {instance} is reached twice"
                    break
                members.add(instance)
                length += 1
                inversions += 1
                net = netlist.source(pins.get("SI", "1'b0"))
            elif cell in sub_chains and pin.startswith("scan_out["):
                index = int(pin[9:-1])
                key = (instance, index)
                if key in members or key in owner:
                    broken = f"chain {index} of {instance} is reached twice"
                    break
                members.add(key)
                length += sub_chains[cell][index]["length"]
                inversions += sub_chains[cell][index]["inversions"]
                net = netlist.source(pins.get(f"scan_in[{index}]", "1'b0"))
            elif BUFFER.match(cell) and "A" in pins:
                net = netlist.source(pins["A"])
            elif INVERTER.match(cell) and "A" in pins:
                inversions += 1
                net = netlist.source(pins["A"])
            else:
                broken = f"net {net} is driven by {cell} {instance} pin {pin}, not by a scan flop or buffer"
                break
        for member in members:
            owner[member] = chain
        if broken:
            problems.append(f"chain {chain} is broken after {length} flops: {broken}")
            log(f"chain {chain}: BROKEN after {length} flops, {broken}")
        else:
            log(f"chain {chain}: {length} flops, {inversions} inversions")
        results.append({"chain": chain, "length": length, "inversions": inversions,
                        "broken": broken})

    # Check that every scan flop and sub-chain is on exactly one chain
    flops = [name for name, cell in netlist.cell.items() if SCAN_FLOP.match(cell)]
    missing = [name for name in flops if name not in owner]
    if missing:
        problems.append(f"{len(missing)} of {len(flops)} scan flops are on no chain, such as {missing[0]}")
    for name, cell in netlist.cell.items():
        if cell in sub_chains:
            for index in range(len(sub_chains[cell])):
                if (name, index) not in owner:
                    problems.append(f"chain {index} of {name} is on no chain")
    log(f"{len(flops)} scan flops in the netlist, {len(flops) - len(missing)} on chains")
    return results, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--cells", required=True, help="cell library written by yosys")
    parser.add_argument("--macro", action="append", default=[],
                        help="NAME=CHAINS.json of a block whose chains pass through")
    parser.add_argument("--macro-netlist", action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.cells)
    macros = {}
    sub_chains = {}
    for path in arguments.macro_netlist:
        macros.update(read_netlist(path))
    for entry in arguments.macro:
        name, path = entry.split("=", 1)
        with open(path) as source:
            sub_chains[name] = json.load(source)["chains"]

    log(f"reading {arguments.netlist}")
    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        log(f"FAIL module {arguments.top} is not in {arguments.netlist}")
        return 1
    module = modules[arguments.top]
    for name in ("scan_in", "scan_out", "scan_en"):
        if name not in module.direction:
            log(f"FAIL {arguments.top} has no port {name}")
            return 1
    width = module.width["scan_out"]
    if width != arguments.chains or module.width["scan_in"] != arguments.chains:
        log(f"FAIL {arguments.top} has {width} scan outputs, and {arguments.chains} chains are expected")
        return 1
    netlist = Netlist(module, directions, {name: modules.get(name) or macros[name] for name in sub_chains}
                      if sub_chains else {})
    log(f"{len(module.instances)} instances in {arguments.top}")

    results, problems = trace(netlist, arguments.chains, sub_chains)
    with open(arguments.out, "w") as target:
        json.dump({"top": arguments.top, "chains": results, "problems": problems}, target, indent=1)
    for problem in problems:
        log(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
