#!/usr/bin/env python3
"""Summarizes a nextpnr-ecp5 run as markdown and fails unless every expected clock is met."""
import argparse
import json
import os
import re
import shutil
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


# where each endpoint's hold time comes from in the Trellis cell timing database
HOLD_CELLS = {
    "TRELLIS_FF": ("SLOGICB", {"DI": "DI0", "M": "M0"}),
    "TRELLIS_COMB": ("SDPRAME", {"WD": "WD0"}),
    "DP16KD": ("DP16KD:REGMODE_A=NOREG,REGMODE_B=NOREG", {}),
    "IOLOGIC": ("IOLOGIC:", {}),
    "SIOLOGIC": ("IOLOGIC:", {}),
}
# delay-line controls of the input registers, for which the database has no hold time
ZERO_HOLD = {("IOLOGIC", "DIRECTION"), ("IOLOGIC", "LOADN"), ("IOLOGIC", "MOVE")}
NEXTPNR_HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")
NEXTPNR_HOLD_CLOCK = re.compile(r"Hold/min time violation for (?:clock '([^']+)'|path '([^']+)' -> '([^']+)')")


SETTINGS_SHOWN = ("placer", "router", "placerHeap/beta", "placerHeap/alpha", "placerHeap/timingWeight",
                  "placerHeap/criticalityExponent", "placerHeap/noCtrlSet", "placerHeap/cellPlacementTimeout")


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
    # nextpnr lists hold violations after its critical paths, and only when there are any
    hold = {}
    for match in NEXTPNR_HOLD_CLOCK.finditer(final):
        clock = match.group(1) or match.group(3)
        clock = clock.split(" ", 1)[-1]
        hold[clock] = hold.get(clock, 0) + 1
    counts = [int(match.group(1)) for match in NEXTPNR_HOLD_COUNT.finditer(final)]
    return {"fmax": fmax, "packing": packing, "flags": flags, "warnings": warnings, "routed": routed,
            "hold": hold, "hold_count": max(counts) if counts else 0}


def setting_value(value):
    # nextpnr writes integers and flags as strings of binary digits
    text = str(value).strip()
    if len(text) >= 32 and set(text) <= {"0", "1"}:
        return str(int(text, 2))
    return text


def default_cell_timing(settings):
    packer = shutil.which("ecppack")
    if packer is None:
        raise CheckError("no ecppack on the path to locate the Trellis database; give --cell-timing")
    speed = str(settings.get("arch.speed", "")).strip()
    if not speed:
        raise CheckError("the routed design records no arch.speed; give --cell-timing")
    return os.path.join(os.path.dirname(os.path.realpath(packer)), "..", "share", "trellis", "database", "ECP5",
                        "timing", f"speed_{speed}", "cells.json")


def load_hold_times(path):
    try:
        with open(path) as handle:
            database = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: {error}")
    hold = {}
    for cell, entries in database.items():
        for entry in entries:
            if entry.get("type") != "SetupHold" or not isinstance(entry.get("pin"), str):
                continue
            key = (cell, entry["pin"])
            hold[key] = max(hold.get(key, 0.0), max(float(value) for value in entry["hold"]) / 1000.0)
    if not hold:
        raise CheckError(f"{path}: no SetupHold entries")
    return hold


def hold_time(hold, cell_type, port):
    if (cell_type, port) in ZERO_HOLD:
        return 0.0
    if cell_type not in HOLD_CELLS:
        return None
    source, renames = HOLD_CELLS[cell_type]
    pin = renames.get(port, port)
    if source.endswith(":"):
        found = [value for (cell, name), value in hold.items() if cell.startswith(source) and name == pin]
        return max(found) if found else None
    return hold.get((source, pin))


def hold_slacks(report, types, hold):
    """Worst hold slack per capture clock from the endpoints' least arrival times."""
    worst = {}
    unknown = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net.get("endpoints", []):
            event = endpoint.get("event", "")
            if not event.startswith(("posedge ", "negedge ")):
                continue
            clock = event.split(" ", 1)[1]
            cell_type = types.get(endpoint["cell"])
            required = hold_time(hold, cell_type, endpoint["port"])
            if required is None:
                unknown.setdefault((cell_type, endpoint["port"]), 0)
                unknown[(cell_type, endpoint["port"])] += 1
                continue
            try:
                earliest = float(endpoint["delay"][0])
            except (KeyError, IndexError, TypeError, ValueError):
                raise CheckError(f"endpoint {endpoint.get('cell')}.{endpoint.get('port')} has no arrival pair")
            slack = earliest - required
            count = worst.get(clock, (None, None, 0))[2] + 1
            if clock not in worst or slack < worst[clock][0]:
                worst[clock] = (slack, f"{endpoint['cell']}.{endpoint['port']}", count)
            else:
                worst[clock] = (worst[clock][0], worst[clock][1], count)
    return worst, unknown


