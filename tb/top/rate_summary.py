#!/usr/bin/env python3
"""Tables of the rate runs, from each case's log and measured.txt; a missing figure fails."""

import argparse
import re
import sys
from pathlib import Path

LINKS = 16
LANE_FIFO_DEPTH = 256
LATENCY_LIMIT_US = 20.0
EXCLUSION_LIMIT_US = 2.0


class Missing(Exception):
    pass


def read_case(runs, name):
    log = runs / f"{name}.log"
    measured = runs / name / "measured.txt"
    if not log.is_file():
        raise Missing(f"{log} is missing")
    if not measured.is_file():
        raise Missing(f"{measured} is missing")
    text = log.read_text()
    result = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.M)
    if not result:
        raise Missing(f"{log} has no result line")
    traffic = re.search(r"^traffic phase: ([\d.]+) us in ([\d.]+) s wall", text, re.M)
    if not traffic:
        raise Missing(f"{log} has no traffic phase line")
    figures = {}
    for number, line in enumerate(measured.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise Missing(f"{measured}:{number}: cannot parse '{line}'")
        figures[words[0]] = float(words[1])
    case = {
        "passed": int(result[-1][0]),
        "failed": int(result[-1][1]),
        "traffic_us": float(traffic.group(1)),
        "traffic_wall": float(traffic.group(2)),
        "figures": figures,
    }
    return case


def figure(case, name, key):
    if key not in case["figures"]:
        raise Missing(f"{name}: no figure {key}")
    return case["figures"][key]


def tables(cases):
    lines = ["| Case | Result | Traffic | Wall | Speed | Singles sent | Singles merged | Lost | Prompts | "
             "Packets | Prompts dropped | Worst latency |",
             "|---|---|---|---|---|---|---|---|---|---|---|---|"]
    for name, case in cases.items():
        result = "pass" if case["failed"] == 0 else f"FAIL ({case['failed']})"
        latency = figure(case, name, "worst_latency_us")
        lines.append(
            f"| `{name}` | {result}, {case['passed']:,} checks | {case['traffic_us'] / 1000:.2f} ms | "
            f"{case['traffic_wall']:.0f} s | {case['traffic_us'] / case['traffic_wall']:.1f} us/s | "
            f"{figure(case, name, 'singles_sent'):,.0f} | {figure(case, name, 'singles_merged'):,.0f} | "
            f"{figure(case, name, 'singles_lost'):,.0f} | {figure(case, name, 'events_matched'):,.0f} | "
            f"{figure(case, name, 'packets_matched'):,.0f} of {figure(case, name, 'packets_model'):,.0f} | "
            f"{figure(case, name, 'prompts_dropped'):,.0f} | "
            f"{latency:.2f} us of {LATENCY_LIMIT_US:.0f} |")

    for name, case in cases.items():
        lines += ["", f"`{name}`, per link (lane FIFO depth {LANE_FIFO_DEPTH}):", "",
                  "| Link | Singles sent | Singles conditioned | Receiver drops | Losses | Relocks | "
                  "Lane FIFO high water |",
                  "|---|---|---|---|---|---|---|"]
        for link in range(LINKS):
            lines.append(
                f"| {link} | {figure(case, name, f'singles_sent.{link}'):,.0f} | "
                f"{figure(case, name, f'singles_in.{link}'):,.0f} | {figure(case, name, f'link.drops.{link}'):,.0f} | "
                f"{figure(case, name, f'link.losses.{link}'):.0f} | {figure(case, name, f'link.relocks.{link}'):.0f} | "
                f"{figure(case, name, f'lane_fifo_high_water.{link}'):.0f} |")

    rows = []
    for name, case in cases.items():
        for key, value in sorted(case["figures"].items()):
            if key.startswith("dead_us."):
                _, frame, module = key.split(".")
                rows.append(f"| `{name}` | dead time, frame {frame}, module {module} | {value:.3f} us |")
            elif key.startswith("exclusion_us."):
                verdict = "within" if value <= EXCLUSION_LIMIT_US else "OVER"
                rows.append(f"| `{name}` | lane {key.split('.')[1]} out of the merge after its last frame | "
                            f"{value:.3f} us, {verdict} {EXCLUSION_LIMIT_US:.0f} us |")
    if rows:
        lines += ["", "| Case | Figure | Value |", "|---|---|---|"] + rows
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", type=Path)
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()
    try:
        cases = {name: read_case(args.runs, name) for name in args.cases}
        text = tables(cases)
    except Missing as error:
        print(f"rate_summary: {error}", file=sys.stderr)
        return 1
    (args.runs / "rates.md").write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
