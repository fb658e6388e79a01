#!/usr/bin/env python3
# The frozen RTL and a patched copy start from one arbitrary state, take the same inputs in every cycle
# (a reset at any time, scan_en held 0) and read the same macro data; they must agree at the ports and
# at the macro pins that a macro samples. Registers outside the fan-out of the changed registers (--root)
# are proved equal first; the invariants (--invariants, over the nets of --probes) then carry the proof
# by induction. With --gated the invariants drive compare, and the outputs are compared only where it is
# 1, such as after the first reset. Exit 0 on a proof, 1 on a failed or unknown one, 2 when the proof
# could not run.

import argparse
import itertools
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

root = Path(__file__).resolve().parent.parent


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(2)


arguments = argparse.ArgumentParser()
arguments.add_argument("patch")
arguments.add_argument("folder")
arguments.add_argument("--depth", type=int, default=2)
arguments.add_argument("--timeout", type=int, default=3600)
arguments.add_argument("--probes", default="tests/proof/staging_probes.txt")
arguments.add_argument("--invariants", default="tests/proof/staging_invariants.svh")
arguments.add_argument("--root", action="append", help="a net as in the probe list, repeated for more")
arguments.add_argument("--root-name", default="the staging register's fan-out")
arguments.add_argument("--title", default="staging proof")
arguments.add_argument("--gated", action="store_true")
options = arguments.parse_args()
roots = options.root or ["u_bcast.staging"]
title = options.title

out = Path(options.folder).resolve()
shutil.rmtree(out, ignore_errors=True)
(out / "mutant").mkdir(parents=True)
design = json.load(open(root / "design.json"))
files = design["files"]
shutil.copytree(root / "rtl", out / "mutant" / "rtl")
patch = Path(options.patch).resolve()
if subprocess.run(["patch", "-s", "-p1", "-d", str(out / "mutant")], stdin=open(patch)).returncode:
    fail(f"{title}: {patch.name} does not apply")
if all((root / f).read_text() == (out / "mutant" / f).read_text() for f in files):
    fail(f"{title}: the patch changed no RTL file")

# clock gate cells stay as boxes, whose registers become registers with an enable below
(out / "clock_gate_box.v").write_text(
    "(* blackbox *)\nmodule ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);\nendmodule\n")
