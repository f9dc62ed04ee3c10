#!/usr/bin/env python3
"""Checks of the hand-off views against the routed layout and its sign-off run."""
import argparse
import hashlib
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

failures = 0


def report(passed, text):
    global failures
    if not passed:
        failures += 1
    print(("PASS " if passed else "FAIL ") + text)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


# timing results of scripts/handoff_timing.tcl and handoff_model.tcl
def read_timing(path):
    worst = {}
    ports = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "port":
            name, side, slack, bound, launch, capture, end = fields[1:8]
            ports[(name, side)] = {"slack": float(slack), "bound": bound, "launch": launch, "capture": capture, "end": end}
    return worst, ports


def check_sdc(arguments):
    """Worst setup and hold of the hand-off constraints against the project's own, mode by mode and corner by corner."""
    for mode, corner, reference_path, handoff_path in zip(*[iter(arguments.runs)] * 4):
        reference_worst, reference_ports = read_timing(reference_path)
        handoff_worst, handoff_ports = read_timing(handoff_path)
        if set(reference_worst) != {"max", "min"} or set(handoff_worst) != {"max", "min"}:
            report(False, f"sdc {mode} {corner}: worst slack missing from {reference_path} or {handoff_path}")
            continue
        setup = abs(reference_worst["max"] - handoff_worst["max"])
        hold = abs(reference_worst["min"] - handoff_worst["min"])
        unmatched = sorted(set(reference_ports) ^ set(handoff_ports))
        apart = max([abs(reference_ports[key]["slack"] - handoff_ports[key]["slack"])
                     for key in set(reference_ports) & set(handoff_ports)] or [0.0])
        passed = setup <= arguments.tolerance and hold <= arguments.tolerance and not unmatched and apart <= arguments.tolerance
        report(passed, f"sdc {mode} {corner}: setup {handoff_worst['max']:.4f} against {reference_worst['max']:.4f} ns, "
               f"hold {handoff_worst['min']:.4f} against {reference_worst['min']:.4f} ns, "
               f"{len(reference_ports)} port paths at most {apart * 1000:.1f} ps apart")
        for name, side in unmatched[:10]:
            print(f"  port {name} {side}: timed in only one of the two")


def check_standalone(paths):
    """Hand-off constraints that any timer reads with the netlist and parasitics alone."""
    for path in paths:
        text = open(path).read()
        found = [word for word in ("source", "proc", "-reference_pin", "at_mean_arrival", "mean_clock_arrival")
                 if re.search(r"(^|[\s\[])" + re.escape(word) + r"(\s|$)", text, re.M)]
        found += [part for part in ("::env(", "/opt/") if part in text]
        report(not found, f"sdc {path.rsplit('/', 1)[-1]}: stand-alone, "
               + (f"but uses {', '.join(found)}" if found else "no sourced file, reference pin, procedure or path"))


def hand_off_budgets(path):
    """Periods, uncertainties and port delays of a hand-off SDC."""
    text = open(path).read().replace("\\\n", " ")
    periods = {}
    uncertainty = defaultdict(dict)
    delays = {}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            name = words[words.index("-name") + 1]
            periods[name] = float(words[words.index("-period") + 1])
        elif words[0] == "set_clock_uncertainty":
            side = "max" if "-setup" in words else "min"
            uncertainty[words[-1]][side] = float(words[2])
        elif words[0] in ("set_input_delay", "set_output_delay"):
            side = "max" if "-max" in words else "min"
            port = re.search(r"get_ports \{([^}]+)\}", line).group(1)
            delays[(port, side)] = float(words[1])
    return periods, uncertainty, delays


