#!/usr/bin/env python3

import argparse
import collections
import json
import math
import os
import sys

# setup launches late and captures early at SS, hold the reverse at FF. A slack changes by sign times
# the change of the data arrival less that of the required time
SIDES = {
    "setup": {"scene": "slow", "corner": "SS", "launch": 1, "capture": 0, "sign": -1},
    "hold": {"scene": "fast", "corner": "FF", "launch": 0, "capture": 1, "sign": 1},
}
# the timer's full path reports give four digits, its path lists 0.1 fs
REPORT_TOLERANCE_PS = 0.06
LIST_TOLERANCE_PS = 0.01
BEYOND = "(beyond the listed paths)"
BUDGET_FIXED = "(port budget fixed)"
EDGES_APART = "(common part split)"

Path = collections.namedtuple("Path", "start start_kind launch end end_kind capture edge slack arrival required")


class CheckError(Exception):
    pass


def fields_of(path, expected):
    with open(path) as channel:
        for line, text in enumerate(channel, 1):
            fields = text.split()
            if len(fields) != expected:
                raise CheckError(f"{path}:{line}: unparsed line: {text.rstrip()}")
            yield line, fields


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{path}:{line}: not a number: {text}")
    if not math.isfinite(value):
        raise CheckError(f"{path}:{line}: not a finite number: {text}")
    return value


class Tree:
    def __init__(self, path):
        self.parent = {}
        self.kind = {}
        for line, (pin, parent, kind) in fields_of(path, 3):
            if kind not in ("source", "input", "driver", "sink"):
                raise CheckError(f"{path}:{line}: unknown kind {kind}")
            if pin in self.parent:
                raise CheckError(f"{path}:{line}: {pin} listed twice")
            self.parent[pin] = None if parent == "-" else parent
            self.kind[pin] = kind
        roots = [pin for pin, parent in self.parent.items() if parent is None]
        if len(roots) != 1:
            raise CheckError(f"{path}: {len(roots)} roots in the clock tree")
        self.root = roots[0]
        self.children = {pin: [] for pin in self.parent}
        for pin, parent in self.parent.items():
            if parent is not None:
                if parent not in self.parent:
                    raise CheckError(f"{path}: {pin} hangs from {parent}, which is not in the tree")
                self.children[parent].append(pin)

        # pins from the root down, each after its parent
        self.order = [self.root]
        for pin in self.order:
            self.order.extend(self.children[pin])
        if len(self.order) != len(self.parent):
            raise CheckError(f"{path}: {len(self.parent) - len(self.order)} pins do not hang from the root")
        self.ancestors = {}
        for pin in self.order:
            parent = self.parent[pin]
            self.ancestors[pin] = [pin] + (self.ancestors[parent] if parent else [])
        self.commons = {}

    # the common pin as the timer takes it for its credit: the clock pin of a register that captures its
    # own data, else the last driver pin on both paths, also where one clock pin lies on the other's path,
    # as a clock gate's does
    def common(self, first, second):
        if first == second:
            return first
        key = (first, second)
        if key not in self.commons:
            above = set(self.ancestors[second])
            found = [pin for pin in self.ancestors[first] if pin in above and self.kind[pin] in ("driver", "source")]
            if not found:
                raise CheckError(f"{first} and {second} share no pin of the clock tree")
            self.commons[key] = found[0]
        return self.commons[key]


# early and late arrival of the rising clock by pin and corner; a tree pin sees one edge of it, a
# register output both
def read_arrivals(path, pins, single_edge):
    arrivals = {}
    for line, (pin, scene, rise_early, rise_late, fall_early, fall_late) in fields_of(path, 6):
        if pin not in pins:
            raise CheckError(f"{path}:{line}: {pin} is not listed")
        edges = {}
        for edge, early, late in (("rise", rise_early, rise_late), ("fall", fall_early, fall_late)):
            if (early, late) != ("---", "---"):
                edges[edge] = (number(early, path, line), number(late, path, line))
        if not edges or (single_edge and len(edges) != 1):
            raise CheckError(f"{path}:{line}: the rising clock reaches {pin} as {len(edges)} edges")
        arrivals.setdefault(pin, {})[scene] = next(iter(edges.values())) if single_edge else edges
    for pin in pins:
        for scene in ("slow", "fast"):
            if scene not in arrivals.get(pin, {}):
                raise CheckError(f"{path}: no {scene} arrival at {pin}")
    return arrivals


