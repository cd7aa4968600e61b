#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING_CELLS = re.compile(r"^(INV|CKINV)")
LOCKUP_CELLS = re.compile(r"^DLL")
SCAN_CELLS = re.compile(r"^SDF")
BANK_NAME = re.compile(r"^u_bank(\d+)$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    bits = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits is None:
        number = bin(int(digits))[2:]
    else:
        number = "".join(format(int(digit, 16), "0%db" % bits) if digit not in "xXzZ" else digit * bits
                         for digit in digits)
    number = number.rjust(int(width), "0")[-int(width):]
    return ["1'b" + bit.lower() for bit in number]


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def bus_bits(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
    return [name]


def parse_expression(module, tokens, position):
    # Return the bits of one expression, most significant first
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(module, tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        return constant_bits(token), position + 1
    name = name_of(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        msb = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            lsb = int(tokens[position + 3])
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)], position + 5
        return ["%s[%d]" % (name, msb)], position + 3
    return bus_bits(module, name), position


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        module = None
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(name_of(tokens[position + 1]))
                modules[module.name] = module
                position = tokens.index(";", position) + 1
            elif token == "endmodule":
                module = None
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                declared = tokens[position + 1:end]
                span = None
                if declared and declared[0] == "[":
                    span = (int(declared[1]), int(declared[3]))
                    declared = declared[5:]
                for name in declared:
                    if name == ",":
                        continue
                    name = name_of(name)
                    if span:
                        module.ranges[name] = span
                    if token != "wire":
                        module.ports[name] = token
                position = end + 1
            elif token == "assign":
                target, position = parse_expression(module, tokens, position + 1)
                source, position = parse_expression(module, tokens, position + 1)
                for left, right in zip(target, source):
                    module.join(left, right)
                position += 1
            elif module is not None:
                cell = name_of(token)
                position += 1
                if tokens[position] == "#":
                    depth = 0
                    while True:
                        position += 1
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        if depth == 0:
                            break
                    position += 1
                instance = name_of(tokens[position])
                position += 2
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = name_of(tokens[position + 1])
                    position += 3
                    if tokens[position] == ")":
                        bits = []
                    else:
                        bits, position = parse_expression(module, tokens, position)
                    pins[pin] = bits
                    position += 1
                module.instances[instance] = (cell, pins)
                position += 2
            else:
                position += 1
    return modules


class Connectivity:
    def __init__(self, modules, module):
        self.module = module
        self.loads = {}
        self.outputs = {}
        for instance, (cell, pins) in module.instances.items():
            child = modules.get(cell)
            for pin, bits in pins.items():
                names = bus_bits(child, pin) if child else [pin]
                if child.ports.get(pin) == "output" if child else pin in CELL_OUTPUTS:
                    for name, bit in zip(names, bits):
                        self.outputs[(instance, name)] = module.find(bit)
                else:
                    for name, bit in zip(names, bits):
                        self.loads.setdefault(module.find(bit), []).append((instance, name))
        self.port_nets = {}
        for port, direction in module.ports.items():
            if direction == "output":
                for bit in bus_bits(module, port):
                    self.port_nets.setdefault(module.find(bit), []).append(bit)


def scan_targets(modules, wiring, net):
    # Follow a net through buffers, inverters and lockup latches to the next scan inputs and scan outputs
    module = wiring.module
    found = []
    pending = [(net, 0, [])]
    seen = set()
    while pending:
        current, parity, latches = pending.pop()
        if current in seen or len(seen) > 200:
            continue
        seen.add(current)
        for port in wiring.port_nets.get(current, []):
            if port.startswith("scan_out["):
                found.append(("port", port, parity, latches))
        for instance, pin in wiring.loads.get(current, []):
            cell = module.instances[instance][0]
            if cell in modules and pin.startswith("scan_in["):
                found.append(("block", (instance, pin), parity, latches))
            elif SCAN_CELLS.match(cell) and pin == "SI":
                found.append(("flop", instance, parity, latches))
            elif PASS_CELLS.match(cell) and pin == "A":
                output = wiring.outputs.get((instance, "Y"))
                if output is not None:
                    pending.append((output, parity ^ bool(INVERTING_CELLS.match(cell)), latches))
            elif LOCKUP_CELLS.match(cell) and pin == "D":
                output = wiring.outputs.get((instance, "Q"))
                if output is not None:
                    pending.append((output, parity, latches + [instance]))
    return found


def bit_index(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


def trace_chain(modules, wirings, module_name, chain, cache):
    key = (module_name, chain)
    if key in cache:
        return cache[key]
    module = modules[module_name]
    wiring = wirings.setdefault(module_name, Connectivity(modules, module))
    net = module.find("scan_in[%d]" % chain)
    result = {"length": 0, "inversions": 0, "latches": [], "flops": [], "first": None, "last": None, "blocks": [],
              "error": None}
    visited = set()
    while True:
        targets = scan_targets(modules, wiring, net)
        if len(targets) != 1:
            where = result["last"] or "scan_in[%d]" % chain
            if not targets:
                result["error"] = "chain breaks after %s (stage %d)" % (where, result["length"])
            else:
                names = ", ".join(str(target[1]) for target in targets[:4])
                result["error"] = "chain forks after %s (stage %d) into %s" % (where, result["length"], names)
            break
        kind, target, parity, latches = targets[0]
        result["inversions"] += parity
        result["latches"].extend(latches)
        if kind == "port":
            if bit_index(target) != chain:
                result["error"] = "chain ends on %s" % target
            break
        if kind == "flop":
            if target in visited:
                result["error"] = "chain loops at %s" % target
                break
            visited.add(target)
            result["length"] += 1
            result["inversions"] += 1
            result["flops"].append(target)
            result["first"] = result["first"] or target
            result["last"] = target
            net = wiring.outputs.get((target, "QN"))
            if net is None:
                result["error"] = "%s drives nothing from QN" % target
                break
            continue
        instance, pin = target
        inner = trace_chain(modules, wirings, module.instances[instance][0], bit_index(pin), cache)
        result["blocks"].append((instance, bit_index(pin)))
        if inner["error"]:
            result["error"] = "%s: %s" % (instance, inner["error"])
            break
        result["length"] += inner["length"]
        result["inversions"] += inner["inversions"]
        result["latches"].extend("%s.%s" % (instance, latch) for latch in inner["latches"])
        result["flops"].extend("%s.%s" % (instance, flop) for flop in inner["flops"])
        result["first"] = result["first"] or "%s.%s" % (instance, inner["first"])
        result["last"] = "%s.%s" % (instance, inner["last"])
        net = wiring.outputs.get((instance, "scan_out[%d]" % bit_index(pin)))
        if net is None:
            result["error"] = "%s scan_out[%d] is open" % (instance, bit_index(pin))
            break
    cache[key] = result
    return result


def scan_flop_count(modules, name):
    count = 0
    for cell, pins in modules[name].instances.values():
        if cell in modules:
            count += scan_flop_count(modules, cell)
        elif SCAN_CELLS.match(cell):
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist from scan_in to scan_out.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains-per-block", type=int, default=4,
                        help="chain 4b+c of the top runs through chain c of bank b")
    parser.add_argument("--out", required=True, help="chain table for the testbench")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    print("trace: reading %s" % " ".join(arguments.netlists), flush=True)
    modules = read_netlists(arguments.netlists)
    top = modules[arguments.top]
    msb, lsb = top.ranges.get("scan_in", (0, 0))
    chain_count = abs(msb - lsb) + 1
    wirings = {}
    cache = {}
    failures = 0

    # Trace each chain and check its banks against the numbering of the interface
    rows = []
    for chain in range(chain_count):
        result = trace_chain(modules, wirings, arguments.top, chain, cache)
        for instance, inner in result["blocks"]:
            match = BANK_NAME.match(instance)
            expected = (int(match.group(1)) * arguments.chains_per_block + inner) if match else chain
            if expected != chain and not result["error"]:
                result["error"] = "runs through %s chain %d, which is chain %d" % (instance, inner, expected)
        if result["error"]:
            failures += 1
        rows.append((chain, result))

    # Report each chain and write the table
    print("trace: %-5s %6s %10s %7s  %s" % ("chain", "length", "inversions", "latches", "from ... to"))
    with open(arguments.out, "w") as table:
        for chain, result in rows:
            print("trace: %-5d %6d %10d %7d  %s ... %s%s" % (
                chain, result["length"], result["inversions"], len(result["latches"]), result["first"],
                result["last"], "  FAIL " + result["error"] if result["error"] else ""))
            for latch in result["latches"]:
                print("trace:       lockup latch %s" % latch)
            table.write("%d %d %d\n" % (chain, result["length"], result["inversions"]))
    lengths = [result["length"] for chain, result in rows]
    print("trace: %d chains, %d scan flops, lengths %d to %d" % (
        chain_count, sum(lengths), min(lengths), max(lengths)))

    # Count the scan flops that no chain reaches
    total = scan_flop_count(modules, arguments.top)
    if not failures and total != sum(lengths):
        print("trace: FAIL, %d of the %d scan flops are on no chain" % (total - sum(lengths), total))
        failures += 1
    elif not failures:
        print("trace: every one of the %d scan flops is on a chain" % total)
    if failures:
        print("trace: FAIL, %d of %d chains broken" % (failures, chain_count))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