for side, source in (("frozen", root), ("mutant", out / "mutant")):
    script = [f"read_verilog -sv {root}/tests/cases/proof_macros.v", f"read_verilog {out}/clock_gate_box.v",
              "read_slang --ignore-assertions --top akagi_zrc " + " ".join(str(source / f) for f in files),
              "hierarchy -top akagi_zrc", "proc", "flatten", "delete t:$scopeinfo", "opt_clean", "memory", "opt",
              "dffunmap", "opt_clean", f"write_json {out}/{side}.json"]
    (out / f"{side}.ys").write_text("\n".join(script) + "\n")
    if subprocess.run(["yosys", "-q", "-l", str(out / f"{side}.log"), str(out / f"{side}.ys")],
                      stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode:
        fail(f"{title}: reading the {side} RTL failed, see {side}.log")

probes = []
for line in (root / options.probes).read_text().splitlines():
    label, net = line.split(None, 1)
    probes.append((label, net))


def prepare(side):
    netlist = json.load(open(out / f"{side}.json"))
    module = netlist["modules"]["akagi_zrc"]
    ports, cells, netnames = module["ports"], module["cells"], module["netnames"]
    used = [b for p in ports.values() for b in p["bits"]] + [b for n in netnames.values() for b in n["bits"]]
    used += [b for c in cells.values() for bits in c["connections"].values() for b in bits]
    fresh_bit = itertools.count(1 + max(b for b in used if isinstance(b, int)))
    serial = itertools.count()

    def new_bits(count):
        return [next(fresh_bit) for _ in range(count)]

    def add_cell(kind, parameters, connections):
        directions = {pin: "output" if pin in ("Y", "Q") else "input" for pin in connections}
        cells[f"$proof${next(serial)}"] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                                         "port_directions": directions, "connections": connections}

    def width(value, size=32):
        return format(value, f"0{size}b")

    clock = ports["clk"]["bits"][0]
    bit_name = {}
    for name in sorted(netnames, key=lambda n: (netnames[n]["hide_name"], len(n), n)):
        for index, b in enumerate(netnames[name]["bits"]):
            if isinstance(b, int) and b not in bit_name:
                bit_name[b] = (name, index)
    def readers_of_bits():
        readers = {}
        for name, cell in cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) != "output":
                    for b in bits:
                        readers.setdefault(b, []).append((name, pin))
        return readers

    readers = readers_of_bits()

    kinds = {cell["type"] for cell in cells.values()}
    unexpected = {k for k in kinds if k.startswith("$") and ("ff" in k or "latch" in k or "mem" in k)} - {"$dff"}
    if unexpected:
        fail(f"{title}: {side} has storage of kinds {sorted(unexpected)}")

    # a gate's register takes its enable as sampled before the edge, with the zero-delay clock
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == "ICGx1_ASAP7_75t_R":
            c = cell["connections"]
            if c["CLK"] != [clock]:
                fail(f"{title}: clock gate {name} is not on clk")
            for reader, pin in readers.get(c["GCLK"][0], []):
                if cells[reader]["type"] != "$dff" or pin != "CLK":
                    fail(f"{title}: the gated clock of {name} reaches {reader}.{pin}")
            gates[c["GCLK"][0]] = (c["ENA"][0], c["SE"][0])
            del cells[name]
    registers = [name for name, cell in cells.items() if cell["type"] == "$dff"]
    for name in registers:
        c = cells[name]["connections"]
        if int(cells[name]["parameters"]["CLK_POLARITY"], 2) != 1:
            fail(f"{title}: {name} is not on the rising edge")
        if c["CLK"] == [clock]:
            continue
        if c["CLK"][0] not in gates:
            fail(f"{title}: {name} has a clock that is neither clk nor a gate's")
        gate_enable, test_enable = gates[c["CLK"][0]]
        enable = new_bits(1)
        add_cell("$or", {"A_SIGNED": width(0), "B_SIGNED": width(0), "A_WIDTH": width(1), "B_WIDTH": width(1),
                         "Y_WIDTH": width(1)}, {"A": [gate_enable], "B": [test_enable], "Y": enable})
        data = new_bits(len(c["D"]))
        add_cell("$mux", {"WIDTH": width(len(c["D"]))}, {"A": c["Q"], "B": c["D"], "S": enable, "Y": data})
        c["D"], c["CLK"] = data, [clock]

    # macro boxes: the pins that they sample become outputs, their read data inputs shared by both designs
    boxes = 0
    for name, cell in list(cells.items()):
        if cell["type"].endswith("_access"):
            label = "macro_" + re.sub(r"[^A-Za-z0-9]+", "_", name)
            for pin, bits in cell["connections"].items():
                output = cell["port_directions"][pin] == "output"
                ports[f"{label}_{pin}"] = {"direction": "input" if output else "output", "bits": bits}
            del cells[name]
            boxes += 1
    if boxes != 6:
        fail(f"{title}: {side} has {boxes} macro boxes, not 6")

    # one start state: until the first edge every register shows an input that both designs share
    started = new_bits(1)
    add_cell("$dff", {"WIDTH": width(1), "CLK_POLARITY": width(1, 1)}, {"CLK": [clock], "D": ["1"], "Q": started})
    labels = []
    for name in registers:
        c = cells[name]["connections"]
        first = bit_name.get(c["Q"][0])
        if first is None:
            fail(f"{title}: {name} has no named output")
        label = "start_" + re.sub(r"[^A-Za-z0-9]+", "_", first[0]) + f"_{first[1]}_{len(c['Q'])}"
        if label in ports:
            fail(f"{title}: two registers named {label}")
        ports[label] = {"direction": "input", "bits": new_bits(len(c["Q"]))}
        raw = new_bits(len(c["Q"]))
        add_cell("$mux", {"WIDTH": width(len(c["Q"]))},
                 {"A": ports[label]["bits"], "B": raw, "S": started, "Y": c["Q"]})
        labels.append((label, c["Q"]))
        c["Q"] = raw

    # a net by name, its first bits (NAME:COUNT) or every net that a pattern matches (=PATTERN)
    def net_bits(net):
        if net.startswith("="):
            names = sorted(n for n in netnames if re.fullmatch(net[1:], n))
            return [b for n in names for b in netnames[n]["bits"]]
        name, _, count = net.partition(":")
        bits = netnames[name]["bits"] if name in netnames else []
        return bits[:int(count)] if count else bits

    # probes for the invariants
    for label, net in probes:
        bits = net_bits(net)
        if not bits or any(not isinstance(b, int) for b in bits):
            fail(f"{title}: probe {label} ({net}) matches no net or holds constants")
        ports[f"probe_{label}"] = {"direction": "output", "bits": bits}

    # the fan-out of the changed registers; every register outside it is one in both designs
    readers = readers_of_bits()
    fanout = set()
    for net in roots:
        bits = net_bits(net)
        if not bits or any(not isinstance(b, int) for b in bits):
            fail(f"{title}: root {net} matches no net or holds constants")
        fanout.update(bits)
    todo = list(fanout)
    while todo:
        for name, _ in readers.get(todo.pop(), []):
            for pin, bits in cells[name]["connections"].items():
                if cells[name]["port_directions"].get(pin) == "output":
                    fresh = [b for b in bits if isinstance(b, int) and b not in fanout]
                    fanout.update(fresh)
                    todo += fresh
    # in the order of their labels, since the two netlists need not list their registers alike
    kept = sorted((label, q) for label, q in labels if not set(q) & fanout)
    outside = [b for _, q in kept for b in q]
    ports["probe_outside"] = {"direction": "output", "bits": outside}

    netlist["modules"] = {side: module}
    json.dump(netlist, open(out / f"{side}_proof.json", "w"))
    return ports, len(gates), len(registers), sum(len(q) for _, q in labels), [label for label, _ in kept]