def read_paths(path, tree, owners):
    paths = []
    for line, fields in fields_of(path, 10):
        start, start_kind, launch, end, end_kind, capture, edge = fields[:7]
        slack, arrival, required = (number(text, path, line) for text in fields[7:])
        if start_kind not in ("pin", "port") or end_kind not in ("pin", "port") or edge not in ("rise", "fall"):
            raise CheckError(f"{path}:{line}: unparsed kinds {start_kind} {end_kind} {edge}")
        for pin in (launch, capture):
            if pin != "-" and pin not in tree.parent:
                raise CheckError(f"{path}:{line}: clock pin {pin} is not in the clock tree")
        if start_kind == "pin" and (launch == "-" or owners.get(start) != launch):
            raise CheckError(f"{path}:{line}: path from {start}, which is no output of the register clocked at {launch}")
        if end_kind == "pin" and capture == "-":
            raise CheckError(f"{path}:{line}: path to {end} without a capture clock pin")
        if min(abs(required - arrival - slack), abs(arrival - required - slack)) > LIST_TOLERANCE_PS:
            raise CheckError(f"{path}:{line}: slack {slack} is no difference of arrival {arrival} and required {required}")
        paths.append(Path(start, start_kind, None if launch == "-" else launch, end, end_kind,
                          None if capture == "-" else capture, edge, slack, arrival, required))
    if not paths:
        raise CheckError(f"{path}: no path")
    return paths


# one side at one clock factor: clock arrivals, register output arrivals and path lists
class Timing:
    def __init__(self, side, tree, clock, outputs, paths):
        self.side = side
        self.scene = SIDES[side]["scene"]
        self.tree = tree
        self.clock = clock
        self.outputs = outputs
        self.paths = paths
        self.offsets = None

    def launch_at(self, pin):
        return self.clock[pin][self.scene][SIDES[self.side]["launch"]]

    def capture_at(self, pin):
        return 0.0 if pin is None else self.clock[pin][self.scene][SIDES[self.side]["capture"]]

    # the timer credits the common part of a register's clock pin with the capture pin or with an
    # output's reference pin, and none to an input port's reference pin
    def credit(self, path):
        if path.start_kind == "port" or path.capture is None:
            return 0.0
        early, late = self.clock[self.tree.common(path.launch, path.capture)][self.scene]
        return late - early

    def output_delay(self, pin, clock_pin, edge):
        arrivals = self.outputs[pin][self.scene]
        if edge not in arrivals:
            return None
        return arrivals[edge][SIDES[self.side]["launch"]] - self.launch_at(clock_pin)

    # the required time less the capture clock arrival and the credit: period, uncertainty and the
    # setup or hold time, which every path to an endpoint and edge shares
    def required_offsets(self):
        if self.offsets is not None:
            return self.offsets
        sign = SIDES[self.side]["sign"]
        self.offsets = {}
        for path in self.paths:
            value = path.required - self.capture_at(path.capture) + sign * self.credit(path)
            key = (path.end, path.edge)
            if key in self.offsets and abs(self.offsets[key] - value) > LIST_TOLERANCE_PS:
                raise CheckError(f"{self.side}: paths to {path.end} ({path.edge}) leave required times that differ by "
                                 f"{abs(self.offsets[key] - value):.4f} ps beyond the clock arrival and credit read")
            self.offsets.setdefault(key, value)
        return self.offsets


# the change of a data arrival that costs most slack
def adverse(side, values):
    return max(values) if SIDES[side]["sign"] < 0 else min(values)


