#!/usr/bin/env python3
import argparse
import re
import sys

TABLE_GROUPS = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}
KNOWN_TYPES = {"setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path",
               "minimum_period", "min_pulse_width"}
NOT_COMPARED = {"min_pulse_width"}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


class LibertyError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text):
        yield match.group(0)


def parse_liberty(path, text=None):
    if text is None:
        with open(path) as handle:
            text = handle.read()
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise LibertyError("unexpected end of file")
        token = stream[position]
        position += 1
        return token

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            mark = take()
            if mark == ":":
                value = take()
                while stream[position] != ";":
                    value += " " + take()
                take()
                group.attributes[name] = value.strip('"')
            elif mark == "(":
                args = []
                while True:
                    token = take()
                    if token == ")":
                        break
                    if token != ",":
                        args.append(token.strip('"'))
                following = take()
                if following == "{":
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                elif following == ";":
                    group.attributes[name] = args
                else:
                    raise LibertyError(f"'{following}' after {name}(...)")
            else:
                raise LibertyError(f"'{mark}' after {name}")

    if take() != "library" or take() != "(":
        raise LibertyError("no library group")
    library = Group("library", [take().strip('"')])
    if take() != ")" or take() != "{":
        raise LibertyError("malformed library header")
    body(library)
    return library


def numbers(values, what):
    try:
        return [float(item) for item in ",".join(values).replace(" ", "").split(",") if item != ""]
    except ValueError as error:
        raise LibertyError(f"{what}: {error}")


class Table:
    def __init__(self, group, templates, what):
        if not group.args:
            raise LibertyError(f"{what}: table without a template")
        name = group.args[0]
        if name == "scalar":
            self.variables = []
            self.indices = []
        else:
            if name not in templates:
                raise LibertyError(f"{what}: unknown template {name}")
            template = templates[name]
            self.variables = []
            self.indices = []
            for number in (1, 2, 3):
                variable = template.attributes.get(f"variable_{number}")
                if variable is None:
                    break
                index = group.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
                if index is None:
                    raise LibertyError(f"{what}: no index_{number}")
                self.variables.append(variable)
                self.indices.append(numbers(index, what))
        if "values" not in group.attributes:
            raise LibertyError(f"{what}: no values")
        self.values = numbers(group.attributes["values"], what)
        size = 1
        for index in self.indices:
            size *= len(index)
        if len(self.values) != size or size == 0:
            raise LibertyError(f"{what}: {len(self.values)} values for indices of {[len(i) for i in self.indices]}")
        if len(self.indices) > 2:
            raise LibertyError(f"{what}: tables of three variables are not read")

    def lookup(self, point):
        missing = [variable for variable in self.variables if variable not in point]
        if missing:
            raise LibertyError(f"no flat figure for table variable {missing[0]}")
        if not self.variables:
            return self.values[0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values, point[self.variables[0]])
        columns = len(self.indices[1])
        rows = [interpolate(self.indices[1], self.values[row * columns:(row + 1) * columns], point[self.variables[1]])
                for row in range(len(self.indices[0]))]
        return interpolate(self.indices[0], rows, point[self.variables[0]])


