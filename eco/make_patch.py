#!/usr/bin/env python3
"""Functional patch of the release 1.2 ECO, as a database edit list.

Reads the frozen design's synthesized netlist and the patched copy's, and
writes a Tcl file of data that the ECO's layout stage (eco/eco_layout.tcl)
applies to the routed database:

- new registers: every register of the patched netlist that the frozen one
  lacks, with the whole fan-in cone of its D pin copied from the patched
  netlist, cut at register outputs. A cut at a register that both netlists
  have is taken from that register in the database (registers keep their
  names through the flow); a cut at a new register is that register's own
  new output. The registers become scan flops (SDFHx1, QN output, as the
  flow's scan swap makes them); their clock, scan input and scan enable
  are left to the layout stage.
- spliced readback cones: the STATUS answer loaded access_rdata[31:16] with
  0 and now loads update_count there. Every other term of those registers'
  next state is unchanged, so each one's next state becomes
      D_new = D_old | (status_load & update_count[i - 16])
  with status_load = request & core_ready & ~access_ack & ~busy &
  ~access_addr[8] & ~access_addr[10], the access transfer's STATUS start.
  The old cone stays as it is; no existing cell is removed.

The equivalence check proves the patched database equal to the patched RTL;
this script only proposes the patch. It fails if a cut register or a
spliced register is missing, or if a cone reaches a port.
"""
import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests", "scan"))
from netlist import Netlist, output_pins  # noqa: E402  (the scan tests' netlist reader)

SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
PREFIX = "eco12_"       # new cells
NET_PREFIX = "eco12n_"  # new nets, which must not share a cell's name

# Registers behind status_load, by name in the database, with the pin that
# gives the term: each flop has only QN, so QN is the term's complement or
# its true value as marked.
#   request    = ~QN(u_cdc_access.u_req_sync.sync_out)
#   core_ready =  QN(u_coef_store.fill_busy)
#   ~access_ack = QN(u_cdc_access.access_ack), ~busy = QN(u_cdc_access.busy)
#   ~access_addr[8], ~access_addr[10] = QN(u_csr.access_addr[8], [10])
LOAD_REGISTERS = {
    "request_n": "u_cdc_access.u_req_sync.sync_out$_SDFF_PP0_",
    "core_ready": "u_coef_store.fill_busy$_SDFFE_PP1P_",
    "ack_n": "u_cdc_access.access_ack$_SDFF_PP0_",
    "busy_n": "u_cdc_access.busy$_SDFFE_PP0P_",
    "addr8_n": "u_csr.access_addr[8]$_DFFE_PP_",
    "addr10_n": "u_csr.access_addr[10]$_DFFE_PP_",
}
SPLICED = "u_cdc_access.access_rdata[%d]$_DFFE_PP_"
COUNT = "u_cdc_access.update_count[%d]$_SDFFE_PP0P_"


def plain(name):
    """A name without the escape of a Verilog escaped identifier."""
    return name[1:] if name.startswith("\\") else name


def is_register(kind):
    return kind.startswith(("DFF", "SDF", "DHL", "DLL", "ICG")) or kind.startswith("fakeregfile")


class Design:
    """A synthesized netlist as cells, drivers and assignments of bit nets,
    read with the scan tests' netlist reader and the cell models' pin
    directions."""

    def __init__(self, path, top, outputs):
        netlist = Netlist(path, outputs, top)
        self.outputs = outputs
        self.cells = {}
        for instance in netlist.instances.values():
            pins = {}
            for pin, bits in instance.pins.items():
                if len(bits) == 1:
                    pins[pin] = plain(bits[0])
                else:
                    # A macro's bus pin, bit by bit (the reader gives the most
                    # significant bit first)
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = plain(bit)
            self.cells[plain(instance.name)] = (instance.cell, pins)
        self.assigns = {plain(target): plain(source) for target, source in netlist.aliases.items()}
        self.driver = {plain(net): (plain(instance.name), pin)
                       for net, (instance, pin) in netlist.driver.items() if instance is not None}

    def is_output(self, kind, pin):
        return pin in self.outputs[kind]