def check_model(arguments):
    """Each port's setup, hold and clock-to-output arc of the timing model against the routed netlist."""
    _, block = read_timing(arguments.block)
    _, model = read_timing(arguments.model)
    periods, uncertainty, delays = hand_off_budgets(arguments.sdc)
    corner = arguments.corner

    # ports that an exception bounds in the block are left out of the comparison
    left_out = sorted({name for (name, side), path in block.items() if path["bound"] == "exception"})
    compared = 0
    misses = []
    worst = (0.0, "")
    for key in sorted(set(block) | set(model)):
        name, side = key
        if name in left_out:
            continue
        if key not in block or key not in model:
            misses.append(f"  {name} {side}: timed only in the {'model' if key in model else 'block'}")
            continue
        path = block[key]
        clock = path["capture"] if path["capture"] != "-" else path["launch"]
        delay = delays.get(key, 0.0)
        margin = uncertainty[clock].get(side, 0.0)
        output = path["end"] == name
        if side == "max":
            arc = periods[clock] - margin - delay - path["slack"]
        elif output:
            arc = path["slack"] + margin - delay
        else:
            arc = delay - margin - path["slack"]
        apart = model[key]["slack"] - path["slack"]
        allowed = max(arguments.absolute, arguments.relative * abs(arc))
        compared += 1
        if abs(apart) > worst[0]:
            worst = (abs(apart), f"{name} {side}")
        if abs(apart) > allowed:
            misses.append(f"  {name} {side}: model slack {model[key]['slack']:.4f}, block {path['slack']:.4f} ns, "
                          f"{apart * 1000:+.1f} ps on an arc of {arc:.3f} ns (allowed {allowed * 1000:.0f} ps)")
    report(not misses and compared > 0,
           f"model {corner}: {compared} port arcs, worst {worst[0] * 1000:.1f} ps apart ({worst[1]}), "
           f"{len(misses)} beyond {arguments.absolute * 1000:.0f} ps or {arguments.relative:.0%} of the arc")
    for line in misses:
        print(line)

    # what the model leaves out, and the exceptions that the chip must keep for it
    exceptions = [line.strip() for line in open(arguments.exceptions) if line.strip()]
    for name in left_out:
        path = block.get((name, "max")) or block.get((name, "min"))
        named = [line for line in exceptions if "{" + name + "}" in line]
        if not named:
            named = [line for line in exceptions
                     if "{" + path["launch"] + "}" in line.split("-to")[0] and "{" + path["capture"] + "}" in line.split("-to")[-1]]
        print(f"  left out {corner}: {name} (block slack {path['slack']:.4f} ns), constrain as the block does: "
              + "; ".join(named or ["no exception found"]))
    crossings = [line for line in exceptions if "get_clocks" in line]
    if crossings:
        print(f"  left out {corner}: the crossings between clk and pclk inside the block, held by its sign-off. "
              "The chip keeps the two clocks asynchronous at the block's pins, as the block does: " + "; ".join(crossings))


# abstract against the routed DEF
def read_abstract(path):
    pins = {}
    obstructions = defaultdict(list)
    size = None
    pin = None
    layer = None
    in_obstruction = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
            pins[words[1]] = pin
        elif words[0] == "OBS":
            in_obstruction = True
            pin = None
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in pins:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obstruction and layer is not None and pin is None:
            in_obstruction = False
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(round(float(value), 3) for value in words[1:5])
            if pin is not None:
                pin["shapes"].add((layer,) + box)
            elif in_obstruction:
                obstructions[layer].append(box)
        elif words[0] == "POLYGON":
            sys.exit(f"{path}: polygons are not read")
    return size, pins, obstructions


