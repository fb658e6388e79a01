#!/usr/bin/env python3
"""Two grades' abstracts against each other: the same macro name, units, size and origin, and the same
pins with the same direction, use and shapes (layer and rectangle), so that a top takes either without
moving a wire. Obstructions may differ, since they follow each grade's own routing."""
import argparse
import sys

from check_abstract import FormatError, read_abstract


def pin_key(pin):
    return (pin["direction"], pin["use"], sorted(pin["shapes"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the abstract of the reference grade")
    parser.add_argument("other", help="the abstract of the other grade")
    options = parser.parse_args()

    try:
        abstracts = [read_abstract(path) for path in (options.reference, options.other)]
    except (FormatError, IndexError, ValueError, OSError) as error:
        print(f"FAIL compare_abstracts: an abstract could not be read: {error}")
        sys.exit(2)
    reference, other = abstracts
    for path, abstract in zip((options.reference, options.other), abstracts):
        if len(abstract["macros"]) != 1 or abstract["size"] is None or abstract["units"] is None \
                or not abstract["pins"]:
            print(f"FAIL compare_abstracts: {path} holds no single macro with units, size and pins")
            sys.exit(2)

    misses = []
    for key in ("macros", "units", "size", "origin"):
        if reference[key] != other[key]:
            misses.append(f"{key} differs: {reference[key]} against {other[key]}")
    names = set(reference["pins"]) | set(other["pins"])
    shapes = 0
    for name in sorted(names):
        if name not in other["pins"]:
            misses.append(f"pin {name} is missing from {options.other}")
        elif name not in reference["pins"]:
            misses.append(f"pin {name} is missing from {options.reference}")
        elif pin_key(reference["pins"][name]) != pin_key(other["pins"][name]):
            first, second = reference["pins"][name], other["pins"][name]
            missing = sorted(set(first["shapes"]) - set(second["shapes"]))
            extra = sorted(set(second["shapes"]) - set(first["shapes"]))
            misses.append(f"pin {name} differs: direction {first['direction']}/{second['direction']}, "
                          f"use {first['use']}/{second['use']}, shapes only in the reference {missing[:2]}, "
                          f"only in the other {extra[:2]}")
        else:
            shapes += len(reference["pins"][name]["shapes"])

    width, height = reference["size"]
    print(f"abstracts: {options.reference} against {options.other}")
    print(f"size: {width:.3f} x {height:.3f} um in the reference, {other['size'][0]:.3f} x {other['size'][1]:.3f} um "
          f"in the other")
    print(f"pins: {len(reference['pins'])} in the reference, {len(other['pins'])} in the other, "
          f"{len(names) - len([m for m in misses if m.startswith('pin ')])} equal with {shapes} shapes")
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"FAIL compare_abstracts: {len(misses)} differences")
        sys.exit(1)
    print("PASS compare_abstracts: the same macro, size, origin and pins")


if __name__ == "__main__":
    main()
