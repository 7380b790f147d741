"""Flat gate-level Verilog netlist, as synthesis writes it: modules with
ports, wires, assigns and cell instances with named pin connections."""
import re

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}

_token = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\S")


def _name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    def __init__(self, path, top):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
        if not start:
            raise ValueError(f"{path}: no module {top}")
        end = text.index("endmodule", start.end())
        body = text[start.end():end]
        self.cells = {}      # name -> (type, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.assigns = {}    # net -> net
        for statement in self._statements(body):
            self._read(statement)
        self.driver = {}
        for name, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(kind, pin):
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)

    @staticmethod
    def _statements(body):
        depth = 0
        current = []
        for char in body:
            current.append(char)
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            elif char == ";" and depth == 0:
                yield "".join(current)
                current = []

    def _bits(self, declaration):
        match = re.match(r"\s*(?:\[(\d+):(\d+)\])?\s*(.*)", declaration, re.S)
        high, low, names = match.groups()
        result = []
        for name in names.split(","):
            name = _name(name.strip().rstrip(";"))
            if not name:
                continue
            if high is None:
                result.append(name)
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    result.append(f"{name}[{bit}]")
        return result

    def _read(self, statement):
        statement = statement.strip().rstrip(";").strip()
        if not statement or statement.startswith("(") or statement.startswith(")"):
            return
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "wire", "inout"):
            rest = statement[len(keyword):]
            bits = self._bits(rest)
            if keyword == "input":
                self.inputs.update(bits)
            elif keyword == "output":
                self.outputs.update(bits)
            return
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            self.assigns[_name(left)] = _name(right)
            return
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:120]}")
        kind, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            if net.strip():
                pins[pin] = _name(net)
        self.cells[_name(name)] = (kind, pins)

    @staticmethod
    def is_register(kind):
        return kind.startswith(("DFF", "SDF", "DHL", "DLL", "ICG")) or kind.startswith("fakeregfile")

    @staticmethod
    def is_output(kind, pin):
        if kind.startswith("fakeregfile"):
            return pin.startswith("rd_out")
        return pin in OUTPUT_PINS
