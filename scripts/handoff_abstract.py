#!/usr/bin/env python3
"""Rewrite the obstructions of an abstract written with whole-layer obstructions."""
import argparse
import re
import sys
from collections import defaultdict


def technology(path):
    """Routing layers of the technology LEF with their largest spacing, in um."""
    layers = {}
    layer = None
    table = False
    for line in open(path):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) >= 2 and words[1] != "LEF58_TYPE":
            layer = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and layer:
            layers[layer] = 0.0
        elif layer in layers and words[0] == "SPACINGTABLE":
            table = True
        elif layer in layers and words[0] == "SPACING" and len(words) > 1:
            layers[layer] = max(layers[layer], float(words[1]))
        elif layer in layers and table and words[0] == "WIDTH":
            values = [float(value) for value in words[2:] if value != ";"]
            layers[layer] = max([layers[layer]] + values)
        if ";" in words:
            table = False
    return layers


def read_abstract(path):
    """Lines, database units, outline, pin rectangles by layer and the span of the OBS block."""
    lines = open(path).read().splitlines()
    units = 1000
    size = None
    pins = defaultdict(list)
    obstruction = None
    pin = None
    use = "SIGNAL"
    layer = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2])
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, use = words[1], "SIGNAL"
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "END" and pin and words[1:] == [pin]:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin:
            box = tuple(round(float(value) * units) for value in words[1:5])
            pins[layer].append((pin, use, box))
        elif words[0] == "POLYGON":
            sys.exit(f"{path}: polygons are not read")
        elif words[0] == "OBS":
            obstruction = [number, None]
        elif words == ["END"] and obstruction and obstruction[1] is None:
            obstruction[1] = number
    if size is None or obstruction is None or obstruction[1] is None:
        sys.exit(f"{path}: no SIZE or no closed OBS block")
    layers = [line.split()[1] for line in lines[obstruction[0]:obstruction[1]] if line.split()[:1] == ["LAYER"]]
    return lines, units, size, pins, obstruction, layers


def subtract(outline, holes):
    """Outline less the holes, as disjoint rectangles: horizontal slabs, merged upward where they repeat."""
    x1, y1, x2, y2 = outline
    holes = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2)) for a, b, c, d in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    edges = sorted({y1, y2} | {hole[1] for hole in holes} | {hole[3] for hole in holes})
    starting = defaultdict(list)
    for hole in holes:
        starting[hole[1]].append(hole)
    active = []
    growing = {}
    done = []
    for bottom, top in zip(edges, edges[1:]):
        active = [hole for hole in active if hole[3] > bottom] + starting.get(bottom, [])
        free = []
        left = x1
        for a, _, c, _ in sorted(active):
            if a > left:
                free.append((left, a))
            left = max(left, c)
        if left < x2:
            free.append((left, x2))
        following = {}
        for span in free:
            following[span] = growing.pop(span, bottom)
        for (a, c), start in growing.items():
            done.append((a, start, c, bottom))
        growing = following
    for (a, c), start in growing.items():
        done.append((a, start, c, y2))
    return sorted(done, key=lambda box: (box[1], box[0]))


def microns(value, units):
    digits = len(str(units)) - 1
    return f"{value / units:.{digits}f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="abstract with one obstruction over the die on each occupied layer")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    routing = technology(arguments.tech)
    lines, units, size, pins, (first, last), occupied = read_abstract(arguments.abstract)
    die = (0, 0, round(size[0] * units), round(size[1] * units))

    # Only routing layers keep an obstruction, so the wells and other base layers of the rows are
    # dropped. Each obstruction is the die less an opening at every pin of its layer, because an
    # obstruction over a pin leaves a chip router no access point. A signal pin's opening reaches
    # past the pin by the largest spacing of its layer, which the router keeps from an obstruction
    # this wide, so a wire fits on the pin and no wider. Supply pins are cut out exactly.
    body = []
    counts = {}
    for layer in occupied:
        if layer not in routing:
            print(f"obstruction on {layer} dropped: not a routing layer")
            continue
        clearance = round(routing[layer] * units)
        holes = []
        for _, use, (a, b, c, d) in pins.get(layer, []):
            grow = 0 if use in ("POWER", "GROUND") else clearance
            holes.append((a - grow, b - grow, c + grow, d + grow))
        boxes = subtract(die, holes)
        counts[layer] = len(boxes)
        body.append(f"    LAYER {layer} ;")
        body += [f"     RECT  {' '.join(microns(value, units) for value in box)} ;" for box in boxes]
    lines[first + 1:last] = body

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("obstructions: " + ", ".join(f"{layer} {count} rectangles" for layer, count in counts.items()))


if __name__ == "__main__":
    main()
