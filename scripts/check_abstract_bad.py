#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_abstract import read_routed, setting


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("routed_def")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--shift", type=float, required=True, help="um that the pin moves along its edge")
    parser.add_argument("--moved-pin", required=True, help="output with the pin moved")
    parser.add_argument("--closed-track", required=True, help="output with an obstruction on a reserved track")
    options = parser.parse_args()

    with open(options.abstract) as handle:
        lines = handle.read().split("\n")

    # moved pin: every shape of the pin slides along the edge it lies on
    start = lines.index(f"  PIN {options.pin}")
    end = lines.index(f"  END {options.pin}", start)
    moved = list(lines)
    count = 0
    for index in range(start, end):
        match = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)", moved[index])
        if match:
            x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
            if abs(y2 - y1) < abs(x2 - x1):
                y1, y2 = y1 + options.shift, y2 + options.shift
            else:
                x1, x2 = x1 + options.shift, x2 + options.shift
            moved[index] = f"{match.group(1)}{x1:.4f} {y1:.4f} {x2:.4f} {y2:.4f}{match.group(6)}"
            count += 1
    if count == 0:
        sys.exit(f"check_abstract_bad: pin {options.pin} has no RECT")
    with open(options.moved_pin, "w") as handle:
        handle.write("\n".join(moved))

    # closed track: a minimum-width M7 obstruction on the reserved track nearest the middle of the die
    routed = read_routed(options.routed_def)
    period = setting(options.settings, "reserved_m7_period")
    phase = setting(options.settings, "reserved_m7_phase")
    grid = sorted({start + step * index for axis, start, count, step, layers in routed["tracks"]
                   if axis == "X" and "M7" in layers for index in range(count)})
    reserved = [position for index, position in enumerate(grid) if index % period == phase]
    die = routed["die"]
    middle = (die[0] + die[2]) / 2
    track = min(reserved, key=lambda position: abs(position - middle)) / routed["units"]
    height = (die[3] - die[1]) / routed["units"]
    obstruction = lines.index("  OBS")
    layer = next((index for index in range(obstruction, len(lines)) if lines[index].split()[:2] == ["LAYER", "M7"]), None)
    if layer is None:
        sys.exit("check_abstract_bad: the abstract has no M7 obstruction")
    closed = list(lines)
    closed.insert(layer + 1, f"     RECT {track - 0.016:.4f} {height * 0.4:.3f} {track + 0.016:.4f} {height * 0.6:.3f} ;")
    with open(options.closed_track, "w") as handle:
        handle.write("\n".join(closed))
    print(f"check_abstract_bad: pin {options.pin} moved by {options.shift} um in {options.moved_pin}, "
          f"M7 obstruction on the reserved track at {track:.3f} um in {options.closed_track}")


if __name__ == "__main__":
    main()
