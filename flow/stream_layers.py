#!/usr/bin/env python3
"""Write a copy of the platform's KLayout technology whose DEF reader streams metal fill to the kit's fill layers."""

import argparse
import re
import sys
from pathlib import Path

# met1 to met5 fill, as the kit's own layer table gives them
FILL_LAYERS = {"met1": "36/28", "met2": "41/28", "met3": "34/28", "met4": "51/28", "met5": "59/28"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("platform_lyt", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    text = args.platform_lyt.read_text()
    lefdef = re.search(r"<lefdef>.*?</lefdef>", text, re.S)
    if not lefdef:
        sys.exit(f"{args.platform_lyt}: no LEF/DEF section")
    section = lefdef.group(0)
    if ".FILL :" in section:
        sys.exit(f"{args.platform_lyt}: fill layers are already mapped")
    # without these entries the reader puts fill on layers of its own numbering
    entries = "".join(f"'{metal}.FILL : {layer}';" for metal, layer in FILL_LAYERS.items())
    section, count = re.subn(r"<layer-map>layer_map\(", lambda match: match.group(0) + entries, section, count=1)
    if count != 1:
        sys.exit(f"{args.platform_lyt}: no layer map in the LEF/DEF section")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text[: lefdef.start()] + section + text[lefdef.end():])
    print(f"{args.output}: fill of {', '.join(FILL_LAYERS)} mapped")


if __name__ == "__main__":
    main()
