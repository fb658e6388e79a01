#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_abstract import FormatError, read_routed
from check_view_timing import LibertyError, parse_liberty
from eco_cone import lef_directions

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def read_settings(paths, names):
    # later files override earlier ones, as the flow sources them
    values = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"(?m)^\s*#.*$", "", handle.read())
        for name in names:
            if re.search(rf"(?m)^\s*(lappend|append|unset|incr)\s+{name}\b", text):
                raise FormatError(f"{path}: {name} is changed by a command other than set, which this check does not read")
            found = None
            for match in re.finditer(rf"(?m)^\s*set\s+{name}\s+(\{{[^}}]*\}}|\S+)\s*$", text):
                found = match.group(1)
            if found is not None:
                values[name] = found.strip("{}").split()
    missing = [name for name in names if name not in values]
    if missing:
        raise FormatError(f"no setting {', '.join(missing)} in {', '.join(paths)}")
    return values


def read_lef_cells(paths):
    # sizes and classes of macros and sites, with the pin directions
    cells = {}
    for path in paths:
        macro = None
        properties = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    properties = words[0] != "END"
                    continue
                if properties:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1 and macro is None:
                    macro = words[1]
                    cells[macro] = {"class": None, "size": None}
                elif macro and words[0] == "CLASS" and cells[macro]["class"] is None:
                    cells[macro]["class"] = words[1]
                elif macro and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    directions = lef_directions(paths)
    for name, cell in cells.items():
        cell["pins"] = directions.get(name, {})
    return cells


def def_sections(path, wanted):
    # the statements of each wanted section, checked against the count that the section declares
    sections = {}
    rows = []
    with open(path) as handle:
        section = None
        statement = []
        for line in handle:
            if section is None:
                words = line.split()
                if words and words[0] in wanted:
                    section = words[0]
                    sections[section] = {"declared": int(words[1]), "statements": []}
                elif words and words[0] == "ROW":
                    rows.append(words)
                continue
            if line.startswith(f"END {section}"):
                if statement:
                    raise FormatError(f"{path}: {section} ends inside a statement")
                section = None
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                sections[section]["statements"].append(" ".join(statement).split())
                statement = []
    for name in wanted:
        if name not in sections:
            raise FormatError(f"{path}: no {name} section")
        found = len(sections[name]["statements"])
        if found != sections[name]["declared"]:
            raise FormatError(f"{path}: read {found} {name} where the DEF declares {sections[name]['declared']}")
    return sections, rows


def read_layout(path, cells):
    sections, rows = def_sections(path, ("COMPONENTS", "NETS"))
    components = {}
    for words in sections["COMPONENTS"]["statements"]:
        if words[0] != "-" or len(words) < 3:
            raise FormatError(f"{path}: unparsed component {' '.join(words[:6])}")
        name, master = words[1], words[2]
        if master not in cells or cells[master]["size"] is None:
            raise FormatError(f"{path}: component {name} of master {master}, which no LEF describes")
        place = None
        for index in range(3, len(words) - 1):
            if words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                if len(words) < index + 7 or words[index + 2] != "(" or words[index + 5] != ")":
                    raise FormatError(f"{path}: component {name} has an unparsed placement")
                place = (words[index + 1], int(words[index + 3]), int(words[index + 4]), words[index + 6])
        components[name] = {"master": master, "place": place}
    pin_nets = {}
    nets = {}
    wiring = {}
    for words in sections["NETS"]["statements"]:
        if words[0] != "-" or len(words) < 2:
            raise FormatError(f"{path}: unparsed net {' '.join(words[:6])}")
        name = words[1]
        pins = []
        index = 2
        while index < len(words) and words[index] not in ("+", ";"):
            if words[index] != "(" or words[index + 3] != ")":
                raise FormatError(f"{path}: net {name} has an unparsed connection near {' '.join(words[index:index + 4])}")
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        nets[name] = pins
        for pin in pins:
            pin_nets[pin] = name
        if any(words[place] == "+" and words[place + 1] in WIRING for place in range(index, len(words) - 1)):
            wiring[name] = words
    if not rows:
        raise FormatError(f"{path}: no ROW")
    return components, nets, pin_nets, rows, wiring


