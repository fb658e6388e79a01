#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_splice_def import net_entries

VIA = re.compile(r"^VIA(\d)(\d)")


class TrimError(Exception):
    pass


def layer_rules(tech_lef):
    # each routing layer's width and least area
    widths, areas, layer = {}, {}, None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "WIDTH" and layer and layer not in widths:
            widths[layer] = float(words[1])
        elif len(words) >= 2 and words[0] == "AREA" and layer and layer not in areas:
            areas[layer] = float(words[1])
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return widths, areas


def parse_routing(text, net):
    # the path elements of a net's routing: a layer, its points, and a via or a patch
    head, found, routing = text.partition("+ ROUTED")
    if not found:
        raise TrimError(f"net {net} has no routing")
    routing = routing.rstrip().rstrip(";")
    tail = ""
    if "+" in routing:
        routing, plus, rest = routing.partition("+")
        tail = plus + rest
    elements = []
    for chunk in re.split(r"\bNEW\b", routing):
        words = chunk.split()
        if not words:
            raise TrimError(f"net {net}: an empty path element")
        element = {"layer": words[0], "points": [], "via": None, "rect": None, "text": chunk.strip()}
        index = 1
        last = None
        while index < len(words):
            if words[index] == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) not in (2, 3):
                    raise TrimError(f"net {net}: unread point in '{chunk.strip()}'")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                element["points"].append(last)
                index = close + 1
            elif words[index] == "RECT":
                values = words[index + 2:index + 6]
                if words[index + 1] != "(" or words[index + 6] != ")":
                    raise TrimError(f"net {net}: unread patch in '{chunk.strip()}'")
                element["rect"] = tuple(int(value) for value in values)
                index += 7
            elif VIA.match(words[index]):
                element["via"] = words[index]
                index += 1
            else:
                raise TrimError(f"net {net}: unread word {words[index]} in '{chunk.strip()}'")
        if not element["points"]:
            raise TrimError(f"net {net}: a path element without a point")
        elements.append(element)
    return head, elements, tail


def shape(element, widths, dbu):
    # the element's metal as a box, or None for a via
    if element["via"]:
        return None
    half = round(widths[element["layer"]] * dbu / 2)
    if element["rect"]:
        x, y = element["points"][0]
        left, bottom, right, top = element["rect"]
        return (x + left, y + bottom, x + right, y + top)
    xs = [point[0] for point in element["points"]]
    ys = [point[1] for point in element["points"]]
    return (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)


def via_layers(element):
    found = VIA.match(element["via"])
    return {f"M{found.group(1)}", f"M{found.group(2)}"}


def touches(box, other):
    return box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def neighbours(elements, boxes):
    links = defaultdict(set)
    for i, first in enumerate(elements):
        for j in range(i + 1, len(elements)):
            second = elements[j]
            if boxes[i] and boxes[j]:
                linked = first["layer"] == second["layer"] and touches(boxes[i], boxes[j])
            elif boxes[i] or boxes[j]:
                via, metal, box = (second, first, boxes[i]) if boxes[i] else (first, second, boxes[j])
                linked = metal["layer"] in via_layers(via) and inside(via["points"][0], box)
            else:
                linked = first["points"][0] == second["points"][0] and bool(via_layers(first) & via_layers(second))
            if linked:
                links[i].add(j)
                links[j].add(i)
    return links


