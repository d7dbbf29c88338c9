#!/usr/bin/env python3
"""Line coverage of the RTL from a verilator_coverage info file, against a target."""

import argparse
import json
import os
import re
import sys

PROCEDURAL = re.compile(r"\b(always|always_ff|always_comb|always_latch|initial|function|task)\b")


def fail(message):
    print(f"coverage_summary: {message}")
    print("0 passed, 1 failed")
    return 1


def read_info(info, rtl):
    files = {}
    current = None
    with open(info) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("SF:"):
                path = os.path.realpath(line[3:])
                current = files.setdefault(path, {}) if path.startswith(rtl + os.sep) else None
            elif line.startswith("DA:") and current is not None:
                number, count = line[3:].split(",")[:2]
                current[int(number)] = max(current.get(int(number), 0), int(count))
    return files


def design_files(design, rtl):
    # every RTL file named in a source attribute of the elaborated netlist
    with open(design) as handle:
        modules = json.load(handle)["modules"]
    found = set()
    for module in modules.values():
        groups = [module.get("attributes", {})]
        for key in ("cells", "netnames", "memories"):
            groups += [item.get("attributes", {}) for item in module.get(key, {}).values()]
        for attributes in groups:
            for place in str(attributes.get("src", "")).split("|"):
                path = os.path.realpath(place.split(":")[0]) if place else ""
                if path.startswith(rtl + os.sep):
                    found.add(path)
    return found


def procedural(path):
    with open(path) as handle:
        text = re.sub(r"//.*", "", handle.read())
    return bool(PROCEDURAL.search(text))


def write_uncovered(path, files, rtl):
    with open(path, "w") as out:
        for source, lines in sorted(files.items()):
            missed = sorted(number for number, count in lines.items() if count == 0)
            if not missed:
                continue
            with open(source) as handle:
                text = handle.read().split("\n")
            out.write(f"{os.path.relpath(source, os.path.dirname(rtl))}: {len(missed)} lines\n")
            for number in missed:
                out.write(f"  {number:5d}  {text[number - 1].strip() if number <= len(text) else ''}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("info")
    parser.add_argument("rtl")
    parser.add_argument("target", type=float)
    parser.add_argument("--cases", nargs="+", metavar=("RUNS", "CASE"),
                        help="folder of the case runs, then every case that must have left coverage data")
    parser.add_argument("--uncovered", help="write every line never reached, with its text")
    parser.add_argument("--design", help="elaborated netlist of the image (yosys JSON): every RTL file it "
                        "names with procedural code must have coverage data")
    args = parser.parse_args()
    rtl = os.path.realpath(args.rtl)

    missing = []
    if args.cases:
        runs, names = args.cases[0], args.cases[1:]
        if not names:
            return fail("--cases needs the runs folder and at least one case")
        missing = [name for name in names if not os.path.isfile(os.path.join(runs, name, "coverage.dat"))]

    try:
        files = read_info(args.info, rtl)
    except (OSError, ValueError) as error:
        return fail(str(error))
    if not files:
        return fail(f"no RTL lines under {rtl} in {args.info}")

    unmeasured = []
    if args.design:
        try:
            expected = design_files(args.design, rtl)
        except (OSError, ValueError, KeyError) as error:
            return fail(f"{args.design}: {error}")
        if not expected:
            return fail(f"no RTL file under {rtl} named in {args.design}")
        # Verilator counts no line of a package function, which it inlines into its callers
        absent = sorted(path for path in expected
                        if path not in files and procedural(path) and not path.endswith("_pkg.sv"))
        unmeasured = sorted(path for path in expected if path not in files and path not in absent)
    else:
        absent = []

    total = hit = 0
    rows = []
    for path, lines in sorted(files.items()):
        covered = sum(1 for count in lines.values() if count > 0)
        total += len(lines)
        hit += covered
        rows.append((os.path.relpath(path, os.path.dirname(rtl)), covered, len(lines)))
    for name, covered, count in rows:
        print(f"{100.0 * covered / count:6.1f}%  {covered:5d}/{count:<5d}  {name}")
    if args.uncovered:
        write_uncovered(args.uncovered, files, rtl)

    for path in unmeasured:
        reason = "package, not measured" if path.endswith("_pkg.sv") else "no procedural line"
        print(f"    {reason}  {os.path.relpath(path, os.path.dirname(rtl))}")
    percent = 100.0 * hit / total
    print(f"total {percent:.1f}% of {total} lines, target {args.target:.0f}%")
    for name in missing:
        print(f"coverage_summary: case {name} left no coverage data")
    for path in absent:
        print(f"coverage_summary: {os.path.relpath(path, os.path.dirname(rtl))} is elaborated but left no coverage data")
    ok = percent >= args.target and not missing and not absent
    print(f"{int(ok)} passed, {int(not ok)} failed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
