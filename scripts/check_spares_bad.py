#!/usr/bin/env python3
import argparse
import os
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
GATE = re.compile(r"^spare_c(\d+)_g\d+_")
TIE = re.compile(r"^spare_c(\d+)_tie_")


def statements(lines, section):
    # the section's header index, its end index and its statements as (first line, last line) pairs
    start = next(index for index, line in enumerate(lines) if line.startswith(f"{section} "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {section}"))
    found = []
    first = None
    for index in range(start + 1, end):
        if first is None:
            first = index
        if lines[index].rstrip().endswith(";"):
            found.append((first, index))
            first = None
    if first is not None:
        sys.exit(f"check_spares_bad: {section} ends inside a statement")
    return start, end, found


def rewrite(lines, section, keep):
    # keep(text) gives the statement to write, or None to drop it; the header count follows
    start, end, found = statements(lines, section)
    body = []
    for first, last in found:
        text = keep("".join(lines[first:last + 1]))
        if text is not None:
            body.append(text)
    header = re.sub(r"\d+", str(len(body)), lines[start], count=1)
    return lines[:start] + [header] + body + lines[end:], len(found) - len(body)


def connections_part(text):
    # the connections stand before the first option of the net
    option = re.search(r"\s\+\s", text)
    split = option.start() if option else text.rindex(";")
    return text[:split], " " + text[split:].lstrip()


def eco_copies(lines, options):
    # spares found from the nets alone: a gate is used once it has a pin on a net of two or more pins
    # that no tie of a cluster reaches, and free while every pin it has is on its own cluster's ties
    _, _, found = statements(lines, "NETS")
    tie_nets = {}
    spare_pins = {}
    for first, last in found:
        head, _ = connections_part("".join(lines[first:last + 1]))
        name = head.split()[1]
        pins = CONNECTION.findall(head)
        clusters = {TIE.match(instance).group(1) for instance, _ in pins if TIE.match(instance)}
        if clusters:
            tie_nets[name] = clusters
        for instance, pin in pins:
            if GATE.match(instance):
                spare_pins.setdefault(instance, []).append((pin, name, len(pins)))
    used = sorted(instance for instance, pins in spare_pins.items()
                  if any(net not in tie_nets and count > 1 for _, net, count in pins))
    free = sorted(instance for instance, pins in spare_pins.items()
                  if all(tie_nets.get(net) == {GATE.match(instance).group(1)} for _, net, _ in pins))
    if not used or not free:
        sys.exit(f"check_spares_bad: {len(used)} used and {len(free)} free spares in {options.placed_def}, where one of each "
                 f"was due")
    misses = []

    # a used spare moved by one site
    moved = used[0]
    step = next(int(line.split()[11]) for line in lines if line.startswith("ROW "))
    shifted = []

    def move(text):
        words = text.split()
        if words[1] != moved:
            return text
        match = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not match:
            sys.exit(f"check_spares_bad: {moved} has no placement in {options.placed_def}")
        x, y = int(match.group(2)), int(match.group(3))
        shifted.append((x, y))
        return text[:match.start()] + f"+ {match.group(1)} ( {x + step} {y} )" + text[match.end():]

    moved_lines, _ = rewrite(lines, "COMPONENTS", move)
    if len(shifted) != 1:
        sys.exit(f"check_spares_bad: {moved} is {len(shifted)} components of {options.placed_def}, where one was due")
    with open(options.moved_used, "w") as handle:
        handle.writelines(moved_lines)
    misses.append((options.moved_used, f"MISS reference: {moved} was "))
    print(f"{options.moved_used}: {moved}, a used spare, moved from ({shifted[0][0]} {shifted[0][1]}) by one site of {step}")

    # the first input of a free spare taken off its tie
    instance = free[0]
    pin, net, _ = sorted(spare_pins[instance])[0]

    def without_pin(text):
        head, tail = connections_part(text)
        if head.split()[1] != net:
            return text
        pins = CONNECTION.findall(head)
        return f"    - {net} " + " ".join(f"( {item} {port} )" for item, port in pins if (item, port) != (instance, pin)) + tail

    opened_lines, _ = rewrite(lines, "NETS", without_pin)
    with open(options.open_unused, "w") as handle:
        handle.writelines(opened_lines)
    misses.append((options.open_unused, f"MISS tied: {instance} input {pin} is open"))
    print(f"{options.open_unused}: {instance} {pin}, of a free spare, taken off {net}")

    with open(options.misses, "w") as handle:
        for path, miss in misses:
            handle.write(f"{os.path.splitext(os.path.basename(path))[0]} {miss}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed_def", help="the placed DEF, or an ECO's routed DEF with --moved-used and --open-unused")
    parser.add_argument("--cluster", help="name prefix of the cluster to remove, such as spare_c05")
    parser.add_argument("--removed-cluster", help="output without that cluster")
    parser.add_argument("--open-pin", nargs=2, metavar=("INSTANCE", "PIN"), help="spare input taken off its tie")
    parser.add_argument("--open-input", help="output with that input open")
    parser.add_argument("--moved-used", help="output with the first used spare moved by one site")
    parser.add_argument("--open-unused", help="output with the first input of the first free spare open")
    parser.add_argument("--misses", help="output listing each ECO copy's name and the MISS line that the check must give")
    options = parser.parse_args()
    release = [options.cluster, options.removed_cluster, options.open_pin, options.open_input]
    eco = [options.moved_used, options.open_unused, options.misses]
    if not (all(release) and not any(eco)) and not (all(eco) and not any(release)):
        parser.error("give either --cluster, --removed-cluster, --open-pin and --open-input, "
                     "or --moved-used, --open-unused and --misses")

    with open(options.placed_def) as handle:
        lines = handle.readlines()
    if all(eco):
        eco_copies(lines, options)
        return

    # one cluster removed: its cells, its tie nets, and its pins on any other net
    prefix = options.cluster + "_"
    removed, dropped_cells = rewrite(lines, "COMPONENTS",
                                     lambda text: None if text.split()[1].startswith(prefix) else text)
    taken_pins = 0

    def without_cluster(text):
        nonlocal taken_pins
        head, tail = connections_part(text)
        pins = CONNECTION.findall(head)
        kept = [pin for pin in pins if not pin[0].startswith(prefix)]
        if len(kept) == len(pins):
            return text
        if not kept:
            return None
        taken_pins += len(pins) - len(kept)
        name = head.split()[1]
        return f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in kept) + tail

    removed, dropped_nets = rewrite(removed, "NETS", without_cluster)
    if dropped_cells == 0 or dropped_nets == 0:
        sys.exit(f"check_spares_bad: {options.cluster} has no cells or no nets in {options.placed_def}")
    with open(options.removed_cluster, "w") as handle:
        handle.writelines(removed)
    print(f"{options.removed_cluster}: {options.cluster} removed, {dropped_cells} cells, {dropped_nets} nets, "
          f"{taken_pins} pins off other nets")

    # one spare input taken off its tie net
    instance, pin = options.open_pin
    opened = 0

    def without_pin(text):
        nonlocal opened
        head, tail = connections_part(text)
        pins = CONNECTION.findall(head)
        if (instance, pin) not in pins:
            return text
        opened += 1
        name = head.split()[1]
        return f"    - {name} " + " ".join(f"( {item} {port} )" for item, port in pins if (item, port) != (instance, pin)) + tail

    opened_lines, _ = rewrite(lines, "NETS", without_pin)
    if opened != 1:
        sys.exit(f"check_spares_bad: {instance} {pin} is on {opened} nets of {options.placed_def}, where one was due")
    with open(options.open_input, "w") as handle:
        handle.writelines(opened_lines)
    print(f"{options.open_input}: {instance} {pin} taken off its net")


if __name__ == "__main__":
    main()