sides = {}
kept = {}
for side in ("frozen", "mutant"):
    ports, gates, registers, bits, kept[side] = prepare(side)
    sides[side] = ports
    outside = len(ports["probe_outside"]["bits"])
    print(f"{title}: {side} has {gates} clock gates, {registers} registers of {bits} bits, "
          f"{bits - outside} of them in {options.root_name}")
if kept["frozen"] != kept["mutant"]:
    fail(f"{title}: the registers outside the fan-out differ between the two designs")
if {n: (p["direction"], len(p["bits"])) for n, p in sides["frozen"].items()} != \
        {n: (p["direction"], len(p["bits"])) for n, p in sides["mutant"].items()}:
    fail(f"{title}: the two designs differ in ports, registers or probes")


def declare(size):
    return f"[{size - 1}:0] " if size > 1 else ""


def miter(name, outputs_used, body):
    """Both designs on the same inputs, scan_en held 0, with the given outputs as wires."""
    lines = [f"module {name} ("]
    lines.append(",\n".join([f"  input {declare(len(ports[n]['bits']))}\\{n} " for n in inputs if n != "scan_en"]
                            + ["  output differs"]))
    lines += [");", "  wire scan_en = 1'b0;"]
    for prefix, side in (("f", "frozen"), ("m", "mutant")):
        lines += [f"  wire {declare(len(ports[n]['bits']))}{prefix}_{n};" for n in outputs_used]
        connections = [f"    .\\{n} (\\{n} )" for n in inputs] + [f"    .\\{n} ({prefix}_{n})" for n in outputs_used]
        lines += [f"  {side} u_{side} (", ",\n".join(connections), "  );"]
    (out / f"{name}.sv").write_text("\n".join(lines + body + ["endmodule"]) + "\n")


ports = sides["frozen"]
inputs = [n for n, p in ports.items() if p["direction"] == "input"]
outputs = [n for n, p in ports.items() if p["direction"] == "output"]
compared = [n for n in outputs if not n.startswith("probe_")]
probed = [n for n in outputs if n.startswith("probe_") and n != "probe_outside"]

# first the registers outside the fan-out, alone: an equivalence of two copies of
# one logic, which signal correspondence settles
miter("outside_miter", ["probe_outside"], ["  assign differs = f_probe_outside != m_probe_outside;"])
(out / "outside.ys").write_text("\n".join([
    "read_json frozen_proof.json", "read_json mutant_proof.json", "read_verilog -sv outside_miter.sv",
    "hierarchy -top outside_miter", "proc", "flatten", "setundef -zero", "setundef -init -zero", "techmap",
    "opt -fast -nodffe -nosdff", "dffunmap", "aigmap", "opt_clean", "write_aiger -zinit outside.aig"]) + "\n")
