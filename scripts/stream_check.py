#!/usr/bin/env python3
"""Run the testbench's workload on the sky130hd and IHP netlists and require the same stream."""

import argparse
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ["tb/rsc_tb_pkg.sv", "tb/rsc_tb_apb.sv", "tb/rsc_tb_pixel_sink.sv", "tb/rsc_tb.sv"]
CYCLE_LIMIT = 50000
SET_THRESHOLD = 16

# Yosys reads no statetable, so the two latch clock gates of the IHP library are written here
# from their Liberty entries: a latch open while CLK is low, and GCLK = CLK & latch.
IHP_CLOCK_GATES = """
module sg13g2_lgcp_1(GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enable;
  always @(*) if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1(GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always @(*) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def sky130_models(folder):
    kit = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref"
    cells = kit / "sky130_fd_sc_hd/verilog"
    models = ["+define+FUNCTIONAL", "+define+UNIT_DELAY=", cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]

    # the SRAM models print every access unless VERBOSE is 0, so a quiet copy is simulated
    for sram in ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]:
        text = (kit / "sky130_sram_macros/verilog" / f"{sram}.v").read_text()
        quiet = re.sub(r"parameter\s+VERBOSE\s*=\s*1", "parameter VERBOSE = 0", text)
        if quiet == text:
            raise RuntimeError(f"{sram}.v has no VERBOSE parameter to turn off")
        copy = folder / f"{sram}.v"
        copy.write_text(quiet)
        models.append(copy)
    return models


def ihp_models(folder):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    liberty = kit / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    cells = folder / "sg13g2_cells.v"
    command = ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"]
    subprocess.run(command, check=True, env=dict(os.environ, TMPDIR="/tmp"))
    gates = folder / "sg13g2_clock_gates.v"
    gates.write_text(IHP_CLOCK_GATES.lstrip())

    srams = kit / "sg13g2_sram/verilog"
    return ["+define+FUNCTIONAL", cells, gates,
            srams / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
            srams / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
            srams / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


def modules_of(paths):
    names = set()
    for path in paths:
        if isinstance(path, Path):
            names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.MULTILINE))
    return names


def cells_of(netlist):
    text = netlist.read_text()
    names = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.MULTILINE)
    return set(names) - {"module"}


def shown(path):
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def thresholds(stem):
    """Threshold values that a case writes: the one before the first spoke, from line 5 of its info
    file, then those of its set-threshold lines, whose data is the last 16 digits."""
    values = []
    info = Path(f"{stem}.info.hex").read_text().split()
    if len(info) > 5:
        values.append(int(info[5], 16))
    for line in Path(f"{stem}.spokes.hex").read_text().split():
        if len(line) > 16 and int(line[:-16], 16) & SET_THRESHOLD:
            values.append(int(line[-16:], 16) & 0xFF)
    return values


def build(kit, netlist, models, folder, arguments):
    missing = cells_of(netlist) - modules_of(models) - modules_of([netlist])
    if missing:
        return f"no model for {' '.join(sorted(missing))}"

    files = folder / "files.f"
    bench = [arguments.source / name for name in BENCH]
    files.write_text("\n".join(str(item) for item in [*models, netlist, *bench]) + "\n")
    command = arguments.build_command.format(folder=shlex.quote(str(folder / "obj")), files=shlex.quote(str(files)))
    with open(folder / "build.log", "w") as log:
        built = subprocess.run(command, shell=True, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        return f"the build failed, see {folder / 'build.log'}"
    return None


def simulate(kit, start, folder, arguments):
    result = {"kit": kit, "start": start, "figures": {}, "records": None, "beats": None}
    log_path = folder / f"run_{start}.log"

    # exec, so that a time-out ends the simulation and not only its shell
    command = "exec " + arguments.run_command[start].format(folder=shlex.quote(str(folder / "obj")))
    command += f" +test={arguments.test} +cases={shlex.quote(str(arguments.source / 'tests/cases'))}"
    try:
        with open(log_path, "w") as log:
            ran = subprocess.run(command, shell=True, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                 timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        result.update(passed=False, reason=f"no verdict within {arguments.timeout} s")
        return result

    lines = log_path.read_text(errors="replace").splitlines()
    result["figures"] = dict(re.findall(r"^FIGURE (\w+) (\S+)$", "\n".join(lines), re.MULTILINE))
    checked = [re.match(r"^(\d+) records checked in (\d+) beats", line) for line in lines]
    checked = [match for match in checked if match]
    if checked:
        result.update(records=int(checked[-1].group(1)), beats=int(checked[-1].group(2)))
    faults = [line for line in lines if re.search(r"BENCH FAIL|%Error|%Fatal|Assertion failed|^error at ", line)]
    if ran.returncode != 0 or "BENCH PASS" not in lines or faults:
        first = faults[0] if faults else f"exit code {ran.returncode}, no BENCH PASS"
        result.update(passed=False, reason=f"{first} (see {log_path})")
        return result
    result.update(passed=True, reason="BENCH PASS")
    return result


def start_command(text):
    name, _, command = text.partition("=")
    if not name or not command:
        raise argparse.ArgumentTypeError("a start is NAME=COMMAND")
    return name, command


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sky130", type=Path, required=True, help="sky130hd netlist")
    parser.add_argument("--ihp", type=Path, required=True, help="IHP SG13G2 netlist")
    parser.add_argument("--folder", type=Path, required=True, help="build folder of the check")
    parser.add_argument("--build-command", required=True,
                        help="simulator build, with {folder} for its output and {files} for the file list")
    parser.add_argument("--run-command", type=start_command, action="append", required=True,
                        help="NAME=COMMAND, one simulation run from a start state, with {folder} as above")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each run")
    parser.add_argument("--source", type=Path, default=ROOT,
                        help="folder with the testbench in tb/ and the cases in tests/cases/")
    parser.add_argument("--threshold", action="store_true",
                        help="require the case to write a nonzero video threshold")
    arguments = parser.parse_args()
    arguments.run_command = dict(arguments.run_command)
    arguments.source = arguments.source.resolve()

    cases = arguments.source / "tests/cases"
    expected = (cases / f"{arguments.test}.info.hex").read_text().split()
    expected_records = int(expected[3], 16)

    results = []
    faults = []
    if arguments.threshold:
        written = thresholds(cases / arguments.test)
        print(f"threshold writes in {arguments.test}: {' '.join(f'{value:#04x}' for value in written) or 'none'}")
        if not any(written):
            faults.append(f"the case {cases / arguments.test} writes no nonzero threshold")
    for kit, netlist, make_models in [("sky130hd", arguments.sky130, sky130_models),
                                      ("ihp_sg13g2", arguments.ihp, ihp_models)]:
        folder = arguments.folder.resolve() / kit
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        netlist = netlist.resolve()
        fault = f"{netlist} is missing" if not netlist.is_file() else None
        if not fault:
            print(f"{kit:12} {hashlib.sha256(netlist.read_bytes()).hexdigest()}  {netlist}")
        fault = fault or build(kit, netlist, make_models(folder), folder, arguments)
        for start in arguments.run_command:
            if fault:
                results.append({"kit": kit, "start": start, "figures": {}, "records": None, "beats": None,
                                "passed": False, "reason": fault})
            else:
                results.append(simulate(kit, start, folder, arguments))

    # comparison
    print(f"{'netlist':12} {'start':10} {'verdict':8} {'records':>8} {'beats':>8} {'cycles':>8} {'pixel_rate':>10}")
    for result in results:
        figures = result["figures"]
        print(f"{result['kit']:12} {result['start']:10} {'pass' if result['passed'] else 'fail':8} "
              f"{str(result['records']):>8} {str(result['beats']):>8} {figures.get('cycles', '-'):>8} "
              f"{figures.get('pixel_rate', '-'):>10}")
        where = f"{result['kit']} from {result['start']}"
        if not result["passed"]:
            faults.append(f"{where}: {result['reason']}")
            continue
        if result["records"] != expected_records:
            faults.append(f"{where}: {result['records']} records checked, the case holds {expected_records}")
        if int(figures.get("cycles", CYCLE_LIMIT)) >= CYCLE_LIMIT:
            faults.append(f"{where}: the run took {figures.get('cycles', 'an unknown number of')} cycles, "
                          f"the workload must stay under {CYCLE_LIMIT}")

    passed = [result for result in results if result["passed"]]
    if len(passed) == len(results):
        print("note: the testbench prints no record stream, so the streams are equal because every run "
              f"matched each record of {shown(cases / arguments.test)}.records.hex in order")
        for name in ["records", "beats"]:
            if len({result[name] for result in passed}) > 1:
                faults.append(f"the runs delivered different numbers of {name}")
        for name in ["cycles", "pixel_rate"]:
            values = {result["figures"].get(name) for result in passed}
            if len(values) > 1:
                print(f"note: {name} differs between the runs: {' '.join(sorted(str(value) for value in values))}")

    for fault in faults:
        print(f"STREAM CHECK FAIL: {fault}")
    if faults:
        return 1
    print("STREAM CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