def interpolate(index, values, x):
    # linear between neighbours, and along the end segments beyond the table, as static timers do
    if len(index) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and x > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def liberty_arcs(library):
    templates = {group.args[0]: group for group in library.groups if group.kind == "lu_table_template"}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells in the library, where a view has one")
    members = []
    for group in cells[0].groups:
        if group.kind == "pin":
            members.append((group, None))
        elif group.kind == "bus":
            for pin in group.groups:
                if pin.kind == "pin":
                    if not re.fullmatch(r"[^\[\]]+\[\d+\]", pin.args[0]):
                        raise LibertyError(f"bus {group.args[0]}: pin {pin.args[0]} names no single bit")
                    members.append((pin, group))
    pins = {}
    for pin, bus in members:
        name = pin.args[0]
        direction = pin.attributes.get("direction", bus.attributes.get("direction") if bus else None)
        entry = {"direction": direction, "arcs": {}, "skipped": []}
        edge_groups = []
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            kind = timing.attributes.get("timing_type", "combinational")
            if kind not in KNOWN_TYPES:
                raise LibertyError(f"pin {name}: timing_type {kind} is not compared by this check")
            if kind in NOT_COMPARED:
                entry["skipped"].append(kind)
                continue
            tables = {}
            for table in timing.groups:
                if table.kind in TABLE_GROUPS:
                    tables[table.kind] = Table(table, templates, f"pin {name} {kind} {table.kind}")
                else:
                    raise LibertyError(f"pin {name} {kind}: unknown group {table.kind}")
            if kind in ("setup_rising", "hold_rising"):
                check = "setup" if kind == "setup_rising" else "hold"
                for rf in ("rise", "fall"):
                    if f"{rf}_constraint" in tables:
                        entry["arcs"][(check, rf)] = tables[f"{rf}_constraint"]
            elif kind == "rising_edge":
                edge_groups.append((timing, tables))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                bound = kind[:3]
                for rf in ("rise", "fall"):
                    if f"cell_{rf}" in tables:
                        entry["arcs"][("tree_" + bound, rf)] = tables[f"cell_{rf}"]
            elif kind == "minimum_period":
                table = tables.get("rise_constraint") or tables.get("fall_constraint")
                if table is None:
                    raise LibertyError(f"pin {name}: minimum_period without a table")
                entry["arcs"][("period", "min")] = table
        # the writer puts early times in the group with an sdf_cond and late ones in the other
        if len(edge_groups) == 1 and "sdf_cond" not in edge_groups[0][0].attributes:
            bounds = [(("max", "min"), edge_groups[0][1])]
        elif len(edge_groups) == 2 and sum("sdf_cond" in timing.attributes for timing, _ in edge_groups) == 1:
            bounds = [(("min",) if "sdf_cond" in timing.attributes else ("max",), tables) for timing, tables in edge_groups]
        elif edge_groups:
            raise LibertyError(f"pin {name}: {len(edge_groups)} rising_edge groups that this check cannot tell early from late")
        else:
            bounds = []
        for kinds, tables in bounds:
            for kind in kinds:
                for rf in ("rise", "fall"):
                    if f"cell_{rf}" in tables:
                        entry["arcs"][(kind, rf)] = tables[f"cell_{rf}"]
                    if f"{rf}_transition" in tables:
                        entry["arcs"][(kind + "_slew", rf)] = tables[f"{rf}_transition"]
        pins[name] = entry
    return pins


