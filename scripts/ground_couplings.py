#!/usr/bin/env python3

import argparse
import sys

UNITS_IN_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}


class SpefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_sections(path):
    header = []
    name_map = []
    ports = []
    nets = []
    part = "header"
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            text = line.rstrip("\n")
            if text.startswith("*NAME_MAP"):
                part = "name_map"
                continue
            if text.startswith("*PORTS"):
                part = "ports"
                continue
            if text.startswith("*D_NET"):
                part = "net"
                nets.append([(number, text)])
                continue
            if part == "header":
                header.append(text)
            elif part == "name_map":
                if text.strip():
                    name_map.append((number, text))
            elif part == "ports":
                if text.strip():
                    ports.append((number, text))
            elif part == "net":
                if not text.strip():
                    continue
                if nets[-1][-1][1].startswith("*END"):
                    raise SpefError(f"{path}:{number}: unexpected line outside a net: {text}")
                nets[-1].append((number, text))
    if not nets:
        raise SpefError(f"{path}: no *D_NET section")
    return header, name_map, ports, nets


def capacitance_unit(header, path):
    for text in header:
        fields = text.split()
        if fields and fields[0] == "*C_UNIT":
            if len(fields) != 3 or fields[2].upper() not in UNITS_IN_FF:
                raise SpefError(f"{path}: unknown capacitance unit: {text}")
            return float(fields[1]) * UNITS_IN_FF[fields[2].upper()]
    raise SpefError(f"{path}: no *C_UNIT line")


def parse_name_map(name_map, path):
    names = {}
    for number, text in name_map:
        fields = text.split()
        if len(fields) != 2 or not fields[0].startswith("*"):
            raise SpefError(f"{path}:{number}: unparsed name map line: {text}")
        names[fields[0]] = fields[1]
    return names


def net_name(token, names):
    return unescape(names.get(token, token))


# name, total, grounded and coupling capacitances, and the lines before and after *CAP
def parse_net(section, names, path):
    number, text = section[0]
    fields = text.split()
    if len(fields) != 3:
        raise SpefError(f"{path}:{number}: unparsed net line: {text}")
    name = net_name(fields[1], names)
    total = float(fields[2])
    ground = []
    couplings = []
    before = [text]
    after = []
    part = "before"
    for number, text in section[1:]:
        if text.startswith("*CAP"):
            part = "cap"
            continue
        if part == "cap" and text.startswith("*"):
            part = "after"
        if part == "before":
            before.append(text)
        elif part == "after":
            after.append(text)
        else:
            fields = text.split()
            if len(fields) == 3:
                ground.append([fields[1], float(fields[2])])
            elif len(fields) == 4:
                couplings.append((fields[1], fields[2], float(fields[3])))
            else:
                raise SpefError(f"{path}:{number}: unparsed capacitance line: {text}")
    if not after or not after[-1].startswith("*END"):
        raise SpefError(f"{path}:{section[0][0]}: net {name} has no *END")
    return name, total, ground, couplings, before, after


# net, port or instance of a node
def node_net(node, names):
    return net_name(node.split(":")[0], names)


def net_totals(path):
    header, name_map, ports, nets = read_sections(path)
    unit = capacitance_unit(header, path)
    names = parse_name_map(name_map, path)
    totals = {}
    for section in nets:
        fields = section[0][1].split()
        if len(fields) != 3:
            raise SpefError(f"{path}:{section[0][0]}: unparsed net line: {section[0][1]}")
        totals[net_name(fields[1], names)] = float(fields[2]) * unit
    return totals


