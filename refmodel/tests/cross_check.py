#!/usr/bin/env python3
"""The model's peak finder and solver against the integer reference of the sweep testbench,
on random pair sets and random pair histograms, word for word."""

import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../tb/sweep"))
import solver_reference as reference  # noqa: E402


def main():
    program = sys.argv[1]
    trials = int(sys.argv[2]) if len(sys.argv) > 2 else 2000
    plant = len(sys.argv) > 3 and sys.argv[3] == "--planted"
    generator = random.Random(7)
    requests = []
    expected = []

    # pair sets: NFOV_MAX 1 to 5, any fraction of pairs used, a random reference and offset marks
    for trial in range(trials):
        nfov_max = generator.randint(1, 5)
        nfov = generator.randint(1, nfov_max)
        fraction = generator.uniform(0.1, 1.0)
        planted = [generator.randint(-30000, 30000) for _ in range(16)]
        ref = generator.randrange(16)
        changed = {m for m in range(16) if generator.random() < 0.05}
        used = [False] * 128
        delta = [0] * 128
        chosen = []
        for p in range(reference.pair_count(nfov)):
            if generator.random() >= fraction:
                continue
            first, second = reference.pair_modules(p)
            delta[p] = planted[second] - planted[first] + generator.randint(-300, 300)
            chosen.append((p, delta[p]))
            used[p] = first not in changed and second not in changed
        x, connected, degree, sweeps, converged = reference.solve(used, delta, nfov_max, ref)
        mask = sum(1 << m for m in changed)
        requests.append("solve %d %d %d %d %s" % (nfov_max, ref, mask, len(chosen),
                                                  " ".join("%d %d" % entry for entry in chosen)))
        words = [sweeps, int(converged)]
        for m in range(16):
            if m in changed:
                status = 5
            elif not connected[m]:
                status = 1 if degree[m] == 0 else 2
            elif not converged:
                status = 3
            elif not -32768 <= -((x[m] + 128) >> 8) <= 32767:
                status = 4
            else:
                status = 0
            words += [x[m], int(connected[m]), degree[m], status]
        expected.append(words)

    # histograms of one pair: randoms, a peak split over two bins, ties and empty pairs
    for trial in range(trials):
        count = generator.choice([1, 2, 3, 8, 32, 64, 2048])
        settings = {"start": generator.randrange(1 << 16), "step": generator.randint(1, 512), "count": count}
        level = generator.choice([0, 0.3, 3, 50, 5000])
        bins = [[int(generator.expovariate(1) * level) for _ in range(count)] for _ in range(2)]
        if generator.random() < 0.7:
            sign, k = generator.randrange(2), generator.randrange(count)
            bins[sign][k] += generator.randint(0, int(20 * (level + 1) ** 0.5))
        if generator.random() < 0.2:
            top = max(max(bins[0]), max(bins[1]))
            bins[generator.randrange(2)][generator.randrange(count)] = top
        z = generator.randrange(16)
        peak = reference.find_peak(bins, settings, z)
        requests.append("peak %d %d %d %d %s" % (count, settings["start"], settings["step"], z,
                                                 " ".join(str(b) for b in bins[0] + bins[1])))
        expected.append([int(peak["valid"]), peak["significance"], peak["sign"], peak["step"], peak["count"],
                         peak["delta"]])

    if plant:
        expected[3][0] += 1
        expected[trials + 5][1] ^= 1
    answer = subprocess.run([program], input="\n".join(requests) + "\n", capture_output=True, text=True)
    lines = answer.stdout.splitlines()
    if answer.returncode != 0 or len(lines) != len(requests):
        print("model answered %d of %d requests, exit %d: %s" % (len(lines), len(requests), answer.returncode,
                                                                 answer.stderr.strip()))
        print("0 passed, 1 failed")
        return 1
    differ = 0
    for request, line, want in zip(requests, lines, expected):
        got = [int(word) for word in line.split()]
        if got != want:
            differ += 1
            if differ <= 5:
                print("differs: %s\n  model     %s\n  reference %s" % (request[:120], got, want))
    solves = sum(1 for request in requests if request.startswith("solve"))
    most = max(words[0] for words in expected[:solves])
    print("%d pair sets (at most %d sweeps) and %d pair histograms, %d differ" %
          (solves, most, len(requests) - solves, differ))
    print("%d passed, %d failed" % (len(requests) - differ, differ))
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
