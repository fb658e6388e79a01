#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--offset", type=float, required=True, help="ps added to every value of the table")
    options = parser.parse_args()

    with open(options.liberty) as handle:
        text = handle.read()
    pin = text.find(f'pin("{options.pin}")')
    if pin < 0:
        sys.exit(f"check_view_timing_bad: no pin {options.pin}")
    kind = re.compile(rf"timing_type\s*:\s*{options.timing_type}\s*;").search(text, pin)
    following_pin = text.find("pin(", pin + 1)
    if not kind or (following_pin >= 0 and kind.start() > following_pin):
        sys.exit(f"check_view_timing_bad: pin {options.pin} has no {options.timing_type} group")
    table = re.compile(rf"{options.table}\s*\([^)]*\)\s*\{{\s*values\s*\((.*?)\);", re.S).search(text, kind.end())
    if not table:
        sys.exit(f"check_view_timing_bad: no {options.table} table after {options.timing_type}")

    def shifted(match):
        return f"{float(match.group(0)) + options.offset:.6g}"

    values = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", shifted, table.group(1))
    with open(options.output, "w") as handle:
        handle.write(text[:table.start(1)] + values + text[table.end(1):])
    print(f"check_view_timing_bad: {options.pin} {options.timing_type} {options.table} shifted by {options.offset} ps "
          f"in {options.output}")


if __name__ == "__main__":
    main()
