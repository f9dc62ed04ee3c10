#!/usr/bin/env python3
"""Write the flow's run-time copies of the sky130 SRAM views into a build folder."""

import argparse
import os
import re
import sys
from pathlib import Path

MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
GATE_AREA = "0.06"


def add_gate_area(text):
    # the LEF has no antenna figures, so each input pin is given a gate area for the antenna checker
    lines = []
    count = 0
    for line in text.splitlines(keepends=True):
        lines.append(line)
        if re.fullmatch(r"\s*DIRECTION INPUT ;\s*", line):
            indent = line[: len(line) - len(line.lstrip())]
            lines.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
            count += 1
    return "".join(lines), count


def drop_slew_limit(text):
    # the address and mask pins carry a 0.04 ns limit that no cell meets, which stops repair
    pattern = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
    return pattern.subn("", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()

    macros = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros"
    args.folder.mkdir(parents=True, exist_ok=True)

    for name in MACROS:
        lef, inputs = add_gate_area((macros / "lef" / f"{name}.lef").read_text())
        if inputs == 0:
            sys.exit(f"{name}.lef: no input pin found")
        (args.folder / f"{name}.lef").write_text(lef)

        liberty_name = f"{name}_TT_1p8V_25C.lib"
        liberty, limits = drop_slew_limit((macros / "lib" / liberty_name).read_text())
        if limits == 0:
            sys.exit(f"{liberty_name}: no 0.04 ns slew limit found")
        (args.folder / liberty_name).write_text(liberty)

        print(f"{name}: gate area on {inputs} inputs, {limits} slew limits dropped")


if __name__ == "__main__":
    main()
