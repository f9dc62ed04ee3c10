import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="synthesized netlist")
parser.add_argument("stages", nargs="+", help="STAGE=LIST, each list holding 'instance master' lines, in flow order")
args = parser.parse_args()

# instances of the synthesized netlist
synthesized = set()
for line in open(args.netlist):
    match = re.match(r"\s*(sky130_\w+)\s+(\S+)\s*\(\s*$", line)
    if match:
        synthesized.add(match.group(2).lstrip("\\"))
if not synthesized:
    sys.exit(f"cell_origins: no instances in {args.netlist}")

PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap)_")
DELAY = re.compile(r"__(dlygate|dlymetal|clkdlybuf|dlybuf)")
ORIGINS = [
    ("clock gate copies", re.compile(r".*\.gate_copy\d+$")),
    ("clock tree", re.compile(r"^(clkbuf_|clkload|clk_trunk|clk_branch|clk_leaf|clone_\d+_clk_trunk|pclk_delay|pclk_tree|pclk_branch|pclk_leaf)")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("timing repair", re.compile(r"^(rebuffer|remap|split|clone)")),
    ("design-rule repair", re.compile(r"^(load_slew|max_cap|max_length|wire\d|fanout\d)")),
    ("scan enable tree", re.compile(r"^(scan_en|test_mode)_buffer")),
    ("scan lockup latches", re.compile(r"^scan_lockup")),
    ("antenna diodes and buffers", re.compile(r"^(ANTENNA|antload|antbuf)")),
]


SPARES = re.compile(r"^spare_\d+_")


def origin(name, master):
    if name in synthesized:
        return "synthesized logic"
    if SPARES.match(name):
        return "spare cells"
    if master.endswith("__conb_1"):
        return "tie cells"
    for label, pattern in ORIGINS:
        if pattern.match(name):
            return label
    return None


# first stage at which each instance appears
first_stage = {}
last = {}
last_chains = collections.Counter()
for entry in args.stages:
    stage, path = entry.split("=", 1)
    cells = {}
    chains = collections.Counter()
    for line in open(path):
        fields = line.split()
        name, master = fields[:2]
        if len(fields) == 4:
            chains[(fields[2], fields[3])] += 1
        name = name.replace("\\", "")
        if PHYSICAL.search(master) or master.startswith("sky130_sram"):
            continue
        cells[name] = master
        first_stage.setdefault(name, stage)
    if not cells:
        sys.exit(f"cell_origins: no cells in {path}")
    last = cells
    last_chains = chains

table = collections.defaultdict(collections.Counter)
delay_cells = collections.Counter()
unknown = []
for name, master in last.items():
    label = origin(name, master)
    if label is None:
        unknown.append(f"{name} {master}")
        continue
    table[label][first_stage[name]] += 1
    if DELAY.search(master):
        delay_cells[label] += 1
if unknown:
    sys.exit(f"cell_origins: {len(unknown)} cells of no known origin, such as {unknown[:5]}")

total = sum(sum(stages.values()) for stages in table.values())
print(f"cell_origins: {total} placed cells, without taps, fill and decap")
for label, stages in sorted(table.items(), key=lambda item: -sum(item[1].values())):
    count = sum(stages.values())
    where = ", ".join(f"{stage} {n}" for stage, n in stages.items())
    print(f"origin {label:28s} {count:6d} {100.0 * count / total:5.1f}%  delay cells {delay_cells[label]:5d}  first at {where}")

# hold and port buffers by where their chain starts and ends
for (start, end), count in sorted(last_chains.items(), key=lambda item: -item[1]):
    print(f"chain from {start:5s} to {end:16s} {count:6d}")