def def_sections(path):
    """Die area, pins, and the routed points of every wire by layer, each with its net."""
    die = None
    units = 1000.0
    pins_text = []
    points = defaultdict(list)
    section = None
    net = None
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    route = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)(.*)")
    for line in open(path):
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(value / units for value in values[:4])
            elif line.startswith("PINS"):
                section = "PINS"
            elif line.startswith("SPECIALNETS") or line.startswith("NETS"):
                section = "NETS"
            continue
        if line.startswith("END PINS") or line.startswith("END SPECIALNETS") or line.startswith("END NETS"):
            section = None
            continue
        if section == "PINS":
            pins_text.append(line)
            continue
        if line.lstrip().startswith("- "):
            net = unescape(line.split()[1])
        found = route.search(line)
        if not found:
            continue
        layer, rest = found.groups()
        rest = rest.split("RECT")[0]
        x = y = None
        for first, second in point.findall(rest):
            x = x if first == "*" else int(first)
            y = y if second == "*" else int(second)
            points[layer].append((x / units, y / units, net))
    pins = {}
    for chunk in re.split(r"\n\s*- ", "\n" + "".join(pins_text))[1:]:
        name = chunk.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", chunk)
        use = re.search(r"\+ USE (\w+)", chunk)
        connected = re.search(r"\+ NET (\S+)", chunk)
        pin = {"direction": direction.group(1) if direction else None, "use": use.group(1) if use else "SIGNAL",
               "net": unescape(connected.group(1)) if connected else name, "shapes": set()}
        if "POLYGON" in chunk:
            sys.exit(f"{path}: pin {name} has polygons, which are not read")
        for port in re.split(r"\+ PORT", chunk):
            shapes = re.findall(r"\+ LAYER (\S+)(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)* "
                                r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not shapes:
                continue
            if not placed or placed.group(3) != "N":
                sys.exit(f"{path}: pin {name} is not placed in orientation N, which is the only one read")
            px, py = int(placed.group(1)), int(placed.group(2))
            for layer, x1, y1, x2, y2 in shapes:
                box = sorted([px + int(x1), px + int(x2)]) + sorted([py + int(y1), py + int(y2)])
                pin["shapes"].add((layer,) + tuple(round(value / units, 3) for value in (box[0], box[2], box[1], box[3])))
        pins[name] = pin
    return die, pins, points


class Boxes:
    """Rectangles of one layer, bucketed for point queries."""

    def __init__(self, boxes, step=20.0):
        self.step = step
        self.buckets = defaultdict(list)
        for box in boxes:
            for column in range(int(box[0] // step), int(box[2] // step) + 1):
                for row in range(int(box[1] // step), int(box[3] // step) + 1):
                    self.buckets[(column, row)].append(box)

    def covers(self, x, y):
        for box in self.buckets.get((int(x // self.step), int(y // self.step)), ()):
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return True
        return False

    def overlapping(self, box):
        """Rectangles that share area with the box."""
        found = set()
        for column in range(int(box[0] // self.step), int(box[2] // self.step) + 1):
            for row in range(int(box[1] // self.step), int(box[3] // self.step) + 1):
                for other in self.buckets.get((column, row), ()):
                    if other[0] < box[2] and box[0] < other[2] and other[1] < box[3] and box[1] < other[3]:
                        found.add(other)
        return found


def nanometres(box):
    return tuple(round(value * 1000) for value in box)


def union_area(boxes):
    """Area covered by rectangles that may overlap."""
    edges = sorted({box[1] for box in boxes} | {box[3] for box in boxes})
    area = 0
    for bottom, top in zip(edges, edges[1:]):
        spans = sorted((box[0], box[2]) for box in boxes if box[1] <= bottom and box[3] >= top)
        covered = 0
        right = None
        for left, end in spans:
            if right is None or left > right:
                covered += end - left
                right = end
            elif end > right:
                covered += end - right
                right = end
        area += covered * (top - bottom)
    return area


def spacings(path):
    """Largest spacing of each routing layer of a technology LEF, in um."""
    found = {}
    layer = None
    table = False
    for line in open(path):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) >= 2 and words[1] != "LEF58_TYPE":
            layer = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and layer:
            found[layer] = 0.0
        elif layer in found and words[0] == "SPACINGTABLE":
            table = True
        elif layer in found and words[0] == "SPACING" and len(words) > 1:
            found[layer] = max(found[layer], float(words[1]))
        elif layer in found and table and words[0] == "WIDTH":
            found[layer] = max([found[layer]] + [float(value) for value in words[2:] if value != ";"])
        if ";" in words:
            table = False
    return found


def check_abstract(arguments):
    """Outline, pins, supply feed points and obstructions of the abstract against the routed DEF."""
    size, lef_pins, obstructions = read_abstract(arguments.lef)
    die, def_pins, points = def_sections(arguments.def_file)
    if die[:2] != (0.0, 0.0):
        sys.exit(f"{arguments.def_file}: the die does not start at the origin")
    outline = (round(die[2] - die[0], 3), round(die[3] - die[1], 3))
    report(size == outline, f"abstract outline: {size[0]} x {size[1]} um against the DEF's {outline[0]} x {outline[1]} um")

    # pins
    differences = []
    for name in sorted(set(lef_pins) | set(def_pins)):
        if name not in lef_pins or name not in def_pins:
            differences.append(f"  {name}: only in the {'abstract' if name in lef_pins else 'DEF'}")
            continue
        lef, routed = lef_pins[name], def_pins[name]
        for key in ("direction", "use"):
            if lef[key] != routed[key]:
                differences.append(f"  {name}: {key} {lef[key]} against {routed[key]}")
        if lef["shapes"] != routed["shapes"]:
            extra = sorted(lef["shapes"] - routed["shapes"])[:2]
            missing = sorted(routed["shapes"] - lef["shapes"])[:2]
            differences.append(f"  {name}: shapes differ, abstract only {extra}, DEF only {missing}")
    signal = [name for name in def_pins if def_pins[name]["use"] not in ("POWER", "GROUND")]
    report(not differences, f"abstract pins: {len(signal)} signal pins, name, direction, use, layer and rectangle "
           f"against the DEF's: {len(differences)} differences")
    for line in differences[:20]:
        print(line)

    # supply pins and the sign-off feed points on them
    sources = tomllib.load(open(arguments.sources, "rb"))["power"]["sources"]
    for net in sorted(name for name in def_pins if def_pins[name]["use"] in ("POWER", "GROUND")):
        shapes = lef_pins.get(net, {"shapes": set()})["shapes"]
        layers = sorted({shape[0] for shape in shapes})
        by_layer = {layer: Boxes([shape[1:] for shape in shapes if shape[0] == layer]) for layer in layers}
        feeds = sources.get(net, [])
        off = [feed for feed in feeds if feed[0] not in by_layer or not by_layer[feed[0]].covers(feed[1], feed[2])]
        report(shapes == def_pins[net]["shapes"] and feeds and not off,
               f"abstract supply {net}: {len(shapes)} shapes on {', '.join(layers)} against the DEF's {len(def_pins[net]['shapes'])}, "
               f"{len(feeds) - len(off)} of {len(feeds)} sign-off feed points on them")
        for feed in off[:5]:
            print(f"  feed point {feed} lies on no {net} pin shape of the abstract")

    # obstructions
    # Each routing layer that the block uses carries one obstruction: the die less an opening at
    # every pin of the layer. A signal pin's opening reaches past the pin by the layer's largest
    # spacing, a supply pin's is the pin itself. The rectangles must not overlap, must stay out of the
    # openings and must fill the rest of the die, and every routed point must lie on the
    # obstruction, on a pin or in an opening of its own net. Other layers, such as the wells,
    # carry none.
    others = sorted(set(obstructions) - set(arguments.layers))
    report(not others, f"abstract obstruction layers: {', '.join(sorted(obstructions)) or 'none'}"
           + (f", of which {', '.join(others)} are not routing layers" if others else ", routing layers only"))
    spacing = spacings(arguments.tech)
    outline_box = nanometres((0, 0) + outline)
    nets = {name: def_pins[name]["net"] for name in def_pins}
    routing = [layer for layer in points if layer in arguments.layers]
    for layer in [layer for layer in arguments.layers if layer in routing or layer in obstructions]:
        rectangles = obstructions.get(layer, [])
        openings = []
        by_net = defaultdict(list)
        pins_here = []
        for name, pin in lef_pins.items():
            for shape in pin["shapes"]:
                if shape[0] != layer:
                    continue
                pins_here.append(shape[1:])
                grow = 0.0 if pin["use"] in ("POWER", "GROUND") else spacing.get(layer, 0.0)
                opening = tuple(round(value, 3) for value in
                                (shape[1] - grow, shape[2] - grow, shape[3] + grow, shape[4] + grow))
                openings.append(opening)
                by_net[nets.get(name, name)].append(opening)
        boxes = Boxes(rectangles)
        overlapping = sum(len(boxes.overlapping(box)) - 1 for box in rectangles)
        outside = [box for box in rectangles if box[0] < 0 or box[1] < 0 or box[2] > outline[0] or box[3] > outline[1]]
        blocked = sum(1 for opening in openings if boxes.overlapping(opening))
        filled = sum((box[2] - box[0]) * (box[3] - box[1]) for box in map(nanometres, rectangles))
        clipped = [(max(a, 0), max(b, 0), min(c, outline_box[2]), min(d, outline_box[3]))
                   for a, b, c, d in map(nanometres, openings)]
        free = union_area([box for box in clipped if box[0] < box[2] and box[1] < box[3]])
        whole = outline_box[2] * outline_box[3]
        covering = Boxes(rectangles + pins_here)
        opened = {net: Boxes(shapes) for net, shapes in by_net.items()}
        exposed = [point for point in points.get(layer, [])
                   if not covering.covers(point[0], point[1])
                   and not (point[2] in opened and opened[point[2]].covers(point[0], point[1]))]
        passed = (rectangles and not overlapping and not outside and not blocked and filled + free == whole
                  and not exposed)
        report(passed, f"abstract obstruction {layer}: {len(rectangles)} rectangles, {overlapping} overlaps, "
               f"{len(outside)} outside the die, {blocked} of {len(openings)} pin openings blocked, "
               f"{(filled + free) / whole:.6f} of the die filled with the openings, "
               f"{len(points.get(layer, [])) - len(exposed)} of {len(points.get(layer, []))} routed points covered")
        for point in exposed[:5]:
            print(f"  {layer} wire of {point[2]} at ({point[0]:.3f}, {point[1]:.3f}) um lies outside the obstruction")
        if layer not in routing:
            print(f"  {layer} has no routed wire, only the shapes inside the cells")


# netlist, parasitics and GDS against the sign-off run
def read_netlist(path):
    """Ports, and each instance's master and pin connections, of a flat Verilog netlist."""
    text = open(path).read()
    ports = {}
    instances = {}
    assigns = set()
    for statement in re.split(r";\s*\n", text):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "wire", "endmodule")):
            continue
        words = statement.split(None, 2)
        if words[0] in ("input", "output", "inout"):
            declared = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement)
            direction, high, low, name = declared.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if words[0] == "assign":
            assigns.add(re.sub(r"\s+", "", statement))
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            sys.exit(f"{path}: can't read the statement {statement[:80]!r}")
        master, name, body = found.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|(?:\\\S+\s)|[^()]*?)\s*\)", body):
            expression = expression.strip()
            if expression.startswith("{"):
                nets = tuple(unescape(net) for net in expression[1:-1].split(","))
            else:
                nets = (unescape(expression),) if expression else ()
            pins[pin] = nets
        instances[unescape(name)] = (master, pins)
    return ports, instances, assigns


def net_pins(instances):
    """Each net with the instance pins on it, bus pins split by bit, most significant first."""
    nets = defaultdict(set)
    for name, (master, pins) in instances.items():
        for pin, connected in pins.items():
            if len(connected) == 1:
                nets[connected[0]].add((name, pin))
            else:
                for position, net in enumerate(connected):
                    nets[net].add((name, f"{pin}[{len(connected) - 1 - position}]"))
    return nets


BUFFERS = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv|bufbuf|bufinv)\w*_\d+$")


def scan_chains(ports, instances, nets):
    """Follows each scan_in port to its scan_out port through scan flops, lockup latches and buffers."""
    chains = {}
    for port in sorted(name for name in ports if name.startswith("scan_in[")):
        index = port[len("scan_in["):-1]
        end = f"scan_out[{index}]"
        net = port
        flops = 0
        latches = 0
        seen = set()
        while True:
            waiting = [net]
            found = []
            while waiting:
                current = waiting.pop()
                if current == end:
                    found.append((None, None))
                    continue
                for instance, pin in nets.get(current, ()):
                    master, pins = instances[instance]
                    outputs = [pins[out][0] for out in ("Q", "X", "Y") if pins.get(out)]
                    if pin == "SCD" or (instance.startswith("scan_lockup") and pin == "D"):
                        found.append((instance, outputs[0] if outputs else None))
                    elif pin == "A" and BUFFERS.search(master) and outputs:
                        waiting.append(outputs[0])
            if len(found) != 1 or found[0][0] in seen:
                chains[index] = f"broken after {flops} flops at net {net} ({len(found)} successors)"
                break
            instance, net = found[0]
            if instance is None:
                chains[index] = (flops, latches)
                break
            seen.add(instance)
            if instance.startswith("scan_lockup"):
                latches += 1
            else:
                flops += 1
            if net is None:
                chains[index] = f"broken at {instance}, which drives nothing"
                break
    return chains


def read_spef(path):
    """Each annotated net with the pins of its connection section."""
    names = {}
    nets = {}
    section = None
    current = None
    for line in open(path):
        if line.startswith("*NAME_MAP"):
            section = "names"
            continue
        if section == "names":
            if line.startswith("*") and not line.startswith("*PORTS") and len(line.split()) == 2 and line[1].isdigit():
                key, name = line.split()
                names[key] = unescape(name)
                continue
            if line.strip():
                section = None
        if line.startswith("*D_NET"):
            key = line.split()[1]
            current = names.get(key, unescape(key))
            nets[current] = set()
        elif line.startswith("*CONN"):
            section = "conn"
        elif line.startswith(("*CAP", "*RES", "*END")):
            section = None
        elif section == "conn" and line.startswith(("*I", "*P")):
            node = line.split()[1]
            if line.startswith("*I"):
                instance, pin = node.rsplit(":", 1)
                nets[current].add((names.get(instance, unescape(instance)), pin))
            else:
                nets[current].add((names.get(node, unescape(node)), None))
    return nets


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_netlist(arguments):
    """Netlist, parasitics and GDS of the hand-off against the layout that sign-off compared."""
    ports, instances, assigns = read_netlist(arguments.netlist)
    nets = net_pins(instances)
    if os.path.isfile(arguments.compared):
        compared_ports, compared, compared_assigns = read_netlist(arguments.compared)
        differences = []
        if ports != compared_ports:
            differences.append(f"  ports differ: {sorted(set(ports.items()) ^ set(compared_ports.items()))[:4]}")
        if assigns != compared_assigns:
            differences.append(f"  assignments differ: {sorted(assigns ^ compared_assigns)[:4]}")
        for name in sorted(set(instances) | set(compared)):
            if name not in instances or name not in compared:
                differences.append(f"  {name}: only in the {'hand-off' if name in instances else 'compared'} netlist")
            elif instances[name] != compared[name]:
                differences.append(f"  {name}: master or connections differ")
        report(not differences, f"netlist: {len(instances)} instances, {len(nets)} nets and {len(ports)} ports against "
               f"those that sign-off compared with the GDS: {len(differences)} differences")
        for line in differences[:20]:
            print(line)
    else:
        report(False, f"netlist: {len(instances)} instances, nothing to compare them with, {arguments.compared} is missing")

    chains = scan_chains(ports, instances, nets)
    whole = {index: chain for index, chain in chains.items() if isinstance(chain, tuple)}
    lengths = ", ".join(f"{chain[0]}" + (f"+{chain[1]} latch" if chain[1] else "") for index, chain in sorted(whole.items()))
    report(chains and len(whole) == len(chains),
           f"netlist scan: {len(whole)} of {len(chains)} chains connected from scan_in to scan_out, flops {lengths}")
    for index, chain in sorted(chains.items()):
        if index not in whole:
            print(f"  chain {index}: {chain}")

    # every net with a driver and a load annotated at every corner
    loaded = {net: pins | {(port, None) for port in [net] if port in ports}
              for net, pins in nets.items() if len(pins | ({(net, None)} if net in ports else set())) >= 2}
    for spef in arguments.spef:
        annotated = read_spef(spef)
        missing = [net for net in loaded if net not in annotated]
        partial = [net for net in loaded if net in annotated and not loaded[net] <= annotated[net]]
        report(not missing and not partial, f"parasitics {spef.rsplit('/', 1)[-1]}: {len(loaded) - len(missing) - len(partial)} "
               f"of {len(loaded)} connected nets annotated with every pin, {len(missing)} missing, {len(partial)} partial")
        for net in (missing + partial)[:5]:
            print(f"  {net}")

    # the GDS that passed sign-off
    if not os.path.isfile(arguments.report):
        report(False, f"gds and def: nothing to compare them with, {arguments.report} is missing")
        return
    record = json.load(open(arguments.report))
    streams = {path: digest for path, digest in record.get("inputs", {}).items() if path.endswith(".gds")}
    layouts = {path: digest for path, digest in record.get("inputs", {}).items() if path.endswith(".def")}
    decks = {check: record.get("checks", {}).get(check, {}).get("status") for check in ("drc", "lvs")}
    gds = sha256(arguments.gds)
    layout = sha256(arguments.def_file)
    report(len(streams) == 1 and gds in streams.values() and all(status == "pass" for status in decks.values()),
           f"gds: sha256 {gds[:16]} against {', '.join(digest[:16] for digest in streams.values()) or 'none'} of the file "
           f"that sign-off read ({', '.join(streams) or 'none'}), "
           f"drc {decks['drc']}, lvs {decks['lvs']}, verdict {record.get('verdict')}")
    # An ECO's run also reads the layout it started from, so the layout is found by its path.
    handed = os.path.realpath(arguments.def_file)
    same = {path: digest for path, digest in layouts.items() if os.path.realpath(path) == handed}
    report(len(same) == 1 and layout in same.values(),
           f"def: sha256 {layout[:16]} of the hand-off's layout against {', '.join(digest[:16] for digest in same.values()) or 'none'} "
           f"of the one that sign-off read from the same path ({', '.join(same) or 'none'})")
    for path in sorted(set(layouts) - set(same)):
        print(f"  sign-off also read {path} (sha256 {layouts[path][:16]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    sdc = commands.add_parser("sdc", help=check_sdc.__doc__)
    sdc.add_argument("runs", nargs="+", help="MODE CORNER REFERENCE.tsv HANDOFF.tsv, repeated")
    sdc.add_argument("--tolerance", type=float, default=0.001, help="ns")
    sdc.add_argument("--standalone", nargs="+", default=[], help="hand-off constraints to read as text")

    model = commands.add_parser("model", help=check_model.__doc__)
    model.add_argument("--corner", required=True)
    model.add_argument("--block", required=True, help="port timing of the routed netlist")
    model.add_argument("--model", required=True, help="port timing of the wrapper around the model")
    model.add_argument("--sdc", required=True, help="functional hand-off constraints of the corner")
    model.add_argument("--exceptions", required=True, help="exception lines that the model leaves out")
    model.add_argument("--absolute", type=float, default=0.020, help="ns")
    model.add_argument("--relative", type=float, default=0.02)

    abstract = commands.add_parser("abstract", help=check_abstract.__doc__)
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--def", dest="def_file", required=True)
    abstract.add_argument("--sources", required=True, help="sign-off configuration with the [power] sources")
    abstract.add_argument("--tech", required=True, help="technology LEF, for the spacing of each routing layer")
    abstract.add_argument("--layers", nargs="+", default=["li1", "met1", "met2", "met3", "met4", "met5"],
                          help="routing layers of the kit")

    netlist = commands.add_parser("netlist", help=check_netlist.__doc__)
    netlist.add_argument("--netlist", required=True, help="hand-off netlist")
    netlist.add_argument("--compared", required=True, help="netlist that sign-off compared with the GDS")
    netlist.add_argument("--spef", nargs="+", required=True)
    netlist.add_argument("--gds", required=True, help="hand-off GDS")
    netlist.add_argument("--def", dest="def_file", required=True, help="layout the hand-off was written from")
    netlist.add_argument("--report", required=True, help="sign-off report.json")

    arguments = parser.parse_args()
    if arguments.command == "netlist":
        check_netlist(arguments)
    elif arguments.command == "abstract":
        check_abstract(arguments)
    elif arguments.command == "sdc":
        if len(arguments.runs) % 4:
            parser.error("runs come in fours: MODE CORNER REFERENCE.tsv HANDOFF.tsv")
        check_standalone(arguments.standalone)
        check_sdc(arguments)
    elif arguments.command == "model":
        check_model(arguments)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
