#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import re
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict, deque
from pathlib import Path

UNITS = {
    "u_fetch": "fetch",
    "u_depth_port": "depth_port",
    "u_fitter": "fitter",
    "u_bcast": "bcast",
    "u_row_base": "row_base",
    "g_lane": "lanes",
    "u_mask_acc": "mask_acc",
    "u_select": "select",
    "u_pack": "pack",
    "u_cmd": "cmd",
    "u_eval_seq": "eval_seq",
}
UNIT_ORDER = list(UNITS.values()) + ["top"]

# kinds, in the order of the area table
KINDS = [
    ("register", "registers"),
    ("logic", "logic from synthesis"),
    ("remap", "logic remapped by repair"),
    ("repair", "buffers and inverters inserted by repair"),
    ("hold", "hold buffers"),
    ("clock_tree", "clock tree buffers"),
    ("clock_branch", "clock tree buffers of the macros' branches"),
    ("clock_gate", "clock gates"),
    ("scan_enable", "scan enable tree buffers"),
    ("spare", "spare cells"),
    ("tie", "tie cells"),
    ("tap", "tap and row-end cells"),
    ("fill", "fill and decap cells"),
    ("macro", "macros"),
]
KIND_RULES = {
    "register": "master SDF*, DFF*, DHL*, DLL*",
    "logic": "name _N_ (synthesis's own names)",
    "remap": "name remapN",
    "repair": "name rebufferN, inputN, outputN, load_slewN, splitN, wireN, max_lengthN",
    "hold": "name holdN",
    "clock_tree": "name clkbuf_* other than clkbuf_macro_*",
    "clock_branch": "name clkbuf_macro_*",
    "clock_gate": "master ICG*",
    "scan_enable": "name scan_enable_*",
    "spare": "name spare_c*",
    "tie": "master TIEHI*, TIELO* outside the spares",
    "tap": "master TAPCELL*",
    "fill": "master FILLER*, DECAP*",
    "macro": "master fakeram*",
}
# kinds whose cells take the unit of the logic they drive
CONNECTED_KINDS = {"logic", "remap", "repair", "hold", "tie"}
GROUP_NOTE = "not a unit of its own"


def fail(message):
    print(f"FAIL power_breakdown: {message}")
    sys.exit(1)


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return path


def kind_of(name, master):
    if master.startswith("fakeram"):
        return "macro"
    if re.match(r"(FILLER|DECAP)", master):
        return "fill"
    if master.startswith("TAPCELL"):
        return "tap"
    if name.startswith("spare_c"):
        return "spare"
    if re.match(r"TIE(HI|LO)", master):
        return "tie"
    if master.startswith("ICG"):
        return "clock_gate"
    if name.startswith("clkbuf_macro_"):
        return "clock_branch"
    if name.startswith("clkbuf_"):
        return "clock_tree"
    if re.match(r"(SDF|DFF|DHL|DLL)", master):
        return "register"
    if re.fullmatch(r"hold\d+", name):
        return "hold"
    if re.fullmatch(r"(rebuffer|input|output|load_slew|split|wire|max_length)\d+", name):
        return "repair"
    if re.fullmatch(r"remap\d+", name):
        return "remap"
    if name.startswith("scan_enable_"):
        return "scan_enable"
    if re.fullmatch(r"_\d+_", name):
        return "logic"
    return None


def named_unit(name):
    head = re.match(r"[A-Za-z0-9_]+", name)
    if head and head.group(0) in UNITS:
        return UNITS[head.group(0)]
    if name.startswith("reset_copy_n"):
        return "top"
    return None


def threshold(master):
    found = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return found.group(1) if found else None


# sign-off's activity: data lines, then the loop that applies them
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(need(path)) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach "):
                break
            found = ACTIVITY_LINE.match(line)
            if not found:
                fail(f"{path} line {number} unparsed: {line[:80]}")
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if "clk" not in activity:
        fail(f"{path} gives no activity for clk")
    return activity


def read_lef(paths):
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(need(path)) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                    directions[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1]
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not sizes:
        fail("the LEF files give no cell size")
    return sizes, directions


