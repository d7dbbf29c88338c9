#!/usr/bin/env python3
"""Offset solver of the delay sweep in integer arithmetic, and its check against a
double-precision least-squares solve (run with --check)."""

import argparse
import random
import sys

MODULES = 16
SWEEPS_MAX = 1024
FRACTION = 8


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


def solve(valid, delta, offsets, nfov_max):
    """valid and delta indexed by pair; returns the per-module results."""
    connected = [False] * MODULES
    connected[0] = True
    for _ in range(MODULES - 1):
        for m in range(MODULES):
            if any(valid[p] and connected[n] for n, p in partners(m, nfov_max)):
                connected[m] = True
    degree = [sum(1 for _, p in partners(m, nfov_max) if valid[p]) for m in range(MODULES)]

    x = [0] * MODULES
    active = [m for m in range(1, MODULES) if connected[m]]
    sweeps = 0
    converged = not active
    while active and sweeps < SWEEPS_MAX:
        sweeps += 1
        largest = 0
        for m in active:
            total = 0
            for n, p in partners(m, nfov_max):
                if not valid[p]:
                    continue
                if first_is_i(m, n):
                    total += x[n] - (delta[p] << FRACTION)
                else:
                    total += x[n] + (delta[p] << FRACTION)
            assert -(1 << 39) <= total < (1 << 39)
            value = (2 * total + degree[m]) // (2 * degree[m])
            assert -(1 << 35) <= value < (1 << 35)
            largest = max(largest, abs(value - x[m]))
            x[m] = value
        if largest <= 1:
            converged = True
            break

    results = []
    for m in range(MODULES):
        rounded = (x[m] + (1 << (FRACTION - 1))) >> FRACTION if connected[m] else 0
        offset = offsets[m] - rounded
        in_range = -32768 <= offset <= 32767
        solved = connected[m] and converged and in_range
        results.append({
            "x": x[m], "delay": rounded, "solved": solved,
            "offset": offset if solved else offsets[m],
            "no_pair": degree[m] == 0, "not_connected": not connected[m],
            "not_converged": connected[m] and not converged,
            "out_of_range": connected[m] and converged and not in_range,
        })
    return results, sweeps, converged


def least_squares(valid, delta, connected_modules):
    """Gauss-Jordan on the normal equations of the connected modules, x_0 = 0."""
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


def check(trials, seed):
    generator = random.Random(seed)
    worst = 0
    most_sweeps = 0
    for _ in range(trials):
        nfov = generator.choice([1, 2, 3, 4, 5])
        share = generator.choice([1.0, 1.0, 0.9, 0.5, 0.3, 0.2])
        planted = [0] + [generator.randint(-3000, 3000) for _ in range(MODULES - 1)]
        valid = [False] * 128
        delta = [0] * 128
        for p in range(pair_count(nfov)):
            if generator.random() < share:
                first, second = pair_modules(p)
                valid[p] = True
                delta[p] = planted[second] - planted[first] + generator.randint(-40, 40)
        results, sweeps, converged = solve(valid, delta, [0] * MODULES, 5)
        if not converged:
            print(f"not converged after {sweeps} sweeps")
            return 1
        most_sweeps = max(most_sweeps, sweeps)
        connected = [m for m in range(1, MODULES) if not results[m]["not_connected"]]
        exact = least_squares(valid, delta, connected)
        for m in connected:
            worst = max(worst, abs(results[m]["delay"] - int((exact[m] + 0.5) // 1)))
    print(f"{trials} pair sets: at most {most_sweeps} sweeps, rounded delays within {worst} "
          f"fine units of the double-precision solve")

    full_sweeps = []
    for _ in range(100):
        planted = [0] + [generator.randint(-30000, 30000) for _ in range(MODULES - 1)]
        valid = [p < pair_count(3) for p in range(128)]
        delta = [0] * 128
        for p in range(pair_count(3)):
            first, second = pair_modules(p)
            delta[p] = planted[second] - planted[first] + generator.randint(-500, 500)
        full_sweeps.append(solve(valid, delta, [0] * MODULES, 5)[1])
    print(f"full pair set at nfov 3, delays up to 30,000: {min(full_sweeps)} to "
          f"{max(full_sweeps)} sweeps")

    chain = [0, 8, 1, 9, 2, 10, 3, 11, 4, 12, 5, 13, 6, 14, 7, 15]
    planted = [0] + [generator.randint(-30000, 30000) for _ in range(MODULES - 1)]
    valid = [False] * 128
    delta = [0] * 128
    for a, b in zip(chain, chain[1:]):
        p = pair_index(a, b)
        first, second = pair_modules(p)
        valid[p] = True
        delta[p] = planted[second] - planted[first]
    results, sweeps, converged = solve(valid, delta, [0] * MODULES, 5)
    error = max(abs(results[m]["delay"] - planted[m]) for m in range(MODULES))
    print(f"chain of 15 pairs: {sweeps} sweeps, converged {converged}, largest error {error}")
    return 0 if worst <= 1 and converged else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--trials", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.check:
        return check(arguments.trials, arguments.seed)
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
