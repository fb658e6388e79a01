#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def net_entries(path):
    # the NETS section as (head, entries by name, tail); an entry runs from its '- name' line to the line
    # that ends it with ';'
    lines = Path(path).read_text().splitlines(keepends=True)
    start = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        raise ValueError(f"{path} has no NETS section")
    entries, order, current = {}, [], None
    for line in lines[start + 1:end]:
        words = line.split()
        if current is None:
            if len(words) < 2 or words[0] != "-":
                raise ValueError(f"{path}: unread line in NETS: {line.strip()}")
            current = [words[1].replace("\\", ""), [line]]
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            entries[current[0]] = "".join(current[1])
            order.append(current[0])
            current = None
    if current is not None:
        raise ValueError(f"{path}: net {current[0]} does not end")
    return lines[:start], order, entries, lines[end:]


def main():
    parser = argparse.ArgumentParser(description="the touched nets' routing of the router's DEF put into the edited DEF")
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("touched", help="one net a line")
    parser.add_argument("output")
    options = parser.parse_args()
    try:
        head, order, edited, tail = net_entries(options.edited)
        _, _, routed, _ = net_entries(options.routed)
        touched = Path(options.touched).read_text().split()
    except (OSError, ValueError) as error:
        print(f"FAIL eco_splice_def: {error}")
        return 1

    faults = []
    for name in touched:
        if name not in edited:
            faults.append(f"touched net {name} is not in {options.edited}")
        elif name not in routed:
            faults.append(f"touched net {name} is not among the routed nets of {options.routed}")
        elif "ROUTED" not in routed[name] and routed[name].count("(") > 1:
            faults.append(f"touched net {name} has no wires in {options.routed}")
        else:
            edited[name] = routed[name]
    # the router's DEF holds the untouched nets as special ones, so any other regular net there lacked wires
    held_routed = [name for name in routed if name not in touched and "ROUTED" in routed[name]]
    if held_routed:
        faults.append(f"{len(held_routed)} untouched nets were routed, first {held_routed[0]}")
    if faults:
        for fault in faults:
            print(f"MISS {fault}")
        print(f"FAIL eco_splice_def: {len(faults)} faults")
        return 1
    Path(options.output).write_text("".join(head) + f"NETS {len(order)} ;\n" + "".join(edited[name] for name in order)
                                    + "".join(tail))
    print(f"eco_splice_def: {len(touched)} of {len(order)} nets taken from {options.routed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
