#!/usr/bin/env python3
"""Peak finder, exposure check and offset solver of the delay sweep in integer arithmetic.
--check compares the solver with a double-precision least-squares solve and runs it on
adversarial graphs, --odds gives the false-valid and missed-valid odds of the peak rule,
and --cases writes the cases of the analysis testbench with their expected register words."""

import argparse
import math
import random
import sys

MODULES = 16
SWEEPS_MAX = 4096
FRACTION = 8
SIGNIFICANCE_MAX = 15
NFOV_TESTBENCH = 5


def pair_count(nfov):
    return 8 + 16 * nfov


def pair_index(i, j):
    distance = (j - i) % 16
    if distance < 8:
        first, span = i, distance
    elif distance > 8:
        first, span = j, 16 - distance
    else:
        first, span = min(i, j), 8
    if span == 8:
        return first
    return 8 + 16 * (7 - span) + first


def pair_modules(pair):
    if pair < 8:
        return pair, pair + 8
    first = (pair - 8) % 16
    span = 8 - ((pair - 8) // 16 + 1)
    return first, (first + span) % 16


def first_is_i(i, j):
    distance = (j - i) % 16
    if distance == 8:
        return i < j
    return distance < 8


def partners(module, nfov_max):
    for distance in range(8 - nfov_max, 9 + nfov_max):
        other = (module + distance) % 16
        yield other, pair_index(module, other)


def significance_of(peak_count, bin_sum, bins):
    """Largest z of 0 to 15 with (P M - B)^2 >= z^2 M (B + M); None when P M - B <= 0."""
    others = bins - 1
    background = bin_sum - peak_count
    excess = peak_count * others - background
    if excess <= 0:
        return None
    spread = others * (background + others)
    observed = 0
    for bit in (8, 4, 2, 1):
        trial = observed | bit
        if excess * excess >= trial * trial * spread:
            observed = trial
    return observed


def find_peak(bins, settings, significance):
    """bins[sign][k] of one pair; settings holds start, step and count."""
    count = settings["count"]
    best = None
    for k in range(count - 1, -1, -1):
        if bins[0][k] > 0 and (best is None or bins[0][k] > best[2]):
            best = (0, k, bins[0][k])
    for k in range(count):
        if bins[1][k] > 0 and (best is None or bins[1][k] > best[2]):
            best = (1, k, bins[1][k])
    if best is None:
        return {"valid": False, "significance": 0, "sign": 0, "step": 0, "count": 0, "delta": 0}
    sign, k, peak_count = best
    middle = settings["start"] + k * settings["step"] + settings["step"] // 2
    observed = significance_of(peak_count, sum(bins[0]) + sum(bins[1]), 2 * count)
    return {"valid": observed is not None and observed >= significance,
            "significance": 0 if observed is None else observed,
            "sign": sign, "step": k, "count": peak_count, "delta": middle if sign else -middle}


def exposure(settings, frame_start, frame_end):
    """Whole step cycles in the frame, and whether every step had the same exposure."""
    cycle = settings["count"] * settings["dwell"]
    if frame_start is None or frame_end <= frame_start or cycle == 0:
        return 0, False
    cycles, rest = divmod(frame_end - frame_start, cycle)
    return min(cycles, (1 << 32) - 1), rest == 0 and settings["origin"] <= frame_start


def term(x, m, n, delta):
    return x[n] - (delta << FRACTION) if first_is_i(m, n) else x[n] + (delta << FRACTION)


def solve(used, delta, nfov_max, reference=0, sweeps_max=SWEEPS_MAX):
    """used and delta indexed by pair; returns x, connected, degree, sweeps, converged."""
    x = [0] * MODULES
    done = {reference}
    while True:
        new = {}
        for m in range(MODULES):
            if m in done:
                continue
            for n, p in partners(m, nfov_max):
                if used[p] and n in done:
                    new[m] = term(x, m, n, delta[p])
                    break
        if not new:
            break
        for m, value in new.items():
            x[m] = value
        done |= set(new)
    connected = [m in done for m in range(MODULES)]
    degree = [sum(1 for _, p in partners(m, nfov_max) if used[p]) for m in range(MODULES)]

    active = [m for m in range(MODULES) if connected[m] and m != reference]
    sweeps = 0
    converged = not active
    while active and sweeps < sweeps_max:
        sweeps += 1
        largest = 0
        for m in active:
            total = sum(term(x, m, n, delta[p]) for n, p in partners(m, nfov_max) if used[p])
            assert -(1 << 39) <= total < (1 << 39)
            value = (2 * total + degree[m]) // (2 * degree[m])
            assert -(1 << 35) <= value < (1 << 35)
            largest = max(largest, abs(value - x[m]))
            x[m] = value
        if largest <= 1:
            converged = True
            break
    return x, connected, degree, sweeps, converged


def analyse(bins, settings, log, header, significance, reference, nfov_max):
    """Every register word of an analysis, as {address: value}; bins[pair][sign][k]."""
    pairs = pair_count(nfov_max)
    peaks = [find_peak(bins[p], settings, significance) for p in range(pairs)]
    changed = log["changed"]
    used = [False] * 128
    delta = [0] * 128
    for p, peak in enumerate(peaks):
        first, second = pair_modules(p)
        used[p] = peak["valid"] and first not in changed and second not in changed
        delta[p] = peak["delta"]
    x, connected, degree, sweeps, converged = solve(used, delta, nfov_max, reference)
    cycles, equal = exposure(settings, log["frame_start"], header["end"])
    flags = header["invalid"] | log["interrupted"] << 2 | (not equal) << 3 | header["extended"] << 1
    flagged = header["invalid"] or log["interrupted"] or not equal

    words = {0x5008: (sweeps << 16 | flags << 8 | converged << 7 | (4 if flagged else 1) << 4),
             0x5009: header["frame"], 0x5017: cycles}
    for p, peak in enumerate(peaks):
        words[0x5100 + p] = peak["valid"] << 31 | peak["significance"] << 12 | peak["sign"] << 11 | peak["step"]
        words[0x5180 + p] = peak["count"]
        words[0x5200 + p] = peak["delta"] & 0xFFFFFFFF
    for m in range(MODULES):
        rounded = (x[m] + (1 << (FRACTION - 1))) >> FRACTION if connected[m] else 0
        offset = log["offsets"][m] - rounded
        if flagged:
            status = 6
        elif m in changed:
            status = 5
        elif not connected[m]:
            status = 1 if degree[m] == 0 else 2
        elif not converged:
            status = 3
        elif not -32768 <= offset <= 32767:
            status = 4
        else:
            status = 0
        words[0x5300 + m] = (offset if status == 0 else log["offsets"][m]) & 0xFFFFFFFF
        words[0x5310 + m] = status
        words[0x5320 + m] = rounded & 0xFFFFFFFF
        words[0x5330 + m] = x[m] & 0xFFFFFFFF
        words[0x5340 + m] = (x[m] >> 32) & 0xFFFFFFFF
        words[0x5350 + m] = log["offsets"][m] & 0xFFFFFFFF
    return words


def least_squares(valid, delta, connected_modules, reference=0):
    """Gauss-Jordan on the normal equations of the connected modules, x_reference = 0."""
    index = {m: k for k, m in enumerate(connected_modules)}
    size = len(connected_modules)
    matrix = [[0.0] * (size + 1) for _ in range(size)]
    for p, is_valid in enumerate(valid):
        if not is_valid:
            continue
        first, second = pair_modules(p)
        for module, sign in ((second, 1.0), (first, -1.0)):
            if module not in index:
                continue
            row = index[module]
            matrix[row][row] += 1.0
            other = first if module == second else second
            if other in index:
                matrix[row][index[other]] -= 1.0
            matrix[row][size] += sign * delta[p]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(matrix[r][column]))
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        for row in range(size):
            if row != column and matrix[row][column] != 0.0:
                factor = matrix[row][column] / matrix[column][column]
                for k in range(column, size + 1):
                    matrix[row][k] -= factor * matrix[column][k]
    return {m: matrix[index[m]][size] / matrix[index[m]][index[m]] for m in connected_modules}


