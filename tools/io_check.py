#!/usr/bin/env python3
"""Checks the top-level ports of a synthesized netlist against the LPF files and the package."""
import argparse
import json
import re
import sys

from yosys_netlist import is_set, top_module

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

# io types known to nextpnr-ecp5, with their bank voltage
VCCIO = {
    "LVTTL33": "3V3", "LVCMOS33": "3V3", "LVCMOS33D": "3V3", "LVPECL33": "3V3", "LVPECL33E": "3V3",
    "LVCMOS25": "2V5", "LVCMOS25D": "2V5", "LVDS": "2V5", "SLVS": "2V5", "SUBLVDS": "2V5",
    "LVDS25E": "2V5", "MLVDS25": "2V5", "MLVDS25E": "2V5", "BLVDS25": "2V5",
    "LVCMOS18": "1V8", "LVCMOS18D": "1V8", "SSTL18_I": "1V8", "SSTL18_II": "1V8",
    "SSTL18D_I": "1V8", "SSTL18D_II": "1V8",
    "LVCMOS15": "1V5", "SSTL15_I": "1V5", "SSTL15_II": "1V5", "SSTL15D_I": "1V5", "SSTL15D_II": "1V5",
    "SSTL135_I": "1V35", "SSTL135_II": "1V35", "SSTL135D_I": "1V35", "SSTL135D_II": "1V35",
    "LVCMOS12": "1V2", "HSUL12": "1V2", "HSUL12D": "1V2",
}
DIFFERENTIAL = {
    "LVCMOS33D", "LVCMOS25D", "LVPECL33", "LVDS", "MLVDS25", "BLVDS25", "SLVS", "SUBLVDS", "LVCMOS18D",
    "SSTL18D_I", "SSTL18D_II", "SSTL15D_I", "SSTL15D_II", "SSTL135D_I", "SSTL135D_II", "HSUL12D",
}
REFERENCED = {
    "SSTL18_I", "SSTL18_II", "SSTL18D_I", "SSTL18D_II", "SSTL15_I", "SSTL15_II", "SSTL15D_I",
    "SSTL15D_II", "SSTL135_I", "SSTL135_II", "SSTL135D_I", "SSTL135D_II", "HSUL12", "HSUL12D",
}
# inputs of these types do not force the bank voltage
WEAK_INPUT = {"LVCMOS33D", "LVPECL33", "LVDS", "MLVDS25", "BLVDS25", "SLVS", "SUBLVDS", "LVCMOS12",
              "HSUL12", "HSUL12D"}
COMMANDS = {"LOCATE", "IOBUF", "FREQUENCY", "BLOCK", "SYSCONFIG"}


class CheckError(Exception):
    pass



def strong_voltage(io_type, direction, side):
    if direction != "input":
        return True
    if io_type in WEAK_INPUT:
        return False
    if io_type in ("LVCMOS33", "LVTTL33", "LVCMOS25"):
        return side in ("left", "right")
    return True


def load_ports(path, top):
    modules, top = top_module(path, top, CheckError)
    ports = {}
    for name, port in modules[top].get("ports", {}).items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        upto = port.get("upto", 0)
        direction = port["direction"]
        if width == 1 and offset == 0 and "[" not in name and not upto:
            ports[name] = direction
            continue
        for index in range(width):
            bit = offset + (width - 1 - index if upto else index)
            ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise CheckError(f"{path}: module {top} has no ports")
    return top, ports


def lpf_statements(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    statements = []
    line = 1
    current = ""
    start = 1
    for raw_line in text.split("\n"):
        code = re.sub(r"(#|//).*", "", raw_line)
        for piece in re.split(r"(;)", code):
            if piece == ";":
                if current.strip():
                    statements.append((start, current.strip()))
                current = ""
            elif piece.strip():
                if not current.strip():
                    start = line
                current += " " + piece
        line += 1
    if current.strip():
        raise CheckError(f"{path}:{start}: statement without a closing semicolon")
    return statements


def has_reason(lines, line):
    # a comment on the statement's own line, or a comment line right above it
    own = lines[line - 1] if line <= len(lines) else ""
    if re.search(r"(#|//)\s*\S", own):
        return True
    above = lines[line - 2].strip() if line >= 2 else ""
    return bool(re.fullmatch(r"(#|//)\s*\S.*", above))


def parse_lpf(paths):
    locates = {}
    buffers = {}
    frequencies = {}
    problems = []
    for path in paths:
        statements = lpf_statements(path)
        with open(path) as handle:
            lines = handle.read().split("\n")
        for line, statement in statements:
            where = f"{path}:{line}"
            words = statement.split()
            command = words[0].upper()
            if command not in COMMANDS:
                problems.append(f"{where}: unknown LPF command {words[0]}")
                continue
            # a BLOCK hides paths from timing, so it must name its net or path and say why
            if command == "BLOCK":
                if '"' not in statement:
                    problems.append(f"{where}: blanket {statement} removes every such path from timing; "
                                    "block named nets or paths instead")
                elif not has_reason(lines, line):
                    problems.append(f"{where}: {statement} without a written reason beside it")
            if command == "LOCATE":
                match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', statement, re.I)
                if not match:
                    problems.append(f"{where}: cannot parse {statement}")
                    continue
                port, site = match.groups()
                if port in locates and locates[port][0] != site:
                    problems.append(f"{where}: {port} located twice ({locates[port][0]} at {locates[port][1]}, {site})")
                locates[port] = (site, where)
            elif command == "FREQUENCY":
                match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+[0-9.]+\s*MHZ', statement, re.I)
                if not match:
                    problems.append(f"{where}: cannot parse {statement}")
                elif match.group(1).upper() == "PORT":
                    frequencies[match.group(2)] = where
            elif command == "IOBUF":
                match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+\s*=\s*[\w.]+)*)', statement, re.I)
                if not match:
                    problems.append(f"{where}: cannot parse {statement}")
                    continue
                port = match.group(1)
                settings = dict((key.upper(), value) for key, value in
                                re.findall(r"(\w+)\s*=\s*([\w.]+)", match.group(2)))
                if port in buffers and buffers[port][0] != settings:
                    problems.append(f"{where}: {port} has a second, different IOBUF")
                buffers[port] = (settings, where)
    return locates, buffers, frequencies, problems