def wire_length(path, net, words):
    # centre-line length of a net's regular wiring in DEF units, from the net's whole statement. Each
    # path adds the steps between its points, a via or a patch adds nothing, and a virtual point starts
    # a new run
    length = 0
    index = 0
    previous = None
    in_wiring = False
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            in_wiring = words[index + 1] in WIRING
            previous = None
            index += 3 if in_wiring else 2
            continue
        if not in_wiring or word == ";":
            index += 1
            continue
        if word == "NEW":
            previous = None
            index += 2
        elif word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "RECT":
            if words[index + 1] != "(" or words[index + 6] != ")":
                raise FormatError(f"{path}: net {net} has an unparsed patch near {' '.join(words[index:index + 7])}")
            index += 7
        elif word in ("(", "VIRTUAL"):
            virtual = word == "VIRTUAL"
            if virtual:
                index += 1
            close = words.index(")", index) if ")" in words[index:index + 5] else -1
            if words[index] != "(" or close < 0 or close - index not in (3, 4):
                raise FormatError(f"{path}: net {net} has an unparsed point near {' '.join(words[index:index + 5])}")
            x, y = words[index + 1], words[index + 2]
            if previous is None and "*" in (x, y):
                raise FormatError(f"{path}: net {net} repeats a coordinate at the start of a path")
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            if previous is not None and not virtual:
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
            index = close + 1
        elif previous is not None:
            # a via, with its orientation if any, at the last point
            index += 1
        else:
            raise FormatError(f"{path}: net {net} has {word} before any point of its path")
    return length


