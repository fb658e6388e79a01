import argparse
import difflib
import json
import sys
from pathlib import Path

# what a speed grade changes in the design file: the clock's period and target, the bench's period
# argument on every run, and the flow settings that the grade reads last
PERIOD_PLUSARG = "+period_ns="


def grade_design(design, period_ns, settings):
    for clock in design["clocks"]:
        clock["period_ns"] = period_ns
        clock["target_ns"] = period_ns
    runs = design["bench"]["plusargs"]
    for index, words in enumerate(runs):
        if PERIOD_PLUSARG in words:
            sys.exit(f"grade_design: run '{words}' of the reference already sets a period")
        runs[index] = f"{words} {PERIOD_PLUSARG}{period_ns}"
    design["flow"]["config"] = settings
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description="a speed grade's design file, made from the reference design file")
    parser.add_argument("reference", type=Path, help="the 1,000 MHz grade's design file")
    parser.add_argument("output", type=Path, help="the grade's design file")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--settings", required=True, help="the grade's flow settings file")
    parser.add_argument("--check", action="store_true", help="compare with the output file instead of writing it")
    options = parser.parse_args()

    text = grade_design(json.loads(options.reference.read_text()), options.period_ns, options.settings)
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
    print(f"PASS grade_design: {options.output} is {options.reference} with period {options.period_ns} ns")


if __name__ == "__main__":
    main()
