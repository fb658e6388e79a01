import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# cells whose outputs start a cone: registers, clock gates, latches, macros
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        text = Path(path).read_text()
        body = text[text.index(");") + 2:]
        self.inputs, self.outputs = set(), set()
        for kind, _, high, low, name in PORT.findall(body):
            bits = [name] if high == "" else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire"):
                continue
            if master not in directions:
                sys.exit(f"eco_cone: {path}: cell {master} is in no LEF")
            connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins) if net}
            name = plain(name)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"eco_cone: {path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"eco_cone: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            sys.exit(f"eco_cone: no cell read from {path}")

    def sequential(self, name):
        return SEQUENTIAL.match(self.cells[name][0]) is not None


def lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def cone(netlist, nets):
    # combinational cells behind the nets, and the nets that feed them from sources
    cells, sources, seen = [], set(), set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or netlist.sequential(driver[0]):
            sources.add(net)
            continue
        name = driver[0]
        if name not in cells:
            cells.append(name)
            master, connections = netlist.cells[name]
            stack.extend(net for pin, net in connections.items() if netlist.driver.get(net) != (name, pin))
    return cells, sources


def read_changed(path):
    # one line a register pin whose next state the patch changes: INSTANCE PIN
    changed = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            sys.exit(f"eco_cone: {path}: unread line '{line}'")
        changed.append(tuple(words))
    return changed


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


class Patch:
    # the patched netlist's cones of the changed register pins, as cells and nets to put into another netlist
    def __init__(self, patched, changed, prefix):
        self.patched = patched
        self.prefix = prefix
        self.roots = []
        for name, pin in changed:
            if name not in patched.cells or pin not in patched.cells[name][1]:
                sys.exit(f"eco_cone: {name}/{pin} is not in the patched netlist")
            self.roots.append((name, pin, patched.cells[name][1][pin]))
        self.cells, self.sources = cone(patched, [net for _, _, net in self.roots])

    def net(self, net):
        return net if net in self.sources else f"{self.prefix}net_{net.strip('_')}"

    def cell(self, name):
        return f"{self.prefix}{name.strip('_')}"

    def source(self, net, target, directions):
        # where a source net of the cone lies in the target netlist: the same register's or macro's pin, or
        # an input port, taken behind its input buffer where it has one
        driver = self.patched.driver.get(net)
        if driver is not None:
            name, pin = driver
            if name not in target.cells or pin not in target.cells[name][1]:
                sys.exit(f"eco_cone: source {name}/{pin} is not in the target netlist")
            return ("pin", name, pin, target.cells[name][1][pin])
        if net not in self.patched.inputs:
            sys.exit(f"eco_cone: net {net} has no driver")
        loads = target.loads.get(net, [])
        if len(loads) == 1 and re.match(r"^(BUF|HB)", target.cells[loads[0][0]][0]):
            buffer, _ = loads[0]
            master, connections = target.cells[buffer]
            output = [pin for pin in connections if directions[master][pin] == "OUTPUT"][0]
            return ("pin", buffer, output, connections[output])
        return ("port", net, "", net)


def write_hybrid(options, directions):
    # the start netlist with the changed register pins fed by the patched cones; the old cones stay, unread
    start = Netlist(options.start, directions)
    patched = Netlist(options.patched, directions)
    patch = Patch(patched, read_changed(options.changed), options.prefix)
    text = Path(options.start).read_text()
    end = text.rindex("endmodule")
    head, body = text[:end], text[end:]

    mapped = {net: patch.source(net, start, directions)[3] for net in patch.sources}
    def target_net(net):
        return escaped(mapped[net]) if net in mapped else patch.net(net)

    for name, pin, net in patch.roots:
        pattern = re.compile(r"(" + re.escape(escaped(name)) + r"\s*\((?:[^;]*?))\.(" + pin + r")\(\s*([^()]*?)\s*\)", re.S)
        head, count = pattern.subn(lambda found: f"{found.group(1)}.{found.group(2)}({target_net(net)})", head, count=1)
        if count != 1:
            sys.exit(f"eco_cone: pin {name}/{pin} not found in {options.start}")

    # new nets are declared ahead of the first cell that reads them
    new_nets = sorted({patch.net(net) for name in patch.cells for net in patched.cells[name][1].values()
                       if net not in patch.sources})
    ports_end = head.index(");") + 2
    head = head[:ports_end] + "".join(f"\n  wire {escaped(net)};" for net in new_nets) + head[ports_end:]
    lines = []
    for name in patch.cells:
        master, connections = patched.cells[name]
        pins = ", ".join(f".{pin}({target_net(net)})" for pin, net in sorted(connections.items()))
        lines.append(f"  {master} {patch.cell(name)} ({pins});")
    Path(options.output).write_text(head + "\n".join(lines) + "\n" + body)
    print(f"eco_cone: {len(patch.roots)} register pins fed by {len(patch.cells)} cells of the patched netlist")


