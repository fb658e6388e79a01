import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

from gate_netlist import Netlist

ROOT = Path(__file__).resolve().parent.parent


def cut_reset(netlist_path, prefix):
    # the register's D pin is fed from its own output through an inverter, so it keeps its
    # power-up value as a register without reset would
    netlist = Netlist(netlist_path)
    matches = [name for name, master in netlist.cells.items() if name.startswith(prefix) and master.startswith("SDFH")]
    if len(matches) != 1:
        raise ValueError(f"{len(matches)} scan flip-flops in {netlist_path} start with {prefix}")
    flop = matches[0]
    output = netlist.pins[flop]["QN"]
    text = Path(netlist_path).read_text()
    instance_re = re.compile(r"^(\s*SDFH\w+\s+\\" + re.escape(flop) + r"\s.*?;)", re.M | re.S)
    found = instance_re.search(text)
    if not found:
        raise ValueError(f"{flop} not found as written in {netlist_path}")
    body = re.sub(r"\.D\(\s*(\\\S+\s|[^()]*?)\s*\)", ".D(reset_cut_hold)", found.group(1))
    text = text[:found.start()] + body + text[found.end():]
    end = text.rindex("endmodule")
    text = text[:end] + f" INVx1_ASAP7_75t_R reset_cut_inverter (.A({output}),\n    .Y(reset_cut_hold));\n" + text[end:]
    header_end = text.index(");", text.index("module")) + 2
    return text[:header_end] + "\n wire reset_cut_hold;" + text[header_end:], flop


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of the RTL or a netlist")
    parser.add_argument("design", help="a netlist, or 'rtl' for the sources of the design file")
    parser.add_argument("--design-file", default="design.json", help="the build's design file, for 'rtl'")
    parser.add_argument("work_dir", type=Path)
    parser.add_argument("--models", required=True, help="file list of the models that the design needs")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {log}")
    parser.add_argument("--cut-reset", metavar="REGISTER", help="simulate a copy of the netlist in which this register has no reset")
    options = parser.parse_args()

    options.work_dir.mkdir(parents=True, exist_ok=True)
    try:
        if options.design == "rtl":
            design = json.loads((ROOT / options.design_file).read_text())
            sources = [str(ROOT / name) for name in design["files"]]
        else:
            netlist_path = Path(options.design)
            if options.cut_reset:
                text, flop = cut_reset(netlist_path, options.cut_reset)
                netlist_path = options.work_dir / "reset_cut.v"
                netlist_path.write_text(text)
                print(f"reset x: {flop} has lost its reset in {netlist_path}")
            Netlist(netlist_path)
            sources = [str(netlist_path.resolve())]
        models = Path(options.models).read_text().split()
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"reset x: cannot read the design: {error}")

    file_list = options.work_dir / "reset_x.f"
    file_list.write_text("\n".join(models + sources + [str(ROOT / "tb" / "reset_x_tb.sv")]) + "\n")
    log = options.work_dir / "reset_x.log"
    log.unlink(missing_ok=True)
    command = options.simulator.format(files=file_list, top="reset_x_tb", log=log)
    status = subprocess.run(command, shell=True).returncode

    lines = log.read_text().splitlines() if log.is_file() else []
    reports = [line for line in lines if line.startswith("reset x: ")]
    for line in reports:
        print(line)
    verdicts = [line for line in reports if line in ("reset x: pass", "reset x: FAIL")]
    if status != 0 or verdicts != ["reset x: pass"]:
        if not verdicts:
            print("\n".join(lines[-10:]))
            print(f"reset x: the simulation ended without a verdict (exit {status})")
        sys.exit(1)


if __name__ == "__main__":
    main()
