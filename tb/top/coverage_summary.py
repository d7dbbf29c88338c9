#!/usr/bin/env python3
"""Line coverage of the RTL from a verilator_coverage info file, against a target."""

import os
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: coverage_summary.py COVERAGE.info RTL_DIRECTORY TARGET_PERCENT")
        print("0 passed, 1 failed")
        return 2
    info, rtl, target = sys.argv[1], os.path.realpath(sys.argv[2]), float(sys.argv[3])

    files = {}
    current = None
    try:
        with open(info) as handle:
            for line in handle:
                line = line.strip()
                if line.startswith("SF:"):
                    path = os.path.realpath(line[3:])
                    current = files.setdefault(path, {}) if path.startswith(rtl + os.sep) else None
                elif line.startswith("DA:") and current is not None:
                    number, count = line[3:].split(",")[:2]
                    current[int(number)] = max(current.get(int(number), 0), int(count))
    except OSError as error:
        print(f"coverage_summary: {error}")
        print("0 passed, 1 failed")
        return 1

    if not files:
        print(f"coverage_summary: no RTL lines under {rtl} in {info}")
        print("0 passed, 1 failed")
        return 1

    total = hit = 0
    rows = []
    for path, lines in sorted(files.items()):
        covered = sum(1 for count in lines.values() if count > 0)
        total += len(lines)
        hit += covered
        rows.append((os.path.relpath(path, os.path.dirname(rtl)), covered, len(lines)))
    for name, covered, count in rows:
        print(f"{100.0 * covered / count:6.1f}%  {covered:5d}/{count:<5d}  {name}")
    percent = 100.0 * hit / total
    print(f"total {percent:.1f}% of {total} lines, target {target:.0f}%")
    ok = percent >= target
    print(f"{int(ok)} passed, {int(not ok)} failed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
