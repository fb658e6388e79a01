#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--limit", type=float, default=35.0)
arguments = parser.parse_args()

flavours = {"R": 0, "L": 0, "SL": 0}
physical = 0
in_components = False
declared = None
seen = 0
with open(arguments.def_file) as text:
    for line in text:
        if line.startswith("COMPONENTS"):
            in_components = True
            declared = int(line.split()[1])
            continue
        if line.startswith("END COMPONENTS"):
            in_components = False
            continue
        if not in_components:
            continue
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
        if not found:
            continue
        seen += 1
        master = found.group(2)
        if master.startswith("fakeram"):
            continue
        # taps, fill and decap are physical cells, not logic
        if re.match(r"(TAPCELL|FILLER|DECAP)", master):
            physical += 1
            continue
        flavour = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
        if not flavour or flavour.group(1) not in flavours:
            sys.exit(f"FAIL cell {found.group(1)} of master {master} has no known threshold flavour")
        flavours[flavour.group(1)] += 1

if declared is None or seen != declared:
    sys.exit(f"FAIL read {seen} components where the DEF declares {declared}")
total = sum(flavours.values())
if total == 0:
    sys.exit("FAIL no standard cell found")
share = 100.0 * flavours["SL"] / total
print(f"cells {total}: RVT {flavours['R']}, LVT {flavours['L']}, SLVT {flavours['SL']}; {physical} physical cells left out")
print(f"FIGURE slvt_pct {share:.2f}")
if share > arguments.limit:
    print(f"FAIL SLVT cells are {share:.2f}% of all cells, over {arguments.limit}%")
    sys.exit(1)
print(f"PASS SLVT cells are {share:.2f}% of all cells, limit {arguments.limit}%")
