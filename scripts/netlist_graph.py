import gzip
import re
from pathlib import Path

CELL_RE = re.compile(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)")
PIN_RE = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w\[\]:.]+)\"?\s*\)")
DIRECTION_RE = re.compile(r"^\s*direction\s*:\s*(\w+)")
SEQUENTIAL_RE = re.compile(r"^\s*(ff|latch|statetable|memory)\s*[\(\{]")


class Library:
    def __init__(self):
        self.outputs = {}
        self.inputs = {}
        self.sequential = set()

    def read(self, path):
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt", errors="replace") as text:
            for line in text:
                found = CELL_RE.match(line)
                if found:
                    cell = found.group(1)
                    self.outputs.setdefault(cell, set())
                    self.inputs.setdefault(cell, set())
                    pin = None
                    continue
                if cell is None:
                    continue
                found = PIN_RE.match(line)
                if found:
                    pin = found.group(2)
                    continue
                found = DIRECTION_RE.match(line)
                if found and pin:
                    kind = found.group(1)
                    if kind == "output":
                        self.outputs[cell].add(pin)
                    elif kind == "input":
                        self.inputs[cell].add(pin)
                    continue
                if SEQUENTIAL_RE.match(line):
                    self.sequential.add(cell)


def split_statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    body = text[text.index("module"):]
    body = body[:body.rindex("endmodule")]
    return [part.strip() for part in body.split(";")]


def net_list(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = []
        depth = 0
        current = ""
        for char in expression[1:-1]:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            if char == "{":
                depth += 1
            if char == "}":
                depth -= 1
            current += char
        parts.append(current)
        nets = []
        for part in parts:
            nets.extend(net_list(part))
        return nets
    return [expression] if expression else []


PIN_CONNECT_RE = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)")


class Netlist:
    def __init__(self, path, library):
        self.instances = {}
        self.assigns = []
        self.library = library
        statements = split_statements(Path(path).read_text(errors="replace"))
        for statement in statements:
            if not statement or statement.startswith(("module", "input", "output", "wire", "inout")):
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                self.assigns.append((left.strip(), right.strip()))
                continue
            head = re.match(r"^(\S+)\s+(\\\S+|[\w.$\[\]]+)\s*\((.*)\)\s*$", statement, re.S)
            if not head:
                raise ValueError(f"unparsed netlist statement: {statement[:120]}")
            cell, name, pins = head.groups()
            connections = {}
            for pin, expression in PIN_CONNECT_RE.findall(pins):
                connections[pin] = net_list(expression)
            self.instances[name.lstrip("\\")] = (cell, connections)

    def pin_nets(self, instance, pin_prefix):
        cell, connections = self.instances[instance]
        nets = []
        for pin, bits in connections.items():
            if pin == pin_prefix or pin.startswith(pin_prefix):
                nets.extend(bits)
        return nets

    def readers(self):
        index = {}
        for name, (cell, connections) in self.instances.items():
            outputs = self.library.outputs.get(cell, set())
            for pin, bits in connections.items():
                if pin in outputs:
                    continue
                for net in bits:
                    index.setdefault(net, []).append((name, pin))
        for left, right in self.assigns:
            index.setdefault(right, []).append((None, left))
        return index

    def outputs_of(self, instance):
        cell, connections = self.instances[instance]
        outputs = self.library.outputs.get(cell, set())
        nets = []
        for pin, bits in connections.items():
            if pin in outputs:
                nets.extend(bits)
        return nets
