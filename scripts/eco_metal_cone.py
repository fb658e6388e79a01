#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cone import Netlist, SEQUENTIAL, escaped, lef_directions

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
TIE = {"TIEHIx1_ASAP7_75t_R": 1, "TIELOx1_ASAP7_75t_R": 0}

# input probabilities of the signature patterns: wide gates are only seen switching under skewed inputs
BIASES = (0.5, 0.5, 0.1, 0.9, 0.02, 0.98, 0.3, 0.7)


class ConeError(Exception):
    pass


def read_functions(patterns):
    functions = defaultdict(dict)
    files = sorted({path for pattern in patterns for path in Path("/").glob(pattern.lstrip("/"))})
    if not files:
        raise ConeError(f"no Liberty file matches {' '.join(patterns)}")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = CELL.match(line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = PIN.match(line)
                if found and cell:
                    pin = found.group(1)
                    continue
                found = FUNCTION.match(line)
                if found and cell and pin:
                    functions[cell][pin] = found.group(1)
    return functions


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s~&|^()]+", text):
        raise ConeError(f"function '{function}' is not read")
    return text


class Evaluator:
    def __init__(self, functions, directions):
        self.functions = functions
        self.directions = directions
        self.compiled = {}

    def outputs(self, master):
        return [pin for pin, direction in self.directions[master].items() if direction == "OUTPUT"]

    def gate(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            if master in TIE:
                self.compiled[key] = None
            else:
                function = self.functions.get(master, {}).get(pin)
                if function is None:
                    raise ConeError(f"{master} pin {pin} has no function in the Liberty files")
                self.compiled[key] = compile(python_expression(function), f"{master}/{pin}", "eval")
        return self.compiled[key]


def patterns(count, seed, names):
    generator = numpy.random.default_rng(seed)
    probability = numpy.array([BIASES[index % len(BIASES)] for index in range(count)])
    values = {}
    for name in names:
        bits = generator.random(count) < probability
        values[name] = int.from_bytes(numpy.packbits(bits).tobytes(), "big")
    return values


def simulate(cells, driver_of, free, evaluator, mask):
    # combinational cells in order of their inputs; the free nets come in already valued
    values = dict(free)
    pending = {name: None for name in cells}
    order = []
    loads = defaultdict(list)
    waiting = {}
    for name, (master, connections) in cells.items():
        inputs = {net for pin, net in connections.items()
                  if evaluator.directions[master].get(pin) != "OUTPUT" and net not in values}
        waiting[name] = len(inputs)
        for net in inputs:
            loads[net].append(name)
    ready = [name for name, count in waiting.items() if count == 0]
    while ready:
        name = ready.pop()
        order.append(name)
        master, connections = cells[name]
        scope = {pin: values[net] for pin, net in connections.items()
                 if evaluator.directions[master].get(pin) != "OUTPUT"}
        for pin in evaluator.outputs(master):
            net = connections.get(pin)
            if net is None:
                continue
            code = evaluator.gate(master, pin)
            values[net] = (mask if TIE[master] else 0) if code is None else eval(code, {}, scope) & mask
            for load in loads.get(net, []):
                waiting[load] -= 1
                if waiting[load] == 0:
                    ready.append(load)
        del pending[name]
    if pending:
        raise ConeError(f"{len(pending)} cells are on a combinational loop or read an undriven net, first {next(iter(pending))}")
    return values


def read_edits(path):
    registers, sources, cells = [], {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "register":
            registers.append(tuple(words[1:4]))
        elif words[0] == "source":
            sources[words[1]] = tuple(words[2:])
        elif words[0] == "cell":
            cells[words[1]] = (words[2], dict(item.split("=", 1) for item in words[3:]))
        else:
            raise ConeError(f"{path}: unread line '{line}'")
    return registers, sources, cells


def read_places(path):
    places = {}
    section = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            section = True
        elif line.startswith("END COMPONENTS"):
            break
        elif section:
            found = re.match(r"\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if found:
                places[found.group(1).replace("\\", "")] = (int(found.group(2)), int(found.group(3)))
    if not places:
        raise ConeError(f"no placed component in {path}")
    return places


def read_top_layers(path):
    # the highest metal of each routed net, from the NETS section
    top = {}
    section = False
    name = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("NETS "):
            section = True
            continue
        if line.startswith("END NETS"):
            break
        if not section:
            continue
        words = line.split()
        if words and words[0] == "-":
            name = words[1].replace("\\", "")
            top[name] = 0
        for layer in re.findall(r"\bM(\d)\b", line):
            top[name] = max(top[name], int(layer))
    if not top:
        raise ConeError(f"no routed net in {path}")
    return top


def reduce(options):
    directions = lef_directions(options.lef)
    functions = read_functions(options.liberty)
    evaluator = Evaluator(functions, directions)
    routed = Netlist(options.routed, directions)
    registers, sources, cone_cells = read_edits(options.edits)
    places = read_places(options.def_file)
    top_layers = read_top_layers(options.def_file)

    # where each source of the cone lies in the routed netlist
    source_nets = {}
    for net, place in sources.items():
        if place[0] == "pin":
            name, pin = place[1], place[2]
            if name not in routed.cells or pin not in routed.cells[name][1]:
                raise ConeError(f"source {name}/{pin} is not in {options.routed}")
            source_nets[net] = routed.cells[name][1][pin]
        else:
            source_nets[net] = place[1]

    # signatures of every net of the routed netlist, from random values at the outputs of registers,
    # clock gates, macros and input ports
    combinational = {name: cell for name, cell in routed.cells.items() if not SEQUENTIAL.match(cell[0])}
    driven = {net for name, (master, connections) in combinational.items() for pin, net in connections.items()
              if directions[master].get(pin) == "OUTPUT"}
    read_nets = {net for name, (master, connections) in routed.cells.items() for pin, net in connections.items()}
    free_names = sorted((read_nets | routed.inputs) - driven)
    mask = (1 << options.patterns) - 1
    free = patterns(options.patterns, options.seed, free_names)
    values = simulate(combinational, routed.driver, free, evaluator, mask)

    # the cone on the same values
    cone_free = {net: values[routed_net] for net, routed_net in source_nets.items()}
    cone_values = simulate(cone_cells, None, cone_free, evaluator, mask)

    # a cone net whose function a net of the routed netlist already computes is taken from there, and so
    # is each source; among several nets, the one routed on the lowest metal, since a net that gains a
    # load is routed again whole, and then the one whose driver lies nearest the changed registers
    by_value = defaultdict(list)
    for net, value in values.items():
        if value not in (0, mask):
            by_value[value].append(net)
    root_places = [places[name] for name, _, _ in registers if name in places]
    if len(root_places) != len(registers):
        raise ConeError("a changed register is not placed in the layout")

    def distance(net):
        driver = routed.driver.get(net)
        place = places.get(driver[0]) if driver else None
        if place is None:
            return float("inf")
        return min(abs(place[0] - x) + abs(place[1] - y) for x, y in root_places)

    cone_driver = {}
    for name, (master, connections) in cone_cells.items():
        for pin in evaluator.outputs(master):
            if pin in connections:
                cone_driver[connections[pin]] = name
    kept, reused = [], {}
    root_nets = {net for _, _, net in registers}
    stack = sorted(root_nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        matches = by_value.get(cone_values[net], []) if net not in root_nets else []
        if net in source_nets and source_nets[net] not in matches:
            matches = [source_nets[net]]
        if matches:
            reused[net] = min(matches, key=lambda candidate: (top_layers.get(candidate, 0), distance(candidate), candidate))
            continue
        name = cone_driver[net]
        kept.append(name)
        master, connections = cone_cells[name]
        stack.extend(net for pin, net in connections.items() if directions[master].get(pin) != "OUTPUT")

    # the kept cells as assignments, for synthesis onto the spare kinds
    nets = sorted({net for name in kept for net in cone_cells[name][1].values()})
    identifiers = {net: f"n{index}" for index, net in enumerate(nets)}
    inputs = sorted(net for net in nets if net in reused)
    outputs = sorted(root_nets)
    lines = [f"module {options.module} ("]
    lines.append(",\n".join([f"  input  logic {identifiers[net]}" for net in inputs] +
                            [f"  output logic {identifiers[net]}" for net in outputs]))
    lines.append(");")
    for net in nets:
        if net not in inputs and net not in outputs:
            lines.append(f"  logic {identifiers[net]};")
    for name in sorted(kept):
        master, connections = cone_cells[name]
        for pin in evaluator.outputs(master):
            if pin not in connections:
                continue
            expression = python_expression(functions[master][pin])
            expression = re.sub(r"\b(\w+)\b", lambda found: identifiers[connections[found.group(1)]]
                                if found.group(1) in connections else found.group(1), expression)
            lines.append(f"  assign {identifiers[connections[pin]]} = {expression};")
    lines.append("endmodule")
    Path(options.output).write_text("\n".join(lines) + "\n")

    with open(options.table, "w") as handle:
        for net in nets:
            role = "input" if net in reused else "output" if net in root_nets else "wire"
            routed_net = reused.get(net, "-")
            handle.write(f"net {identifiers[net]} {role} {net} {routed_net}\n")
        for name, pin, net in registers:
            handle.write(f"register {name} {pin} {identifiers[net]}\n")

    print(f"eco_metal_cone: {len(cone_cells)} cells in the cone of {len(registers)} register pins")
    print(f"eco_metal_cone: {len(kept)} kept, {len(cone_cells) - len(kept)} computed already by the routed netlist")
    print(f"eco_metal_cone: {len(inputs)} inputs, of which {len([n for n in inputs if n not in source_nets])} "
          f"are nets of the routed logic and {len([n for n in inputs if n in source_nets])} register, macro or port outputs")
    for net in inputs:
        print(f"input {identifiers[net]} {net} <- {reused[net]} (M{top_layers.get(reused[net], 0)})")
    for name in sorted(kept):
        print(f"kept {name} {cone_cells[name][0]}")
    print(f"FIGURE eco_cone_kept_cells {len(kept)}")
    print(f"FIGURE eco_cone_inputs {len(inputs)}")


def check_registers(options, directions):
    # spares hold no flip-flop, so every register of the patched netlist must stand in the routed one
    patched = Netlist(options.patched, directions)
    routed = Netlist(options.routed, directions)
    wanted = {name for name in patched.cells if patched.sequential(name) and not patched.cells[name][0].startswith("fakeram")}
    have = {name for name in routed.cells if routed.sequential(name)}
    missing = sorted(wanted - have)
    if missing:
        raise ConeError(f"the change needs {len(missing)} registers that the routed netlist lacks, first {missing[0]}, "
                        f"and the spares hold none")
    print(f"eco_metal_cone: all {len(wanted)} registers of the patched netlist stand in the routed netlist")


def write_table(options, directions):
    # the mapped cone as the layout script's edits: new cells by kind, their nets, and the register pins
    mapped = Netlist(options.mapped, directions)
    names = {}
    ports = set()
    registers = []
    for line in Path(options.table).read_text().splitlines():
        words = line.split()
        if words and words[0] == "net" and len(words) == 5:
            names[words[1]] = words[4] if words[2] == "input" else f"{options.prefix}{words[1]}"
            if words[2] != "wire":
                ports.add(words[1])
        elif words and words[0] == "register" and len(words) == 4:
            registers.append(words[1:])
        else:
            raise ConeError(f"{options.table}: unread line '{line}'")
    from check_spares import read_settings
    plan = read_settings(options.settings, ["spare_cluster"])["spare_cluster"]
    kinds = set(plan[0::2])
    lines = []
    for name, pin, identifier in registers:
        lines.append(f"register {name} {pin} {names[identifier]}")
    counts = defaultdict(int)
    for name, (master, connections) in sorted(mapped.cells.items()):
        if master not in kinds:
            raise ConeError(f"mapped cell {name} is a {master}, which is not a spare kind")
        counts[master] += 1
        pins = " ".join(f"{pin}={names.get(net, options.prefix + 'net' + net.strip('_'))}"
                        for pin, net in sorted(connections.items()))
        lines.append(f"cell {options.prefix}cell{name.strip('_')} {master} {pins}")
    unread = sorted(ports - {net for _, connections in mapped.cells.values() for net in connections.values()})
    if unread:
        raise ConeError(f"the mapped cone leaves {len(unread)} ports of the cone unconnected, first {unread[0]}")
    Path(options.output).write_text("\n".join(lines) + "\n")
    for master, count in sorted(counts.items()):
        print(f"kind {master} {count}")
    print(f"eco_metal_cone: {len(mapped.cells)} spare cells of {len(counts)} kinds for {len(registers)} register pins")
    print(f"FIGURE eco_spare_cells {len(mapped.cells)}")


def main():
    parser = argparse.ArgumentParser(description="a metal-only ECO's cone: the cells that the routed netlist lacks")
    parser.add_argument("action", choices=["registers", "reduce", "table"])
    parser.add_argument("--edits")
    parser.add_argument("--patched")
    parser.add_argument("--routed")
    parser.add_argument("--mapped")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", help="globs of the Liberty files of every cell")
    parser.add_argument("--settings", nargs="+", help="flow settings with the spare kinds, later files overriding earlier ones")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--module", default="eco_cone")
    parser.add_argument("--output", help="reduce: the kept cells as a module of assignments; table: the edits")
    parser.add_argument("--table", help="the module's nets against the cone's and the routed netlist's")
    options = parser.parse_args()
    try:
        if options.action == "registers":
            check_registers(options, lef_directions(options.lef))
        elif options.action == "reduce":
            reduce(options)
        else:
            write_table(options, lef_directions(options.lef))
    except (ConeError, OSError, KeyError, ValueError) as error:
        print(f"FAIL eco_metal_cone: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
