#!/usr/bin/env python3
import argparse
import sys
import time
import traceback

from rsc_model import geometry
from rsc_model.mapper import DEFAULT_ITERATIONS, holds, map_pixel
from rsc_model.stream import run_stream, spoke_items

NEAR_PIXELS = 2136
EXAMPLE_PIXEL = (1377, 670)
PASS_BUDGET = 64


class CheckFailed(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailed(message)


def near_pixels():
    return [(x, y) for x in range(-63, 64, 2) for y in range(-63, 64, 2) if geometry.is_near(x, y)]


def disc_index(x_half, y_half):
    px, py = geometry.half_to_pixel(x_half, y_half)
    return px * 2048 + py


def disc_count():
    return sum(2 * (geometry.ROW_LIMIT[j] + 1) for j in range(1024)) * 2


def stats(values):
    return "min %d mean %.1f max %d" % (min(values), sum(values) / len(values), max(values))


# near zone and hold slots

def check_near_zone(iterations):
    pixels = near_pixels()
    expect(len(pixels) == NEAR_PIXELS, "near zone has %d pixels, expected %d" % (len(pixels), NEAR_PIXELS))

    reach = max(max(abs(x), abs(y)) for x, y in pixels)
    expect(reach <= 49, "near zone reaches |X| or |Y| = %d" % reach)
    rows = max((max(abs(x), abs(y)) - 1) >> 1 for x, y in pixels) + 1
    expect(rows <= geometry.NEAR_ROWS, "near zone needs %d pass rows, sweep has %d" % (rows, geometry.NEAR_ROWS))

    owners = {}
    for x, y in pixels:
        slot = geometry.hold_slot(x, y)
        expect(0 <= slot < 1250, "pixel (%d, %d) has slot %d" % (x, y, slot))
        owners.setdefault(slot, set()).add((x, y) if y > 0 else (-x, -y))
    shared = [slot for slot, group in owners.items() if len(group) > 1]
    expect(not shared, "slots shared by different pixel pairs: %s" % shared[:4])
    return "%d pixels, |X|,|Y| <= %d, pass rows 0..%d, %d slots" % (len(pixels), reach, rows - 1, len(owners))


# wedge cover

def cover(partition):
    count = bytearray(2048 * 2048)
    sizes = []
    for a, b in partition:
        walk = geometry.wedge_walk(a, b)
        sizes.append(len(walk))
        for x_half, y_half, j in walk:
            expect(geometry.in_disc(x_half, y_half), "wedge [%d, %d) walks (%d, %d) outside the disc" % (a, b, x_half, y_half))
            count[disc_index(x_half, y_half)] += 1
    twice = sum(1 for c in count if c > 1)
    once = count.count(1)
    expect(twice == 0, "%d pixels covered more than once" % twice)
    expect(once == disc_count(), "%d of %d disc pixels covered" % (once, disc_count()))
    return sizes


def check_rotation(iterations):
    consecutive = [(a, (a + 1) % 1024) for a in range(1024)]
    sizes = cover(consecutive)

    edges = [7, 8, 80, 200, 203, 700, 1000, 1023]
    uneven = [(edges[n], edges[(n + 1) % len(edges)]) for n in range(len(edges))]
    cover(uneven)

    empty = []
    for a in range(1024):
        rows = 0
        for p, q in geometry.wedge_pieces(a, (a + 1) % 1024):
            rows += len(geometry.piece_rows(p, q)[1])
        empty.append(1024 - rows)
    return "%d disc pixels once, pixels per wedge %s, empty rows per wedge %s" % (
        disc_count(), stats(sizes), stats(empty))


# worked example

def check_example(iterations):
    items = []
    for a in range(124, 136):
        cells = bytearray(1024)
        if a == 128:
            cells[500] = 255
        items += spoke_items(a, cells)
    model = run_stream(items, 256, iterations, keep_trace=False)

    top = max(word & 255 for word in model.records)
    brightest = sorted((word >> 19 & 2047, word >> 8 & 2047) for word in model.records if word & 255 == top)
    expect(top == 255, "brightest amplitude %d" % top)
    expect(brightest == [EXAMPLE_PIXEL], "brightest pixels %s" % brightest)
    return "amplitude 255 at %s" % ", ".join("(%d, %d)" % pixel for pixel in brightest)


# pass candidates

def holders(iterations):
    found = [[] for a in range(1024)]
    for x, y in near_pixels():
        mapped = map_pixel(x, y, 256, iterations)
        for a in range(1024):
            if holds(a, mapped.theta, mapped.half_span):
                found[a].append((x, y))
    return found


def check_pass_counts(iterations):
    counts = [sum(len(c) for mode, c in geometry.pass_sweeps(a, (a - 1) % 1024)) for a in range(1024)]
    first = [len(geometry.ray_candidates(a)) for a in range(1024)]
    expect(max(counts) < PASS_BUDGET, "a pass issues %d candidates" % max(counts))
    return "consecutive %s, single ray %s" % (stats(counts), stats(first))


def check_candidates(iterations):
    found = holders(iterations)
    missed = []
    for a in range(1024):
        leads = [None] + [(a - step) % 1024 for step in (1, 2, 3, 4, 5, 6, 7, 8, 9, 200, 511, 0, -1, -300)]
        for lead in leads:
            sweeps = geometry.pass_sweeps(a, lead)
            issued = set(pixel for mode, candidates in sweeps for pixel in candidates)
            wanted = found[a] if lead is None or sweeps[0][0] == geometry.PASS_LATE else found[a] + found[lead]
            missed += [(sweeps[0][0], lead, a, pixel) for pixel in wanted if pixel not in issued]
    shown = ", ".join("mode %d %s->%d (%d, %d)" % (mode, lead, a, x, y) for mode, lead, a, (x, y) in missed[:6])
    expect(not missed, "%d holders missing from the candidates: %s" % (len(missed), shown))
    return "every holder of the rays is a candidate in every pass mode"


# full rotation

def check_rotation_low(iterations):
    import make_vectors

    case = make_vectors.rotation_low()
    started = time.time()
    model = run_stream(case.items, case.scale, iterations, keep_trace=False)
    seconds = time.time() - started

    count = bytearray(2048 * 2048)
    values = set()
    for word, k in zip(model.segments[0], model.record_spokes[0]):
        if k >= 7:
            count[word >> 8 & 0x3FFFFF] += 1
            values.add(word & 255)
    wrong = [value for value in values if value != 77]
    expect(not wrong, "amplitudes other than 77: %s" % sorted(wrong)[:8])

    missing = 0
    for x in range(-2047, 2048, 2):
        for y in range(-2047, 2048, 2):
            index = disc_index(x, y)
            if geometry.in_disc(x, y):
                if count[index] != 1:
                    missing += 1
            elif count[index]:
                raise CheckFailed("pixel (%d, %d) outside the disc written" % (x, y))
    expect(missing == 0, "%d disc pixels not written exactly once" % missing)
    return "%d records, every disc pixel once from spoke 7 on, all 77, model time %.0f s" % (
        len(model.segments[0]), seconds)


CHECKS = [
    ("near_zone", check_near_zone),
    ("rotation", check_rotation),
    ("worked_example", check_example),
    ("pass_counts", check_pass_counts),
    ("pass_candidates", check_candidates),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--iterations", type=int, default=DEFAULT_ITERATIONS)
    parser.add_argument("--long", action="store_true", help="also run the full rotation at scale 1/4")
    parser.add_argument("--only", help="run only the named check")
    args = parser.parse_args()

    checks = CHECKS + ([("rotation_low", check_rotation_low)] if args.long else [])
    if args.only:
        checks = [check for check in checks if check[0] == args.only]
        if not checks:
            parser.error("no check named %s" % args.only)

    failed = 0
    for name, check in checks:
        try:
            print("PASS %s: %s" % (name, check(args.iterations)), flush=True)
        except CheckFailed as error:
            failed += 1
            print("FAIL %s: %s" % (name, error), flush=True)
        except Exception:
            failed += 1
            print("FAIL %s: crashed" % name, flush=True)
            traceback.print_exc()
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
