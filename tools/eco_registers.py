import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

# eqcheck names a register's next state NAME:data, which is the flip-flop's D pin
POINT_PINS = {"data": "D"}


def job_lines(libraries, report, log, threads, budget):
    names = ", ".join(f"'{Path(library).resolve()}'" for library in libraries)
    return [
        "input_paths: [in/patched.v, in/hybrid.v]",
        "verilog_design1_top: akagi_zrc",
        "verilog_design2_top: akagi_zrc",
        f"liberty_files: [{names}]",
        "registers: paired",
        "clock: [clk]",
        "max_reported_differences: 100000",
        f"threads: {threads}",
        f"budget_wall_s: {budget}",
        f"report_json: {report}",
        f"log_file: {log}",
    ]


def main():
    parser = argparse.ArgumentParser(description="the register pins whose next state a patch changes, by rounds of "
                                     "eqcheck between the patched netlist and the start netlist with the cones found so far")
    parser.add_argument("run_dir", type=Path, help="real folder for eqcheck, which refuses symbolic links")
    parser.add_argument("--start", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--output", required=True, type=Path, help="the changed register pins, INSTANCE PIN a line")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget-wall-s", type=int, default=900)
    parser.add_argument("--rounds", type=int, default=12)
    options = parser.parse_args()

    run_dir = options.run_dir.resolve()
    if any(part.is_symlink() for part in [Path(str(options.run_dir.absolute())), *Path(str(options.run_dir.absolute())).parents]):
        sys.exit(f"eco_registers: {options.run_dir} passes through a symbolic link")
    if run_dir.exists():
        shutil.rmtree(run_dir)
    (run_dir / "in").mkdir(parents=True)
    shutil.copyfile(options.patched, run_dir / "in" / "patched.v")
    changed_file = run_dir / "changed.txt"
    changed = []
    changed_file.write_text("")

    for round_number in range(1, options.rounds + 1):
        build = subprocess.run([sys.executable, "scripts/eco_cone.py", "hybrid", "--start", options.start,
                                "--patched", options.patched, "--changed", str(changed_file), "--lef", *options.lef,
                                "--prefix", options.prefix, "--output", str(run_dir / "in" / "hybrid.v")],
                               capture_output=True, text=True)
        if build.returncode != 0:
            sys.exit(f"eco_registers: round {round_number}: the hybrid netlist was not written\n{build.stdout}{build.stderr}")
        report = f"report_{round_number}.json"
        log = f"eqcheck_{round_number}.log"
        (run_dir / "job.yaml").write_text("\n".join(job_lines(options.liberty, report, log, options.threads,
                                                              options.budget_wall_s)) + "\n")
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=run_dir, capture_output=True, text=True)
        (run_dir / f"run_{round_number}.log").write_text(result.stdout + result.stderr)
        verdict = [line for line in (result.stdout + result.stderr).splitlines() if "Verdict" in line or "EQUIVALENT" in line]
        print(f"eco_registers: round {round_number}: {len(changed)} pins replaced, exit {result.returncode}, "
              f"{verdict[-1].strip() if verdict else 'no verdict'}")
        if result.returncode == 0:
            break
        if result.returncode != 1:
            sys.exit(f"eco_registers: round {round_number}: eqcheck gave no answer (exit {result.returncode})")
        try:
            differences = json.loads((run_dir / report).read_text())["comparison"]["differences"]
        except (OSError, KeyError, json.JSONDecodeError) as error:
            sys.exit(f"eco_registers: round {round_number}: {report} unread ({error})")
        found = []
        for difference in differences:
            name, _, kind = difference["golden"].rpartition(":")
            if kind not in POINT_PINS or not name:
                sys.exit(f"eco_registers: round {round_number}: point {difference['golden']} is not a register's next state")
            pin = (name, POINT_PINS[kind])
            if pin not in changed and pin not in found:
                found.append(pin)
        if not found:
            sys.exit(f"eco_registers: round {round_number}: unequal, but no new register pin to replace")
        changed.extend(found)
        changed_file.write_text("".join(f"{name} {pin}\n" for name, pin in changed))
    else:
        sys.exit(f"eco_registers: still unequal after {options.rounds} rounds")

    options.output.write_text(changed_file.read_text())
    print(f"eco_registers: {len(changed)} register pins change; the start netlist with their new cones is equivalent "
          f"to the patched netlist")
    print("FIGURE eco_changed_pins", len(changed))


if __name__ == "__main__":
    main()
