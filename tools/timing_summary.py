#!/usr/bin/env python3
"""Summarizes a nextpnr-ecp5 run as markdown and fails unless every expected clock is met."""
import argparse
import json
import re
import sys

SECTIONS = ("fmax", "utilization", "critical_paths", "detailed_net_timings")
RESOURCES = (
    ("TRELLIS_COMB", "LUT4 and carry halves"),
    ("TRELLIS_FF", "flip-flops"),
    ("TRELLIS_RAMW", "distributed RAM write ports"),
    ("DP16KD", "block RAMs"),
    ("MULT18X18D", "18x18 multipliers"),
    ("ALU54B", "54-bit ALUs"),
    ("EHXPLLL", "PLLs"),
    ("TRELLIS_IO", "I/O pads"),
    ("IOLOGIC", "I/O registers (IOLOGIC)"),
    ("SIOLOGIC", "I/O registers (SIOLOGIC)"),
    ("DCCA", "global clock buffers"),
)
# log lines that fail the run whatever the report says
FORBIDDEN = (
    (re.compile(r"allow-fail|allowFail", re.I), "timing failure was allowed"),
    (re.compile(r"allow-unconstrained", re.I), "unconstrained I/O was allowed"),
    (re.compile(r"is unconstrained in LPF"), "an I/O has no LOCATE"),
    (re.compile(r"Hold/min time violation|hold (time )?violation", re.I), "hold violation"),
    (re.compile(r"\bFAIL at\b"), "a clock misses its constraint"),
    (re.compile(r"^ERROR:", re.M), "nextpnr reported an error"),
    (re.compile(r"combinational loops", re.I), "combinational loop in timing analysis"),
)


class CheckError(Exception):
    pass


def clock_name(net):
    name = net
    for prefix in ("$glbnet$",):
        if name.startswith(prefix):
            name = name[len(prefix):]
    for suffix in ("$TRELLIS_IO_IN",):
        if name.endswith(suffix):
            name = name[:-len(suffix)]
    return name


def parse_expected(items):
    expected = []
    for item in items:
        match = re.fullmatch(r"([\w.$\[\]]+?)(?:@([\w.$\[\]*]+))?=([0-9.]+)", item)
        if not match:
            raise CheckError(f"--clock {item}: expected NAME=MHZ or NAME@NET=MHZ")
        name, net, target = match.groups()
        expected.append((name, net, float(target)))
    return expected


def match_clock(name, net, clocks):
    if net is not None:
        pattern = re.compile(re.escape(net).replace(r"\*", ".*"))
        return [clock for clock in clocks if pattern.fullmatch(clock_name(clock))]
    found = []
    for clock in clocks:
        short = clock_name(clock)
        for candidate in (name, name + "_clock"):
            if short == candidate or short.endswith("." + candidate):
                found.append(clock)
                break
    return found


def load_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: {error}")
    missing = [section for section in SECTIONS if section not in report]
    if missing:
        raise CheckError(f"{path}: report lacks {', '.join(missing)} (run nextpnr with --report and "
                         "--detailed-timing-report)")
    return report


