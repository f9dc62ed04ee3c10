import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="DEF of the earlier release")
parser.add_argument("new", help="DEF of the new layout")
args = parser.parse_args()


def outline_and_pins(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        sys.exit(f"compare_pins: {path} lacks UNITS, DIEAREA or PINS")
    pins = []
    for entry in section.group(2).split(";\n"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\w+) (\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))", entry)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) (\( -?\d+ -?\d+ \) \w+)", entry)
        if not (direction and shapes and places):
            sys.exit(f"compare_pins: {path}: pin {name} has no direction, layer or place")
        pins.append((name, direction.group(1), tuple(shapes), tuple(places)))
    if len(pins) != int(section.group(1)):
        sys.exit(f"compare_pins: {path} declares {section.group(1)} pins and holds {len(pins)}")
    return units.group(1), " ".join(die.group(1).split()), pins


reference = outline_and_pins(args.reference)
new = outline_and_pins(args.new)
faults = []
if reference[0] != new[0]:
    faults.append(f"units {reference[0]} against {new[0]}")
if reference[1] != new[1]:
    faults.append(f"die {reference[1]} against {new[1]}")
if [pin[0] for pin in reference[2]] != [pin[0] for pin in new[2]]:
    faults.append("pin names or their order differ")
changed = [old[0] for old, pin in zip(reference[2], new[2]) if old != pin]
if changed:
    faults.append(f"{len(changed)} pins differ in direction, layer, shape or place, such as {changed[:5]}")

print(f"compare_pins: die {new[1]} (DEF units {new[0]} a micron), {len(new[2])} pins in DEF order")
for fault in faults:
    print(f"compare_pins: FAIL {fault}")
if faults:
    sys.exit(1)
print(f"compare_pins: PASS, outline, pins and pin order equal to {args.reference}")