def read_def(path):
    components = {}
    declared = None
    with open(need(path), "rb") as raw:
        digest = hashlib.sha256(raw.read()).hexdigest()
    with open(path) as text:
        inside = False
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if found:
                components[found.group(1).replace("\\", "")] = found.group(2)
            elif not line.strip().startswith("+"):
                fail(f"{path}: unparsed component line: {line.strip()[:80]}")
    if declared is None or declared != len(components):
        fail(f"{path}: read {len(components)} components where the DEF declares {declared}")
    return components, digest


def read_netlist(path):
    text = need(path).read_text()
    body = text[text.find(");") + 2:]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "assign", "endmodule")):
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            fail(f"{path}: unparsed statement: {statement[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", found.group(3)):
            net = net.replace("\\", "").strip()
            # a bus of a macro is a concatenation of bit nets
            pins[pin] = [bit.strip() for bit in net.strip("{}").split(",")] if net.startswith("{") else [net]
        instances[found.group(2).replace("\\", "")] = (found.group(1), pins)
    if not instances:
        fail(f"{path}: no instance read")
    return instances


def read_power(path):
    power = {}
    with open(need(path)) as text:
        rows = csv.reader(text, delimiter="\t")
        header = next(rows, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                fail(f"{path} line {number} unparsed")
            try:
                power[row[0]] = (row[1], *[float(value) for value in row[2:]])
            except ValueError:
                fail(f"{path} line {number} unparsed")
    return power


def read_register_power(path):
    try:
        rows = json.loads(need(path).read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    power = {}
    for row in rows:
        if not {"name", "internal", "switching", "leakage", "total"} <= row.keys():
            fail(f"{path}: an entry lacks a field: {row}")
        power[row["name"].replace("\\", "")] = row
    if not power:
        fail(f"{path}: no register")
    return power


PROBE_KEYS = [
    "cycles", "depth_ce", "depth_macro_ce", "depth_write", "depth_read", "depth_eval_read", "depth_eval_plane", "depth_fit_read",
    "cand_ce", "cand_macro_ce", "cand_write", "cand_write_empty", "cand_read", "cand_stage", "cand_broadcast", "cand_broadcast_empty",
    "cand_overwritten", "cand_pack_read",
    "cand_pack_used", "mask_ce", "mask_write", "mask_write_empty", "mask_read", "mask_select", "mask_select_empty", "bc_toggles", "bc_toggles_idle", "bc_toggles_invalid", "sx_toggles",
    "sx_toggles_idle", "sx_toggles_invalid", "rd_toggles", "rd_toggles_idle", "rd_toggles_invalid", "rd_toggles_fit",
]


def read_probes(path):
    probes = {}
    passed = ended = False
    with open(need(path)) as text:
        for line in text:
            if line.startswith("BENCH PASS"):
                passed = True
            if line.startswith("PROBE end"):
                ended = True
            elif line.startswith("PROBE "):
                words = line.split()
                if len(words) != 3 or not words[2].isdigit():
                    fail(f"{path}: unparsed probe line: {line.strip()}")
                probes[words[1]] = int(words[2])
    if not passed or not ended:
        fail(f"{path}: the workload run did not pass and print its probes")
    missing = [key for key in PROBE_KEYS if key not in probes]
    if missing:
        fail(f"{path}: no probe {', '.join(missing)}")
    if probes["cycles"] == 0:
        fail(f"{path}: no cycle counted")
    return probes


class Netlist:
    def __init__(self, instances, directions):
        self.instances = instances
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, (master, pins) in instances.items():
            if master not in directions:
                fail(f"no LEF pin directions for {master} ({name})")
            for pin, nets in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{master} has no pin {pin} in the LEF ({name})")
                for net in nets:
                    if direction == "OUTPUT":
                        self.driver[net] = name
                    else:
                        self.sinks[net].append(name)

    def outputs(self, name, directions):
        master, pins = self.instances[name]
        return [net for pin, nets in pins.items() if directions[master][pin] == "OUTPUT" for net in nets]

    def inputs(self, name, directions):
        master, pins = self.instances[name]
        return [net for pin, nets in pins.items() if directions[master][pin] != "OUTPUT" for net in nets]


def connected_unit(start, netlist, directions, units, forward):
    seen = {start}
    frontier = [start]
    while frontier:
        found = Counter()
        following = []
        for name in frontier:
            nets = netlist.outputs(name, directions) if forward else netlist.inputs(name, directions)
            for net in nets:
                neighbours = netlist.sinks.get(net, []) if forward else [netlist.driver[net]] if net in netlist.driver else []
                for neighbour in neighbours:
                    if neighbour in seen:
                        continue
                    seen.add(neighbour)
                    if neighbour in units:
                        found[units[neighbour]] += 1
                    else:
                        following.append(neighbour)
        if found:
            return sorted(found.items(), key=lambda item: (-item[1], item[0]))[0][0]
        frontier = following
    return None


def gate_group(name):
    return re.sub(r"\[\d+\]", "[*]", name[: -len(".u_icg")])


def register_group(name):
    base = re.sub(r"\$.*$", "", name)
    base = re.sub(r"\[\d+\]$", "", base)
    base = re.sub(r"\[\d+\]", "[*]", base)
    return base


def table(header, rows, aligns):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]

    def line(cells):
        parts = []
        for cell, width, align in zip(cells, widths, aligns):
            parts.append(str(cell).rjust(width) if align == "r" else str(cell).ljust(width))
        return "  ".join(parts).rstrip()

    lines.append(line(header))
    lines.append(rule)
    lines.extend(line(row) for row in rows)
    lines.append(rule)
    return "\n".join(lines) + "\n"


def heading(title):
    return f"\n{title}\n{'~' * len(title)}\n"


def sci(value):
    return f"{value:.4g}".replace("e+0", "e").replace("e+", "e")


def open_share(share):
    return f"{100 * share:.1f}%" if share >= 0.001 or share == 0 else f"{100 * share:.2f}%"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def pct(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "--"


def breakdown(arguments):
    build = Path(arguments.build)
    signoff = Path(arguments.signoff)
    report = json.loads(need(signoff / "report.json").read_text())
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{signoff / 'report.json'} has no figures")
    wanted = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "leakage_power_mw", "period_ns", "cell_area_um2"]
    missing = [key for key in wanted if key not in figures]
    if missing:
        fail(f"{signoff / 'report.json'} lacks the figures {', '.join(missing)}")
    limits = tomllib.loads(need(arguments.limits).read_text())
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict) or not macro_mw:
        fail(f"{arguments.limits} has no [power] macro_mw")

    sizes, directions = read_lef(arguments.lef)
    components, digest = read_def(build / "6_final.def")
    netlist_instances = read_netlist(build / "6_final.v")
    power = read_power(signoff / "power" / "instances.tsv")
    activity = read_activity(signoff / "activity" / "activity.tcl")
    workload_registers = read_register_power(Path(arguments.registers + ".workload.json"))
    clock_registers = read_register_power(Path(arguments.registers + ".clock_only.json"))
    probes = read_probes(arguments.probes)

    # kinds and units of every component
    kinds = {}
    for name, master in components.items():
        kind = kind_of(name, master)
        if kind is None:
            fail(f"no kind for instance {name} of master {master}")
        if master not in sizes:
            fail(f"no LEF size for {master}")
        kinds[name] = kind
    for name in netlist_instances:
        if name not in components:
            fail(f"netlist instance {name} is not in the DEF")
    for name in power:
        if name not in components:
            fail(f"instance {name} of the power table is not in the DEF")

    units = {}
    for name, kind in kinds.items():
        if kind in ("register", "clock_gate", "macro"):
            unit = named_unit(name)
            if unit is None:
                fail(f"no unit for {kind} {name}")
            units[name] = unit
    netlist = Netlist(netlist_instances, directions)
    connected = {}
    for name, kind in kinds.items():
        if kind in CONNECTED_KINDS and name in netlist_instances:
            unit = named_unit(name) or connected_unit(name, netlist, directions, units, True)
            unit = unit or connected_unit(name, netlist, directions, units, False) or "top"
            connected[name] = unit
    units.update(connected)

    # power groups, in watts
    def total(names):
        return sum(power[name][4] for name in names if name in power)

    by_kind = defaultdict(list)
    for name, kind in kinds.items():
        by_kind[kind].append(name)
    registers = by_kind["register"]
    for name in registers:
        if name not in workload_registers or name not in clock_registers:
            fail(f"register {name} is not in the second power run")
        if abs(workload_registers[name]["total"] - power[name][4]) > 1e-8:
            fail(f"register {name}: the second run's workload power {workload_registers[name]['total']} "
                 f"differs from sign-off's {power[name][4]}")
    clock_pin = {name: clock_registers[name]["internal"] for name in registers}

    macro_liberty = total(by_kind["macro"])
    macro_limits = 0.0
    macro_rows = []
    for name in sorted(by_kind["macro"]):
        master = components[name]
        if master not in macro_mw:
            fail(f"{arguments.limits} gives no macro_mw for {master}")
        macro_limits += macro_mw[master] * 1e-3
        macro_rows.append((name, master, power[name][4], macro_mw[master] * 1e-3))

    clock_tree = total(by_kind["clock_tree"])
    clock_branch = total(by_kind["clock_branch"])
    clock_gates = total(by_kind["clock_gate"])
    register_clock = sum(clock_pin.values())
    register_rest = total(registers) - register_clock
    combinational = defaultdict(float)
    for kind in CONNECTED_KINDS:
        for name in by_kind[kind]:
            combinational[units[name]] += power[name][4] if name in power else 0.0
    other = total(by_kind["scan_enable"]) + total(by_kind["spare"])
    physical = total(by_kind["tap"]) + total(by_kind["fill"])

    standard = figures["power_mw"] - figures["macro_power_mw"]
    grouped = (clock_tree + clock_branch + clock_gates + register_clock + register_rest + sum(combinational.values())
               + other + physical) * 1e3
    if abs(grouped - standard) > 0.005:
        fail(f"the groups add up to {grouped:.4f} mW, sign-off's standard cells to {standard:.4f} mW")
    if abs((macro_liberty + macro_limits) * 1e3 - figures["macro_power_mw"]) > 0.005:
        fail(f"macro Liberty and limits give {(macro_liberty + macro_limits) * 1e3:.4f} mW, "
             f"sign-off's macro power {figures['macro_power_mw']:.4f} mW")

    out = []
    grade = f"{arguments.grade_mhz:,} MHz"
    clock_rate = activity["clk"][0]
    period_s = figures["period_ns"] * 1e-9
    out.append(f"Tables generated by ``scripts/power_breakdown.py`` (``make power-breakdown``) for the {grade} grade, "
               f"from the layout whose DEF has SHA-256 {digest[:8]} and sign-off's outputs of it.\n")

    # power by group
    rows = []
    std_w = standard * 1e-3

    def row(label, watts, share=True):
        rows.append((label, mw(watts), pct(watts, std_w) if share else "--"))

    row("macros, Liberty power on the workload", macro_liberty, False)
    row(f"macros, the limits' figure ({len(macro_rows)} x {', '.join(f'{v:g}' for v in sorted(set(macro_mw.values())))} mW)",
        macro_limits, False)
    row("clock tree buffers", clock_tree)
    row("clock tree buffers of the macros' branches", clock_branch)
    row("clock gates", clock_gates)
    row("register clock pins (estimate)", register_clock)
    row("registers, less their clock pins", register_rest)
    for unit in UNIT_ORDER:
        if combinational.get(unit):
            row(f"combinational, {unit}", combinational[unit])
    row("scan enable tree and spare cells", other)
    row("standard cells, sum of the groups", grouped * 1e-3)
    out.append(heading("Power by group"))
    out.append(table(["Group", "mW", "Share of cells"], rows, "lrr"))
    out.append(f"\nSign-off gives power_mw {figures['power_mw']:.3f} and macro_power_mw {figures['macro_power_mw']:.3f}, "
               f"so {standard:.3f} mW of standard cells; the groups add up to {grouped:.3f} mW. "
               f"Its own split is clock {figures['clock_power_mw']:.3f}, sequential "
               f"{figures['sequential_power_mw']:.3f} and combinational {figures['combinational_power_mw']:.3f} mW.\n")

    # leakage by threshold class
    leakage = defaultdict(float)
    cells = Counter()
    for name, (master, internal, switching, leak, whole) in power.items():
        if kinds[name] in ("macro", "fill", "tap"):
            continue
        flavour = threshold(master)
        if flavour is None:
            fail(f"no threshold class for {master}")
        leakage[flavour] += leak
        cells[flavour] += 1
    def uw(watts):
        return f"{watts * 1e6:,.2f}"

    rows = [(flavour, cells[flavour], uw(leakage[flavour]), pct(leakage[flavour], sum(leakage.values())))
            for flavour in ("R", "L", "SL")]
    rows.append(("all standard cells", sum(cells.values()), uw(sum(leakage.values())), "100.0%"))
    macro_leakage = sum(power[name][3] for name in by_kind["macro"])
    rows.append(("macros", len(by_kind["macro"]), uw(macro_leakage), "--"))
    if abs((sum(leakage.values()) + macro_leakage) * 1e3 - figures["leakage_power_mw"]) > 0.001:
        fail(f"leakage of cells and macros {(sum(leakage.values()) + macro_leakage) * 1e3:.4f} mW differs from "
             f"sign-off's {figures['leakage_power_mw']:.4f} mW")
    out.append(heading("Leakage by threshold class"))
    out.append(table(["Class", "Cells", "Leakage (uW)", "Share"], rows, "lrrr"))

    # registers by unit, and the largest groups
    rows = []
    per_unit = defaultdict(lambda: [0, 0.0, 0.0])
    groups = defaultdict(lambda: [0, 0.0, 0.0])
    for name in registers:
        for bucket in (per_unit[units[name]], groups[register_group(name)]):
            bucket[0] += 1
            bucket[1] += power[name][4]
            bucket[2] += clock_pin[name]
    for unit in UNIT_ORDER:
        if unit in per_unit:
            count, whole, clock = per_unit[unit]
            rows.append((unit, count, mw(whole), mw(clock), mw(whole - clock)))
    rows.append(("all", len(registers), mw(total(registers)), mw(register_clock), mw(register_rest)))
    out.append(heading("Registers by unit"))
    out.append(table(["Unit", "Bits", "Workload (mW)", "Clock pins (mW)", "Rest (mW)"], rows, "lrrrr"))
    rows = []
    for group, (count, whole, clock) in sorted(groups.items(), key=lambda item: -item[1][1])[: arguments.top]:
        rows.append((f"``{group}``", count, mw(whole), mw(clock)))
    out.append(heading("Register groups of most power"))
    out.append(table(["Register group (all copies)", "Bits", "Workload (mW)", "Clock pins (mW)"], rows, "lrrr"))

    # clock gates: the registers behind each, by tracing clock pins back through the tree
    behind = Counter()
    gated_registers = set()
    free = 0
    for name in registers:
        master, pins = netlist_instances[name]
        if "CLK" not in pins:
            fail(f"register {name} has no CLK pin in the netlist")
        net = pins["CLK"][0]
        for _ in range(64):
            driver = netlist.driver.get(net)
            if driver is None or kinds.get(driver) not in ("clock_tree", "clock_branch", "clock_gate"):
                break
            if kinds[driver] == "clock_gate":
                break
            inputs = netlist.inputs(driver, directions)
            if len(inputs) != 1:
                fail(f"clock buffer {driver} has {len(inputs)} inputs")
            net = inputs[0]
        if driver is not None and kinds.get(driver) == "clock_gate":
            behind[driver] += 1
            gated_registers.add(name)
        elif driver is None:
            free += 1
        else:
            fail(f"register {name} is clocked through {driver}, which is neither a tree buffer nor a gate")
    gated = sum(behind.values())
    gated_clock = sum(clock_pin[name] for name in gated_registers)
    gates = sorted(name for name in by_kind["clock_gate"] if name.endswith(".u_icg"))
    if len(gates) != len(by_kind["clock_gate"]):
        fail("a clock gate is not an instance u_icg of the clock gate module")
    by_group = defaultdict(list)
    for gate in gates:
        pin = gate + ".GCLK"
        if pin not in activity:
            fail(f"no activity for {pin}")
        by_group[gate_group(gate)].append((activity[pin][0] / clock_rate, behind[gate]))
    out.append(heading("Clock gates"))
    out.append(f"\n{gated} of {len(registers)} register bits ({pct(gated, len(registers))}) are behind one of the "
               f"{len(gates)} clock gates, and {free} are clocked from the tree without a gate. A gate is open on the "
               f"share of cycles that its GCLK toggle rate gives against the clock's {sci(clock_rate)} toggles a second. "
               f"The clock pins of the free registers take {mw(register_clock - gated_clock)} mW and those of the gated "
               f"ones {mw(gated_clock)} mW (estimate).\n")
    rows = []
    for group, members in sorted(by_group.items(), key=lambda item: -sum(count for _, count in item[1])):
        opens = [share for share, _ in members]
        bits = sum(count for _, count in members)
        mean = sum(share * count for share, count in members) / bits if bits else sum(opens) / len(opens)
        spread = f"{open_share(min(opens))} to {open_share(max(opens))}" if len(opens) > 1 else "--"
        rows.append((f"``{group}``", len(members), bits, open_share(mean), spread))
    out.append(table(["Gate (all copies)", "Gates", "Bits", "Open", "Range"], rows, "lrrrr"))

    # clock tree buffers by what they clock: behind a gate, or ahead of free registers, gates or macros alone
    tree = by_kind["clock_tree"] + by_kind["clock_branch"]
    tree_kinds = ("clock_tree", "clock_branch")
    classes = defaultdict(lambda: [0, 0.0])
    for buffer in tree:
        net = netlist.inputs(buffer, directions)[0]
        gated_above = False
        for _ in range(64):
            driver = netlist.driver.get(net)
            if driver is None or kinds.get(driver) not in tree_kinds + ("clock_gate",):
                break
            if kinds[driver] == "clock_gate":
                gated_above = True
                break
            net = netlist.inputs(driver, directions)[0]
        sinks = set()
        pending = deque([buffer])
        while pending:
            for net in netlist.outputs(pending.popleft(), directions):
                for sink in netlist.sinks.get(net, []):
                    if kinds.get(sink) in tree_kinds:
                        pending.append(sink)
                    else:
                        sinks.add(kinds.get(sink))
        if gated_above:
            label = "behind a clock gate"
        elif sinks == {"register"}:
            label = "ahead of free registers alone"
        elif sinks == {"clock_gate"}:
            label = "ahead of clock gates alone"
        elif sinks == {"macro"}:
            label = "ahead of macros alone"
        else:
            label = "ahead of a mixture (trunk)"
        classes[label][0] += 1
        classes[label][1] += power[buffer][4] if buffer in power else 0.0
    rows = [(label, classes[label][0], mw(classes[label][1]), pct(classes[label][1], clock_tree + clock_branch))
            for label in ("ahead of free registers alone", "ahead of clock gates alone", "ahead of macros alone",
                          "ahead of a mixture (trunk)", "behind a clock gate") if label in classes]
    out.append(heading("Clock tree buffers by load"))
    out.append(table(["Clock tree buffers", "Cells", "mW", "Share of tree"], rows, "lrrr"))

    # macros: chip enable and the use of each access
    cycles = probes["cycles"]
    rows = []
    ce_pins = {}
    for name, master, liberty, limit in macro_rows:
        pin = name + ".ce_in"
        if pin not in activity:
            fail(f"no activity for {pin}")
        ce_pins[name] = activity[pin][1]
    depth_used = probes["depth_write"] + probes["depth_eval_plane"] + probes["depth_fit_read"]
    # a candidate whose plane is not valid is written, broadcast, evaluated and masked for nothing
    cand_used = (probes["cand_write"] - probes["cand_write_empty"] + probes["cand_broadcast"]
                 - probes["cand_broadcast_empty"] + probes["cand_pack_used"])
    mask_used = (probes["mask_write"] - probes["mask_write_empty"] + probes["mask_select"]
                 - probes["mask_select_empty"])
    ports = {
        "depth": (probes["depth_macro_ce"], depth_used),
        "cand": (probes["cand_macro_ce"], cand_used),
        "mask": (probes["mask_ce"], mask_used),
    }
    idle_internal = 0.0
    for name, master, liberty, limit in macro_rows:
        port = "depth" if "depth_ram" in name else "cand" if "cand_ram" in name else "mask" if "mask_ram" in name else None
        if port is None:
            fail(f"macro {name} is of no known port")
        ce, used = ports[port]
        idle_internal += power[name][1] * (1 - ce / cycles)
        rows.append((f"``{name.split('.')[1]}``", pct(ce, cycles), f"{100 * ce_pins[name]:.1f}%", pct(used, ce),
                     mw(power[name][1]), mw(power[name][2] + power[name][3]), mw(liberty)))
    out.append(heading("Macros"))
    out.append(f"\nThe cycle view counts {cycles} cycles of the workload run after reset.\n")
    out.append(table(["Macro", "CE high (cycles)", "CE duty (activity)", "CE cycles used", "Internal (mW)",
                      "Switching, leakage", "Liberty (mW)"], rows, "lrrrrrr"))
    out.append(f"\nThe Liberty views' internal power, which their clock pins carry whatever the chip enable, is "
               f"{mw(idle_internal)} mW on the cycles with chip enable low (estimate, in proportion to those cycles).\n")
    rows = [
        ("depth", "fill writes", probes["depth_write"]),
        ("depth", "evaluation reads, plane valid", probes["depth_eval_plane"]),
        ("depth", "evaluation reads, plane not valid", probes["depth_eval_read"] - probes["depth_eval_plane"]),
        ("depth", "fitter reads", probes["depth_fit_read"]),
        ("candidate", "fitter writes, plane valid", probes["cand_write"] - probes["cand_write_empty"]),
        ("candidate", "fitter writes, plane not valid", probes["cand_write_empty"]),
        ("candidate", "plane reads broadcast, plane valid", probes["cand_broadcast"] - probes["cand_broadcast_empty"]),
        ("candidate", "plane reads broadcast, plane not valid", probes["cand_broadcast_empty"]),
        ("candidate", "plane reads staged and overwritten", probes["cand_overwritten"]),
        ("candidate", "packer reads used in the record", probes["cand_pack_used"]),
        ("candidate", "packer reads not used", probes["cand_pack_read"] - probes["cand_pack_used"]),
        ("mask", "writes of a mask with a pixel", probes["mask_write"] - probes["mask_write_empty"]),
        ("mask", "writes of an empty mask", probes["mask_write_empty"]),
        ("mask", "selector reads of a mask with a pixel", probes["mask_select"] - probes["mask_select_empty"]),
        ("mask", "selector reads of an empty mask", probes["mask_select_empty"]),
    ]
    if probes["depth_read"] != probes["depth_eval_read"] + probes["depth_fit_read"]:
        fail("depth reads differ from evaluation and fitter reads together")
    if probes["cand_read"] != probes["cand_stage"] + probes["cand_pack_read"]:
        fail("candidate reads differ from plane and packer reads together")
    if probes["mask_read"] != probes["mask_select"]:
        fail("mask reads differ from the selector's loads")
    out.append(heading("Macro accesses"))
    out.append(table(["Port", "Access", "Cycles"], rows, "llr"))

    # toggles at the lane inputs
    seconds = cycles * period_s
    rows = []
    sources = (
        ("broadcast registers (offset, slope_y, valid)", 59, "bc", r"u_bcast\.(bc_offset|bc_sy|bc_valid)(\[\d+\])?\$"),
        ("slope_x copies into g_multiply", 104, "sx", r"u_bcast\.g_copy\[\d+\]\.bc_sx_copy\[\d+\]\$"),
        ("depth bus rd_q into the lanes", 384, "rd", r"u_depth_port\.g_channel\[\d+\]\.r1_row_(even|odd)\[\d+\]\$"),
    )
    for label, bits, key, pattern in sources:
        whole = probes[f"{key}_toggles"]
        idle = probes[f"{key}_toggles_idle"]
        invalid = probes[f"{key}_toggles_invalid"]
        # the same registers' outputs in sign-off's activity of the routed netlist
        outputs = [rate for pin, (rate, _) in activity.items() if re.match(pattern + r".*\.QN?$", pin)]
        if len(outputs) != bits:
            fail(f"{len(outputs)} register outputs of the {label} in the activity, {bits} expected")
        rows.append((label, bits, sci(whole / seconds), sci(sum(outputs)), sci(idle / seconds), pct(idle, whole),
                     sci(invalid / seconds), pct(invalid, whole)))
    out.append(heading("Lane input toggles"))
    out.append(table(["Inputs", "Bits", "Toggles/s", "Activity (/s)", "No read (/s)", "Share", "Plane not valid (/s)",
                      "Share"], rows, "lrrrrrrr"))
    out.append(f"\nOf the depth bus's toggles on cycles without an evaluation read, {probes['rd_toggles_fit']} of "
               f"{probes['rd_toggles_idle']} come with a fitter read.\n")

    # area by kind and by unit
    area = defaultdict(float)
    count = Counter()
    unit_area = defaultdict(lambda: defaultdict(float))
    for name, kind in kinds.items():
        size = sizes[components[name]]
        area[kind] += size
        count[kind] += 1
        if kind in CONNECTED_KINDS or kind in ("register", "clock_gate"):
            unit_area[units.get(name, "top")][kind] += size
    cell_kinds = [kind for kind, _ in KINDS if kind not in ("tap", "fill", "macro")]
    cell_area = sum(area[kind] for kind in cell_kinds)
    rows = [(label, KIND_RULES[kind], count[kind], f"{area[kind]:,.1f}",
             pct(area[kind], cell_area) if kind in cell_kinds else "--") for kind, label in KINDS]
    rows.append(("standard cells less taps and fill", "", sum(count[kind] for kind in cell_kinds), f"{cell_area:,.1f}",
                 "100.0%"))
    out.append(heading("Area by kind"))
    out.append(table(["Kind", "Recognised by", "Cells", "Area (um2)", "Share"], rows, "llrrr"))
    out.append(f"\nSign-off's cell_area_um2 is {figures['cell_area_um2']:,.1f}.\n")
    rows = []
    for unit in UNIT_ORDER:
        if unit not in unit_area:
            continue
        parts = unit_area[unit]
        logic = parts["logic"] + parts["remap"]
        buffers = parts["repair"] + parts["hold"] + parts["tie"]
        whole = sum(parts.values())
        rows.append((unit, f"{parts['register']:,.1f}", f"{logic:,.1f}", f"{buffers:,.1f}", f"{parts['clock_gate']:,.1f}",
                     f"{whole:,.1f}", pct(whole, cell_area)))
    out.append(heading("Area by unit"))
    out.append(table(["Unit", "Registers", "Logic", "Repair, hold, tie", "Clock gates", "All (um2)", "Share"], rows,
                     "lrrrrrr"))

    blocks = re.split(r"\n{2,}", "\n".join(out).strip("\n"))
    # sentences wrapped as in the records; tables and headings as they are
    blocks = [textwrap.fill(block, 78) if "\n" not in block else block for block in blocks]
    Path(arguments.output).write_text("\n\n".join(blocks) + "\n")
    print(f"power_breakdown: DEF SHA-256 {digest}")
    print(f"power_breakdown: groups {grouped:.3f} mW against {standard:.3f} mW of standard cells")
    print(f"PASS power_breakdown: wrote {arguments.output}")


def convert_activity(arguments):
    activity = read_activity(arguments.activity)
    with open(arguments.output, "w") as out:
        for name, (rate, duty) in activity.items():
            out.write(f"{name} {rate:g} {duty:g}\n")
    print(f"power_breakdown: {len(activity)} pins and ports of activity")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
convert = commands.add_parser("activity")
convert.add_argument("activity")
convert.add_argument("--output", required=True)
tables = commands.add_parser("tables")
tables.add_argument("--build", required=True)
tables.add_argument("--signoff", required=True)
tables.add_argument("--limits", required=True)
tables.add_argument("--lef", nargs="+", required=True)
tables.add_argument("--registers", required=True)
tables.add_argument("--probes", required=True)
tables.add_argument("--grade-mhz", type=int, required=True)
tables.add_argument("--top", type=int, default=12)
tables.add_argument("--output", required=True)
arguments = parser.parse_args()
if arguments.command == "activity":
    convert_activity(arguments)
else:
    breakdown(arguments)