def parse_log(path):
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    fmax = {}
    for match in re.finditer(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)",
                             text):
        fmax[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    packing = {}
    start = text.find("Logic utilisation before packing:")
    if start >= 0:
        for line in text[start:].split("\n")[1:]:
            count = re.fullmatch(r"Info:\s+([\w ]+?):\s+(\d+)/\d+.*", line)
            if count:
                packing[count.group(1)] = int(count.group(2))
            elif line.strip():
                break
    # the placer prints estimates too; once routed, only the lines after routing count
    routed_at = text.rfind("Routing complete")
    final = text[routed_at:] if routed_at >= 0 else text
    flags = []
    for pattern, meaning in FORBIDDEN:
        scope = final if "FAIL at" in pattern.pattern else text
        for match in pattern.finditer(scope):
            line = scope[scope.rfind("\n", 0, match.start()) + 1:scope.find("\n", match.end())]
            flags.append(f"{meaning}: {line.strip()}")
            break
    warnings = len(re.findall(r"^Warning:", text, re.M))
    routed = "Routing complete" in text or "Router1 time" in text or "Router2 time" in text
    return {"fmax": fmax, "packing": packing, "flags": flags, "warnings": warnings, "routed": routed}


def path_summary(entry):
    segments = entry.get("path", [])
    if not segments:
        return None
    total = sum(float(segment["delay"]) for segment in segments)
    first = segments[0]["from"]
    last = segments[-1]["to"]
    logic = sum(1 for segment in segments if segment.get("type") == "logic")
    return {
        "from_clock": entry.get("from", "?"),
        "to_clock": entry.get("to", "?"),
        "start": f"{first['cell']}.{first['port']}",
        "end": f"{last['cell']}.{last['port']}",
        "delay": total,
        "levels": logic,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="nextpnr --report JSON")
    parser.add_argument("--log", required=True, help="nextpnr log")
    parser.add_argument("--routed", help="nextpnr --write JSON, to check the recorded settings")
    parser.add_argument("--clock", action="append", default=[], metavar="NAME=MHZ",
                        help="expected clock and its target; NAME@NET=MHZ names the net (glob)")
    parser.add_argument("--paths", type=int, default=5, help="critical paths to list")
    parser.add_argument("--title", default="Place and route")
    parser.add_argument("--output", help="write the markdown here as well")
    args = parser.parse_args()

    failures = []
    try:
        if not args.clock:
            raise CheckError("give every expected clock with --clock NAME=MHZ")
        expected = parse_expected(args.clock)
        report = load_report(args.report)
        log = parse_log(args.log)
        settings = {}
        if args.routed:
            try:
                with open(args.routed) as handle:
                    routed = json.load(handle)
                top = next(iter(routed["modules"].values()))
                settings = top.get("settings", {})
            except (OSError, ValueError, KeyError, StopIteration) as error:
                raise CheckError(f"{args.routed}: {error}")
    except CheckError as error:
        print(f"timing_summary: {error}", file=sys.stderr)
        return 1

    lines = [f"## {args.title}", ""]
    fmax = report["fmax"]
    if not log["routed"]:
        failures.append("the log does not show a finished routing")
    if not log["fmax"]:
        failures.append("the log has no 'Max frequency for clock' line")
    for key in ("timing/allowFail", "timing/ignoreRelClk"):
        if key in settings and "1" in str(settings[key]):
            failures.append(f"routed design records {key}")

    lines += ["| Clock | Net | Target (MHz) | Constraint (MHz) | Fmax (MHz) | Slack (ns) | Result |",
              "|---|---|---|---|---|---|---|"]
    claimed = set()
    for name, net, target in expected:
        found = match_clock(name, net, fmax)
        if len(found) != 1:
            reason = "missing from the report" if not found else f"ambiguous ({', '.join(found)})"
            failures.append(f"clock {name}: {reason}")
            lines.append(f"| {name} | - | {target:g} | - | - | - | FAIL ({reason}) |")
            continue
        clock = found[0]
        claimed.add(clock)
        achieved = float(fmax[clock]["achieved"])
        constraint = float(fmax[clock]["constraint"])
        slack = 1000.0 / target - 1000.0 / achieved
        result = "PASS"
        # nextpnr rounds the period to whole picoseconds, so 150 MHz comes back as 150.01
        if constraint < target * (1 - 1e-4):
            result = "FAIL (constraint below target)"
        elif achieved < target:
            result = "FAIL"
        if clock in log["fmax"]:
            logged = log["fmax"][clock][0]
            if abs(logged - achieved) > 0.01:
                result = f"FAIL (log says {logged:.2f} MHz, another run?)"
        else:
            result = "FAIL (not in the log)"
        if result != "PASS":
            failures.append(f"clock {name}: {result.lower()}, Fmax {achieved:.2f} MHz against {target:g} MHz")
        lines.append(f"| {name} | `{clock_name(clock)}` | {target:g} | {constraint:.2f} | {achieved:.2f} | "
                     f"{slack:+.3f} | {result} |")
    for clock in sorted(set(fmax) - claimed):
        failures.append(f"clock {clock_name(clock)} is in the report but not expected")
        lines.append(f"| ? | `{clock_name(clock)}` | - | {float(fmax[clock]['constraint']):.2f} | "
                     f"{float(fmax[clock]['achieved']):.2f} | - | FAIL (not expected) |")

    lines += ["", "| Resource | Used | Available | % |", "|---|---|---|---|"]
    utilization = report["utilization"]
    for key, label in RESOURCES:
        if key not in utilization:
            failures.append(f"utilization lacks {key}")
            continue
        used = int(utilization[key]["used"])
        available = int(utilization[key]["available"])
        percent = 100.0 * used / available if available else 0.0
        lines.append(f"| {label} (`{key}`) | {used} | {available} | {percent:.1f} |")
    packing = log["packing"]
    if packing:
        parts = ", ".join(f"{label} {value}" for label, value in packing.items())
        lines += ["", f"Before packing: {parts}."]
    else:
        failures.append("the log lacks the utilisation before packing")

    paths = [path_summary(entry) for entry in report["critical_paths"]]
    paths = [path for path in paths if path]
    local = [path for path in paths if path["from_clock"] == path["to_clock"]]
    crossing = [path for path in paths if path["from_clock"] != path["to_clock"]]
    local.sort(key=lambda path: -path["delay"])
    lines += ["", "| Clock | From | To | Delay (ns) | Logic levels |", "|---|---|---|---|---|"]
    for path in local[:args.paths]:
        lines.append(f"| {clock_name(path['from_clock'].split()[-1])} | `{path['start']}` | `{path['end']}` | "
                     f"{path['delay']:.2f} | {path['levels']} |")
    untimed = ", ".join(f"{clock_name(path['from_clock'].split()[-1])} to {clock_name(path['to_clock'].split()[-1])} "
                        f"{path['delay']:.2f} ns" for path in sorted(crossing, key=lambda path: -path["delay"]))
    if untimed:
        lines += ["", f"Worst paths between clocks and to or from the pins, not timed by nextpnr: {untimed}."]
    lines += ["", f"The log holds {log['warnings']} warnings."]

    for flag in log["flags"]:
        failures.append(flag)
    if failures:
        lines += ["", "Failed:", ""] + [f"- {failure}" for failure in failures]
    else:
        lines += ["", "Every expected clock meets its target, with no hold violation and no allowed failure."]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
