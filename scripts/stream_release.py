#!/usr/bin/env python3
"""Run every bench run of the design on two sky130hd netlists and require the same pixel stream."""

import argparse
import concurrent.futures
import hashlib
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

from stream_check import cells_of, modules_of, sky130_models

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests/stream/rsc_stream_trace.sv"
FAULT_LINE = re.compile(r"BENCH FAIL|%Error|%Fatal|Assertion failed|^error at |^stream trace: ")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def build(netlist, folder, bench_files, arguments):
    started = time.monotonic()
    if not netlist.is_file():
        return f"{netlist} is missing", 0.0
    models = sky130_models(folder)
    missing = cells_of(netlist) - modules_of(models) - modules_of([netlist])
    if missing:
        return f"no model for {' '.join(sorted(missing))}", 0.0

    files = folder / "files.f"
    files.write_text("\n".join(str(item) for item in [*models, netlist, *bench_files, HARNESS]) + "\n")
    command = arguments.build_command.format(folder=shlex.quote(str(folder / "obj")), files=shlex.quote(str(files)))
    with open(folder / "build.log", "w") as log:
        built = subprocess.run(command, shell=True, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        return f"the build failed, see {folder / 'build.log'}", time.monotonic() - started
    return None, time.monotonic() - started


def simulate(folder, index, plusargs, arguments):
    log_path = folder / f"run_{index:02d}.log"
    stream_path = folder / f"run_{index:02d}.stream"
    stream_path.unlink(missing_ok=True)
    result = {"log": log_path, "stream": stream_path, "passed": False, "seconds": 0.0}

    # exec, so that a time-out ends the simulation and not only its shell
    command = "exec " + arguments.run_command.format(folder=shlex.quote(str(folder / "obj")))
    command += f" {plusargs} +stream={shlex.quote(str(stream_path))}"
    started = time.monotonic()
    try:
        with open(log_path, "w") as log:
            ran = subprocess.run(command, shell=True, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                 timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        result.update(seconds=time.monotonic() - started, reason=f"no verdict within {arguments.timeout} s")
        return result
    result["seconds"] = time.monotonic() - started

    lines = log_path.read_text(errors="replace").splitlines()
    faults = [line for line in lines if FAULT_LINE.search(line)]
    traced = [re.match(r"^STREAM TRACE (\d+) beats, (\d+) miscounts$", line) for line in lines]
    traced = [match for match in traced if match]
    written = len(stream_path.read_text().splitlines()) if stream_path.is_file() else 0
    if ran.returncode != 0 or "BENCH PASS" not in lines or faults:
        first = faults[0] if faults else f"exit code {ran.returncode}, no BENCH PASS"
        result["reason"] = f"{first} (see {log_path})"
    elif not traced:
        result["reason"] = f"the harness printed no beat count (see {log_path})"
    elif int(traced[-1].group(1)) != written:
        result["reason"] = f"the harness counted {traced[-1].group(1)} beats and the stream holds {written}"
    elif written == 0:
        result["reason"] = "the stream is empty"
    else:
        result.update(passed=True, reason="BENCH PASS")
    return result


def records_of(beats):
    return sum(1 if beat[:8] == "00000000" else 2 for beat in beats)


def shown(path):
    path = path.resolve()
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def first_difference(ours, theirs):
    for position, (mine, other) in enumerate(zip(ours, theirs)):
        if mine != other:
            return position
    return min(len(ours), len(theirs)) if len(ours) != len(theirs) else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True, help="sky130hd netlist under test")
    parser.add_argument("--earlier-netlist", type=Path, required=True, help="an earlier release's sky130hd netlist")
    parser.add_argument("--folder", type=Path, required=True, help="build folder of the comparison")
    parser.add_argument("--build-command", required=True,
                        help="simulator build, with {folder} for its output and {files} for the file list")
    parser.add_argument("--run-command", required=True, help="one simulation run, with {folder} as above")
    parser.add_argument("--design", type=Path, default=ROOT / "designs/rsc.json")
    parser.add_argument("--bench-design", type=Path,
                        help="design whose bench files the head netlist runs under, --design unless given")
    parser.add_argument("--earlier-bench-design", type=Path,
                        help="design whose bench files the earlier netlist runs under, --design unless given")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at once")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each run")
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    bench_designs = {"head": arguments.bench_design, "earlier": arguments.earlier_bench_design}
    bench_files = {}
    for label, bench_design in bench_designs.items():
        bench = json.loads(bench_design.read_text())["bench"] if bench_design else design["bench"]
        bench_files[label] = [ROOT / name for name in bench["files"]]

    # sign-off appends the first clock's period to every run
    period = f"+period_ns={design['clocks'][0]['period_ns']:g}"
    runs = [(run_name(plusargs), f"{plusargs} {period}") for plusargs in design["bench"]["plusargs"]]
    print(f"{len(runs)} bench runs of {shown(arguments.design)}, each with {period} last")
    for label, bench_design in bench_designs.items():
        if bench_design:
            print(f"{label:8} runs under the bench files of {shown(bench_design)}")

    netlists = {"head": arguments.netlist.resolve(), "earlier": arguments.earlier_netlist.resolve()}
    folders = {}
    build_faults = {}
    for label, netlist in netlists.items():
        folder = arguments.folder.resolve() / label
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        folders[label] = folder
        if netlist.is_file():
            print(f"{label:8} {hashlib.sha256(netlist.read_bytes()).hexdigest()}  {netlist}")
        fault, seconds = build(netlist, folder, bench_files[label], arguments)
        build_faults[label] = fault
        print(f"{label:8} built in {seconds:.0f} s" if not fault else f"{label:8} {fault}")

    # simulation
    results = {}
    started = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        pending = {}
        for index, (_, plusargs) in enumerate(runs):
            for label, folder in folders.items():
                if build_faults[label]:
                    results[label, index] = {"passed": False, "reason": build_faults[label], "seconds": 0.0,
                                             "stream": folder / f"run_{index:02d}.stream"}
                else:
                    pending[pool.submit(simulate, folder, index, plusargs, arguments)] = (label, index)
        for future in concurrent.futures.as_completed(pending):
            results[pending[future]] = future.result()
    print(f"simulation took {time.monotonic() - started:.0f} s with {arguments.jobs} runs at once")

    # comparison
    faults = []
    rows = []
    for index, (name, _) in enumerate(runs):
        head = results["head", index]
        earlier = results["earlier", index]
        streams = {}
        for label, result in [("head", head), ("earlier", earlier)]:
            path = result["stream"]
            streams[label] = path.read_text().split() if path.is_file() else None
            if not result["passed"]:
                faults.append(f"{name} on the {label} netlist: {result['reason']}")

        sums = {label: hashlib.sha256("".join(line + "\n" for line in beats).encode()).hexdigest()
                if beats is not None else "-" for label, beats in streams.items()}
        verdict = "equal"
        compared = 0
        if streams["head"] is None or streams["earlier"] is None:
            verdict = "no stream"
        else:
            position = first_difference(streams["head"], streams["earlier"])
            compared = records_of(streams["head"][:position])
            if position is not None:
                verdict = f"differs at beat {position}"
                shown_beats = [beats[position] if position < len(beats) else "end of stream"
                               for beats in (streams["head"], streams["earlier"])]
                faults.append(f"{name}: beat {position} (record {compared}) is {shown_beats[0]} on the head "
                              f"netlist and {shown_beats[1]} on the earlier one")
        if verdict == "equal" and not (head["passed"] and earlier["passed"]):
            verdict = "run failed"
        rows.append((name, compared, sums["head"], sums["earlier"], verdict,
                     f"{head['seconds']:.0f}/{earlier['seconds']:.0f}"))

    width = max(len(row[0]) for row in rows)
    print(f"{'run':{width}} {'records':>8} {'head stream SHA-256':64} {'earlier stream SHA-256':64} "
          f"{'seconds':>9} verdict")
    for name, compared, head_sum, earlier_sum, verdict, seconds in rows:
        print(f"{name:{width}} {compared:>8} {head_sum:64} {earlier_sum:64} {seconds:>9} {verdict}")

    for fault in faults:
        print(f"fault: {fault}")
    equal = sum(1 for row in rows if row[4] == "equal")
    total = sum(row[1] for row in rows)
    if faults or equal != len(rows):
        print(f"STREAM RELEASE FAIL: {len(rows) - equal} of {len(rows)} runs not equal, {len(faults)} faults")
        return 1
    print(f"STREAM RELEASE PASS: {len(rows)} runs, {total} records equal in order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
