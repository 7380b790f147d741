"""Flat gate-level netlist with the pin directions of its cell models."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
KEYWORDS = {"input", "output", "inout", "reg", "wire", "logic", "signed"}


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group()
        if word.startswith("//") or word.startswith("/*"):
            continue
        yield word, match.start(), match.end()


def output_pins(model_files):
    """Output pins of every module in the model files."""
    outputs = {}
    for path in model_files:
        with open(path) as stream:
            words = [word for word, _, _ in tokens(stream.read())]
        module = None
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("module", "primitive"):
                module = words[index + 1] if word == "module" else None
                if module:
                    outputs.setdefault(module, set())
                index += 2
                continue
            if word == "output" and module:
                index += 1
                while index < len(words) and (words[index] in KEYWORDS - {"input", "output", "inout"} or words[index] == "["):
                    if words[index] == "[":
                        index = words.index("]", index)
                    index += 1
                while index < len(words) and re.match(r"[A-Za-z_\\]", words[index]) and words[index] not in KEYWORDS:
                    outputs[module].add(words[index])
                    index += 1
                    if index < len(words) and words[index] == ",":
                        index += 1
                    else:
                        break
                continue
            index += 1
    return outputs


class Instance:
    __slots__ = ("name", "cell", "pins", "spans")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}
        self.spans = {}


class Netlist:
    """One flat module: ports, instances, and for each bit net its driver and loads.

    A driver or load is (instance, pin) or (None, port name). Constants are
    bit nets named by their literal, such as 1'b0.
    """

    def __init__(self, path, outputs, top=None):
        with open(path) as stream:
            self.text = stream.read()
        self.outputs = outputs
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        self.top = None
        self._parse(top)
        self._connect()

    # Parsing

    def _parse(self, top):
        words = list(tokens(self.text))
        index = 0
        count = len(words)
        while index < count:
            word = words[index][0]
            if word == "module":
                name = words[index + 1][0]
                if top and name != top:
                    index = self._skip_module(words, index)
                    continue
                if self.top:
                    raise ValueError(f"more than one module in the netlist ({self.top}, {name})")
                self.top = name
                index = self._skip_to(words, index, ";") + 1
            elif word in ("input", "output", "inout", "wire"):
                index = self._declaration(words, index)
            elif word == "assign":
                end = self._skip_to(words, index, ";")
                equal = next(i for i in range(index, end) if words[i][0] == "=")
                left = self._bits(words, index + 1, equal)
                right = self._bits(words, equal + 1, end)
                for target, source in zip(left, right):
                    self.aliases[target] = source
                index = end + 1
            elif word == "endmodule":
                index += 1
            else:
                index = self._instance(words, index)
        if not self.top:
            raise ValueError("no module in the netlist")

    @staticmethod
    def _skip_to(words, index, mark):
        while words[index][0] != mark:
            index += 1
        return index

    def _skip_module(self, words, index):
        while words[index][0] != "endmodule":
            index += 1
        return index + 1

    def _declaration(self, words, index):
        kind = words[index][0]
        end = self._skip_to(words, index, ";")
        index += 1
        high = low = None
        if words[index][0] == "[":
            high = int(words[index + 1][0])
            low = int(words[index + 3][0])
            index += 5
        for word, _, _ in words[index:end]:
            if word == ",":
                continue
            if high is not None:
                self.widths[word] = (high, low)
            if kind != "wire":
                self.ports[word] = kind
        return end + 1

    def _instance(self, words, index):
        cell = words[index][0]
        name = words[index + 1][0]
        instance = Instance(name, cell)
        index += 2
        if words[index][0] == "#":
            raise ValueError(f"parameters on {name} are not expected in a flat netlist")
        index += 1
        depth = 1
        while depth:
            word = words[index][0]
            if word == ".":
                pin = words[index + 1][0]
                open_at = index + 2
                close_at = open_at + 1
                level = 1
                while level:
                    if words[close_at][0] == "(":
                        level += 1
                    elif words[close_at][0] == ")":
                        level -= 1
                    close_at += 1
                close_at -= 1
                instance.pins[pin] = self._bits(words, open_at + 1, close_at)
                instance.spans[pin] = (words[open_at][1], words[close_at][2])
                index = close_at + 1
            elif word == ")":
                depth -= 1
                index += 1
            else:
                index += 1
        self.instances[name] = instance
        return self._skip_to(words, index, ";") + 1

    def _bits(self, words, start, end):
        """Bit nets of an expression, most significant first."""
        bits = []
        index = start
        while index < end:
            word = words[index][0]
            if word in ("{", "}", ","):
                index += 1
                continue
            if "'" in word:
                size, value = word.split("'")
                radix = value[0].lower()
                digits = value[1:].replace("_", "")
                width = int(size)
                if radix == "b" and len(digits) == width:
                    bits.extend(f"1'b{digit}" for digit in digits)
                else:
                    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[radix])
                    bits.extend(f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1))
                index += 1
                continue
            if index + 1 < end and words[index + 1][0] == "[":
                high = int(words[index + 2][0])
                if words[index + 3][0] == ":":
                    low = int(words[index + 4][0])
                    index += 6
                else:
                    low = high
                    index += 4
                step = -1 if high >= low else 1
                bits.extend(f"{word}[{bit}]" for bit in range(high, low + step, step))
                continue
            if word in self.widths:
                high, low = self.widths[word]
                step = -1 if high >= low else 1
                bits.extend(f"{word}[{bit}]" for bit in range(high, low + step, step))
            else:
                bits.append(word)
            index += 1
        return bits

    # Connectivity

    def _connect(self):
        self.driver = {}
        self.loads = {}
        for port, kind in self.ports.items():
            for bit in self._port_bits(port):
                if kind == "input":
                    self.driver[bit] = (None, port)
                else:
                    self.loads.setdefault(bit, []).append((None, port))
        for instance in self.instances.values():
            if instance.cell not in self.outputs:
                raise ValueError(f"no model for {instance.cell} ({instance.name})")
            outputs = self.outputs[instance.cell]
            for pin, bits in instance.pins.items():
                for bit in bits:
                    if pin in outputs:
                        self.driver[bit] = (instance, pin)
                    else:
                        self.loads.setdefault(bit, []).append((instance, pin))

    def _port_bits(self, port):
        if port in self.widths:
            high, low = self.widths[port]
            step = -1 if high >= low else 1
            return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
        return [port]

    def source(self, net):
        """Driver of a net, through assignments."""
        while net in self.aliases:
            net = self.aliases[net]
        return net, self.driver.get(net)

    def net(self, instance, pin):
        bits = instance.pins.get(pin) or [None]
        return bits[0]


def replace_pins(text, edits):
    """Text with pin connections replaced; edits are (instance, pin, expression)."""
    pieces = []
    position = 0
    for instance, pin, expression in sorted(edits, key=lambda edit: edit[0].spans[edit[1]][0]):
        start, end = instance.spans[pin]
        pieces.append(text[position:start])
        pieces.append(f"({expression})")
        position = end
    pieces.append(text[position:])
    return "".join(pieces)