def load_package(path, package):
    try:
        with open(path) as handle:
            database = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: {error}")
    if package not in database.get("packages", {}):
        raise CheckError(f"{path}: no package {package}")
    meta = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    last_col = max(m["col"] for m in database["pio_metadata"])
    sites = {}
    for pin, location in database["packages"][package].items():
        key = (location["row"], location["col"], location["pio"])
        if key not in meta:
            raise CheckError(f"{path}: pin {pin} has no pio metadata")
        if key[1] == 0:
            side = "left"
        elif key[1] == last_col:
            side = "right"
        elif key[0] == 0:
            side = "top"
        else:
            side = "bottom"
        sites[pin] = {"key": key, "bank": meta[key]["bank"], "side": side}
    return sites


def check(ports, locates, buffers, sites):
    problems = []
    used = {}
    complements = {}
    bank_voltage = {}
    for port in sorted(ports):
        direction = ports[port]
        io_type = None
        if port not in buffers:
            problems.append(f"{port}: no IOBUF")
        else:
            settings, where = buffers[port]
            io_type = settings.get("IO_TYPE")
            if io_type is None:
                problems.append(f"{port}: IOBUF without IO_TYPE ({where})")
            elif io_type not in VCCIO:
                problems.append(f"{port}: unknown IO_TYPE {io_type} ({where})")
                io_type = None
        if port not in locates:
            problems.append(f"{port}: no LOCATE")
            continue
        site, where = locates[port]
        if site not in sites:
            problems.append(f"{port}: site {site} is not a pin of the package ({where})")
            continue
        if site in used:
            problems.append(f"{port}: site {site} already taken by {used[site]} ({where})")
        used[site] = port
        if io_type is None:
            continue

        row, col, pio = sites[site]["key"]
        side = sites[site]["side"]
        if io_type in REFERENCED and side not in ("left", "right"):
            problems.append(f"{port}: {io_type} needs a left or right bank, {site} is on the {side}")
        if io_type in DIFFERENTIAL:
            if side not in ("left", "right"):
                problems.append(f"{port}: differential {io_type} on the {side} side ({site})")
            if pio not in "AC":
                problems.append(f"{port}: differential {io_type} must sit on pio A or C, {site} is pio {pio}")
            elif io_type in ("LVDS", "LVCMOS18D") and direction != "input" and pio != "A":
                problems.append(f"{port}: {io_type} output needs pio A, {site} is pio {pio}")
            partner = (row, col, chr(ord(pio) + 1))
            for other_site, other in sites.items():
                if other["key"] == partner:
                    complements[other_site] = port
        if strong_voltage(io_type, direction, side):
            bank_voltage.setdefault(sites[site]["bank"], {}).setdefault(VCCIO[io_type], []).append(port)

    for site, port in sorted(complements.items()):
        if site in used:
            problems.append(f"{used[site]}: site {site} is the complement pin of differential {port}")
    for bank, voltages in sorted(bank_voltage.items()):
        if len(voltages) > 1:
            detail = ", ".join(f"{voltage} ({names[0]} and {len(names) - 1} more)"
                               for voltage, names in sorted(voltages.items()))
            problems.append(f"bank {bank}: mixed VCCIO {detail}")
    for port, (site, where) in sorted(locates.items()):
        if port not in ports:
            problems.append(f"{where}: LOCATE names {port}, which is not a top-level port")
    for port, (settings, where) in sorted(buffers.items()):
        if port not in ports:
            problems.append(f"{where}: IOBUF names {port}, which is not a top-level port")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized JSON from yosys")
    parser.add_argument("lpf", nargs="+", help="LPF files, as given to nextpnr")
    parser.add_argument("--top", help="top module (default: the one with the top attribute)")
    parser.add_argument("--package", default="CABGA554")
    parser.add_argument("--database", default=DATABASE, help="Trellis iodb.json of the device")
    args = parser.parse_args()

    try:
        top, ports = load_ports(args.netlist, args.top)
        locates, buffers, frequencies, problems = parse_lpf(args.lpf)
        sites = load_package(args.database, args.package)
    except CheckError as error:
        print(f"io_check: {error}", file=sys.stderr)
        return 1
    problems += check(ports, locates, buffers, sites)
    for port, where in sorted(frequencies.items()):
        if port not in ports:
            problems.append(f"{where}: FREQUENCY names {port}, which is not a top-level port")

    banks = {}
    for port in ports:
        if port in locates and locates[port][0] in sites:
            bank = sites[locates[port][0]]["bank"]
            banks[bank] = banks.get(bank, 0) + 1
    print(f"io_check: {top}: {len(ports)} port bits, {len(locates)} LOCATE, {len(buffers)} IOBUF")
    print("io_check: bits per bank " + ", ".join(f"{bank}: {count}" for bank, count in sorted(banks.items())))
    for problem in problems:
        print(f"io_check: FAIL {problem}")
    if problems:
        print(f"io_check: {len(problems)} problems")
        return 1
    print("io_check: every port has its pin and I/O standard")
    return 0


if __name__ == "__main__":
    sys.exit(main())
