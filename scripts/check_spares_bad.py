#!/usr/bin/env python3
import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed_def")
    parser.add_argument("--cluster", required=True, help="name prefix of the cluster to remove, such as spare_c05")
    parser.add_argument("--removed-cluster", required=True, help="output without that cluster")
    parser.add_argument("--open-pin", nargs=2, required=True, metavar=("INSTANCE", "PIN"), help="spare input taken off its tie")
    parser.add_argument("--open-input", required=True, help="output with that input open")
    options = parser.parse_args()

    with open(options.placed_def) as handle:
        lines = handle.readlines()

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
