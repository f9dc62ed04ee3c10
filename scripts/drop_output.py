#!/usr/bin/env python3
"""Turns one output port of a flat Verilog netlist into an internal wire of the same name."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("port")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"{args.netlist}: no module header")
ports = [name.strip() for name in header[1].split(",")]
if args.port not in ports:
    sys.exit(f"{args.netlist}: no port {args.port}")
kept = ", ".join(name for name in ports if name != args.port)
text = text[:header.start(1)] + kept + text[header.end(1):]

declaration = re.compile(rf"\boutput\s+(\[[^\]]+\]\s*)?{re.escape(args.port)}\s*;")
if len(declaration.findall(text)) != 1:
    sys.exit(f"{args.netlist}: the output {args.port} is not declared exactly once")
text = declaration.sub(lambda match: f"wire {match[1] or ''}{args.port};", text)
open(args.output, "w").write(text)
