"""Flat gate-level netlist reader"""

import re

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


class Netlist:
    """Ports, instances and the pins on each net of one module"""

    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}

    def connect(self, instance, pin, net):
        self.pins[instance][pin] = net
        if pin in OUTPUT_PINS:
            self.drivers.setdefault(net, []).append((instance, pin))
        else:
            self.loads.setdefault(net, []).append((instance, pin))


def strip_comments(text):
    # Keep escaped names whole, because they may hold comment marks
    parts = re.split(r"(\\\S+)", text)
    return "".join(part if part.startswith("\\") else COMMENT.sub(" ", part) for part in parts)


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)


def expand_range(words):
    if len(words) >= 5 and words[0] == "[" and words[2] == ":" and words[4] == "]":
        high, low = int(words[1]), int(words[3])
        step = 1 if high >= low else -1
        return list(range(low, high + step, step)), words[5:]
    return None, words


def port_bits(words):
    bits, names = expand_range(words)
    result = []
    for name in names:
        if name == ",":
            continue
        result.extend([name] if bits is None else [f"{name}[{bit}]" for bit in bits])
    return result


def read_reference(tokens, position):
    """Read one net reference or concatenation; return the list of bit names and the next position"""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            more, position = read_reference(tokens, position)
            bits.extend(more)
        return bits, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        return [f"const:{token}"], position + 1
    if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
        return [f"{token}[{tokens[position + 2]}]"], position + 4
    return [token], position + 1


def parse_instance(netlist, words):
    cell, instance = words[0], words[1].removeprefix("\\")
    if words[2] != "(":
        raise ValueError(f"instance {instance} of {cell}: parameters or ordered pins are not read")
    netlist.cells[instance] = cell
    netlist.pins[instance] = {}
    position = 3
    while position < len(words) and words[position] != ")":
        if words[position] == ",":
            position += 1
            continue
        if words[position] != "." or words[position + 2] != "(":
            raise ValueError(f"instance {instance}: unexpected '{words[position]}' in its pins")
        pin = words[position + 1]
        bits, position = read_reference(words, position + 3)
        if words[position] != ")":
            raise ValueError(f"instance {instance}: pin {pin} is not closed")
        position += 1
        if len(bits) == 1:
            netlist.connect(instance, pin, bits[0])
        else:
            for index, bit in enumerate(reversed(bits)):
                netlist.connect(instance, f"{pin}[{index}]", bit)


def parse_assign(netlist, words):
    # Read an assignment as a buffer, so that tracing passes through it
    equals = words.index("=")
    target, _ = read_reference(words, 1)
    source, _ = read_reference(words, equals + 1)
    if len(target) != 1 or len(source) != 1:
        raise ValueError(f"assign of more than one bit: {' '.join(words)}")
    instance = f"assign:{len(netlist.cells)}"
    netlist.cells[instance] = "ASSIGN"
    netlist.pins[instance] = {}
    netlist.connect(instance, "A", source[0])
    netlist.connect(instance, "Y", target[0])


def read_netlist(path, top):
    """Read the module named top from a flat structural Verilog file"""
    text = strip_comments(open(path).read())
    tokens = TOKEN.findall(text)
    netlist = None
    for words in statements(tokens):
        if not words:
            continue
        head = words[0]
        if head == "module":
            netlist = Netlist(words[1]) if words[1] == top else None
            continue
        if netlist is None or head == "endmodule":
            if head == "endmodule" and netlist is not None:
                return netlist
            continue
        if head in ("input", "output", "inout"):
            bits = port_bits(words[1:])
            if head == "input":
                netlist.inputs.update(bits)
            else:
                netlist.outputs.update(bits)
        elif head in ("wire", "supply0", "supply1", "tri"):
            continue
        elif head == "assign":
            parse_assign(netlist, words)
        else:
            parse_instance(netlist, words)
    if netlist is None:
        raise ValueError(f"no module {top} in {path}")
    return netlist
