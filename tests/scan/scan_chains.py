#!/usr/bin/env python3
"""Scan chains of a routed netlist, and a copy of it with one chain cut."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import Netlist, output_pins, replace_pins

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


def trace(netlist, chain):
    """Flops of a chain from scan_in to scan_out, the inverters on the way, and a fault if it breaks."""
    flops = []
    inverters = 0
    net = f"scan_out[{chain}]"
    for _ in range(1_000_000):
        net, driver = netlist.source(net)
        if net.startswith("1'b"):
            return flops, inverters, f"is tied to {net}"
        if driver is None:
            return flops, inverters, f"{net} has no driver"
        instance, pin = driver
        if instance is None:
            if pin == "scan_in":
                if net == f"scan_in[{chain}]":
                    flops.reverse()
                    return flops, inverters, None
            return flops, inverters, f"reaches input {net}"
        if SCAN_FLOP.match(instance.cell) and pin == "QN":
            flops.append(instance)
            inverters += 1
            net = netlist.net(instance, "SI")
        elif BUFFER.match(instance.cell):
            net = netlist.net(instance, "A")
        elif INVERTER.match(instance.cell):
            inverters += 1
            net = netlist.net(instance, "A")
        else:
            return flops, inverters, f"reaches {instance.name} ({instance.cell}, pin {pin})"
        if net is None:
            return flops, inverters, f"{instance.name} has an open input"
    return flops, inverters, "does not end"


def write_package(path, chains):
    lengths = ", ".join(str(len(flops)) for flops, _, _ in chains)
    inverts = ", ".join(str(inverters % 2) for _, inverters, _ in chains)
    with open(path, "w") as stream:
        stream.write("// Chains traced from the netlist under test\n")
        stream.write("package scan_chains;\n")
        stream.write(f"    localparam int CHAINS = {CHAINS};\n")
        stream.write(f"    localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        stream.write(f"    localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n")
        stream.write("endpackage\n")


def write_listing(path, chains):
    with open(path, "w") as stream:
        for chain, (flops, _, _) in enumerate(chains):
            for position, flop in enumerate(flops):
                stream.write(f"{chain} {position} {flop.name}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell models, for the pin directions")
    parser.add_argument("--package", help="chain lengths and polarities for the testbench")
    parser.add_argument("--listing", help="flops of every chain in shift order")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="write a copy with this chain cut in the middle")
    parser.add_argument("--out", help="the cut copy")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, output_pins(args.models))
    chains = [trace(netlist, chain) for chain in range(CHAINS)]
    scan_flops = sum(1 for instance in netlist.instances.values() if SCAN_FLOP.match(instance.cell))

    # Cut copy
    # The middle flop's SI is tied low, so every bit behind it is lost.
    if args.cut is not None:
        flops, _, fault = chains[args.cut]
        if fault or not flops:
            print(f"chain {args.cut} cannot be cut: {fault}")
            return 1
        victim = flops[len(flops) // 2]
        with open(args.out, "w") as stream:
            stream.write(replace_pins(netlist.text, [(victim, "SI", "1'b0")]))
        print(f"chain {args.cut} cut at flop {len(flops) // 2} of {len(flops)} ({victim.name}), written to {args.out}")
        return 0

    faults = 0
    on_chain = 0
    for chain, (flops, inverters, fault) in enumerate(chains):
        polarity = "inverted" if inverters % 2 else "true"
        if fault:
            print(f"chain {chain:2}: FAIL, {fault}, {len(flops)} flops back from scan_out")
            faults += 1
        else:
            print(f"chain {chain:2}: {len(flops)} flops, {inverters - len(flops)} inverters, {polarity}")
        on_chain += len(flops) if not fault else 0
    if on_chain == scan_flops:
        print(f"{on_chain} of {scan_flops} scan flops on a chain")
    else:
        print(f"FAIL, {on_chain} of {scan_flops} scan flops on a chain")
        faults += 1
    if faults:
        return 1

    if args.package:
        write_package(args.package, chains)
    if args.listing:
        write_listing(args.listing, chains)
    return 0


if __name__ == "__main__":
    sys.exit(main())
