#!/usr/bin/env python3
"""Put the constraints' on-chip variation derates on the clock-to-output arcs of a timing model.

The model writer derates the setup and hold arcs but leaves the clock-to-output arcs at their
underated delay, for both the late arcs and the early ones (the groups with an sdf_cond). Every
cell and net on those paths carries the same global derate, so each delay table is scaled by the
late or the early factor.
"""
import argparse
import re
import sys

MARK = "/* clock-to-output arcs derated: late %.4f, early %.4f */"
NUMBERS = re.compile(r'"([-+0-9.eE, ]+)"')


def global_derates(sdc_path):
    factors = {}
    for line in open(sdc_path):
        words = line.split()
        if not words or words[0] != "set_timing_derate":
            continue
        if any(word.startswith("[") for word in words):
            continue
        side = "early" if "-early" in words else "late"
        kinds = [kind for kind in ("cell_delay", "net_delay") if "-" + kind in words] or ["cell_delay", "net_delay"]
        value = float(next(word for word in words[1:] if not word.startswith("-")))
        for kind in kinds:
            factors[(side, kind)] = value
    for side in ("early", "late"):
        cell = factors.get((side, "cell_delay"))
        net = factors.get((side, "net_delay"))
        if cell is None or net is None:
            sys.exit(f"{sdc_path}: no global {side} derate for cells and nets")
        if cell != net:
            sys.exit(f"{sdc_path}: {side} derates differ on cells ({cell}) and nets ({net}), so one factor can't stand for the path")
    return factors[("late", "cell_delay")], factors[("early", "cell_delay")]


def scale(text, factor):
    def scaled(match):
        values = [float(value) * factor for value in match.group(1).split(",")]
        return '"' + ",".join(f"{value:.6g}" for value in values) + '"'
    return NUMBERS.sub(scaled, text)


def derate(lines, late, early):
    output = []
    counts = {"late": 0, "early": 0}
    index = 0
    while index < len(lines):
        line = lines[index]
        if not re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            output.append(line)
            index += 1
            continue
        group = []
        depth = 0
        while True:
            group.append(lines[index])
            depth += lines[index].count("{") - lines[index].count("}")
            index += 1
            if depth == 0:
                break
        body = "".join(group)
        if not re.search(r"timing_type\s*:\s*(rising_edge|falling_edge)\s*;", body):
            output.extend(group)
            continue
        side = "early" if "sdf_cond" in body else "late"
        factor = early if side == "early" else late
        counts[side] += 1
        inside = None
        table_depth = 0
        for part in group:
            opening = re.match(r"\s*(cell_rise|cell_fall)\s*\(", part)
            if opening and inside is None:
                inside = opening.group(1)
                table_depth = 0
            if inside:
                table_depth += part.count("{") - part.count("}")
                output.append(scale(part, factor) if "values" in part or part.lstrip().startswith('"') else part)
                if table_depth == 0 and "}" in part:
                    inside = None
            else:
                output.append(part)
    return output, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("model")
    parser.add_argument("--sdc", required=True, help="constraints the model was written from")
    arguments = parser.parse_args()

    late, early = global_derates(arguments.sdc)
    lines = open(arguments.model).readlines()
    if any(line.strip().startswith("/* clock-to-output arcs derated") for line in lines):
        sys.exit(f"{arguments.model}: already derated")
    output, counts = derate(lines, late, early)
    if not counts["late"] or counts["late"] != counts["early"]:
        sys.exit(f"{arguments.model}: {counts['late']} late and {counts['early']} early clock-to-output groups, expected equal and non-zero")
    for position, line in enumerate(output):
        if line.startswith("library"):
            output.insert(position + 1, "  " + MARK % (late, early) + "\n")
            break
    with open(arguments.model, "w") as file:
        file.writelines(output)
    print(f"derated {counts['late']} late and {counts['early']} early clock-to-output arcs of {arguments.model} by {late} and {early}")


if __name__ == "__main__":
    main()