# changes of one side from the clock factor of the common part to those of the launch and capture branches
class Case:
    def __init__(self, timings, common_factor, launch_factor, capture_factor, owners):
        self.factors = (common_factor, launch_factor, capture_factor)
        base = timings[common_factor]
        launch = timings[launch_factor]
        capture = timings[capture_factor]
        self.side = base.side
        self.tree = base.tree
        self.launch = {pin: launch.launch_at(pin) - base.launch_at(pin) for pin in self.tree.parent}
        self.capture = {pin: capture.capture_at(pin) - base.capture_at(pin) for pin in self.tree.parent}
        self.base_offsets = base.required_offsets()
        self.capture_offsets = capture.required_offsets()

        # delay from the clock pin to each register output, which follows the clock's slew; the worse edge
        self.output = {}
        for pin, clock_pin in owners.items():
            changes = []
            for edge in ("rise", "fall"):
                before = base.output_delay(pin, clock_pin, edge)
                after = launch.output_delay(pin, clock_pin, edge)
                if (before is None) != (after is None):
                    raise CheckError(f"{pin} has a {edge} output at one clock factor only")
                if before is not None:
                    changes.append(after - before)
            self.output[pin] = adverse(self.side, changes)

        # most adverse launch, clock and output together, among the register clock pins below each pin
        by_clock_pin = {}
        for pin, clock_pin in owners.items():
            by_clock_pin.setdefault(clock_pin, []).append(self.output[pin])
        self.below = {}
        for pin in reversed(self.tree.order):
            values = [self.below[child] for child in self.tree.children[pin] if child in self.below]
            if pin in by_clock_pin:
                values.append(self.launch[pin] + adverse(self.side, by_clock_pin[pin]))
            if values:
                self.below[pin] = adverse(self.side, values)

    def offset_change(self, end, edge):
        if (end, edge) not in self.capture_offsets:
            raise CheckError(f"{self.side}: no path to {end} ({edge}) at clock factor {self.factors[2]}")
        return self.capture_offsets[(end, edge)] - self.base_offsets[(end, edge)]

    # slack change of a listed path, and its common pin. A port path is taken both ways: with the
    # reference pin's branch, and with the port budget fixed while the register's whole clock path moves
    def path_change(self, path):
        sign = SIDES[self.side]["sign"]
        offset = self.offset_change(path.end, path.edge)
        output = self.output[path.start] if path.start_kind == "pin" else 0.0
        candidates = []
        if path.launch is not None and path.capture is not None:
            common = self.tree.common(path.launch, path.capture)
            arrival = self.launch[path.launch] - self.launch[common] + output
            required = self.capture[path.capture] - self.capture[common] + offset
            candidates.append((sign * (arrival - required), common))
        # a setup check's edges are a cycle apart, and the top's wires may couple to the common part
        # differently at each: the launch and capture clock paths then move whole
        if self.side == "setup" and path.launch is not None and path.capture is not None:
            arrival = self.launch[path.launch] + output
            required = self.capture[path.capture] + offset
            candidates.append((sign * (arrival - required), EDGES_APART))
        if path.start_kind == "port" or path.end_kind == "port":
            arrival = 0.0 if path.start_kind == "port" else self.launch[path.launch] + output
            required = offset if path.end_kind == "port" else self.capture[path.capture] + offset
            candidates.append((sign * (arrival - required), BUDGET_FIXED))
        if not candidates:
            raise CheckError(f"path {path.start} -> {path.end} has neither clock pins nor a port")
        return min(candidates, key=lambda item: item[0])

    # slack change of any path to an endpoint, whatever its launch: for each pin above the capture pin,
    # the most adverse launch below it, and the port paths taken both ways
    def unlisted_change(self, end, end_kind, capture, edge):
        sign = SIDES[self.side]["sign"]
        offset = self.offset_change(end, edge)
        candidates = []
        if capture is not None:
            for common in self.tree.ancestors[capture]:
                if common in self.below:
                    arrival = self.below[common] - self.launch[common]
                    required = self.capture[capture] - self.capture[common] + offset
                    candidates.append(sign * (arrival - required))
            if end_kind != "port":
                candidates.append(-sign * (self.capture[capture] + offset))
        if end_kind == "port":
            candidates.append(sign * (self.below[self.tree.root] - offset))
            candidates.append(-sign * offset)
        return min(candidates)

    def largest_branch_change(self):
        largest = 0.0
        for pin in self.tree.order:
            for common in self.tree.ancestors[pin]:
                largest = max(largest, abs(self.launch[pin] - self.launch[common]),
                              abs(self.capture[pin] - self.capture[common]))
        return largest


