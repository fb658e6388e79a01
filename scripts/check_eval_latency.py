#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from netlist_graph import Library, Netlist

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--source", default="u_depth_ram")
parser.add_argument("--source-count", type=int, default=4, help="the depth macros that the design holds")
parser.add_argument("--sink", default="u_mask_ram")
parser.add_argument("--limit", type=int, default=12)
arguments = parser.parse_args()

library = Library()
lib_files = []
for pattern in arguments.lib:
    lib_files.extend(glob.glob(os.path.expandvars(pattern)))
if not lib_files:
    sys.exit("FAIL no Liberty file matched")
for path in lib_files:
    library.read(path)

netlist = Netlist(arguments.netlist, library)
macros = {name: cell for name, (cell, _) in netlist.instances.items() if cell.startswith("fakeram")}
sources = [name for name in macros if arguments.source in name]
sinks = [name for name in macros if arguments.sink in name]
if len(sources) != arguments.source_count or len(sinks) != 1:
    sys.exit(f"FAIL expected {arguments.source_count} depth macros and one mask macro, found {sorted(sources)} and {sorted(sinks)}")
# taps, fill and decap have no logic view
missing = sorted(cell for cell in {cell for cell, _ in netlist.instances.values()} - set(library.outputs)
                 if not re.match(r"(TAPCELL|FILLER|DECAP)", cell))
if missing:
    sys.exit(f"FAIL cells without Liberty: {missing[:5]}")

readers = netlist.readers()

# registers crossed from each read data bit of the depth macros to the mask macro's write data, by a
# breadth-first search in register count. The shortest path of a bit is the one of a candidate's last
# read, since earlier reads reach the mask through its accumulating register; the slowest bit sets the
# latency, so one lane with an extra register fails
def shortest_stages(start):
    stages = {start: 0}
    queue = collections.deque([start])
    reached = None
    while queue:
        net = queue.popleft()
        count = stages[net]
        if count > arguments.limit:
            continue
        for instance, pin in readers.get(net, []):
            if instance is None:
                continue
            cell = netlist.instances[instance][0]
            if instance in sinks and pin == "wd_in":
                if reached is None or count < reached:
                    reached = count
                continue
            if cell.startswith("fakeram"):
                continue
            step = 1 if cell in library.sequential else 0
            if step and pin != "D":
                continue
            for output in netlist.outputs_of(instance):
                if output not in stages or stages[output] > count + step:
                    stages[output] = count + step
                    if step:
                        queue.append(output)
                    else:
                        queue.appendleft(output)
    return reached

depths = {}
for macro in sorted(sources):
    for net in netlist.pin_nets(macro, "rd_out"):
        depths[(macro, net)] = shortest_stages(net)
connected = {key: value for key, value in depths.items() if value is not None}
if not connected:
    sys.exit("FAIL no path from the depth macros' read data to the mask macro's write data")

fastest = min(connected.values())
slowest = max(connected.values())
slowest_bits = sorted(f"{macro}/{net}" for (macro, net), value in connected.items() if value == slowest)
latency = slowest + 1
print(f"read data bits {len(depths)}, {len(connected)} of them reach the mask write data")
print(f"register stages between the macros {fastest} to {slowest}, the most on {slowest_bits[0]}")
print(f"FIGURE eval_latency_cycles {latency}")
if latency > arguments.limit:
    print(f"FAIL evaluation latency {latency} cycles, over the limit of {arguments.limit}")
    sys.exit(1)
print(f"PASS evaluation latency {latency} cycles, limit {arguments.limit}")