def read_flat(path):
    flat = {"ports": {}, "tree": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head in ("corner", "parasitics", "constraints"):
                flat[head] = fields[1]
            elif head == "clock":
                flat["clock"] = fields[1]
                flat["period"] = float(fields[3])
                flat["clock_slew"] = {"rise": float(fields[5]), "fall": float(fields[7])}
                flat["ports"][fields[1]] = {"direction": "input", "arcs": {}, "cone": 0, "load": None}
            elif head == "port":
                flat["ports"][fields[1]] = {"direction": fields[2], "arcs": {}, "cone": 0,
                                            "load": float(fields[4]) if len(fields) > 4 else None}
            elif head == "arc":
                arcs = flat["ports"][fields[1]]["arcs"]
                arcs[(fields[2], fields[3])] = {"value": float(fields[4]), "slew": float(fields[6]), "macro": fields[10]}
                if fields[2] in ("max", "min"):
                    arcs[(fields[2] + "_slew", fields[3])] = {"value": float(fields[6]), "macro": fields[10]}
            elif head == "cone":
                flat["ports"][fields[1]]["cone"] = int(fields[3])
                flat["ports"][fields[1]]["cone_pins"] = fields[4:]
            elif head == "tree":
                flat["tree"][(f"tree_{fields[1]}", fields[2])] = {"value": float(fields[3]), "macro": fields[7]}
            elif head == "macro_period":
                flat["macro_period"] = {"value": float(fields[1]), "start": fields[3], "end": fields[5]}
            elif head == "period":
                flat["least_period"] = {"value": float(fields[2]), "start": fields[4], "end": fields[6], "macro": fields[8]}
            else:
                raise LibertyError(f"{path} line {number}: unparsed line")
    for key in ("corner", "constraints", "clock", "least_period", "macro_period"):
        if key not in flat:
            raise LibertyError(f"{path}: no {key} line")
    return flat


def cell_derates(path):
    derates = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*$", line)
            if match:
                if match.group(1) in derates:
                    raise LibertyError(f"{path}: two global {match.group(1)} cell-delay derates")
                derates[match.group(1)] = float(match.group(2))
    for bound in ("early", "late"):
        if bound not in derates:
            raise LibertyError(f"{path}: no global {bound} cell-delay derate")
    return derates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("flat")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference that passes, in ps")
    options = parser.parse_args()

    try:
        library = parse_liberty(options.liberty)
        pins = liberty_arcs(library)
        flat = read_flat(options.flat)
        derates = cell_derates(flat["constraints"])
    except (LibertyError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL check_view_timing: {error}")
        return 1

    clock = flat["clock"]
    print(f"view {options.liberty} against flat timing at {flat['corner']} with parasitics {flat['parasitics']}")
    print(f"delay arcs of the view taken at the global cell-delay derate, early {derates['early']} and late {derates['late']}")
    faults = []
    worst = (0.0, "", "")
    untimed = []
    macro_arcs = []
    macro_cones = []
    liberty_names = set(pins)
    flat_names = set(flat["ports"])
    for name in sorted(liberty_names - flat_names):
        faults.append(f"port {name} is in the view but not in the routed block")
    for name in sorted(flat_names - liberty_names):
        faults.append(f"port {name} is in the routed block but not in the view")

    for name in sorted(liberty_names & flat_names):
        pin = pins[name]
        port = flat["ports"][name]
        if pin["direction"] != port["direction"]:
            faults.append(f"port {name} is {pin['direction']} in the view and {port['direction']} in the block")
            continue
        flat_arcs = dict(port["arcs"])
        if name == clock:
            flat_arcs = dict(flat["tree"])
            flat_arcs[("period", "min")] = flat["least_period"]
        if set(pin["arcs"]) != set(flat_arcs):
            only_view = sorted(" ".join(key) for key in set(pin["arcs"]) - set(flat_arcs))
            only_flat = sorted(" ".join(key) for key in set(flat_arcs) - set(pin["arcs"]))
            faults.append(f"port {name} arcs differ: only in the view {only_view}, only in flat timing {only_flat}")
            continue
        if not pin["arcs"]:
            untimed.append(name)
            continue
        port_worst = (-1.0, "")
        for (kind, rf), table in sorted(pin["arcs"].items()):
            figure = flat_arcs[(kind, rf)]
            clock_slew = flat["clock_slew"]["fall" if rf == "fall" and kind.startswith("tree") else "rise"]
            point = {"related_pin_transition": clock_slew, "input_net_transition": clock_slew}
            if kind in ("setup", "hold"):
                point["constrained_pin_transition"] = figure["slew"]
            if port["load"] is not None:
                point["total_output_net_capacitance"] = port["load"]
            try:
                view_value = table.lookup(point)
            except LibertyError as error:
                faults.append(f"port {name} {kind} {rf}: {error}")
                continue
            # the view's delay arcs carry no derate; a top derates them as cell arcs, as it does its own cells
            if kind in ("max", "tree_max"):
                view_value *= derates["late"]
            elif kind in ("min", "tree_min"):
                view_value *= derates["early"]
            difference = view_value - figure["value"]
            if abs(difference) > port_worst[0]:
                port_worst = (abs(difference), f"{kind} {rf}: view {view_value:.2f}, flat {figure['value']:.2f}")
            if figure.get("macro", "-") != "-":
                macro_arcs.append(f"{name} {kind} {rf} at {figure['macro']}")
        if port.get("cone"):
            macro_cones.append(f"{name} ({port['cone']} macro pins, {' '.join(port.get('cone_pins', []))})")
        print(f"port {name} worst {port_worst[0]:.2f} ps at {port_worst[1]}")
        if port_worst[0] > worst[0]:
            worst = (port_worst[0], name, port_worst[1])
        if port_worst[0] > options.tolerance:
            faults.append(f"port {name} differs by {port_worst[0]:.2f} ps at {port_worst[1]}")

    skipped = sorted({kind for pin in pins.values() for kind in pin["skipped"]})
    print(f"untimed in both: {len(untimed)} ports ({' '.join(untimed)})")
    print(f"not compared: {', '.join(skipped) if skipped else 'nothing'}")
    print(f"arcs whose worst path starts or ends at a macro: {len(macro_arcs)}"
          + "".join(f"\n  {item}" for item in macro_arcs))
    print(f"ports with a macro in their cone: {len(macro_cones)}" + "".join(f"\n  {item}" for item in macro_cones))
    macro_period = flat["macro_period"]
    print(f"least period through a macro {macro_period['value']:.2f} ps ({macro_period['start']} to {macro_period['end']}), "
          f"against {flat['least_period']['value']:.2f} ps overall")
    print(f"worst difference {worst[0]:.2f} ps at port {worst[1]} {worst[2]}, tolerance {options.tolerance:.2f} ps")
    print(f"FIGURE view_timing_worst_difference_ps_{flat['corner']} {worst[0]:.2f}")
    if faults:
        for fault in faults:
            print(f"MISS {fault}")
        print(f"FAIL {options.liberty}: {len(faults)} faults against flat timing at {flat['corner']}")
        return 1
    print(f"PASS {options.liberty}: every port arc within {options.tolerance:.2f} ps of flat timing at {flat['corner']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