def tcl_word(text):
    return "{" + text + "}"


def db_name(name):
    """A new cell's or net's name as the database keeps the flow's names:
    brackets that are part of a flat name are escaped, so that the timer
    reads them as the name's own characters, not as a bus index."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched copy")
    parser.add_argument("--top", default="neston_iqc")
    parser.add_argument("--out", required=True, help="Tcl data file for the layout stage")
    parser.add_argument("--report", required=True, help="text report of the patch")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for the pin directions")
    args = parser.parse_args()

    outputs = output_pins(args.models)
    frozen = Design(args.frozen, args.top, outputs)
    patched = Design(args.patched, args.top, outputs)

    frozen_registers = {name for name, (kind, _) in frozen.cells.items() if is_register(kind)}
    patched_registers = {name for name, (kind, _) in patched.cells.items() if is_register(kind)}
    new_registers = sorted(patched_registers - frozen_registers)
    lost = sorted(frozen_registers - patched_registers)
    if lost:
        sys.exit("make_patch.py: registers of the frozen netlist missing from the patched one: " + ", ".join(lost[:10]))
    if not new_registers:
        sys.exit("make_patch.py: the patched netlist has no new register")
    expected = sorted(COUNT % bit for bit in range(16))
    if new_registers != expected:
        sys.exit("make_patch.py: new registers are not update_count[15:0]: " + ", ".join(new_registers[:20]))

    # Fan-in cones of the new registers, cut at register outputs
    cone = []
    seen = set()
    cuts = {}

    def reference(net):
        """Database reference of a net of the patched netlist."""
        net = patched.assigns.get(net, net)
        if net not in patched.driver:
            sys.exit(f"make_patch.py: the cone reaches {net}, which no cell drives")
        cell, pin = patched.driver[net]
        kind, pins = patched.cells[cell]
        if is_register(kind):
            if cell in frozen_registers:
                cuts[cell] = pin
                return ("reg", cell)
            return ("new", NET_PREFIX + net)
        if cell not in seen:
            seen.add(cell)
            cone.append(cell)
            for other, other_net in pins.items():
                if not patched.is_output(kind, other):
                    reference(other_net)
        return ("new", NET_PREFIX + net)

    for register in new_registers:
        kind, pins = patched.cells[register]
        if not kind.startswith("DFFHQN") or set(pins) != {"D", "CLK", "QN"}:
            sys.exit(f"make_patch.py: {register} is a {kind} with pins {sorted(pins)}, not a plain DFFHQN")
        reference(pins["D"])

    for register, pin in cuts.items():
        if pin != "QN":
            sys.exit(f"make_patch.py: cut at {register}/{pin}, expected QN")
    for name in list(LOAD_REGISTERS.values()) + [SPLICED % bit for bit in range(16, 32)]:
        if name not in frozen_registers:
            sys.exit(f"make_patch.py: {name} is not a register of the frozen netlist")

    cells = []
    # New registers
    for register in new_registers:
        kind, pins = patched.cells[register]
        cells.append((register, SCAN_FLOP, [("D", reference(pins["D"])), ("QN", ("new", NET_PREFIX + pins["QN"])),
                                           ("CLK", ("clock", register)), ("SE", ("scan_enable", register)),
                                           ("SI", ("scan_in", register))]))
    # Their cones
    for cell in cone:
        kind, pins = patched.cells[cell]
        cells.append((PREFIX + cell, kind, [(pin, reference(net)) for pin, net in sorted(pins.items())]))

    # Splice of the readback cones
    count_qn = {bit: ("new", NET_PREFIX + patched.cells[COUNT % bit][1]["QN"]) for bit in range(16)}
    load = {term: ("reg", name) for term, name in LOAD_REGISTERS.items()}
    cells.append((PREFIX + "status_ready_n", "NAND3x1_ASAP7_75t_L",
                  [("A", load["core_ready"]), ("B", load["ack_n"]), ("C", load["busy_n"]),
                   ("Y", ("new", NET_PREFIX + "status_ready_n"))]))
    cells.append((PREFIX + "status_addr_n", "NAND2x1_ASAP7_75t_L",
                  [("A", load["addr8_n"]), ("B", load["addr10_n"]), ("Y", ("new", NET_PREFIX + "status_addr_n"))]))
    cells.append((PREFIX + "status_load_n", "OR3x1_ASAP7_75t_L",
                  [("A", load["request_n"]), ("B", ("new", NET_PREFIX + "status_ready_n")),
                   ("C", ("new", NET_PREFIX + "status_addr_n")), ("Y", ("new", NET_PREFIX + "status_load_n"))]))
    splices = []
    for bit in range(16, 32):
        register = SPLICED % bit
        term = f"status_count_{bit}"
        joined = f"status_d_{bit}"
        cells.append((PREFIX + term, "NOR2x1_ASAP7_75t_L",
                      [("A", ("new", NET_PREFIX + "status_load_n")), ("B", count_qn[bit - 16]),
                       ("Y", ("new", NET_PREFIX + term))]))
        cells.append((PREFIX + joined, "OR2x2_ASAP7_75t_L",
                      [("A", ("old_d", register)), ("B", ("new", NET_PREFIX + term)),
                       ("Y", ("new", NET_PREFIX + joined))]))
        splices.append((register, NET_PREFIX + joined))

    with open(args.out, "w") as stream:
        stream.write("# Generated by eco/make_patch.py from %s and %s; do not edit.\n" % (args.frozen, args.patched))
        stream.write("# Each cell: name, master, and pins with their net: new NET (created), reg REGISTER\n")
        stream.write("# (that register's output in the database), old_d REGISTER (the net now on its D pin),\n")
        stream.write("# clock, scan_enable or scan_in REGISTER (chosen by the layout stage).\n")
        stream.write("set eco_cells {\n")
        for name, master, pins in cells:
            words = " ".join("%s {%s %s}" % (pin, ref[0], tcl_word(db_name(ref[1]) if ref[0] == "new" else ref[1]))
                             for pin, ref in pins)
            stream.write("  {%s %s {%s}}\n" % (tcl_word(db_name(name)), master, words))
        stream.write("}\n")
        stream.write("# Spliced registers: D pin moves to the net given\n")
        stream.write("set eco_splices {\n")
        for register, net in splices:
            stream.write("  {%s %s}\n" % (tcl_word(register), tcl_word(db_name(net))))
        stream.write("}\n")
        stream.write("set eco_new_registers {\n")
        for register in new_registers:
            stream.write("  %s\n" % tcl_word(db_name(register)))
        stream.write("}\n")

    from collections import Counter
    counts = Counter(master for _, master, _ in cells)
    with open(args.report, "w") as stream:
        stream.write("ECO patch of release 1.2 (generated by eco/make_patch.py)\n")
        stream.write(f"new registers: {len(new_registers)}\n")
        stream.write(f"cells of their cones, copied from the patched netlist: {len(cone)}\n")
        stream.write(f"cells of the readback splice: {3 + 2 * len(splices)} for {len(splices)} registers\n")
        stream.write(f"cells in all: {len(cells)}\n")
        stream.write("cuts at registers of the database: " + ", ".join(sorted(cuts)) + "\n")
        for master, count in sorted(counts.items()):
            stream.write(f"  {master:28s} {count}\n")
    print(f"make_patch.py: {len(cells)} cells ({len(new_registers)} registers, {len(cone)} cone cells, "
          f"{3 + 2 * len(splices)} splice cells)")


if __name__ == "__main__":
    main()