def write_edits(options, directions):
    # the table of edits that the layout script applies to the routed database
    patched = Netlist(options.patched, directions)
    routed = Netlist(options.routed, directions)
    patch = Patch(patched, read_changed(options.changed), options.prefix)
    old_cone, _ = cone(routed, [routed.cells[name][1][pin] for name, pin, _ in patch.roots])
    sources = {net: patch.source(net, routed, directions) for net in sorted(patch.sources)}

    lines = []
    for name, pin, net in patch.roots:
        lines.append(f"register {name} {pin} {patch.net(net)}")
    for net, (kind, name, pin, _) in sources.items():
        lines.append(f"source {net} {kind} {name} {pin}".rstrip())
    for name in patch.cells:
        master, connections = patched.cells[name]
        pins = " ".join(f"{pin}={patch.net(net)}" for pin, net in sorted(connections.items()))
        lines.append(f"cell {patch.cell(name)} {master} {pins}")
    Path(options.output).write_text("\n".join(lines) + "\n")

    # what the edit takes out of the routed netlist: the cells that then drive nothing, found as the layout
    # script finds them, and the nets that keep some of their pins
    dead = set()
    cut = {(name, pin) for name, pin, _ in patch.roots}
    taken = {routed_net for _, _, _, routed_net in sources.values()}
    def unread(net):
        return (net not in routed.outputs and net not in taken
                and all((name, pin) in cut or name in dead for name, pin in routed.loads.get(net, [])))
    candidates = sorted(old_cone)
    changed_round = True
    while changed_round:
        changed_round = False
        for name in candidates:
            master, connections = routed.cells[name]
            outputs = [net for pin, net in connections.items() if directions[master][pin] == "OUTPUT"]
            if name not in dead and outputs and all(unread(net) for net in outputs):
                dead.add(name)
                changed_round = True
    dead_nets = {net for name in dead for pin, net in routed.cells[name][1].items()
                 if directions[routed.cells[name][0]][pin] == "OUTPUT"}
    old_root_nets = {routed.cells[name][1][pin] for name, pin, _ in patch.roots}
    losing = {net for name in dead for pin, net in routed.cells[name][1].items()
              if directions[routed.cells[name][0]][pin] != "OUTPUT"} | old_root_nets
    losing -= dead_nets
    new_nets = {patch.net(net) for name in patch.cells for net in patched.cells[name][1].values() if net not in patch.sources}
    gaining = taken
    touched = new_nets | gaining | losing
    print(f"eco_cone: {len(patch.roots)} register pins changed")
    print(f"eco_cone: new cones {len(patch.cells)} cells and {len(new_nets)} nets, from {len(patch.sources)} source nets")
    print(f"eco_cone: {len(dead)} cells of the routed netlist then drive nothing, with {len(dead_nets)} nets")
    print(f"eco_cone: nets whose pins change: {len(new_nets)} new, {len(gaining)} gaining loads, {len(losing)} losing loads, "
          f"{len(touched)} in all")
    print("FIGURE eco_changed_pins", len(patch.roots))
    print("FIGURE eco_cone_cells", len(patch.cells))
    print("FIGURE eco_dead_cells", len(dead))
    print("FIGURE eco_touched_nets", len(touched))


def main():
    parser = argparse.ArgumentParser(description="an ECO's cones: the patched netlist's logic behind the changed register pins")
    parser.add_argument("action", choices=["hybrid", "edits"], help="hybrid: the start netlist with the new cones, for a "
                        "proof; edits: the table of edits for the routed database")
    parser.add_argument("--start", help="netlist of synthesis behind the released layout (hybrid)")
    parser.add_argument("--patched", required=True, help="netlist of synthesis of the patched RTL")
    parser.add_argument("--routed", help="netlist of the released layout (edits)")
    parser.add_argument("--changed", required=True, help="the changed register pins, one INSTANCE PIN a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="prefix of the new cells' and nets' names")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    directions = lef_directions(options.lef)
    if options.action == "hybrid":
        write_hybrid(options, directions)
    else:
        write_edits(options, directions)


if __name__ == "__main__":
    main()
