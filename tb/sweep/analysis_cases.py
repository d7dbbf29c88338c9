#!/usr/bin/env python3
"""Histogram halves for the analysis testbench, with the peaks and solved words that the
rules of the peak finder and the offset solver give for them."""

import argparse
import random
import sys

import solver_reference as solver

NFOV_MAX = 3
PAIRS = solver.pair_count(NFOV_MAX)
MODULES = solver.MODULES


def peak(bins, count):
    """bins maps (sign, k) to a count; order of rising t_second - t_first, first bin wins a tie."""
    order = [(0, k) for k in range(count - 1, -1, -1)] + [(1, k) for k in range(count)]
    best = None
    for sign, k in order:
        value = bins.get((sign, k), 0)
        if value > 0 and (best is None or value > best[2]):
            best = (sign, k, value)
    return best


def delta_of(sign, k, start, step):
    middle = start + k * step + step // 2
    return middle if sign else -middle


def planted_pair(generator, bins, delta, start, step, count, height):
    """a peak of the given height at the bin that holds delta, over a low background"""
    for _ in range(generator.randint(0, 12)):
        bins[(generator.randint(0, 1), generator.randint(0, count - 1))] = generator.randint(1, 3)
    sign = 1 if delta >= 0 else 0
    k = min(count - 1, max(0, (abs(delta) - start) // step))
    bins[(sign, k)] = height


def half_mixed(generator, start, step, count, planted, empty_modules, island):
    histogram = {}
    for p in range(PAIRS):
        first, second = solver.pair_modules(p)
        if first in empty_modules or second in empty_modules:
            continue
        if (first in island) != (second in island):
            continue
        bins = {}
        kind = generator.randint(0, 9)
        if kind == 0:
            pass
        elif kind == 1:
            # tie inside sign 0: the higher step comes first
            a, b = sorted(generator.sample(range(count), 2))
            bins[(0, a)] = bins[(0, b)] = 40
        elif kind == 2:
            # tie inside sign 1: the lower step comes first
            a, b = sorted(generator.sample(range(count), 2))
            bins[(1, a)] = bins[(1, b)] = 40
        elif kind == 3:
            # tie across the signs: sign 0 comes first
            bins[(0, generator.randrange(count))] = 25
            bins[(1, generator.randrange(count))] = 25
        else:
            planted_pair(generator, bins, planted[second] - planted[first], start, step, count,
                         generator.randint(30, 5000))
        if kind != 0 and generator.randint(0, 7) == 0:
            bins[(generator.randint(0, 1), generator.randrange(count))] = 0xFFFFFFFF
        histogram[p] = bins
    return histogram


def half_chain(start, step, count, planted):
    chain = [0, 8, 1, 9, 2, 10, 3, 11, 4, 12, 5, 13, 6, 14, 7, 15]
    histogram = {}
    for a, b in zip(chain, chain[1:]):
        p = solver.pair_index(a, b)
        first, second = solver.pair_modules(p)
        bins = {}
        delta = planted[second] - planted[first]
        sign = 1 if delta >= 0 else 0
        k = min(count - 1, max(0, (abs(delta) - start) // step))
        bins[(sign, k)] = 100
        histogram[p] = bins
    return histogram


def evaluate(histogram, start, step, count, offsets):
    peaks = []
    valid = [False] * 128
    delta = [0] * 128
    for p in range(PAIRS):
        found = peak(histogram.get(p, {}), count)
        if found is None:
            peaks.append((0, 0, 0, 0, 0))
            continue
        sign, k, value = found
        valid[p] = True
        delta[p] = delta_of(sign, k, start, step)
        peaks.append((1, sign, k, value, delta[p]))
    results, sweeps, converged = solver.solve(valid, delta, offsets, NFOV_MAX)
    modules = []
    for m, result in enumerate(results):
        if result["solved"]:
            status = 0
        elif result["no_pair"]:
            status = 1
        elif result["not_connected"]:
            status = 2
        elif result["not_converged"]:
            status = 3
        else:
            status = 4
        modules.append((result["offset"], status, result["delay"], result["x"], offsets[m]))
    return peaks, modules, converged, sweeps


def write(path, start, step, count, offsets, halves):
    with open(path, "w") as output:
        output.write(f"{start} {step} {count}\n")
        output.write(" ".join(str(o) for o in offsets) + "\n")
        for histogram in halves:
            entries = [(p, sign, k, value) for p, bins in sorted(histogram.items())
                       for (sign, k), value in sorted(bins.items()) if value]
            output.write(f"{len(entries)}\n")
            for entry in entries:
                output.write(" ".join(str(v) for v in entry) + "\n")
            peaks, modules, converged, sweeps = evaluate(histogram, start, step, count, offsets)
            for entry in peaks:
                output.write(" ".join(str(v) for v in entry) + "\n")
            for entry in modules:
                output.write(" ".join(str(v) for v in entry) + "\n")
            output.write(f"{int(converged)} {sweeps}\n")
            statuses = sorted(set(entry[1] for entry in modules))
            print(f"{path}: {len(entries)} bins, {sum(e[0] for e in peaks)} valid peaks, "
                  f"converged {int(converged)} after {sweeps} sweeps, module statuses {statuses}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["mixed", "chain"])
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    if arguments.case == "mixed":
        # a count above 256 splits every sign into two requests
        start, step, count = 96, 64, 300
        planted = [0] + [generator.randint(-8000, 8000) for _ in range(MODULES - 1)]
        offsets = [generator.randint(-2000, 2000) for _ in range(MODULES)]
        planted[7], offsets[7] = -4000, 30000
        planted[9], offsets[9] = 3000, -31000
        halves = [half_mixed(generator, start, step, count, planted, {5}, {2, 10}),
                  half_mixed(generator, start, step, count, planted, set(), set())]
    else:
        start, step, count = 0, 4096, 300
        planted = [0] + [generator.randint(-1000000, 1000000) for _ in range(MODULES - 1)]
        offsets = [0] * MODULES
        halves = [half_chain(start, step, count, planted),
                  half_mixed(generator, start, step, count, [0] * MODULES, set(), set())]
    write(arguments.output, start, step, count, offsets, halves)
    return 0


if __name__ == "__main__":
    sys.exit(main())
