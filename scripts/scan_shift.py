import argparse
import re
import subprocess
import sys
from pathlib import Path

from gate_netlist import Netlist, plain_name

CHAIN_RE = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s*$")


def read_chains(path):
    chains = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip():
                continue
            header = CHAIN_RE.match(line)
            if header:
                index, scan_in, scan_out, length = header.groups()
                chains.append({"index": int(index), "scan_in": scan_in, "scan_out": scan_out,
                               "length": int(length), "flops": []})
            elif line.startswith(" ") and chains:
                chains[-1]["flops"].append(plain_name(line))
            else:
                raise ValueError(f"{path}:{number}: line not understood: {line.rstrip()}")
    if not chains:
        raise ValueError(f"{path}: no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise ValueError(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flip-flops, its header {chain['length']}")
    return chains


def trace_back(netlist, net, chain):
    # walk back from a scan input or scan output through buffers and inverters to the driving flip-flop or port
    inverted = 0
    seen = set()
    while True:
        if net in seen:
            raise ValueError(f"chain {chain['index']}: loop of buffers at {net}")
        seen.add(net)
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        if net not in netlist.drivers:
            if net in netlist.ports or net.split("[")[0] in netlist.ports:
                return inverted, net
            raise ValueError(f"chain {chain['index']}: net {net} has no driver")
        cell, pin = netlist.drivers[net]
        master = netlist.cells[cell]
        if master.startswith("SDFH") and pin == "QN":
            return inverted, cell
        if master.startswith("BUF") or master.startswith("HB"):
            net = netlist.pins[cell]["A"]
        elif master.startswith("INV") or master.startswith("CKINV"):
            inverted += 1
            net = netlist.pins[cell]["A"]
        else:
            raise ValueError(f"chain {chain['index']}: {cell} ({master}) drives the chain at {net}")


def read_chain(netlist, chain):
    # every scan flip-flop has only QN, so each stage of the chain inverts once; the wiring is
    # also held to the order of the chain list
    inverted = 0
    misplaced = []
    previous = chain["scan_in"]
    for position, flop in enumerate(chain["flops"]):
        master = netlist.cells.get(flop)
        if master is None:
            raise ValueError(f"chain {chain['index']}: {flop} is not in the netlist")
        if not master.startswith("SDFH"):
            raise ValueError(f"chain {chain['index']}: {flop} is a {master}, not a scan flip-flop with QN")
        stage_inverted, source = trace_back(netlist, netlist.pins[flop]["SI"], chain)
        inverted += 1 + stage_inverted
        if source != previous:
            misplaced.append(f"flip-flop {position} ({flop}) is fed by {source}, not {previous}")
        previous = flop
    stage_inverted, source = trace_back(netlist, chain["scan_out"], chain)
    inverted += stage_inverted
    if source != previous:
        misplaced.append(f"{chain['scan_out']} is fed by {source}, not {previous}")
    return inverted % 2, misplaced


def break_chain(netlist_path, chains, target):
    # exchange the scan inputs of two neighbouring flip-flops in the middle of one chain, so
    # that one flip-flop feeds itself and the chain is one stage short
    chain = next((chain for chain in chains if chain["index"] == target), None)
    if chain is None:
        raise ValueError(f"no chain {target}")
    middle = len(chain["flops"]) // 2
    first, second = chain["flops"][middle], chain["flops"][middle + 1]
    text = Path(netlist_path).read_text()
    instance_re = re.compile(r"^(\s*SDFH\w+\s+)(\\\S+\s|\w+\s)(.*?;)", re.M | re.S)
    scan_input_re = re.compile(r"\.SI\(\s*(\\\S+\s|[^()]*?)\s*\)")

    scan_inputs = {}
    for found in instance_re.finditer(text):
        instance = plain_name(found.group(2))
        if instance in (first, second):
            scan_inputs[instance] = scan_input_re.search(found.group(3)).group(1)
    if len(scan_inputs) != 2:
        raise ValueError(f"could not find {first} and {second} in {netlist_path}")

    def swap(found):
        instance = plain_name(found.group(2))
        if instance not in scan_inputs:
            return found.group(0)
        other = second if instance == first else first
        body = scan_input_re.sub(lambda _: f".SI({scan_inputs[other]})", found.group(3))
        return found.group(1) + found.group(2) + body

    return instance_re.sub(swap, text), first, second


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a stitched netlist")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("work_dir", type=Path)
    parser.add_argument("--models", required=True, help="file list of the cell and macro models")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {log}")
    parser.add_argument("--break-chain", type=int, help="simulate a copy with this chain broken")
    options = parser.parse_args()

    try:
        chains = read_chains(options.chains)
        netlist_path = options.netlist
        options.work_dir.mkdir(parents=True, exist_ok=True)
        if options.break_chain is not None:
            text, first, second = break_chain(options.netlist, chains, options.break_chain)
            netlist_path = options.work_dir / "broken.v"
            netlist_path.write_text(text)
            print(f"scan shift: chain {options.break_chain} broken in {netlist_path}: scan inputs of {first} and {second} exchanged")
        netlist = Netlist(netlist_path)

        # full scan: every flip-flop of the netlist sits in exactly one chain
        listed = [flop for chain in chains for flop in chain["flops"]]
        flops = {name for name, master in netlist.cells.items() if master.startswith(("SDF", "DFF", "DHL", "DLL"))}
        if len(set(listed)) != len(listed):
            raise ValueError("a flip-flop is listed in two chains")
        outside = sorted(flops - set(listed))
        if outside:
            raise ValueError(f"{len(outside)} flip-flops are in no chain, such as {outside[0]}")
        parities = {}
        misplaced = {}
        for chain in chains:
            parities[chain["index"]], misplaced[chain["index"]] = read_chain(netlist, chain)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"scan shift: cannot read the design: {error}")

    # chain figures for the bench
    words = [str(Path(__file__).resolve().parent.parent / "tb" / "scan_shift_tb.sv"), str(Path(netlist_path).resolve())]
    words += Path(options.models).read_text().split()
    words.append(f"+chains={len(chains)}")
    for chain in chains:
        words.append(f"+chain{chain['index']}_length={chain['length']}")
        words.append(f"+chain{chain['index']}_invert={parities[chain['index']]}")
    file_list = options.work_dir / "scan_shift.f"
    file_list.write_text("\n".join(words) + "\n")

    log = options.work_dir / "scan_shift.log"
    log.unlink(missing_ok=True)
    command = options.simulator.format(files=file_list, top="scan_shift_tb", log=log)
    status = subprocess.run(command, shell=True).returncode
    lines = log.read_text().splitlines() if log.is_file() else []
    results = [line for line in lines if line.startswith("scan chain ")]
    summary = [line for line in lines if re.match(r"^scan shift: \d+ passed, \d+ failed$", line)]
    for line in results + summary:
        print(line)
    wiring_faults = 0
    for chain in chains:
        for fault in misplaced[chain["index"]]:
            print(f"scan chain {chain['index']}: wiring differs from the chain list: {fault}")
            wiring_faults += 1

    passed = sum(1 for line in results if re.match(r"^scan chain \d+: pass\b", line))
    failed = len(results) - passed
    if status != 0 or len(results) != len(chains) or len(summary) != 1 or failed or wiring_faults:
        if len(results) != len(chains) or len(summary) != 1:
            print("\n".join(lines[-10:]))
            print(f"scan shift: the simulation reported {len(results)} of {len(chains)} chains (exit {status})")
        sys.exit(1)


if __name__ == "__main__":
    main()
