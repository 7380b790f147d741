#!/usr/bin/env python3
"""Logic of the metal-only fix, as a small module for mapping onto spares.

Takes the new registers of the patched netlist (bad_block_count[7:0]) with
the fan-in cones of their D pins, cut at register outputs, and writes them
as one Verilog module of assigns, each cell's function taken from the
cell library. The readback splice is added by hand, because synthesis
rebuilds the whole read-data path of the patched netlist:

    D_new = D_old | (status_load & bad_block_count[i - 8]),  i = 8 to 15

with status_load = request & core_ready & ~access_ack & ~busy &
~access_addr[8] & ~access_addr[10], the access transfer's STATUS start,
which loaded 0 into those bits before. Every flop has only QN, so each
register term is its QN or QN's complement.

The module's ports are written to a Tcl list for the layout stage: reg
REGISTER (that register's QN in the database), count BIT (the QN of the
spare flop that holds the count bit), old_d REGISTER (the net now on its D
pin), count_d BIT (the spare flop's new D) and splice REGISTER (its new D).
The script fails if a register it needs is missing or if a cone reaches a
port or a cell whose function the library lacks.
"""
import argparse
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist  # noqa: E402

COUNT = "u_cdc_access.bad_block_count[%d]"
SPLICED = "u_cdc_access.access_rdata[%d]$_DFFE_PP_"
BITS = range(8)
SPLICE_BITS = range(8, 16)

# Registers behind status_load, and whether the term is QN itself (True)
# or its complement
LOAD_TERMS = {
    "u_cdc_access.u_req_sync.sync_out$_SDFF_PP0_": False,  # request
    "u_coef_store.fill_busy$_SDFFE_PP1P_": True,            # core_ready = ~fill_busy
    "u_cdc_access.access_ack$_SDFF_PP0_": True,             # ~access_ack
    "u_cdc_access.busy$_SDFFE_PP0P_": True,                 # ~busy
    "u_csr.access_addr[8]$_DFFE_PP_": True,                 # ~access_addr[8]
    "u_csr.access_addr[10]$_DFFE_PP_": True,                # ~access_addr[10]
}