def hold_cell(clock, worst, violations):
    reported = violations.get(clock, 0)
    if clock not in worst:
        return "-", "no clocked endpoint, so no hold figure"
    slack, endpoint, count = worst[clock]
    text = f"{slack:+.3f}"
    if reported:
        return text, f"nextpnr reports {reported} hold violations"
    if slack < 0:
        return text, f"hold slack {slack:+.3f} ns at {endpoint}"
    return text, None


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
    parser.add_argument("--routed", required=True,
                        help="nextpnr --write JSON, for the recorded settings and the cell types")
    parser.add_argument("--cell-timing", help="Trellis cells.json of the speed grade (default: the installed one)")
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
        try:
            with open(args.routed) as handle:
                routed = json.load(handle)
            top = next(iter(routed["modules"].values()))
            settings = top.get("settings", {})
            types = {name: cell["type"] for name, cell in top["cells"].items()}
        except (OSError, ValueError, KeyError, StopIteration) as error:
            raise CheckError(f"{args.routed}: {error}")
        hold = load_hold_times(args.cell_timing or default_cell_timing(settings))
        hold_worst, hold_unknown = hold_slacks(report, types, hold)
    except CheckError as error:
        print(f"timing_summary: {error}", file=sys.stderr)
        return 1

    lines = [f"## {args.title}", ""]
    chosen = [f"{key} {setting_value(settings[key])}" for key in SETTINGS_SHOWN if key in settings]
    if chosen:
        lines += [f"Settings recorded in the routed design: {', '.join(chosen)}.", ""]
    fmax = report["fmax"]
    if not log["routed"]:
        failures.append("the log does not show a finished routing")
    if not log["fmax"]:
        failures.append("the log has no 'Max frequency for clock' line")
    for key in ("timing/allowFail", "timing/ignoreRelClk"):
        if key in settings and "1" in str(settings[key]):
            failures.append(f"routed design records {key}")

    lines += ["| Clock | Net | Target (MHz) | Constraint (MHz) | Fmax (MHz) | Setup slack (ns) | Hold slack (ns) "
              "| Result |", "|---|---|---|---|---|---|---|---|"]
    claimed = set()
    for name, net, target in expected:
        found = match_clock(name, net, fmax)
        if len(found) != 1:
            reason = "missing from the report" if not found else f"ambiguous ({', '.join(found)})"
            failures.append(f"clock {name}: {reason}")
            lines.append(f"| {name} | - | {target:g} | - | - | - | - | FAIL ({reason}) |")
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
        hold_text, hold_result = hold_cell(clock, hold_worst, log["hold"])
        if hold_result:
            failures.append(f"clock {name}: {hold_result}")
            result = f"FAIL (hold: {hold_result})" if result == "PASS" else f"{result}, FAIL (hold: {hold_result})"
        lines.append(f"| {name} | `{clock_name(clock)}` | {target:g} | {constraint:.2f} | {achieved:.2f} | "
                     f"{slack:+.3f} | {hold_text} | {result} |")
    for clock in sorted(set(fmax) - claimed):
        failures.append(f"clock {clock_name(clock)} is in the report but not expected")
        lines.append(f"| ? | `{clock_name(clock)}` | - | {float(fmax[clock]['constraint']):.2f} | "
                     f"{float(fmax[clock]['achieved']):.2f} | - | - | FAIL (not expected) |")
    # clocks that capture data but have no interior paths of their own, such as the edge clocks
    for clock in sorted(set(hold_worst) - set(fmax)):
        hold_text, hold_result = hold_cell(clock, hold_worst, log["hold"])
        if hold_result:
            failures.append(f"clock {clock_name(clock)}: {hold_result}")
        lines.append(f"| - | `{clock_name(clock)}` | - | - | - | - | {hold_text} | "
                     f"{'FAIL (hold: ' + hold_result + ')' if hold_result else 'PASS'} |")
    for (cell_type, port), count in sorted(hold_unknown.items(), key=str):
        failures.append(f"no hold time for {cell_type} port {port} ({count} endpoints)")
    if log["hold_count"] and not log["hold"]:
        failures.append(f"nextpnr reports {log['hold_count']} hold violations that name no clock")
    lines += ["", "Hold slack is the least arrival time that nextpnr reports at each clocked endpoint, less the "
              "endpoint's hold time (the largest of the speed grade's three figures in the Trellis cell timing "
              "database), at zero clock skew. nextpnr itself prints hold violations only when it finds any."]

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
        lines += ["", "Every expected clock meets its setup target and every clock its hold time, with no allowed "
                  "failure."]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
