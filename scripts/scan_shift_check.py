#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

CHAIN_COUNT = 8
SPREAD = 0.10
EXTRA_BITS = 16
SEED = 20


class CheckError(Exception):
    pass


def read_chains(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no chain file {path}")
    lengths = {}
    flops = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            current = int(words[1])
            if current in lengths:
                raise CheckError(f"{path}:{number}: chain {current} listed twice")
            lengths[current] = int(words[2])
            flops[current] = 0
        elif words[0] == "flop" and current is not None:
            flops[current] += 1
        elif words[0] != "lockup" or current is None:
            raise CheckError(f"{path}:{number}: unexpected line {line!r}")

    problems = []
    if sorted(lengths) != list(range(CHAIN_COUNT)):
        problems.append(f"chains {sorted(lengths)}, expected 0 to {CHAIN_COUNT - 1}")
    for index, length in sorted(lengths.items()):
        if length != flops[index] or length == 0:
            problems.append(f"chain {index} declares {length} flops and lists {flops[index]}")
    if lengths:
        shortest = min(lengths.values())
        longest = max(lengths.values())
        if shortest == 0 or longest > (1 + SPREAD) * shortest:
            problems.append(f"lengths {shortest} to {longest} differ by more than {SPREAD:.0%}")
    if problems:
        raise CheckError("; ".join(problems))
    return [lengths[index] for index in range(CHAIN_COUNT)]


def cycle_count(lengths):
    # every flop sees a full chain of known bits pass through it
    return 2 * max(lengths) + EXTRA_BITS


def write_stimulus(lengths, work):
    cycles = cycle_count(lengths)
    generator = random.Random(SEED)
    lines = []
    for _ in range(cycles):
        lines.append(format(generator.getrandbits(CHAIN_COUNT), f"0{CHAIN_COUNT}b"))
    work.mkdir(parents=True, exist_ok=True)
    (work / "stimulus.txt").write_text("\n".join(lines) + "\n")
    (work / "cycles.txt").write_text(f"{cycles}\n")
    print(f"scan shift: {cycles} cycles of stimulus for chains of {min(lengths)} to {max(lengths)} flops")


def bit(vector, chain):
    # vectors are written most significant bit first
    return vector[CHAIN_COUNT - 1 - chain]


def lag_seen(stimulus, response, chain, cycles):
    # the delay at which the last quarter of the response follows the stimulus, if any
    tail = range(cycles - cycles // 4, cycles)
    for lag in range(1, cycles):
        if all(i + 1 - lag >= 0 and bit(response[i], chain) == bit(stimulus[i + 1 - lag], chain)
               for i in tail):
            return lag
    return None


def judge(lengths, work):
    stimulus_path = work / "stimulus.txt"
    response_path = work / "response.txt"
    for path in (stimulus_path, response_path):
        if not path.is_file():
            raise CheckError(f"no {path.name} in {work}")
    stimulus = stimulus_path.read_text().split()
    response = response_path.read_text().split()
    cycles = cycle_count(lengths)
    if len(stimulus) != cycles:
        raise CheckError(f"{stimulus_path} holds {len(stimulus)} cycles, the chains need {cycles}")
    if len(response) != cycles or any(len(vector) != CHAIN_COUNT for vector in response):
        raise CheckError(f"{response_path} holds {len(response)} vectors of {cycles}: the simulation stopped early")

    failed = 0
    for chain, length in enumerate(lengths):
        unknown = [i + 1 for i in range(length - 1, cycles) if bit(response[i], chain) not in "01"]
        wrong = [i + 1 for i in range(length - 1, cycles)
                 if bit(response[i], chain) != bit(stimulus[i + 1 - length], chain)]
        if unknown:
            failed += 1
            print(f"FAIL  chain {chain}: {len(unknown)} unknown bits at scan_out[{chain}], first after cycle {unknown[0]}")
        elif wrong:
            failed += 1
            lag = lag_seen(stimulus, response, chain, cycles)
            seen = f"bits come out after {lag} cycles" if lag else "no shifted pattern comes out"
            print(f"FAIL  chain {chain}: {len(wrong)} of {cycles - length + 1} bits wrong, first after cycle {wrong[0]}; "
                  f"{length} flops listed, {seen}")
        else:
            print(f"PASS  chain {chain}: {length} flops, {cycles - length + 1} bits out unchanged")
    print(f"scan: {CHAIN_COUNT - failed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(
        description="Writes the stimulus of the scan shift testbench, or judges its response: a bit shifted "
                    "into a chain must come out unchanged after exactly that chain's length in cycles.")
    parser.add_argument("step", choices=["stimulus", "judge"])
    parser.add_argument("--chains", required=True, help="chain list written by the stitching step")
    parser.add_argument("--work", required=True, type=Path, help="folder of stimulus and response")
    arguments = parser.parse_args()
    try:
        lengths = read_chains(arguments.chains)
        print(f"scan shift: chain lengths {' '.join(str(length) for length in lengths)}")
        if arguments.step == "stimulus":
            write_stimulus(lengths, arguments.work)
            return 0
        return 0 if judge(lengths, arguments.work) else 1
    except CheckError as error:
        print(f"FAIL  scan shift: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
