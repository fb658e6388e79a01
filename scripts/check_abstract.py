#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as kdb


class FormatError(Exception):
    pass


def statements(text):
    text = re.sub(r"#.*", "", text)
    return re.findall(r"[^\s;]+|;", text)


def read_abstract(path):
    with open(path) as handle:
        words = statements(handle.read())
    abstract = {"units": None, "size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": {},
                "rule_widths": {}, "macros": []}
    position = 0

    def until_semicolon():
        nonlocal position
        items = []
        while words[position] != ";":
            items.append(words[position])
            position += 1
        position += 1
        return items

    def shapes(layer_options):
        nonlocal position
        found = []
        layer = None
        while True:
            word = words[position]
            position += 1
            if word == "END":
                return found
            items = until_semicolon()
            if word == "LAYER":
                layer = items[0]
                if "DESIGNRULEWIDTH" in items:
                    layer_options[layer] = float(items[items.index("DESIGNRULEWIDTH") + 1])
            elif word == "RECT":
                if items and items[0] == "MASK":
                    items = items[2:]
                if layer is None or len(items) != 4:
                    raise FormatError(f"RECT {' '.join(items)} without a layer or four coordinates")
                found.append((layer, tuple(float(item) for item in items)))
            else:
                raise FormatError(f"{word} in a port or obstruction is not read by this check")

    while position < len(words):
        word = words[position]
        position += 1
        if word == "DATABASE":
            items = until_semicolon()
            abstract["units"] = float(items[1])
        elif word == "MACRO":
            macro = words[position]
            position += 1
            abstract["macros"].append(macro)
            while True:
                word = words[position]
                position += 1
                if word == "END" and words[position] == macro:
                    position += 1
                    break
                if word == "SIZE":
                    items = until_semicolon()
                    abstract["size"] = (float(items[0]), float(items[2]))
                elif word == "ORIGIN":
                    items = until_semicolon()
                    abstract["origin"] = (float(items[0]), float(items[1]))
                elif word == "PIN":
                    name = words[position]
                    position += 1
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    while True:
                        word = words[position]
                        position += 1
                        if word == "END" and words[position] == name:
                            position += 1
                            break
                        if word == "PORT":
                            pin["shapes"].extend(shapes({}))
                        elif word == "DIRECTION":
                            pin["direction"] = until_semicolon()[0]
                        elif word == "USE":
                            pin["use"] = until_semicolon()[0]
                        else:
                            until_semicolon()
                    abstract["pins"][name] = pin
                elif word == "OBS":
                    for layer, rect in shapes(abstract["rule_widths"]):
                        abstract["obstructions"].setdefault(layer, []).append(rect)
                    abstract["has_obstructions"] = True
                else:
                    until_semicolon()
        elif word in ("END", "LIBRARY", "UNITS"):
            continue
        else:
            until_semicolon()
    return abstract


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