def box(component, cells, dbu):
    status, x, y, orientation = component["place"]
    width, height = (round(value * dbu) for value in cells[component["master"]]["size"])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def read_leakage(patterns, masters):
    # leakage in nW of each master at TT: cell_leakage_power where the library gives it, else the
    # leakage_power groups without a when condition, summed over the supply pins
    paths = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.expandvars(pattern)))
        if not found:
            raise FormatError(f"no Liberty file matches {pattern}")
        paths.extend(found)
    scale = {"pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6}
    leakage = {}
    sources = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        first = re.search(r"(?m)^\s*cell\s*\(", text)
        if not first:
            continue
        starts = {match.group(1): match for match in re.finditer(r"(?m)^[ \t]*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text)}
        groups = []
        for master in masters:
            start = starts.get(master)
            if not start:
                continue
            if master in leakage:
                raise FormatError(f"{master} is in two Liberty files")
            depth = 0
            for end in range(start.end() - 1, len(text)):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            # some cells of the kit end a simple attribute at the line without a semicolon
            groups.append(re.sub(r"(?m)^(\s*\w+\s*:\s*[^;{}\s][^;{}]*?)\s*$", r"\1;", text[start.start():end + 1]))
        if not groups:
            continue
        unit = re.search(r"leakage_power_unit\s*:\s*\"?(\d+(?:\.\d+)?)\s*(pW|nW|uW|mW)\"?\s*;", text[:first.start()])
        if not unit:
            raise FormatError(f"{path}: no leakage_power_unit in the library header")
        factor = float(unit.group(1)) * scale[unit.group(2)]
        library = parse_liberty(path, text[:first.start()] + "\n".join(groups) + "\n}\n")
        for cell in (group for group in library.groups if group.kind == "cell"):
            if "cell_leakage_power" in cell.attributes:
                value = float(cell.attributes["cell_leakage_power"])
                sources.add("cell_leakage_power")
            else:
                plain = [group for group in cell.groups if group.kind == "leakage_power" and "when" not in group.attributes]
                if not plain:
                    raise FormatError(f"{path}: {cell.args[0]} has no leakage without a state condition")
                value = sum(float(group.attributes["value"]) for group in plain)
                sources.add("leakage_power without when")
            leakage[cell.args[0]] = value * factor
    missing = sorted(set(masters) - set(leakage))
    if missing:
        raise FormatError(f"no TT leakage found for {', '.join(missing)}")
    return leakage, sorted(sources)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings, later files overriding earlier ones")
    parser.add_argument("--lib", action="append", required=True, help="glob of the TT Liberty files")
    parser.add_argument("--reference", help="placed DEF whose spares the checked DEF must keep")
    parser.add_argument("--eco", action="store_true",
                        help="the layout is a metal-only ECO's, which may use spares; --reference is the release's placed DEF")
    options = parser.parse_args()
    if options.eco and not options.reference:
        parser.error("--eco needs the release's placed DEF as --reference")

    names = ["spare_prefix", "spare_cluster", "spare_tie_low", "spare_tie_high", "spare_clusters", "spare_reach",
             "spare_clusters_in_reach", "spare_control_units", "macro_halo_x", "macro_halo_y"]
    try:
        settings = read_settings(options.settings, names)
        prefix = settings["spare_prefix"][0]
        plan = settings["spare_cluster"]
        if len(plan) % 2:
            raise FormatError("spare_cluster is not a list of master and count pairs")
        cluster_plan = Counter({plan[index]: int(plan[index + 1]) for index in range(0, len(plan), 2)})
        tie_low, tie_high = settings["spare_tie_low"][0], settings["spare_tie_high"][0]
        cluster_plan.update([tie_low, tie_high])
        planned_clusters = int(settings["spare_clusters"][0])
        reach = float(settings["spare_reach"][0])
        in_reach = int(settings["spare_clusters_in_reach"][0])
        control_units = settings["spare_control_units"]
        halo = (float(settings["macro_halo_x"][0]), float(settings["macro_halo_y"][0]))

        cells = read_lef_cells(options.lef)
        for master in cluster_plan:
            if master not in cells or not cells[master]["pins"]:
                raise FormatError(f"spare master {master} is in no LEF")
        routed = read_routed(options.def_file)
        dbu = routed["units"]
        components, nets, pin_nets, rows, wiring = read_layout(options.def_file, cells)
        reference = None
        if options.reference:
            reference, _, _, _, _ = read_layout(options.reference, cells)
        leakage, leakage_sources = read_leakage(options.lib, list(cluster_plan))
    except (FormatError, LibertyError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL check_spares: {error}")
        return 1

    faults = []
    print(f"spares of {options.def_file}, plan from {', '.join(options.settings)}")

    # core from the rows, and macros with their halos
    row_boxes = []
    for words in rows:
        site_name = words[2]
        if site_name not in cells or cells[site_name]["size"] is None:
            print(f"FAIL check_spares: row site {site_name} is in no LEF")
            return 1
        width, height = (round(value * dbu) for value in cells[site_name]["size"])
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
        row_boxes.append((x, y, x + (count - 1) * step + width, y + height))
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes), max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    keep_outs = []
    for name, component in components.items():
        if cells[component["master"]]["class"] == "BLOCK":
            if component["place"] is None:
                faults.append(f"placed: macro {name} is not placed")
                continue
            left, bottom, right, top = box(component, cells, dbu)
            keep_outs.append((name, (left - round(halo[0] * dbu), bottom - round(halo[1] * dbu),
                                     right + round(halo[0] * dbu), top + round(halo[1] * dbu))))
    if not keep_outs:
        print("FAIL check_spares: no macro found in the layout")
        return 1

    # clusters by name
    pattern = re.compile(rf"^{re.escape(prefix)}c(\d+)_")
    clusters = {}
    for name, component in components.items():
        if not name.startswith(prefix):
            continue
        match = pattern.match(name)
        if not match:
            faults.append(f"kinds: spare {name} carries no cluster number")
            continue
        clusters.setdefault(match.group(1), []).append(name)
    spares = [name for members in clusters.values() for name in members]
    if not spares:
        print(f"FAIL check_spares: no component named {prefix}cNN_ in {options.def_file}")
        return 1

    # kinds and count
    print(f"clusters: {len(clusters)} found, {planned_clusters} planned; each of {sum(cluster_plan.values())} cells "
          f"({sum(cluster_plan.values()) - 2} gates and two ties)")
    if len(clusters) != planned_clusters:
        faults.append(f"clusters: {len(clusters)} in the layout, {planned_clusters} planned")
    for number, members in sorted(clusters.items()):
        found = Counter(components[name]["master"] for name in members)
        if found != cluster_plan:
            extra = found - cluster_plan
            short = cluster_plan - found
            faults.append(f"kinds: cluster c{number} has {sum(found.values())} cells; missing {dict(short) or 'none'}, "
                          f"beyond the plan {dict(extra) or 'none'}")

    # placed: inside the core and clear of every macro halo
    unplaced = 0
    for name in sorted(spares):
        component = components[name]
        if component["place"] is None or component["place"][0] not in ("PLACED", "FIXED"):
            faults.append(f"placed: {name} is {component['place'][0] if component['place'] else 'not placed'}")
            unplaced += 1
            continue
        left, bottom, right, top = box(component, cells, dbu)
        if left < core[0] or bottom < core[1] or right > core[2] or top > core[3]:
            faults.append(f"placed: {name} at ({left / dbu:.3f}, {bottom / dbu:.3f}) is outside the core")
        for macro, (x1, y1, x2, y2) in keep_outs:
            if left < x2 and right > x1 and bottom < y2 and top > y1:
                faults.append(f"placed: {name} at ({left / dbu:.3f}, {bottom / dbu:.3f}) overlaps {macro} or its halo")
    print(f"placed: {len(spares) - unplaced} of {len(spares)} spares PLACED or FIXED, core "
          f"({core[0] / dbu:.3f} {core[1] / dbu:.3f}) ({core[2] / dbu:.3f} {core[3] / dbu:.3f}), {len(keep_outs)} macros")

    # tied and unloaded; in an ECO a spare is used once its output has loads or an input is on a net
    # that no tie drives
    tie_masters = {tie_low, tie_high}
    tied_inputs = 0
    open_outputs = 0
    cluster_ties = {}
    for number, members in clusters.items():
        ties = {name for name in members if components[name]["master"] in tie_masters}
        tie_nets = {}
        for tie in ties:
            for pin, direction in cells[components[tie]["master"]]["pins"].items():
                if direction == "OUTPUT" and (tie, pin) in pin_nets:
                    tie_nets[pin_nets[(tie, pin)]] = tie
        cluster_ties[number] = (ties, tie_nets)
    every_tie_net = {net for _, tie_nets in cluster_ties.values() for net in tie_nets}

    def driver(item):
        instance, pin = item
        if instance == "PIN":
            return routed["pins"].get(pin, {}).get("direction") == "INPUT"
        return cells[components[instance]["master"]]["pins"].get(pin) == "OUTPUT"

    used = {}
    for number, members in sorted(clusters.items()):
        ties, tie_nets = cluster_ties[number]
        for net, tie in sorted(tie_nets.items()):
            for instance, pin in nets[net]:
                if instance == tie:
                    continue
                master = components[instance]["master"] if instance in components else None
                if instance not in members or master in tie_masters or cells[master]["pins"].get(pin) != "INPUT":
                    faults.append(f"tied: tie net {net} of c{number} also reaches {instance} {pin}")
        for name in sorted(members):
            if name in ties:
                continue
            pins = sorted(cells[components[name]["master"]]["pins"].items())
            if options.eco and any(
                    (direction == "INPUT" and pin_nets.get((name, pin)) not in (None, *every_tie_net)) or
                    (direction == "OUTPUT" and len(nets.get(pin_nets.get((name, pin)), [])) > 1)
                    for pin, direction in pins):
                used[name] = number
                continue
            for pin, direction in pins:
                net = pin_nets.get((name, pin))
                if direction == "INPUT":
                    if net is None:
                        faults.append(f"tied: {name} input {pin} is open")
                    elif net not in tie_nets:
                        faults.append(f"tied: {name} input {pin} is on {net}, which no tie of c{number} drives")
                    else:
                        tied_inputs += 1
                elif direction == "OUTPUT":
                    loads = [] if net is None else [item for item in nets[net] if item != (name, pin)]
                    if loads:
                        faults.append(f"unloaded: {name} output {pin} drives {len(loads)} pins on {net}, "
                                      f"first {' '.join(loads[0])}")
                    else:
                        open_outputs += 1
    free = "free " if options.eco else ""
    print(f"tied: {tied_inputs} {free}spare inputs on their cluster's ties; unloaded: {open_outputs} {free}spare outputs "
          f"drive nothing")

    # used spares: every input on a signal net and the output driving a routed net with loads
    if options.eco:
        for name, number in sorted(used.items()):
            master = components[name]["master"]
            driven = []
            for pin, direction in sorted(cells[master]["pins"].items()):
                net = pin_nets.get((name, pin))
                if direction == "INPUT":
                    if net is None:
                        faults.append(f"used: {name} input {pin} is open")
                    elif net in every_tie_net:
                        faults.append(f"used: {name} input {pin} is still on the tie net {net}")
                    elif not any(driver(item) for item in nets[net]):
                        faults.append(f"used: {name} input {pin} is on {net}, which nothing drives")
                elif direction == "OUTPUT":
                    others = [] if net is None else [item for item in nets[net] if item != (name, pin)]
                    drivers = [item for item in others if driver(item)]
                    loads = [item for item in others if not driver(item)]
                    if not loads:
                        faults.append(f"used: {name} output {pin} drives no load")
                    if drivers:
                        faults.append(f"used: {name} output {pin} shares {net} with the driver {' '.join(drivers[0])}")
                    if net is None:
                        continue
                    if net in wiring:
                        try:
                            length = f"{wire_length(options.def_file, net, wiring[net]) / dbu:.2f} um routed"
                        except (FormatError, ValueError, IndexError) as error:
                            print(f"FAIL check_spares: {error}")
                            return 1
                    else:
                        length = "unrouted"
                        if wiring and loads:
                            faults.append(f"used: {net}, driven by {name}, has loads and no wiring")
                    driven.append(f"{net} ({len(loads)} load{'' if len(loads) == 1 else 's'}, {length})")
            print(f"used {name}: {master} of c{number} drives {', '.join(driven) or 'no net'}")
        free_total = 0
        for number, members in sorted(clusters.items()):
            gates = [name for name in members if name not in cluster_ties[number][0]]
            unused = [name for name in gates if name not in used]
            free_total += len(unused)
            print(f"free c{number}: {len(unused)} of {len(gates)} gates")
        print(f"FIGURE spare_used {len(used)}")
        print(f"FIGURE spare_free {free_total}")

    # reach of the control units' registers
    def centre(component):
        left, bottom, right, top = box(component, cells, dbu)
        return ((left + right) / 2 / dbu, (bottom + top) / 2 / dbu)

    centroids = {}
    for number, members in clusters.items():
        points = [centre(components[name]) for name in members if components[name]["place"]]
        if points:
            centroids[number] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    registers = {}
    for name, component in components.items():
        unit = name.split(".")[0]
        if unit not in control_units or not component["master"].startswith("SDFH"):
            continue
        if component["place"] is None:
            faults.append(f"reach: register {name} is not placed")
            continue
        x, y = centre(component)
        distances = sorted(abs(x - cx) + abs(y - cy) for cx, cy in centroids.values()) or [float("inf")]
        registers.setdefault(unit, []).append((distances[0], sum(distance <= 2 * reach for distance in distances), name))
    for unit in control_units:
        if unit not in registers:
            faults.append(f"reach: control unit {unit} has no SDFH register in the layout")
            continue
        nearest = max(distance for distance, _, _ in registers[unit])
        fewest = min(count for _, count, _ in registers[unit])
        far = sorted((item for item in registers[unit] if item[0] > reach), reverse=True)
        few = sorted((item for item in registers[unit] if item[1] < in_reach), key=lambda item: item[1])
        print(f"reach {unit}: {len(registers[unit])} registers, farthest {nearest:.1f} um from its nearest cluster, "
              f"at least {fewest} clusters within {2 * reach:g} um")
        print(f"FIGURE spare_reach_{unit}_um {nearest:.1f}")
        if far:
            faults.append(f"reach: {len(far)} of {len(registers[unit])} {unit} registers farther than {reach:g} um from "
                          f"a cluster, worst {far[0][2]} at {far[0][0]:.1f} um")
        if few:
            faults.append(f"reach: {len(few)} of {len(registers[unit])} {unit} registers with fewer than {in_reach} clusters "
                          f"within {2 * reach:g} um, {few[0][2]} with {few[0][1]}")

    # against the placed layout
    if reference is not None:
        planned = {name: component for name, component in reference.items() if pattern.match(name)}
        if not planned:
            faults.append(f"reference: no spare in {options.reference}")
        moved = removed = 0
        for name, component in sorted(planned.items()):
            if name not in components:
                faults.append(f"reference: {name} of {options.reference} was removed")
                removed += 1
                continue
            now = components[name]
            before_place = component["place"][1:] if component["place"] else None
            now_place = now["place"][1:] if now["place"] else None
            if now["master"] != component["master"] or now_place != before_place:
                faults.append(f"reference: {name} was {component['master']} {before_place}, is {now['master']} {now_place}")
                moved += 1
        added = sorted(set(spares) - set(planned))
        for name in added:
            faults.append(f"reference: {name} was added after {options.reference}")
        print(f"reference: {len(planned)} spares in {options.reference}; {moved} moved or changed, {removed} removed, "
              f"{len(added)} added")

    # figures
    def area(names):
        return sum(cells[components[name]["master"]]["size"][0] * cells[components[name]["master"]]["size"][1] for name in names)

    spare_set = set(spares)
    logic = [name for name, component in components.items()
             if cells[component["master"]]["class"] != "BLOCK" and not PHYSICAL.match(component["master"])]
    spare_area = area(spares)
    logic_area = area(logic)
    without = logic_area - area(name for name in logic if name in spare_set)
    spare_leakage = sum(leakage[components[name]["master"]] for name in spares if components[name]["master"] in leakage)
    print(f"area: spares {spare_area:.1f} um2; standard cells without taps, fill and decaps {without:.1f} um2 without "
          f"spares and {logic_area:.1f} um2 with them, over a core of {core_area:.1f} um2")
    print(f"leakage at TT of the spares: {spare_leakage:.1f} nW, state-independent ({', '.join(leakage_sources)})")
    print(f"FIGURE spare_cells {len(spares)}")
    print(f"FIGURE spare_clusters {len(clusters)}")
    print(f"FIGURE spare_area_um2 {spare_area:.2f}")
    print(f"FIGURE standard_cell_area_um2 {without:.1f}")
    print(f"FIGURE standard_cell_area_with_spares_um2 {logic_area:.1f}")
    print(f"FIGURE placed_density_pct {100 * without / core_area:.2f}")
    print(f"FIGURE placed_density_with_spares_pct {100 * logic_area / core_area:.2f}")
    print(f"FIGURE spare_leakage_tt_nw {spare_leakage:.1f}")

    if faults:
        for fault in faults:
            print(f"MISS {fault}")
        print(f"FAIL check_spares: {len(faults)} faults in {options.def_file}")
        return 1
    if options.eco:
        print(f"PASS check_spares: {len(clusters)} clusters of {len(spares)} spares where placement put them, {len(used)} used "
              f"and wired, the others tied and unloaded, all within reach")
        return 0
    print(f"PASS check_spares: {len(clusters)} clusters of {len(spares)} spares placed, tied, unloaded and within reach")
    return 0


if __name__ == "__main__":
    sys.exit(main())