def liberty_functions(paths):
    """Output pin functions of every cell of the given Liberty files."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            cell = match.group(1)
            start = match.end()
            next_cell = re.compile(r"\bcell\s*\(").search(text, start)
            body = text[start:next_cell.start() if next_cell else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                tail = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", tail)
                nested = tail.find("pin (") if "pin (" in tail else len(tail)
                if direction and direction.group(1) == "output" and function and function.start() < nested:
                    pins[pin.group(1)] = function.group(1)
            functions[cell] = pins
    return functions


def verilog_expression(function, inputs):
    """A Liberty function with its pins replaced by Verilog expressions."""
    def pin(match):
        name = match.group(0)
        if name not in inputs:
            raise KeyError(name)
        return "(" + inputs[name] + ")"
    text = re.sub(r"[A-Za-z_]\w*", pin, function)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def port_name(text):
    return re.sub(r"\W", "_", text).strip("_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the locked RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched copy")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file for cell functions")
    parser.add_argument("--top", default="neston_iqc")
    parser.add_argument("--verilog", required=True, help="module of the fix's logic")
    parser.add_argument("--ports", required=True, help="Tcl list of the module's ports")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base = Netlist(args.base, args.top)
    patched = Netlist(args.patched, args.top)
    functions = liberty_functions(args.lib)

    base_registers = {name for name, (kind, _) in base.cells.items() if base.is_register(kind)}
    patched_registers = {name for name, (kind, _) in patched.cells.items() if patched.is_register(kind)}
    new_registers = sorted(patched_registers - base_registers)
    lost = sorted(base_registers - patched_registers)
    if lost:
        sys.exit("make_patch.py: registers of the base netlist missing from the patched one: " + ", ".join(lost[:10]))
    count_register = {}
    for bit in BITS:
        names = [name for name in new_registers if name.startswith(COUNT % bit + "$")]
        if len(names) != 1:
            sys.exit(f"make_patch.py: {len(names)} registers for bad_block_count[{bit}]")
        count_register[bit] = names[0]
    if len(new_registers) != len(BITS):
        sys.exit("make_patch.py: new registers besides the count: " + ", ".join(new_registers))
    for name in list(LOAD_TERMS) + [SPLICED % bit for bit in SPLICE_BITS]:
        if name not in base_registers:
            sys.exit(f"make_patch.py: {name} is not a register of the base netlist")

    # Cones of the count's D pins, cut at register outputs
    ports = []          # (direction, name, kind, target)
    port_of = {}
    assigns = []
    seen = set()
    cuts = set()

    def input_port(kind, target):
        key = (kind, target)
        if key not in port_of:
            name = f"{kind}_{port_name(target)}"
            port_of[key] = name
            ports.append(("input", name, kind, target))
        return port_of[key]

    def expression(net):
        net = patched.assigns.get(net, net)
        if net in ("1'b0", "1'h0"):
            return "1'b0"
        if net in ("1'b1", "1'h1"):
            return "1'b1"
        if net not in patched.driver:
            sys.exit(f"make_patch.py: the cone reaches {net}, which no cell drives")
        cell, pin = patched.driver[net]
        kind, pins = patched.cells[cell]
        if patched.is_register(kind):
            if pin != "QN":
                sys.exit(f"make_patch.py: cut at {cell}/{pin}, expected QN")
            for bit, register in count_register.items():
                if cell == register:
                    return input_port("count", str(bit))
            cuts.add(cell)
            return input_port("reg", cell)
        wire = "n_" + port_name(net)
        if cell not in seen:
            seen.add(cell)
            if kind not in functions:
                sys.exit(f"make_patch.py: no function for {kind} ({cell})")
            inputs = {other: expression(other_net) for other, other_net in pins.items()
                      if not patched.is_output(kind, other)}
            for out_pin, out_net in pins.items():
                if not patched.is_output(kind, out_pin):
                    continue
                if out_pin not in functions[kind]:
                    sys.exit(f"make_patch.py: {kind} has no function for {out_pin}")
                assigns.append(("n_" + port_name(out_net),
                                verilog_expression(functions[kind][out_pin], inputs)))
        return wire

    outputs = []
    for bit in BITS:
        kind, pins = patched.cells[count_register[bit]]
        if set(pins) != {"D", "CLK", "QN"}:
            sys.exit(f"make_patch.py: {count_register[bit]} has pins {sorted(pins)}, not a plain flop")
        name = f"count_d_{bit}"
        ports.append(("output", name, "count_d", str(bit)))
        outputs.append((name, expression(pins["D"])))

    # Readback splice
    load_terms = []
    for register, true in LOAD_TERMS.items():
        term = input_port("reg", register)
        load_terms.append(term if true else f"~{term}")
    assigns.append(("status_load", " & ".join(load_terms)))
    for bit in SPLICE_BITS:
        old = input_port("old_d", SPLICED % bit)
        count_qn = input_port("count", str(bit - 8))
        name = f"splice_d_{bit}"
        ports.append(("output", name, "splice", SPLICED % bit))
        outputs.append((name, f"{old} | (status_load & ~{count_qn})"))

    with open(args.verilog, "w") as stream:
        stream.write(f"// Generated by eco/make_patch.py from {args.base} and {args.patched}; do not edit.\n")
        stream.write("module fix_cone (\n")
        stream.write(",\n".join(f"    {direction} wire {name}" for direction, name, _, _ in ports))
        stream.write("\n);\n")
        for name, _ in assigns:
            stream.write(f"    wire {name};\n")
        for name, text in assigns:
            stream.write(f"    assign {name} = {text};\n")
        for name, text in outputs:
            stream.write(f"    assign {name} = {text};\n")
        stream.write("endmodule\n")

    with open(args.ports, "w") as stream:
        stream.write("# Generated by eco/make_patch.py; do not edit.\n")
        stream.write("# Port of fix_cone, direction, and what it stands for in the database\n")
        stream.write("set fix_ports {\n")
        for direction, name, kind, target in ports:
            stream.write("  {%s %s %s {%s}}\n" % (name, direction, kind, target))
        stream.write("}\n")
        stream.write("# Synthesized name of each count bit's register\n")
        stream.write("set fix_registers {\n")
        for bit in BITS:
            stream.write("  %d {%s}\n" % (bit, count_register[bit]))
        stream.write("}\n")

    with open(args.report, "w") as stream:
        stream.write("Logic of the fix (generated by eco/make_patch.py)\n")
        stream.write(f"new registers: {', '.join(count_register[bit] for bit in BITS)}\n")
        stream.write(f"cone cells taken from the patched netlist: {len(seen)}\n")
        stream.write("cuts at registers of the base: " + ", ".join(sorted(cuts | set(LOAD_TERMS))) + "\n")
        stream.write(f"spliced registers: {', '.join(SPLICED % bit for bit in SPLICE_BITS)}\n")
        stream.write(f"module ports: {len(ports)}\n")
    print(f"make_patch.py: {len(seen)} cone cells, {len(ports)} ports")


if __name__ == "__main__":
    main()