def read_routed(path):
    routed = {"tracks": [], "pins": {}}
    with open(path) as handle:
        header = []
        for line in handle:
            if line.startswith("PINS"):
                break
            header.append(line)
        else:
            raise FormatError(f"{path}: no PINS section")
        pins_text = []
        for line in handle:
            if line.startswith("END PINS"):
                break
            pins_text.append(line)
        else:
            raise FormatError(f"{path}: no END PINS")
    for line in header:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            routed["units"] = int(match.group(1))
        if line.startswith("DIEAREA"):
            points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            if len(points) != 2:
                raise FormatError(f"{path}: DIEAREA of {len(points)} points, which no SIZE can describe")
            routed["die"] = (points[0][0], points[0][1], points[1][0], points[1][1])
        match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (.*);", line)
        if match:
            routed["tracks"].append((match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)),
                                     match.group(5).split()))
    for key in ("units", "die"):
        if key not in routed:
            raise FormatError(f"{path}: no {key}")

    for entry in " ".join(pins_text).split(" ;"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise FormatError(f"{path}: unparsed pin entry {' '.join(words[:6])}")
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = []
        rects = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                index += 1
                continue
            keyword = words[index + 1]
            if keyword == "DIRECTION":
                pin["direction"] = words[index + 2]
            elif keyword == "USE":
                pin["use"] = words[index + 2]
            elif keyword == "LAYER":
                opening = words.index("(", index)
                if words[opening + 3:opening + 5] != [")", "("] or words[opening + 7] != ")":
                    raise FormatError(f"{path}: pin {name} has a layer shape that this check does not read")
                values = [int(words[opening + offset]) for offset in (1, 2, 5, 6)]
                rects.append((words[index + 2], values))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if words[index + 2] != "(" or words[index + 5] != ")":
                    raise FormatError(f"{path}: pin {name} has an unparsed placement")
                x, y, orientation = int(words[index + 3]), int(words[index + 4]), words[index + 6]
                if orientation not in ORIENTATIONS:
                    raise FormatError(f"{path}: pin {name} orientation {orientation}")
                ports.append((rects, x, y, orientation))
                rects = []
            elif keyword in ("POLYGON", "VIA"):
                raise FormatError(f"{path}: pin {name} has a {keyword}, which this check does not read")
            index += 2
        if rects:
            raise FormatError(f"{path}: pin {name} has shapes without a placement")
        for rects, x, y, orientation in ports:
            transform = ORIENTATIONS[orientation]
            for layer, (x1, y1, x2, y2) in rects:
                corners = [transform(x1, y1), transform(x2, y2)]
                xs = sorted(corner[0] + x for corner in corners)
                ys = sorted(corner[1] + y for corner in corners)
                pin["shapes"].append((layer, (xs[0], ys[0], xs[1], ys[1])))
        routed["pins"][name] = pin
    return routed


def read_layer_rules(path, layer):
    with open(path) as handle:
        text = re.sub(r"#.*", "", handle.read())
    match = re.search(rf"^LAYER {re.escape(layer)}\s*$(.*?)^END {re.escape(layer)}\s*$", text, re.M | re.S)
    if not match:
        raise FormatError(f"{path}: no layer {layer}")
    body = match.group(1)
    rules = {}
    for key in ("WIDTH", "SPACING", "DIRECTION"):
        found = re.search(rf"^\s*{key}\s+(\S+)\s*;", body, re.M)
        if not found:
            raise FormatError(f"{path}: layer {layer} has no {key}")
        rules[key] = found.group(1)
    rules["WIDTH"] = float(rules["WIDTH"])
    rules["SPACING"] = float(rules["SPACING"])
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([^;]*);", body)
    rules["table"] = []
    if table:
        words = table.group(1).split()
        lengths = []
        index = 0
        while index < len(words) and words[index] != "WIDTH":
            lengths.append(float(words[index]))
            index += 1
        if lengths != [0.0]:
            raise FormatError(f"{path}: layer {layer} spacing table with run lengths {lengths} is not read")
        while index < len(words):
            if words[index] != "WIDTH":
                raise FormatError(f"{path}: layer {layer} spacing table word {words[index]}")
            rules["table"].append((float(words[index + 1]), float(words[index + 2])))
            index += 3
    return rules


def setting(path, name):
    with open(path) as handle:
        match = re.search(rf"^set {name} (\d+)\s*$", handle.read(), re.M)
    if not match:
        raise FormatError(f"{path}: no setting {name}")
    return int(match.group(1))


def edges(shapes, die):
    sides = set()
    for _, (x1, y1, x2, y2) in shapes:
        if x1 == die[0]:
            sides.add("west")
        if x2 == die[2]:
            sides.add("east")
        if y1 == die[1]:
            sides.add("south")
        if y2 == die[3]:
            sides.add("north")
    return sides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("routed_def")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--settings", required=True, help="flow settings with the reserved track period and phase")
    parser.add_argument("--layer", default="M7")
    options = parser.parse_args()

    try:
        abstract = read_abstract(options.abstract)
        routed = read_routed(options.routed_def)
        rules = read_layer_rules(options.tech_lef, options.layer)
        period = setting(options.settings, "reserved_m7_period")
        phase = setting(options.settings, "reserved_m7_phase")
    except (FormatError, OSError, ValueError, IndexError) as error:
        print(f"FAIL check_abstract: {error}")
        return 1

    faults = []
    for key, what in (("units", "UNITS DATABASE"), ("size", "SIZE")):
        if abstract[key] is None:
            faults.append(f"the abstract has no {what}")
    if len(abstract["macros"]) != 1:
        faults.append(f"the abstract has {len(abstract['macros'])} macros, where it must have one")
    if not abstract.get("has_obstructions"):
        faults.append("the abstract has no OBS section")
    if not abstract["pins"]:
        faults.append("the abstract has no pins")
    if options.layer not in abstract["obstructions"]:
        faults.append(f"the abstract has no {options.layer} obstruction")
    if faults:
        for fault in faults:
            print(f"MISS {fault}")
        print(f"FAIL {options.abstract}: {len(faults)} faults")
        return 1

    dbu = routed["units"]

    def to_dbu(value):
        return int(round(value * dbu))

    die = routed["die"]
    offset = (die[0] + to_dbu(abstract["origin"][0]), die[1] + to_dbu(abstract["origin"][1]))
    print(f"abstract {options.abstract} against {options.routed_def}")

    # size
    size = (to_dbu(abstract["size"][0]), to_dbu(abstract["size"][1]))
    die_size = (die[2] - die[0], die[3] - die[1])
    print(f"size {size[0] / dbu:.3f} x {size[1] / dbu:.3f} um, die {die_size[0] / dbu:.3f} x {die_size[1] / dbu:.3f} um")
    if size != die_size:
        faults.append(f"SIZE {size[0] / dbu} BY {size[1] / dbu} differs from the die {die_size[0] / dbu} by {die_size[1] / dbu}")

    # pins
    abstract_pins = {}
    for name, pin in abstract["pins"].items():
        shapes = sorted((layer, (to_dbu(x1) + offset[0], to_dbu(y1) + offset[1], to_dbu(x2) + offset[0], to_dbu(y2) + offset[1]))
                        for layer, (x1, y1, x2, y2) in pin["shapes"])
        abstract_pins[name] = dict(pin, shapes=shapes)
    routed_pins = {name: dict(pin, shapes=sorted(pin["shapes"])) for name, pin in routed["pins"].items()}
    print(f"pins: {len(abstract_pins)} in the abstract, {len(routed_pins)} in the routed layout")
    for name in sorted(set(routed_pins) - set(abstract_pins)):
        faults.append(f"pin {name} is in the routed layout but not in the abstract")
    for name in sorted(set(abstract_pins) - set(routed_pins)):
        faults.append(f"pin {name} is in the abstract but not in the routed layout")
    edge_count = {}
    for name in sorted(set(abstract_pins) & set(routed_pins)):
        in_abstract, in_routed = abstract_pins[name], routed_pins[name]
        if not in_abstract["shapes"] or not in_routed["shapes"]:
            faults.append(f"pin {name} has no shape in the {'abstract' if not in_abstract['shapes'] else 'routed layout'}")
            continue
        if in_abstract["direction"] != in_routed["direction"]:
            faults.append(f"pin {name} is {in_abstract['direction']} in the abstract and {in_routed['direction']} in the routed layout")
        layers = (sorted({shape[0] for shape in in_abstract["shapes"]}), sorted({shape[0] for shape in in_routed["shapes"]}))
        if layers[0] != layers[1]:
            faults.append(f"pin {name} is on {layers[0]} in the abstract and on {layers[1]} in the routed layout")
        if in_abstract["use"] in ("POWER", "GROUND"):
            sides = ({"over the core"}, {"over the core"})
        else:
            sides = (edges(in_abstract["shapes"], die), edges(in_routed["shapes"], die))
            if not sides[1]:
                faults.append(f"pin {name} touches no edge of the die in the routed layout")
        if sides[0] != sides[1]:
            faults.append(f"pin {name} lies on edge {sorted(sides[0])} in the abstract and {sorted(sides[1])} in the routed layout")
        if in_abstract["shapes"] != in_routed["shapes"]:
            shown = [(layer, tuple(value / dbu for value in rect)) for layer, rect in in_abstract["shapes"][:2]]
            expected = [(layer, tuple(value / dbu for value in rect)) for layer, rect in in_routed["shapes"][:2]]
            faults.append(f"pin {name} shapes differ: abstract {shown}, routed layout {expected}")
        for side in sides[1]:
            edge_count[side] = edge_count.get(side, 0) + 1
    print("pins by edge: " + ", ".join(f"{side} {count}" for side, count in sorted(edge_count.items())))

    # reserved tracks
    axis = "X" if rules["DIRECTION"] == "VERTICAL" else "Y"
    grid = sorted({start + step * index for direction, start, count, step, layers in routed["tracks"]
                   if direction == axis and options.layer in layers for index in range(count)})
    if not grid:
        print(f"MISS the routed layout has no {axis} tracks on {options.layer}")
        print(f"FAIL {options.abstract}: no track grid")
        return 1
    low, high = (die[0], die[2]) if axis == "X" else (die[1], die[3])
    half_width = to_dbu(rules["WIDTH"]) // 2
    reserved = [position for index, position in enumerate(grid)
                if index % period == phase and low <= position - half_width and position + half_width <= high]
    if not reserved:
        faults.append(f"no reserved {options.layer} track lies inside the die")

    # a shape takes the table's spacing at the wider of its width and the track wire's
    table = rules["table"] or [(0.0, rules["SPACING"])]
    shapes = kdb.Region()
    for x1, y1, x2, y2 in abstract["obstructions"][options.layer]:
        shapes.insert(kdb.Box(to_dbu(x1) + offset[0], to_dbu(y1) + offset[1], to_dbu(x2) + offset[0], to_dbu(y2) + offset[1]))
    for pin in abstract_pins.values():
        for layer, rect in pin["shapes"]:
            if layer == options.layer:
                shapes.insert(kdb.Box(*rect))
    shapes.merge()
    rule_width = abstract["rule_widths"].get(options.layer)
    print(f"reserved {options.layer} tracks: {len(reserved)}, every {period} from index {phase} of {len(grid)}, "
          f"wire width {rules['WIDTH']} um; {shapes.count()} merged {options.layer} shapes in the abstract"
          + (f", DESIGNRULEWIDTH {rule_width}" if rule_width is not None else ""))
    closed = {}
    for width, spacing in table:
        if rule_width is not None:
            band = shapes if rule_width >= width else kdb.Region()
        elif width <= rules["WIDTH"]:
            band = shapes
        else:
            # the parts at least this wide survive shrinking by just under half the width and growing back
            shrink = (to_dbu(width) - 1) // 2
            band = shapes.sized(-shrink).sized(shrink)
        reach = half_width + to_dbu(spacing)
        tracks_hit = 0
        for position in reserved:
            if axis == "X":
                window = kdb.Box(position - reach + 1, die[1], position + reach - 1, die[3])
            else:
                window = kdb.Box(die[0], position - reach + 1, die[2], position + reach - 1)
            touched = band & kdb.Region(window)
            if not touched.is_empty():
                tracks_hit += 1
                closed.setdefault(position, []).append((width, spacing, touched.count(), touched.bbox()))
        shown = "of any width" if width <= rules["WIDTH"] else f"{width} um wide and more"
        print(f"shapes {shown}, at {spacing} um spacing: {tracks_hit} reserved tracks closed")
    for position, items in sorted(closed.items()):
        width, spacing, count, box = items[0]
        shown = "of any width" if width <= rules["WIDTH"] else f"{width} um wide and more"
        faults.append(f"reserved track at {position / dbu:.3f} um is closed: {count} shapes {shown} within {spacing} um "
                      f"of its wire, first near ({box.left / dbu:.3f}, {box.bottom / dbu:.3f})")

    if faults:
        for fault in faults:
            print(f"MISS {fault}")
        print(f"FAIL {options.abstract}: {len(faults)} faults against {options.routed_def}")
        return 1
    print(f"PASS {options.abstract}: pins, size and {len(reserved)} open reserved tracks agree with {options.routed_def}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
