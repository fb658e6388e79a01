#!/usr/bin/env python3
# static drop at each SRAM macro, from the node voltages of sign-off's IR analysis of the routed layout:
# the worst voltage of each macro's own nodes on VDD and on VSS, as a share of the supply. Exit 1 when a
# file is missing, a line does not parse or a macro has no node on a rail.

import argparse
import csv
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("ir_dir", type=Path, help="sign-off's ir folder, with VDD.voltage.csv and VSS.voltage.csv")
parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the routed DEF, for the macros")
parser.add_argument("--supply", type=float, default=0.7)
options = parser.parse_args()


def fail(message):
    print(f"FAIL macro_drop: {message}")
    sys.exit(1)


macros = {}
component = re.compile(r"^\s*-\s+(\S+)\s+(fakeram\S*)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
if not options.def_file.is_file():
    fail(f"{options.def_file} is missing")
for line in options.def_file.read_text().splitlines():
    match = component.match(line)
    if match:
        name, master, x, y, orientation = match.groups()
        macros[name.replace("\\", "")] = (master, int(x) / 1000, int(y) / 1000, orientation)
if not macros:
    fail(f"no SRAM macro in {options.def_file}")

worst = {}
for rail in ("VDD", "VSS"):
    path = options.ir_dir / f"{rail}.voltage.csv"
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path} has the header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                fail(f"{path} line {number} does not parse: {row}")
            owner = row[0] if row[0] in macros else re.sub(r"_\d+$", "", row[0])
            if owner not in macros:
                continue
            try:
                voltage = float(row[5])
            except ValueError:
                fail(f"{path} line {number} does not parse: {row}")
            drop = options.supply - voltage if rail == "VDD" else voltage
            key = (owner, rail)
            if key not in worst or drop > worst[key][0]:
                worst[key] = (drop, float(row[3]), float(row[4]))

print(f"{'macro':44} {'master':18} {'VDD drop':>9} {'VSS rise':>9}  worst node (um)")
for name in sorted(macros):
    for rail in ("VDD", "VSS"):
        if (name, rail) not in worst:
            fail(f"{name} has no node on {rail}")
    vdd, vss = worst[(name, "VDD")], worst[(name, "VSS")]
    print(f"{name:44} {macros[name][0]:18} {100 * vdd[0] / options.supply:8.3f}% {100 * vss[0] / options.supply:8.3f}%"
          f"  VDD {vdd[1]:.2f} {vdd[2]:.2f}, VSS {vss[1]:.2f} {vss[2]:.2f}")
    label = re.sub(r"\W+", "_", name)
    print(f"FIGURE macro_drop_vdd_pct.{label} {100 * vdd[0] / options.supply:.3f}")
    print(f"FIGURE macro_drop_vss_pct.{label} {100 * vss[0] / options.supply:.3f}")
