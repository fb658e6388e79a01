import re

INSTANCE_RE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def plain_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.assigns = {}
        self.ports = {}
        self.read(path)

    def read(self, path):
        with open(path) as source:
            text = re.sub(r"//[^\n]*", "", source.read())
        statements = text.split(";")
        if not any(statement.strip().startswith("module") for statement in statements):
            raise ValueError(f"{path}: no module")
        for statement in statements:
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                for name in re.sub(r"\[[^\]]*\]", " ", " ".join(words[1:])).replace(",", " ").split():
                    self.ports[name] = words[0]
                continue
            if words[0] == "assign":
                target, _, source = " ".join(words[1:]).partition("=")
                self.assigns[plain_name(target)] = plain_name(source)
                continue
            if words[0] in KEYWORDS or words[0].startswith("endmodule") or words[0].startswith("module"):
                continue
            found = INSTANCE_RE.match(statement)
            if not found:
                raise ValueError(f"{path}: statement not understood: {statement.strip()[:120]}")
            master, name, body = found.groups()
            name = plain_name(name)
            connections = {pin: plain_name(net) for pin, net in PIN_RE.findall(body)}
            self.cells[name] = master
            self.pins[name] = connections
            for pin, net in connections.items():
                if pin in ("Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK") and net:
                    self.drivers[net] = (name, pin)
