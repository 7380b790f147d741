#!/usr/bin/env python3
"""Copy of a routed netlist in which one register loses its synchronous reset."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))

from netlist import Netlist, output_pins, replace_pins

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


def reset_nets(netlist, ports):
    """Nets of the reset distribution and the value each has while no reset is applied.

    The walk starts at the reset ports (high when idle) and follows buffers,
    inverters and flops whose D is a reset net, which covers the core's
    two-flop reset pipeline.
    """
    idle = {}
    queue = []
    for port in ports:
        idle[port] = 1
        queue.append(port)
    while queue:
        net = queue.pop()
        for instance, pin in netlist.loads.get(net, []):
            if instance is None:
                continue
            if BUFFER.match(instance.cell) and pin == "A":
                output, value = netlist.net(instance, "Y"), idle[net]
            elif INVERTER.match(instance.cell) and pin == "A":
                output, value = netlist.net(instance, "Y"), 1 - idle[net]
            elif SCAN_FLOP.match(instance.cell) and pin == "D":
                output, value = netlist.net(instance, "QN"), 1 - idle[net]
            else:
                continue
            if output and output not in idle:
                idle[output] = value
                queue.append(output)
    return idle


def reset_pin(netlist, flop, idle, depth=16):
    """Nearest gate input in the D cone of a flop that a reset net drives."""
    frontier = [netlist.net(flop, "D")]
    seen = set(frontier)
    for _ in range(depth):
        following = []
        for net in frontier:
            _, driver = netlist.source(net)
            if driver is None or driver[0] is None:
                continue
            gate = driver[0]
            if SCAN_FLOP.match(gate.cell) or gate.cell not in netlist.outputs:
                continue
            for pin, bits in gate.pins.items():
                if pin in netlist.outputs[gate.cell] or not bits:
                    continue
                source, _ = netlist.source(bits[0])
                if source in idle:
                    return gate, pin, idle[source]
                if source not in seen:
                    seen.add(source)
                    following.append(source)
        frontier = following
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell models, for the pin directions")
    parser.add_argument("--register", required=True, help="part of the flop's instance name")
    parser.add_argument("--resets", nargs="+", default=["core_rst_n", "reg_rst_n"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, output_pins(args.models))
    matches = [instance for name, instance in netlist.instances.items()
               if args.register in name and SCAN_FLOP.match(instance.cell)]
    if len(matches) != 1:
        print(f"{len(matches)} flops match '{args.register}', one is needed")
        return 1
    flop = matches[0]

    idle = reset_nets(netlist, args.resets)
    found = reset_pin(netlist, flop, idle)
    if not found:
        print(f"no reset net reaches the D input of {flop.name}")
        return 1
    gate, pin, value = found

    with open(args.out, "w") as stream:
        stream.write(replace_pins(netlist.text, [(gate, pin, f"1'b{value}")]))
    print(f"reset of {flop.name} removed: {gate.name} ({gate.cell}) pin {pin} tied to {value}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
