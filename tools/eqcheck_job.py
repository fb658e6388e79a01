import argparse
import re
import shutil
import sys
from pathlib import Path


def without_output(text, port):
    # the port leaves the module's list and becomes an internal wire, so the cells that drive it stay legal
    head, separator, rest = text.partition(");")
    head, count = re.subn(rf",\s*{port}\b|\b{port}\s*,", "", head, count=1)
    rest, declared = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?){port}\s*;", rf"\1wire\2{port};", rest, count=1, flags=re.M)
    if count != 1 or declared != 1:
        raise ValueError(f"output {port} not found in the module header")
    return head + separator + rest


def with_outputs_exchanged(text, first, second):
    # a wiring fault for the bad-input run: the drivers of two output bits trade places
    pattern = re.compile(r"\.Y\(\s*(" + re.escape(first) + "|" + re.escape(second) + r")\s*\)")
    text, count = pattern.subn(lambda found: f".Y({second if found.group(1) == first else first})", text)
    if count != 2:
        raise ValueError(f"{first} and {second} are not each driven by one cell output")
    return text


def main():
    parser = argparse.ArgumentParser(description="inputs and job file of one eqcheck run")
    parser.add_argument("run_dir", type=Path, help="real folder in which eqcheck runs")
    parser.add_argument("--reference", required=True, type=Path, help="the reference of gatesyn ref")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--stages", required=True, type=Path, help="gatesyn's --stages folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--reset", required=True, help="NAME=LEVEL")
    parser.add_argument("--reset-cycles", type=int, required=True)
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE, an input held in the check")
    parser.add_argument("--remove-output", action="append", default=[])
    parser.add_argument("--exchange-outputs", nargs=2, metavar="PORT", help="a broken copy: two output bits exchanged")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget-wall-s", type=int, required=True)
    options = parser.parse_args()

    run_dir = options.run_dir.resolve()
    if run_dir != Path(str(options.run_dir.absolute())).resolve() or any(part.is_symlink() for part in [run_dir, *run_dir.parents]):
        sys.exit(f"eqcheck_job: {options.run_dir} passes through a symbolic link")
    inputs = run_dir / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)

    try:
        shutil.copyfile(options.reference, inputs / "ref.v")
        shutil.copyfile(f"{options.reference}.boxes", inputs / "ref.v.boxes")
        text = options.netlist.read_text()
        for port in options.remove_output:
            text = without_output(text, port)
        if options.exchange_outputs:
            text = with_outputs_exchanged(text, *options.exchange_outputs)
        (inputs / "net.v").write_text(text)
        shutil.copytree(options.stages, inputs / "stages")
        for library in options.liberty:
            if not Path(library).is_file():
                raise ValueError(f"library {library} missing")
    except (OSError, ValueError) as error:
        sys.exit(f"eqcheck_job: {error}")

    reset_name, reset_level = options.reset.split("=")
    held = ", ".join(f"{name}: {value}" for name, value in (entry.split("=") for entry in options.hold))
    libraries = ", ".join(f"'{Path(library).resolve()}'" for library in options.liberty)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: ['{options.clock}']",
        f"reset: {{{reset_name}: {reset_level}}}",
        f"reset_cycles: {options.reset_cycles}",
        f"constants: {{{held}}}",
        "hints: ['in/stages']",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.budget_wall_s}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (run_dir / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
