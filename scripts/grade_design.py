import argparse
import difflib
import json
import sys
from pathlib import Path

# what a speed grade changes in the design file: the clock's period and target, the bench's period
# argument on every run, and the flow settings that the grade reads last. A derivative of the same
# period changes no period, and may add defines, RTL files (each after a given file) and macros
PERIOD_PLUSARG = "+period_ns="


def grade_design(design, period_ns, settings, defines=(), files=(), macros=()):
    if period_ns is not None:
        for clock in design["clocks"]:
            clock["period_ns"] = period_ns
            clock["target_ns"] = period_ns
        runs = design["bench"]["plusargs"]
        for index, words in enumerate(runs):
            if PERIOD_PLUSARG in words:
                sys.exit(f"grade_design: run '{words}' of the reference already sets a period")
            runs[index] = f"{words} {PERIOD_PLUSARG}{period_ns}"
    design["flow"]["config"] = settings
    if defines:
        design["defines"] = dict(define.split("=", 1) for define in defines)
    for pair in files:
        after, added = pair.split(":", 1)
        if after not in design["files"]:
            sys.exit(f"grade_design: {after} is not an RTL file of the reference")
        design["files"].insert(design["files"].index(after) + 1, added)
    design["macros"] = design["macros"] + list(macros)
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description="a speed grade's design file, made from the reference design file")
    parser.add_argument("reference", type=Path, help="the 1,000 MHz grade's design file")
    parser.add_argument("output", type=Path, help="the grade's design file")
    parser.add_argument("--period-ns", type=float, help="the grade's clock period; none keeps the reference's")
    parser.add_argument("--settings", required=True, help="the grade's flow settings file")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--add-file", action="append", default=[], metavar="AFTER:FILE",
                        help="an RTL file, listed after another")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--check", action="store_true", help="compare with the output file instead of writing it")
    options = parser.parse_args()

    text = grade_design(json.loads(options.reference.read_text()), options.period_ns, options.settings,
                        options.define, options.add_file, options.macro)
    if not options.check:
        options.output.write_text(text)
        print(f"grade_design: wrote {options.output}")
        return
    if not options.output.is_file():
        sys.exit(f"grade_design: {options.output} is missing")
    differences = [line for line in difflib.unified_diff(options.output.read_text().splitlines(), text.splitlines(),
                                                         str(options.output), "made", lineterm="", n=0)
                   if line[:1] in "+-" and not line.startswith(("+++", "---"))]
    for line in differences[:10]:
        print(f"MISS {'made' if line[0] == '+' else 'file'}: {line[1:].strip()}")
    if differences:
        print(f"FAIL grade_design: {options.output} differs from {options.reference} in {len(differences)} lines")
        sys.exit(1)
    changes = [f"period {options.period_ns} ns" if options.period_ns is not None else "its period"]
    changes += [f"define {define}" for define in options.define] + [f"file {pair}" for pair in options.add_file]
    changes += [f"macro {macro}" for macro in options.macro]
    print(f"PASS grade_design: {options.output} is {options.reference} with {', '.join(changes)}")


if __name__ == "__main__":
    main()