def graph(edges, planted, error=lambda first, second: 0):
    valid = [False] * 128
    delta = [0] * 128
    for a, b in edges:
        p = pair_index(a, b)
        first, second = pair_modules(p)
        valid[p] = True
        delta[p] = planted[second] - planted[first] + error(first, second)
    return valid, delta


def distance_of(a, b):
    d = (b - a) % 16
    return min(d, 16 - d)


def accuracy(valid, delta, reference=0):
    x, connected, _, sweeps, converged = solve(valid, delta, 5, reference)
    members = [m for m in range(MODULES) if connected[m] and m != reference]
    exact = least_squares(valid, delta, members, reference)
    worst = max((abs((x[m] + 128 >> 8) - math.floor(exact[m] + 0.5)) for m in members), default=0)
    return sweeps, converged, worst, x, connected


def check(trials, seed):
    generator = random.Random(seed)
    failures = []

    # random pair sets
    worst = 0
    most = 0
    for _ in range(trials):
        nfov = generator.choice([1, 2, 3, 4, 5])
        share = generator.choice([1.0, 1.0, 0.9, 0.5, 0.3, 0.2])
        planted = [0] + [generator.randint(-3000, 3000) for _ in range(MODULES - 1)]
        edges = [pair_modules(p) for p in range(pair_count(nfov)) if generator.random() < share]
        valid, delta = graph(edges, planted, lambda f, s: generator.randint(-40, 40))
        sweeps, converged, error, _, _ = accuracy(valid, delta)
        if not converged:
            failures.append(f"random set not converged after {sweeps} sweeps")
        most = max(most, sweeps)
        worst = max(worst, error)
    print(f"{trials} random pair sets: at most {most} sweeps, rounded delays within {worst} fine "
          f"units of the double-precision solve")
    if worst > 1:
        failures.append("random sets differ from the double-precision solve by more than 1")

    # the chain of the review at 30,000, 33,661 and the largest deltas, converged at once
    chain = [0, 10, 1, 7, 14, 5, 8, 13, 4, 11, 15, 3, 12, 2, 6, 9]
    for value in (30000, 33661, 3 * 2**20 // 16):
        planted = [0] + [value] * 15
        valid, delta = graph(list(zip(chain, chain[1:])), planted)
        sweeps, converged, _, x, _ = accuracy(valid, delta)
        error = max(abs((x[m] + 128 >> 8) - planted[m]) for m in range(MODULES))
        print(f"chain of the review, every module at {value}: {sweeps} sweeps, converged {converged}, "
              f"largest error {error}")
        if not converged or error != 0 or sweeps > 1:
            failures.append(f"chain at {value}")

    # chains of 15 pairs with one to three closing pairs against them, every residual aligned
    most = {}
    for trial in range(trials):
        for _ in range(1000):
            order = [0] + generator.sample(range(1, 16), 15)
            if all(distance_of(a, b) >= 3 for a, b in zip(order, order[1:])):
                break
        edges = list(zip(order, order[1:]))
        closing = [(a, b) for a in range(16) for b in range(a + 1, 16)
                   if distance_of(a, b) >= 3 and abs(order.index(a) - order.index(b)) > 1]
        extra = generator.sample(closing, generator.choice([0, 1, 1, 2, 3]))
        against = {pair_modules(pair_index(a, b)) for a, b in extra}
        for size in (256, 3 * 2**20 // 8):
            planted = [0] + [generator.randint(-30000, 30000) for _ in range(15)]
            valid, delta = graph(edges + extra, planted,
                                 lambda f, s: -size if (f, s) in against else size)
            sweeps, converged, error, _, _ = accuracy(valid, delta)
            most[size] = max(most.get(size, 0), sweeps)
            if not converged or error > 1:
                failures.append(f"chain with closing pairs, error {size}: {sweeps} sweeps, "
                                f"converged {converged}, error {error}")
    print(f"{trials} chains with up to three closing pairs: at most {most[256]} sweeps at "
          f"residuals of half a 512 step per pair, at most {most[3 * 2**20 // 8]} at "
          f"{3 * 2**20 // 8} per pair")

    # module 0 without pairs, solved against module 3
    planted = [0] + [generator.randint(-3000, 3000) for _ in range(MODULES - 1)]
    edges = [pair_modules(p) for p in range(pair_count(3)) if 0 not in pair_modules(p)]
    valid, delta = graph(edges, planted)
    x, connected, degree, sweeps, converged = solve(valid, delta, 5, reference=3)
    error = max(abs((x[m] + 128 >> 8) - (planted[m] - planted[3])) for m in range(1, MODULES))
    print(f"module 0 without pairs, reference 3: {sweeps} sweeps, converged {converged}, "
          f"largest error {error}, module 0 connected {connected[0]} with {degree[0]} pairs")
    if not converged or error > 0 or connected[0] or not all(connected[1:]):
        failures.append("module 0 removed")

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


def poisson_tail(k, mean):
    """P(X >= k)."""
    if k <= 0:
        return 1.0
    total = 0.0
    i = k
    while True:
        value = math.exp(-mean + i * math.log(mean) - math.lgamma(i + 1))
        total += value
        if i > mean and value < total * 1e-17:
            return total
        i += 1


def poisson_head(k, mean):
    """P(X < k)."""
    return sum(math.exp(-mean + i * math.log(mean) - math.lgamma(i + 1)) for i in range(k))


def threshold(background, z):
    count = math.floor(background) + 1
    while (count - background) ** 2 < z * z * (background + 1):
        count += 1
    return count


def odds():
    """Odds of the peak rule, with the background of a pair taken as exactly known."""
    backgrounds = ([b / 100 for b in range(1, 2000)] + list(range(20, 2000))
                   + list(range(2000, 20001, 50)))
    print("false valid of a pair without trues, worst over the background per bin:")
    for bins in (128, 4096):
        for z in (6, 7, 8):
            worst = max((1 - (1 - poisson_tail(threshold(b, z), b)) ** bins, b) for b in backgrounds)
            print(f"  {bins} bins, z {z}: {worst[0]:.1e} per pair at {worst[1]} per bin, "
                  f"{1 - (1 - worst[0]) ** 88:.1e} over 88 pairs")
    print("missed valid at z 8, randoms 0.256 and trues 0.08 per us of step exposure, count 64:")
    for frame_ms in (20, 100, 200, 400, 1000, 2000):
        exposure_us = frame_ms * 1000 / 64
        background = 0.256 * exposure_us
        trues = 0.08 * exposure_us
        limit = threshold(background, 8)
        whole = poisson_head(limit, background + trues)
        split = poisson_head(limit, background + trues / 2)
        print(f"  frame {frame_ms} ms: background {background:.0f}, trues {trues:.0f}, threshold "
              f"{limit}: {whole:.1e} in one bin, {split:.1e} split over two")
    return 0


def poisson(generator, mean):
    if mean <= 0:
        return 0
    if mean > 50:
        return max(0, int(round(generator.gauss(mean, math.sqrt(mean)))))
    limit = math.exp(-mean)
    k = 0
    product = generator.random()
    while product > limit:
        k += 1
        product *= generator.random()
    return k


def cases(path, seed):
    """Testbench cases at NFOV_MAX = 5, each with every register word expected."""
    generator = random.Random(seed)
    pairs = pair_count(NFOV_TESTBENCH)
    lines = []

    def emit(name, settings, significance, reference, frame_start, header, run, offsets, changes,
             bins, rewrite=None, reset_after=0, expect=None):
        log = {"frame_start": frame_start, "interrupted": run != 0, "offsets": offsets,
               "changed": {m for m, _ in changes}}
        words = expect if expect is not None else analyse(bins, settings, log, header, significance,
                                                          reference, NFOV_TESTBENCH)
        lines.append(f"case {name}")
        lines.append("settings " + " ".join(str(settings[k]) for k in ("start", "step", "count", "dwell", "origin")))
        lines.append(f"analysis {significance} {reference} {reset_after}")
        lines.append(f"frame {frame_start} {header['end']} {header['invalid']} {header['extended']} "
                     f"{header['frame']} {run}")
        lines.append("offsets " + " ".join(str(o) for o in offsets))
        for m, value in changes:
            lines.append(f"change {m} {value}")
        if rewrite:
            lines.append("rewrite " + " ".join(str(rewrite[k]) for k in ("start", "step", "count", "dwell", "origin")))
        for p in range(pairs):
            for sign in (0, 1):
                for k, value in enumerate(bins[p][sign]):
                    if value:
                        lines.append(f"bin {p} {sign} {k} {value}")
        for address in sorted(words):
            lines.append(f"expect {address:x} {words[address]:x}")
        lines.append("end")
        return words

    def histogram(settings, planted, randoms, trues, true_pairs=None, spread=0):
        count = settings["count"]
        bins = [[[0] * count, [0] * count] for _ in range(pairs)]
        for p in range(pairs):
            for sign in (0, 1):
                for k in range(count):
                    bins[p][sign][k] = poisson(generator, randoms)
            first, second = pair_modules(p)
            if true_pairs is not None and p not in true_pairs:
                continue
            difference = planted[second] - planted[first]
            for _ in range(poisson(generator, trues)):
                d = difference + generator.randint(-spread, spread)
                sign = 1 if d >= 0 else 0
                k = (abs(d) - settings["start"]) // settings["step"]
                if 0 <= k < count and abs(d) >= settings["start"]:
                    bins[p][sign][k] += 1
        return bins

    base = {"start": 0, "step": 64, "count": 32, "dwell": 1250, "origin": 0}
    cycle = base["count"] * base["dwell"]
    clean = {"end": 1000000 + 25 * cycle, "invalid": 0, "extended": 0, "frame": 5}
    offsets = [generator.randint(-2000, 2000) for _ in range(MODULES)]
    planted = [0] + [generator.randint(-1500, 1500) for _ in range(MODULES - 1)]

    # clean frame, every pair with trues over randoms
    bins = histogram(base, planted, 3.0, 60, spread=20)
    emit("clean", base, 8, 0, 1000000, clean, 0, offsets, [], bins)

    # randoms-only pairs at distances 3 to 5, trues on the others
    true_pairs = {p for p in range(pairs) if distance_of(*pair_modules(p)) >= 6}
    bins = histogram(base, planted, 3.0, 40, true_pairs, spread=10)
    words = emit("randoms only", base, 8, 0, 1000000, dict(clean, frame=6), 0, offsets, [], bins)

    # core reset in mid-analysis: the previous result stays whole and the result is 3
    bins_other = histogram(base, [0] * MODULES, 3.0, 40)
    kept = dict(words)
    kept[0x5008] = (kept[0x5008] & ~0x70) | 3 << 4
    emit("reset in mid-analysis", base, 8, 0, 1000000, dict(clean, frame=7), 0, offsets, [], bins_other,
         reset_after=4000, expect=kept)

    # chain of the review at the largest deltas that the settings allow
    chain = [0, 10, 1, 7, 14, 5, 8, 13, 4, 11, 15, 3, 12, 2, 6, 9]
    wide = {"start": 0, "step": 4096, "count": 64, "dwell": 1000, "origin": 0}
    far = [0] + [(m * 37 % 11 - 5) * 3000 for m in range(1, MODULES)]
    chain_pairs = {pair_index(a, b) for a, b in zip(chain, chain[1:])}
    bins = histogram(wide, far, 0.5, 50, chain_pairs)
    emit("chain", wide, 8, 0, 2000000, {"end": 2000000 + 3 * 64000, "invalid": 0, "extended": 0,
                                         "frame": 8}, 0, offsets, [], bins)

    # module 0 without singles, reference 3
    no_zero = {p for p in range(pairs) if 0 not in pair_modules(p)}
    bins = histogram(base, planted, 0.0, 30, no_zero, spread=10)
    for p in range(pairs):
        if p not in no_zero:
            bins[p] = [[0] * base["count"], [0] * base["count"]]
    emit("module 0 dead, reference 3", base, 8, 3, 1000000, dict(clean, frame=9), 0, offsets, [], bins)

    # offset of module 6 changed in the frame, settings rewritten before the analysis
    bins = histogram(base, planted, 2.0, 30, spread=10)
    emit("offset change", base, 8, 0, 1000000, dict(clean, frame=10), 0, offsets, [(6, 1234)], bins,
         rewrite={"start": 100, "step": 32, "count": 16, "dwell": 999, "origin": 5})

    # flagged halves: not whole cycles, invalid, interrupted, origin after the start
    bins = histogram(base, planted, 2.0, 30, spread=10)
    emit("frame of 24.5 cycles", base, 8, 0, 1000000, dict(clean, end=1000000 + 49 * cycle // 2, frame=11),
         0, offsets, [], bins)
    emit("invalid and extended", base, 8, 0, 1000000, dict(clean, invalid=1, extended=1, frame=12), 0,
         offsets, [], bins)
    emit("stop and start in the frame", base, 8, 0, 1000000, dict(clean, frame=13), 1, offsets, [], bins)
    emit("not running at the commit", base, 8, 0, 1000000, dict(clean, frame=14), 2, offsets, [], bins)
    late = dict(base, origin=1000001)
    emit("origin after the frame start", late, 8, 0, 1000000, dict(clean, frame=15), 0, offsets, [], bins)

    # significance 0 and a lower significance on a weak set
    bins = histogram(base, planted, 20.0, 25, spread=10)
    emit("weak peaks, significance 4", base, 4, 0, 1000000, dict(clean, frame=16), 0, offsets, [], bins)
    emit("weak peaks, significance 0", base, 0, 0, 1000000, dict(clean, frame=17), 0, offsets, [], bins)

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{sum(1 for line in lines if line.startswith('case '))} cases written to {path}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--odds", action="store_true")
    parser.add_argument("--cases")
    parser.add_argument("--trials", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.check:
        return check(arguments.trials, arguments.seed)
    if arguments.odds:
        return odds()
    if arguments.cases:
        return cases(arguments.cases, arguments.seed)
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