def trim(net, elements, cut_boxes, widths, areas, dbu):
    boxes = [shape(element, widths, dbu) for element in elements]
    links = neighbours(elements, boxes)

    # the contacts on the cut pins go, and then every branch that led only to them
    removed = set()
    for index, element in enumerate(elements):
        if element["via"] and element["via"].startswith("VIA12") and any(inside(element["points"][0], box) for box in cut_boxes):
            removed.add(index)
        elif element["layer"] == "M1" and boxes[index] and any(touches(boxes[index], box) for box in cut_boxes):
            removed.add(index)
    if not removed:
        raise TrimError(f"net {net}: no contact on its cut pins")
    contacts = {index for index, element in enumerate(elements)
                if index not in removed and ((element["via"] or "").startswith("VIA12") or element["layer"] == "M1")}
    lost = set(removed)
    # a segment with one neighbour left ends nowhere, a via whose neighbours all lie on one of its layers
    # joins nothing, and a patch goes with the via it sat on
    def layers_reached(index):
        reached = set()
        for other in links[index] - removed:
            if elements[other]["via"]:
                reached |= via_layers(elements[other]) & via_layers(elements[index])
            else:
                reached.add(elements[other]["layer"])
        return reached

    changed = True
    while changed:
        changed = False
        for index, element in enumerate(elements):
            if index in removed or index in contacts:
                continue
            if element["via"]:
                dangling = len(layers_reached(index)) < 2
            elif element["rect"]:
                # a patch beside a via enclosure need not touch its centre, so it goes only with a removed
                # element that it stands next to
                near = 30
                box = boxes[index]
                dangling = any(box[0] - near <= elements[other]["points"][0][0] <= box[2] + near and
                               box[1] - near <= elements[other]["points"][0][1] <= box[3] + near
                               for other in removed)
            else:
                dangling = len(links[index] - removed) <= 1
            if dangling:
                removed.add(index)
                changed = True

    # a segment that lost a neighbour ends at its last remaining connection
    for index, element in enumerate(elements):
        if index in removed or not (links[index] & removed) or element["rect"] or element["via"] or len(element["points"]) != 2:
            continue
        (x1, y1), (x2, y2) = element["points"]
        axis = 0 if y1 == y2 else 1
        positions = []
        for other in links[index] - removed:
            if elements[other]["via"]:
                positions.append(elements[other]["points"][0][axis])
            else:
                low, high = boxes[other][axis], boxes[other][axis + 2]
                start, end = min(x1, x2) if axis == 0 else min(y1, y2), max(x1, x2) if axis == 0 else max(y1, y2)
                positions.append(min(max((low + high) // 2, start), end))
        if not positions:
            continue
        low, high = min(positions), max(positions)
        # a shorter segment keeps the layer's least area, growing back away from the branch it lost first
        start = min(x1, x2) if axis == 0 else min(y1, y2)
        end = max(x1, x2) if axis == 0 else max(y1, y2)
        width = round(widths[element["layer"]] * dbu)
        least = round(areas.get(element["layer"], 0) * dbu * dbu / width) - width if element["layer"] in areas else 0
        lost_positions = [elements[other]["points"][0][axis] if elements[other]["via"]
                          else (boxes[other][axis] + boxes[other][axis + 2]) // 2 for other in links[index] & removed]
        toward_high = bool(lost_positions) and min(lost_positions) <= low
        for grow_high in (toward_high, not toward_high):
            short = least - (high - low)
            if short > 0:
                if grow_high:
                    high = min(end, high + short)
                else:
                    low = max(start, low - short)
        if axis == 0:
            points = [(low, y1), (high, y1)]
        else:
            points = [(x1, low), (x1, high)]
        if points != sorted(element["points"]):
            element["points"] = points
            element["text"] = f"{element['layer']} ( {points[0][0]} {points[0][1]} ) ( {points[1][0]} {points[1][1]} )"

    # what stays must be one piece
    kept = [index for index in range(len(elements)) if index not in removed]
    joined = [index for index in kept if not elements[index]["rect"]]
    seen, stack = set(), joined[:1]
    while stack:
        index = stack.pop()
        if index in seen:
            continue
        seen.add(index)
        stack.extend(other for other in links[index] if other not in removed and other not in seen and not elements[other]["rect"])
    if len(seen) != len(joined):
        raise TrimError(f"net {net}: its wires fall apart once the cut pins' branches go")
    return kept, removed, lost


def main():
    parser = argparse.ArgumentParser(description="the branches of losing nets' wires to their cut pins taken out")
    parser.add_argument("edited")
    parser.add_argument("cut_pins", help="one line a pin: NET INSTANCE PIN XMIN YMIN XMAX YMAX in database units")
    parser.add_argument("output")
    parser.add_argument("--tech-lef", required=True)
    options = parser.parse_args()
    try:
        widths, areas = layer_rules(options.tech_lef)
        text = Path(options.edited).read_text()
        found = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if not found:
            raise TrimError(f"{options.edited} gives no units")
        dbu = int(found.group(1))
        head, order, entries, tail = net_entries(options.edited)
        cuts = defaultdict(list)
        for line in Path(options.cut_pins).read_text().splitlines():
            words = line.split()
            if len(words) != 7:
                raise TrimError(f"{options.cut_pins}: unread line '{line}'")
            cuts[words[0]].append(tuple(int(value) for value in words[3:]))
        for net, boxes in sorted(cuts.items()):
            if net not in entries:
                raise TrimError(f"net {net} is not in {options.edited}")
            start, elements, rest = parse_routing(entries[net], net)
            kept, removed, lost = trim(net, elements, boxes, widths, areas, dbu)
            routing = "\n      NEW ".join(elements[index]["text"] for index in kept)
            entries[net] = f"{start}+ ROUTED {routing}{(' ' + rest.strip()) if rest.strip() else ''} ;\n"
            print(f"eco_trim_def: {net}: {len(boxes)} pins cut, {len(lost)} contacts and {len(removed) - len(lost)} "
                  f"further elements out, {len(kept)} kept")
    except (OSError, ValueError, KeyError, TrimError) as error:
        print(f"FAIL eco_trim_def: {error}")
        return 1
    Path(options.output).write_text("".join(head) + f"NETS {len(order)} ;\n" + "".join(entries[name] for name in order)
                                    + "".join(tail))
    print(f"eco_trim_def: {len(cuts)} nets trimmed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