# the worst paths in the timer's own reports must carry the clock pins, arrivals and credit that the
# bounds are computed from
def cross_check(directory, timing, factor, reference):
    side = timing.side
    sign = SIDES[side]["sign"]
    by_end = {}
    for path in timing.paths:
        by_end.setdefault(path.end, []).append(path)
    checked = 0
    for part in ("worst", "inputs", "outputs"):
        file = os.path.join(directory, f"{side}_clock{factor}_{part}.json")
        try:
            with open(file) as channel:
                report = json.load(channel)
        except (OSError, ValueError) as error:
            raise CheckError(f"{file}: {error}")
        checks = report.get("checks")
        if not checks:
            raise CheckError(f"{file}: no path in the report")
        for item in checks:
            try:
                start = item["startpoint"]
                end = item["endpoint"]
                source = item["source_clock_path"][-1]
                # an output budget's reference pin is no clock path of the report
                target = item["target_clock_path"][-1] if item["type"] != "output_delay" else None
                # the credit moves the required time later for setup and earlier for hold
                credit = -sign * item["crpr"] * 1e12
                slack = item["slack"] * 1e12
            except (KeyError, IndexError, TypeError) as error:
                raise CheckError(f"{file}: unparsed path {item.get('startpoint')} -> {item.get('endpoint')}: {error}")
            listed = [path for path in by_end.get(end, []) if path.start == start]
            if not listed:
                raise CheckError(f"{file}: path {start} -> {end} is not in the list of paths")
            path = min(listed, key=lambda path: path.slack)
            problems = []
            if abs(path.slack - slack) > REPORT_TOLERANCE_PS:
                problems.append(f"slack {slack:.2f} ps, listed {path.slack:.2f} ps")
            if source["pin"] != path.launch:
                problems.append(f"launch clock pin {source['pin']}, listed {path.launch}")
            if target is not None and target["pin"] != path.capture:
                problems.append(f"capture clock pin {target['pin']}, listed {path.capture}")
            if (target is None) != (path.end_kind == "port"):
                problems.append(f"a path of type {item['type']} to a {path.end_kind}")
            if not problems:
                launch_at = timing.launch_at(path.launch)
                if abs(source["arrival"] * 1e12 - launch_at) > REPORT_TOLERANCE_PS:
                    problems.append(f"launch arrival {source['arrival'] * 1e12:.2f} ps, read {launch_at:.2f} ps")
                if target is not None:
                    capture_at = timing.capture_at(path.capture)
                    if abs(target["arrival"] * 1e12 - capture_at) > REPORT_TOLERANCE_PS:
                        problems.append(f"capture arrival {target['arrival'] * 1e12:.2f} ps, read {capture_at:.2f} ps")
                if abs(credit - timing.credit(path)) > REPORT_TOLERANCE_PS:
                    problems.append(f"credit {credit:.2f} ps, {timing.credit(path):.2f} ps from the common pin")
            if (path.start_kind == "port" and path.launch != reference) or (path.end_kind == "port" and path.capture != reference):
                problems.append(f"port path not timed from the reference pin {reference}")
            if problems:
                raise CheckError(f"{file}: {start} -> {end} at clock factor {factor}: " + "; ".join(problems))
            checked += 1
    return checked


