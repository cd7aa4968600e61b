#!/usr/bin/env python3
# Netlist faults for the gate-level checks

import argparse
import os
import re
import sys

# Import the tracer from beside this file, leaving no byte code in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from trace_scan_chains import PASS_CELLS, Connectivity, read_netlists, trace_chain  # noqa: E402

PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def written_name(name, module=None):
    bit = re.fullmatch(r"(.+)\[\d+\]", name)
    if PLAIN_NAME.fullmatch(name) or bit and module and bit.group(1) in module.ranges:
        return name
    return "\\" + name + " "


def reconnect(text, instance, pin, net):
    # Rewrite one pin of one instance in the netlist text
    start = re.search(r"\s" + re.escape(written_name(instance)) + r"\s*\(", text)
    if start is None:
        sys.exit("break: no instance %s in the netlist" % instance)
    end = text.index(";", start.end())
    statement = text[start.end():end]
    found = re.search(r"\.%s\(([^()]*)\)" % pin, statement)
    if found is None:
        sys.exit("break: %s has no pin %s" % (instance, pin))
    print("break: %s pin %s moved from %s to %s" % (instance, pin, found.group(1).strip(), net.strip()))
    position = start.end() + found.start(1)
    return text[:position] + net + text[start.end() + found.end(1):]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one deliberate fault.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-enable-off", nargs=2, type=int, metavar=("CHAIN", "POSITION"),
                        help="tie the scan enable of one flop of a chain low")
    parser.add_argument("--no-reset", metavar="PORT",
                        help="feed the register that drives an output port from its own output, so that it never resets")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist", help="netlist of the top, which is rewritten")
    parser.add_argument("others", nargs="*", help="netlists of the blocks below it")
    arguments = parser.parse_args()

    modules = read_netlists([arguments.netlist] + arguments.others)
    module = modules[arguments.top]
    with open(arguments.netlist) as handle:
        text = handle.read()

    # Cut the scan enable of one flop, leaving the chain's wiring as it was
    if arguments.scan_enable_off:
        chain, position = arguments.scan_enable_off
        result = trace_chain(modules, {}, arguments.top, chain, {})
        if result["error"] or position >= len(result["flops"]):
            sys.exit("break: chain %d has no flop %d" % (chain, position))
        flop = result["flops"][position]
        if flop not in module.instances:
            sys.exit("break: %s is not in %s" % (flop, arguments.top))
        print("break: chain %d, flop %d of %d is %s" % (chain, position, result["length"], flop))
        text = reconnect(text, flop, "SE", "1'b0")

    # Find the register behind an output port and close its data input on its own output
    if arguments.no_reset:
        wiring = Connectivity(modules, module)
        drivers = {net: key for key, net in wiring.outputs.items()}
        net = module.find(arguments.no_reset)
        while True:
            instance, pin = drivers[net]
            cell = module.instances[instance][0]
            if not PASS_CELLS.match(cell):
                break
            net = module.find(module.instances[instance][1]["A"][0])
        if pin != "QN":
            sys.exit("break: %s is driven by %s pin %s, not by a register" % (arguments.no_reset, instance, pin))
        output = module.instances[instance][1]["QN"][0]
        print("break: %s comes from register %s (%s)" % (arguments.no_reset, instance, cell))
        text = reconnect(text, instance, "D", written_name(output, module))

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print("break: wrote %s" % arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