def main():
    parser = argparse.ArgumentParser(
        description="Takes the nets of a prefix out of a SPEF and counts every coupling to them as grounded "
                    "capacitance, times a factor, on the node of the other net.")
    parser.add_argument("spef", help="SPEF with couplings by pairs of nets")
    parser.add_argument("--prefix", required=True, help="name prefix of the nets that are taken out")
    parser.add_argument("--clock-nets", required=True, help="file of the clock tree's net names, one a line")
    parser.add_argument("--write", nargs=3, action="append", metavar=("DATA_FACTOR", "CLOCK_FACTOR", "FILE"),
                        required=True, help="write a SPEF with the couplings grounded at these factors on data "
                                            "and on clock nets")
    parser.add_argument("--reference", help="SPEF of the same layout without those nets, for the table")
    parser.add_argument("--table", required=True, help="couplings by net, in fF")
    arguments = parser.parse_args()

    header, name_map, ports, nets = read_sections(arguments.spef)
    unit = capacitance_unit(header, arguments.spef)
    names = parse_name_map(name_map, arguments.spef)
    taken = {token for token, name in names.items() if unescape(name).startswith(arguments.prefix)}
    taken_names = {unescape(names[token]) for token in taken}
    if not taken:
        raise SpefError(f"{arguments.spef}: no net named {arguments.prefix}*")

    def is_taken(node):
        return node_net(node, names) in taken_names

    parsed = []
    taken_sections = 0
    for section in nets:
        net = parse_net(section, names, arguments.spef)
        if net[0] in taken_names:
            taken_sections += 1
            continue
        parsed.append(net)
    if taken_sections != len(taken):
        raise SpefError(f"{arguments.spef}: {len(taken)} nets named {arguments.prefix}* but {taken_sections} net sections")

    with open(arguments.clock_nets) as listing:
        clock_nets = {line.strip() for line in listing if line.strip()}
    missing = clock_nets - {name for name, *rest in parsed}
    if not clock_nets or missing:
        raise SpefError(f"{arguments.clock_nets}: {len(clock_nets)} clock nets, {len(missing)} of them not in "
                        f"{arguments.spef}, such as {min(missing, default='none')}")

    # couplings of each net to the nets taken out, by node
    coupled = {}
    for name, total, ground, couplings, before, after in parsed:
        by_node = {}
        for first, second, value in couplings:
            if is_taken(first) and is_taken(second):
                raise SpefError(f"{arguments.spef}: net {name} holds a coupling between {first} and {second}")
            if is_taken(second):
                by_node[first] = by_node.get(first, 0.0) + value
            elif is_taken(first):
                by_node[second] = by_node.get(second, 0.0) + value
        if by_node:
            coupled[name] = by_node
    if not coupled:
        raise SpefError(f"{arguments.spef}: no net couples to {arguments.prefix}*")

    # every output shares the text of the nets that keep their capacitances, and of the couplings kept
    kept_ports = [text for number, text in ports if not unescape(text.split()[0]).startswith(arguments.prefix)]
    opening = "\n".join(header) + "\n*NAME_MAP\n" \
        + "".join(text + "\n" for number, text in name_map if text.split()[0] not in taken) \
        + "\n*PORTS\n" + "".join(text + "\n" for text in kept_ports) + "\n"
    pieces = []
    for name, total, ground, couplings, before, after in parsed:
        by_node = coupled.get(name)
        if by_node is None:
            lines = [f"{node} {value:.6g}" for node, value in ground]
            lines += [f"{first} {second} {value:.6g}" for first, second, value in couplings]
            pieces.append("\n".join(before) + "\n*CAP\n"
                          + "".join(f"{index} {line}\n" for index, line in enumerate(lines, 1))
                          + "\n".join(after) + "\n\n")
            continue
        kept = [f"{first} {second} {value:.6g}" for first, second, value in couplings
                if not (is_taken(first) or is_taken(second))]
        fields = before[0].split()
        pieces.append((name, fields[0], fields[1], total, ground, by_node, "\n".join(before[1:]), kept,
                       "\n".join(after) + "\n\n"))

    for data_text, clock_text, output in arguments.write:
        data_factor = float(data_text)
        clock_factor = float(clock_text)
        with open(output, "w") as spef:
            spef.write(opening)
            for piece in pieces:
                if isinstance(piece, str):
                    spef.write(piece)
                    continue
                name, keyword, token, total, ground, by_node, rest, kept, closing = piece
                factor = clock_factor if name in clock_nets else data_factor
                added = {node: factor * value for node, value in by_node.items()}
                lines = []
                for node, value in ground:
                    lines.append(f"{node} {value + added.pop(node, 0.0):.6g}")
                for node, value in added.items():
                    lines.append(f"{node} {value:.6g}")
                lines += kept
                new_total = total + (factor - 1.0) * sum(by_node.values())
                spef.write(f"{keyword} {token} {new_total:.6g}\n")
                if rest:
                    spef.write(rest + "\n")
                spef.write("*CAP\n")
                spef.write("".join(f"{index} {line}\n" for index, line in enumerate(lines, 1)))
                spef.write(closing)

    reference = net_totals(arguments.reference) if arguments.reference else {}
    totals = {name: total * unit for name, total, *rest in parsed}
    missing = [name for name in totals if reference and name not in reference]
    if missing:
        raise SpefError(f"{arguments.reference}: {len(missing)} nets missing, such as {missing[0]}")
    with open(arguments.table, "w") as table:
        table.write("net coupling_ff total_ff reference_ff\n")
        for name in sorted(coupled, key=lambda name: -sum(coupled[name].values())):
            coupling = sum(coupled[name].values()) * unit
            table.write(f"{name} {coupling:.4f} {totals[name]:.4f} {reference.get(name, float('nan')):.4f}\n")

    total_coupling = sum(sum(by_node.values()) for by_node in coupled.values()) * unit
    clock_coupling = sum(sum(coupled[name].values()) for name in clock_nets if name in coupled) * unit
    print(f"ground_couplings: {len(taken)} nets {arguments.prefix}* taken out, {len(coupled)} of {len(parsed)} nets "
          f"couple to them, {total_coupling:.3f} fF in all")
    print(f"ground_couplings: {sum(name in coupled for name in clock_nets)} of {len(clock_nets)} clock nets couple "
          f"to them, {clock_coupling:.3f} fF in all")


if __name__ == "__main__":
    try:
        main()
    except (SpefError, OSError, ValueError) as error:
        print(f"ground_couplings: {error}", file=sys.stderr)
        sys.exit(1)