def judge(side, directory, tree, owners, clock, outputs, factors, path_count, reference, report_lines, summary):
    timings = {}
    lists = {}
    for factor in factors:
        paths = read_paths(os.path.join(directory, f"{side}_clock{factor}.txt"), tree, owners)
        timings[factor] = Timing(side, tree, clock[factor], outputs[factor], paths)
        lists[factor] = {}
        for path in paths:
            lists[factor].setdefault((path.end, path.edge), []).append(path)
    keys = set(lists[factors[0]])
    if set(lists[factors[1]]) != keys:
        difference = keys.symmetric_difference(lists[factors[1]])
        raise CheckError(f"{side}: the endpoints differ between the clock factors, such as {min(difference)}")
    ends = {end for end, edge in keys}
    with open(os.path.join(directory, f"{side}_endpoints.txt")) as listing:
        seen = {line.strip() for line in listing if line.strip()}
    if seen != ends:
        raise CheckError(f"{side}: the timer sees {len(seen)} endpoints, {len(ends)} have listed paths, "
                         f"such as {min(seen.symmetric_difference(ends))} in one only")
    checked = sum(cross_check(directory, timings[factor], factor, reference) for factor in factors)

    # every factor for the common part, the launch branch and the capture branch, the uniform cases too
    bounds = {}
    largest = 0.0
    for common_factor in factors:
        for launch_factor in factors:
            for capture_factor in factors:
                case = Case(timings, common_factor, launch_factor, capture_factor, owners)
                largest = max(largest, case.largest_branch_change())
                for (end, edge), paths in lists[common_factor].items():
                    candidates = []
                    for path in paths:
                        change, common = case.path_change(path)
                        candidates.append((path.slack + change, path.slack, path.start, path.launch, common))
                    if len(paths) >= path_count:
                        slack = max(path.slack for path in paths)
                        change = case.unlisted_change(end, paths[0].end_kind, paths[0].capture, edge)
                        candidates.append((slack + change, slack, BEYOND, None, None))
                    bound, slack, start, launch, common = min(candidates, key=lambda item: item[0])
                    if end not in bounds or bound < bounds[end]["bound"]:
                        bounds[end] = {"bound": bound, "slack": slack, "case": case.factors, "edge": edge,
                                       "start": start, "launch": launch, "capture": paths[0].capture, "common": common}

    truncated = sum(len(paths) >= path_count for factor in factors for paths in lists[factor].values())
    beyond = sum(item["start"] == BEYOND for item in bounds.values())
    listed = sum(len(timings[factor].paths) for factor in factors)
    pairs = len({(path.start, path.end) for factor in factors for path in timings[factor].paths})
    corner = SIDES[side]["corner"]
    report_lines.append(f"{side} at {corner}, in ps: bound, slack it starts from, clock factors of the common part, "
                        f"launch branch and capture branch, endpoint and edge, start of the path, and the common pin, "
                        f"{BUDGET_FIXED} where a port's budget stays at the common part's factor while the register's "
                        f"whole clock path takes the other, or {EDGES_APART} where a setup check's launch and capture "
                        f"clock paths each take their branch's factor from the root")
    for end in sorted(bounds, key=lambda end: (bounds[end]["bound"], end)):
        item = bounds[end]
        report_lines.append(f"{side} {item['bound']:9.2f} {item['slack']:9.2f}  {'/'.join(item['case'])}  {end} "
                            f"{item['edge']}  {item['start']}  {item['common'] or '-'}")
    report_lines.append("")

    worst_end = min(bounds, key=lambda end: (bounds[end]["bound"], end))
    worst = bounds[worst_end]
    summary.append(f"m7_clock_split: {side} at {corner}: {len(bounds)} endpoints judged, every one that the timer "
                   f"sees; {listed} paths listed at the two clock factors, up to {path_count} an endpoint and edge, "
                   f"between {pairs} pairs of start and endpoint; the timer's full report of {checked} paths agrees "
                   f"with the clock pins, arrivals and common path credit read")
    summary.append(f"m7_clock_split: {side} at {corner}: {truncated} lists of an endpoint and edge are full. The paths "
                   f"beyond them are bounded by the last listed slack with the most adverse change that any register "
                   f"clock pin can launch against the endpoint's capture pin; that bound is the worst on {beyond} "
                   f"endpoints. Largest change of a branch in the tree {largest:.2f} ps")
    summary.append(f"m7_clock_split: worst {side} bound {worst['bound']:.2f} ps at {worst_end} ({worst['edge']}), "
                   f"path from {worst['start']}, slack {worst['slack']:.2f} ps at clock factor {worst['case'][0]}; "
                   f"common part at {worst['case'][0]}, launch branch at {worst['case'][1]}, capture branch at "
                   f"{worst['case'][2]}; launch clock pin {worst['launch'] or '-'}, capture clock pin "
                   f"{worst['capture'] or '-'}, common pin {worst['common'] or '-'}")
    return worst["bound"], worst_end, len(bounds)