start = time.time()
if subprocess.run(["yosys", "-q", "-l", "outside.log", "outside.ys"], cwd=out, stdout=subprocess.DEVNULL,
                  stderr=subprocess.DEVNULL).returncode:
    fail(f"{title}: writing the outside miter failed, see outside.log")
try:
    run = subprocess.run(["yosys-abc", "-c", "read_aiger outside.aig; strash; dprove -v"], cwd=out,
                         capture_output=True, text=True, timeout=options.timeout)
except subprocess.TimeoutExpired:
    fail(f"{title}: the outside registers timed out")
(out / "outside_abc.log").write_text(run.stdout + run.stderr)
if run.returncode or "Networks are equivalent" not in run.stdout:
    print(f"{title}: the registers outside the fan-out are NOT proved equal, see outside_abc.log")
    sys.exit(1 if "UNDECIDED" in run.stdout or "NOT EQUIVALENT" in run.stdout else 2)
print(f"{title}: registers outside the fan-out equal in both designs ({time.time() - start:.0f} s)")

# then the invariants and the compared outputs, with the outside registers equal as proved
connections = ["    .clk(clk)"] + [f"    .{prefix}_{n[6:]}({prefix}_{n})" for n in probed for prefix in ("f", "m")]
body = ["  wire compare;"] if options.gated else []
connections += ["    .compare(compare)"] if options.gated else []
body += ["  staging_invariants u_invariants (", ",\n".join(connections), "  );", "  assign differs = 1'b0;",
         "`ifdef FORMAL", "  always @* begin", "    outside_equal: assume (f_probe_outside == m_probe_outside);"]
if options.gated:
    body += ["    if (compare) begin"] + [f"      {n}_equal: assert (f_{n} == m_{n});" for n in compared] + ["    end"]
else:
    body += [f"    {n}_equal: assert (f_{n} == m_{n});" for n in compared]
miter("staging_miter", outputs, body + ["  end", "`endif"])
header = ["module staging_invariants (", ",\n".join(["  input clk"] + [
    f"  input {declare(len(ports[n]['bits']))}{prefix}_{n[6:]}" for n in probed for prefix in ("f", "m")]
    + (["  output compare"] if options.gated else []))]
header += [");", '`include "staging_invariants.svh"', "endmodule"]
(out / "staging_invariants.sv").write_text("\n".join(header) + "\n")
shutil.copy(root / options.invariants, out / "staging_invariants.svh")

# unknown values of the RTL take 0 in both designs, and the start flag and monitors start at 0
(out / "staging.sby").write_text(f"""[options]
mode prove
depth {options.depth}

[engines]
smtbmc yices

[script]
read_json frozen_proof.json
read_json mutant_proof.json
read_verilog -formal -sv staging_invariants.sv
read_verilog -formal -sv staging_miter.sv
hierarchy -top staging_miter
proc
flatten
setundef -zero
setundef -init -zero

[files]
frozen_proof.json
mutant_proof.json
staging_invariants.sv
staging_invariants.svh
staging_miter.sv
""")
start = time.time()
try:
    run = subprocess.run(["sby", "-f", "staging.sby"], cwd=out, stdout=open(out / "sby.log", "w"),
                         stderr=subprocess.STDOUT, timeout=options.timeout)
    status = run.returncode
except subprocess.TimeoutExpired:
    status = "time-out"
summary = [line for line in (out / "sby.log").read_text().splitlines() if "summary:" in line or "DONE" in line]
print("\n".join(summary[-6:]))
verdict = next((line.split("DONE (")[1].split(",")[0] for line in summary if "DONE (" in line), None)
print(f"{title}: {verdict or 'no verdict'} after {time.time() - start:.0f} s ({status}), {len(compared)} "
      f"outputs compared, induction depth {options.depth}")
if verdict == "PASS" and status == 0:
    sys.exit(0)
sys.exit(1 if verdict in ("FAIL", "UNKNOWN") else 2)