def main():
    parser = argparse.ArgumentParser(
        description="Bounds the setup and hold slack of every endpoint with the clock tree's common part, launch "
                    "branch and capture branch each at either of two M7 coupling factors, from the timing at each "
                    "factor alone. For setup the common part may also take each branch's factor, since its two "
                    "edges are a cycle apart.")
    parser.add_argument("directory", help="folder of the timer's lists, which also takes the report")
    parser.add_argument("--factors", nargs=2, required=True, help="the two clock factors")
    parser.add_argument("--paths", type=int, required=True, help="paths listed per endpoint and edge")
    parser.add_argument("--reference", required=True, help="clock pin of the port budgets, or -")
    arguments = parser.parse_args()
    directory = arguments.directory
    factors = arguments.factors
    reference = None if arguments.reference == "-" else arguments.reference

    tree = Tree(os.path.join(directory, "tree.txt"))
    if reference is not None and reference not in tree.parent:
        raise CheckError(f"reference pin {reference} is not in the clock tree")
    owners = {}
    for line, (pin, clock_pin) in fields_of(os.path.join(directory, "outputs.txt"), 2):
        if tree.kind.get(clock_pin) != "sink":
            raise CheckError(f"outputs.txt:{line}: {clock_pin} is no register clock pin of the tree")
        owners[pin] = clock_pin
    clock = {factor: read_arrivals(os.path.join(directory, f"arrivals_clock{factor}.txt"), tree.parent, True)
             for factor in factors}
    outputs = {factor: read_arrivals(os.path.join(directory, f"outputs_clock{factor}.txt"), owners, False)
               for factor in factors}

    report_lines = []
    summary = []
    verdicts = []
    for side in SIDES:
        bound, end, count = judge(side, directory, tree, owners, clock, outputs, factors, arguments.paths, reference,
                                  report_lines, summary)
        verdicts.append((side, SIDES[side]["corner"], bound, end, count))
    with open(os.path.join(directory, "m7_clock_split.txt"), "w") as report:
        report.write("\n".join(report_lines))

    for line in summary:
        print(line)
    missed = []
    for side, corner, bound, end, count in verdicts:
        verdict = "MISS" if bound < 0 else "MET "
        print(f"{verdict} {side:5s} at {corner} with the clock tree split: worst bound {bound:.2f} ps at {end}, "
              f"{count} endpoints")
        if bound < 0:
            missed.append(f"{side} {bound:.2f} ps at {end}")
    for side, corner, bound, end, count in verdicts:
        print(f"FIGURE m7_clock_split_{side}_ps {bound:.2f}")
    if missed:
        print(f"FAIL bound with the clock tree split: {', '.join(missed)}")
        return 1
    print(f"PASS setup and hold bounds met with the clock tree split (worst {min(item[2] for item in verdicts):.2f} ps)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"FAIL m7_clock_split: {error}")
        sys.exit(1)
