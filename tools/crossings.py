#!/usr/bin/env python3
"""Finds every clock crossing of a routed nextpnr-ecp5 design and checks it against the crossing list."""
import argparse
import fnmatch
import json
import re
import sys

STRUCTURES = ("gray", "sync", "handshake", "memory", "reset")
ASYNC = "<async>"
INTERNAL = -1

# cells that only carry clocks or configuration; their outputs count as asynchronous sources
CLOCK_CELLS = {
    "DCCA", "DCSC", "ECLKSYNCB", "CLKDIVF", "TRELLIS_ECLKBUF", "ECLKBRIDGECS", "EHXPLLL", "DLLDELD",
    "DDRDLL", "DQSBUFM", "OSCG", "GSR", "SGSR", "JTAGG", "USRMCLK", "SEDGA", "DTR", "EXTREFB", "DCUA",
    "PCSCLKDIV", "START",
}
IOLOGIC_INPUTS = re.compile(r"(TXDATA\d+|TSDATA\d+|CE|LSR|SLIP|LOADN|MOVE|DIRECTION)$")
IOLOGIC_OUTPUTS = re.compile(r"(RXDATA\d+|INFF|CFLAG)$")
EBR_PORT = re.compile(r"(?:DI|AD|DO)([AB])\d+$|(?:CE|OCE|WE|RST)([AB])$|CS([AB])\d$")
MULT_GROUPS = (("A", "REG_INPUTA_CLK"), ("B", "REG_INPUTB_CLK"), ("C", "REG_INPUTC_CLK"))


class CheckError(Exception):
    pass


def constant(value):
    # yosys and nextpnr write integer parameters as binary strings
    if isinstance(value, int):
        return value
    text = str(value).strip()
    if text and text.strip("01") == "" and len(text) > 1:
        return int(text, 2)
    try:
        return int(text)
    except ValueError:
        return None


class Model:
    def __init__(self):
        self.endpoints = {}   # input port -> clock port
        self.launches = {}    # output port -> clock ports
        self.comb = {}        # output port -> input ports
        self.asynchronous = set()


def model_of(name, cell):
    kind = cell["type"]
    directions = cell.get("port_directions", {})
    connected = {port for port, bits in cell.get("connections", {}).items() if bits}
    inputs = [port for port in connected if directions.get(port) == "input"]
    outputs = [port for port in connected if directions.get(port) == "output"]
    model = Model()
    params = cell.get("parameters", {})

    if kind == "TRELLIS_FF":
        for port in ("DI", "M", "CE", "LSR"):
            if port in connected:
                model.endpoints[port] = "CLK"
        if "Q" in connected:
            model.launches["Q"] = ["CLK"]
    elif kind == "TRELLIS_COMB" and params.get("MODE") == "DPRAM":
        write_ports = {"WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"}
        for port in inputs:
            if port in write_ports:
                model.endpoints[port] = "WCK"
        read_ports = [port for port in inputs if port not in write_ports and port != "WCK"]
        for port in outputs:
            model.comb[port] = read_ports
            if port == "F" and "WCK" in connected:
                model.launches[port] = ["WCK"]
    elif kind in ("TRELLIS_COMB", "TRELLIS_RAMW"):
        for port in outputs:
            model.comb[port] = [port_in for port_in in inputs if port_in != "WCK"]
    elif kind == "TRELLIS_IO":
        for port in outputs:
            model.asynchronous.add(port)
    elif kind in ("IOLOGIC", "SIOLOGIC"):
        clocked = "CLK" in connected
        for port in inputs:
            if clocked and IOLOGIC_INPUTS.match(port):
                model.endpoints[port] = "CLK"
        for port in outputs:
            if clocked and IOLOGIC_OUTPUTS.match(port):
                model.launches[port] = ["CLK"]
            elif not port.startswith("IOL"):
                model.asynchronous.add(port)
    elif kind == "DP16KD":
        # in the 36-bit pseudo dual-port mode both data buses belong to one port each way
        wide = 36 in (constant(params.get("DATA_WIDTH_A", 18)), constant(params.get("DATA_WIDTH_B", 18)))
        for port in inputs + outputs:
            match = EBR_PORT.match(port)
            if not match:
                continue
            side = next(group for group in match.groups() if group)
            if wide and port.startswith("DI"):
                side = "A"
            elif wide and port.startswith("DO"):
                side = "B"
            clock = "CLK" + side
            if clock not in connected:
                raise CheckError(f"{name}: port {port} is used but {clock} is not connected")
            if port.startswith("DO"):
                model.launches[port] = [clock]
            else:
                model.endpoints[port] = clock
    elif kind == "MULT18X18D":
        registered = {}
        for prefix, key in MULT_GROUPS:
            clock = str(params.get(key, "NONE")).strip()
            registered[prefix] = None if clock == "NONE" else clock
        output_clock = None
        for key in ("REG_OUTPUT_CLK", "REG_PIPELINE_CLK"):
            clock = str(params.get(key, "NONE")).strip()
            if clock != "NONE":
                output_clock = clock
                break
        comb_inputs = []
        input_clocks = set()
        for port in inputs:
            group = re.match(r"([ABC])\d+$", port)
            if group and registered[group.group(1)]:
                model.endpoints[port] = registered[group.group(1)]
                input_clocks.add(registered[group.group(1)])
            elif not port.startswith("CLK"):
                comb_inputs.append(port)
        for port in outputs:
            if output_clock:
                model.launches[port] = [output_clock]
            else:
                model.comb[port] = comb_inputs
                if input_clocks:
                    model.launches[port] = sorted(input_clocks)
    elif kind == "ALU54B":
        clocks = sorted(port for port in connected if re.fullmatch(r"CLK\d", port))
        data = [port for port in inputs if not re.fullmatch(r"(CLK|CE|RST)\d", port)]
        for port in outputs:
            model.comb[port] = data
            if clocks:
                model.launches[port] = clocks
        if clocks:
            for port in data:
                model.endpoints[port] = clocks[0]
    elif kind in CLOCK_CELLS:
        for port in outputs:
            model.asynchronous.add(port)
    else:
        raise CheckError(f"{name}: cell type {kind} is not modelled")
    return model


def clock_net_name(net):
    name = net
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[:-len("$TRELLIS_IO_IN")]
    return name


def register_name(cell):
    name = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell)
    return re.sub(r"\$.*$", "", name) or cell


def parse_list(path):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    clocks = []
    rows = []
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "clock":
            if len(words) < 3:
                raise CheckError(f"{where}: expected clock DOMAIN NET_PATTERN...")
            clocks.append((words[1], words[2:]))
        elif words[0] == "crossing":
            if len(words) != 8:
                raise CheckError(f"{where}: expected crossing NAME FROM TO STRUCTURE SOURCE DESTINATION BOUND_NS")
            _, name, source_domain, destination_domain, structure, source, destination, bound = words
            if structure not in STRUCTURES:
                raise CheckError(f"{where}: structure {structure} is not one of {', '.join(STRUCTURES)}")
            try:
                bound = float(bound)
            except ValueError:
                raise CheckError(f"{where}: bound {bound} is not a number of ns")
            if any(row["name"] == name for row in rows):
                raise CheckError(f"{where}: crossing {name} listed twice")
            rows.append({"name": name, "from": source_domain, "to": destination_domain, "structure": structure,
                         "source": source, "destination": destination, "bound": bound, "where": where,
                         "paths": [], "problems": []})
        else:
            raise CheckError(f"{where}: unknown line kind {words[0]}")
    domains = {domain for domain, _ in clocks}
    for row in rows:
        for key in ("from", "to"):
            if row[key] not in domains:
                raise CheckError(f"{row['where']}: domain {row[key]} has no clock line")
        if row["from"] == row["to"]:
            raise CheckError(f"{row['where']}: a crossing needs two domains")
    if not clocks:
        raise CheckError(f"{path}: no clock lines")
    return clocks, rows


class Design:
    def __init__(self, path, clocks):
        try:
            with open(path) as handle:
                routed = json.load(handle)
            modules = routed["modules"]
        except (OSError, ValueError, KeyError) as error:
            raise CheckError(f"{path}: {error}")
        if len(modules) != 1:
            raise CheckError(f"{path}: expected one flattened module, found {len(modules)}")
        top = next(iter(modules.values()))
        self.cells = top["cells"]
        self.names = {}
        for net, info in top["netnames"].items():
            for bit in info["bits"]:
                if isinstance(bit, int):
                    known = self.names.get(bit)
                    if known is None or (known.startswith("$") and not net.startswith("$")):
                        self.names[bit] = net
        self.drivers = {}
        self.users = {}
        self.models = {}
        for name, cell in self.cells.items():
            self.models[name] = model_of(name, cell)
            for port, bits in cell.get("connections", {}).items():
                direction = cell.get("port_directions", {}).get(port)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.drivers[bit] = (name, port)
                    elif direction == "input":
                        self.users.setdefault(bit, []).append((name, port))

        self.domain_patterns = clocks
        self.clock_domains = {}
        self.unmapped = set()
        self.memo = {}

    def constant(self, bit):
        driver = self.drivers.get(bit)
        if driver is None:
            return True
        model = self.models[driver[0]]
        port = driver[1]
        return not model.launches.get(port) and not model.comb.get(port) and port not in model.asynchronous

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def domain_of_net(self, net):
        if net in self.clock_domains:
            return self.clock_domains[net]
        short = clock_net_name(net)
        found = [domain for domain, patterns in self.domain_patterns
                 if any(fnmatch.fnmatchcase(short, pattern) for pattern in patterns)]
        if len(found) > 1:
            raise CheckError(f"clock net {short} matches domains {', '.join(found)}")
        domain = found[0] if found else None
        if domain is None:
            self.unmapped.add(short)
        self.clock_domains[net] = domain
        return domain

    def clock_domain(self, cell, clock_port):
        bit = self.bit(cell, clock_port)
        if bit is None:
            return None
        return self.domain_of_net(self.names.get(bit, f"bit{bit}"))

    def launch_domains(self, cell, port):
        model = self.models[cell]
        result = set()
        for clock_port in model.launches.get(port, []):
            domain = self.clock_domain(cell, clock_port)
            result.add(domain if domain else "?")
        if port in model.asynchronous:
            result.add(ASYNC)
        return result

    def net_domains(self, start):
        # iterative depth-first walk through combinational cells; a loop contributes nothing twice
        stack = [(start, False)]
        visiting = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in self.memo:
                continue
            driver = self.drivers.get(bit)
            if driver is None:
                self.memo[bit] = frozenset()
                continue
            cell, port = driver
            inputs = [self.bit(cell, port_in) for port_in in self.models[cell].comb.get(port, [])]
            inputs = [item for item in inputs if item is not None]
            if not expanded:
                if bit in visiting:
                    continue
                visiting.add(bit)
                stack.append((bit, True))
                stack.extend((item, False) for item in inputs if item not in self.memo and item not in visiting)
                continue
            result = set(self.launch_domains(cell, port))
            for item in inputs:
                result |= self.memo.get(item, frozenset())
            self.memo[bit] = frozenset(result)
            visiting.discard(bit)
        return self.memo[start]

    def sources(self, start, domain):
        # source cells launching in domain that reach this net, with the logic levels between
        found = {}
        stack = [(start, 0)]
        seen = set()
        while stack:
            bit, levels = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            driver = self.drivers.get(bit)
            if driver is None or domain not in self.net_domains(bit):
                continue
            cell, port = driver
            if domain in self.launch_domains(cell, port):
                if cell not in found or found[cell] > levels:
                    found[cell] = levels
            for port_in in self.models[cell].comb.get(port, []):
                item = self.bit(cell, port_in)
                if item is not None:
                    stack.append((item, levels + 1))
        return found


def load_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: {error}")
    if "detailed_net_timings" not in report:
        raise CheckError(f"{path}: no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    arrival = {}
    arcs = []
    for net in report["detailed_net_timings"]:
        for endpoint in net.get("endpoints", []):
            delay = endpoint["delay"]
            worst = max(delay) if isinstance(delay, list) else float(delay)
            key = (endpoint["cell"], endpoint["port"])
            arrival[key] = max(arrival.get(key, worst), worst)
            arcs.append((net["driver"], net["port"], net["event"], endpoint["cell"], endpoint["port"],
                         endpoint["event"]))
    return arrival, arcs


def event_clock(event):
    parts = event.split()
    if len(parts) != 2 or parts[0] not in ("posedge", "negedge"):
        return None
    return parts[1]


def find_crossings(design):
    crossings = {}
    for name, model in design.models.items():
        for port, clock_port in model.endpoints.items():
            destination_domain = design.clock_domain(name, clock_port)
            bit = design.bit(name, port)
            if bit is None or destination_domain is None:
                continue
            for source_domain in design.net_domains(bit):
                if source_domain in (destination_domain, ASYNC):
                    continue
                if source_domain == "?":
                    continue
                for source, levels in design.sources(bit, source_domain).items():
                    crossings[(source, name, port)] = (source_domain, destination_domain, levels)

    # a block RAM written on one clock and read on another carries a crossing inside it
    for name, cell in design.cells.items():
        if cell["type"] != "DP16KD":
            continue
        params = cell.get("parameters", {})
        wide = 36 in (constant(params.get("DATA_WIDTH_A", 18)), constant(params.get("DATA_WIDTH_B", 18)))
        writes = set()
        reads = set()
        for port, bits in cell.get("connections", {}).items():
            match = EBR_PORT.match(port)
            if not match or not port.startswith(("DI", "DO")):
                continue
            side = next(group for group in match.groups() if group)
            if port.startswith("DI"):
                side = "A" if wide else side
                if any(isinstance(bit, int) and not design.constant(bit) for bit in bits):
                    writes.add(side)
            else:
                side = "B" if wide else side
                if any(isinstance(bit, int) and design.users.get(bit) for bit in bits):
                    reads.add(side)
        for writer in sorted(writes):
            for reader in sorted(reads):
                source_domain = design.clock_domain(name, "CLK" + writer)
                destination_domain = design.clock_domain(name, "CLK" + reader)
                if source_domain and destination_domain and source_domain != destination_domain:
                    crossings[(name, name, "CLK" + reader)] = (source_domain, destination_domain, INTERNAL)
    return crossings


def check_structure(design, row, source, destination, port, levels):
    cell = design.cells[destination]
    structure = row["structure"]
    if levels == INTERNAL:
        if structure != "memory":
            row["problems"].append(f"{destination} crosses inside a block RAM, which only a memory row can cover")
        return
    if structure in ("gray", "sync"):
        if levels:
            row["problems"].append(f"{source} reaches {destination}.{port} through {levels} logic levels")
        if cell["type"] != "TRELLIS_FF" or port not in ("M", "DI"):
            row["problems"].append(f"{destination}.{port} is not the data input of a flip-flop")
            return
        bit = design.bit(destination, "Q")
        users = design.users.get(bit, []) if bit is not None else []
        domain = design.clock_domain(destination, "CLK")
        second = [user for user in users if design.cells[user[0]]["type"] == "TRELLIS_FF" and user[1] in ("M", "DI")
                  and design.clock_domain(user[0], "CLK") == domain]
        if not users or len(second) != len(users):
            row["problems"].append(f"{destination} feeds more than a second synchronizer stage")
    elif structure == "reset":
        if cell["type"] != "TRELLIS_FF" or port != "LSR" or cell["parameters"].get("SRMODE") != "ASYNC":
            row["problems"].append(f"{destination}.{port} is not an asynchronous reset input")
    elif structure == "memory":
        source_cell = design.cells[source]
        if not (source_cell["type"] == "DP16KD" or
                (source_cell["type"] == "TRELLIS_COMB" and source_cell["parameters"].get("MODE") == "DPRAM")):
            row["problems"].append(f"{source} is not a RAM")


def check_report(design, arcs, crossings):
    # every register-to-register arc that nextpnr times between two clocks must be one the trace found
    problems = []
    for driver, driver_port, launch, endpoint, endpoint_port, capture in arcs:
        launch_clock = event_clock(launch)
        capture_clock = event_clock(capture)
        if launch_clock is None or capture_clock is None or driver not in design.models:
            continue
        if driver_port not in design.models[driver].launches:
            continue
        launch_domain = design.domain_of_net(launch_clock)
        capture_domain = design.domain_of_net(capture_clock)
        if launch_domain is None or capture_domain is None or launch_domain == capture_domain:
            continue
        if (driver, endpoint, endpoint_port) not in crossings:
            problems.append(f"report shows {driver}.{driver_port} -> {endpoint}.{endpoint_port} "
                            f"({launch_domain} to {capture_domain}), which the netlist trace did not find")
    return problems


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="List format, one entry a line, '#' starts a comment: "
               "'clock DOMAIN NET_GLOB...' maps clock nets to a domain; "
               "'crossing NAME FROM TO STRUCTURE SOURCE_GLOB DESTINATION_GLOB BOUND_NS' lists a crossing, "
               f"STRUCTURE one of {', '.join(STRUCTURES)}. Globs match register names, which are the "
               "flattened cell names without the _TRELLIS_FF_Q suffix, or the cell names themselves.")
    parser.add_argument("--list", required=True, help="committed crossing list")
    parser.add_argument("--routed", required=True, help="nextpnr --write JSON")
    parser.add_argument("--report", required=True, help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("--title", default="Clock crossings")
    parser.add_argument("--shown", type=int, default=40, help="unlisted crossings to print")
    parser.add_argument("--output", help="write the markdown here as well")
    args = parser.parse_args()

    try:
        clocks, rows = parse_list(args.list)
        design = Design(args.routed, clocks)
        arrival, arcs = load_report(args.report)
        crossings = find_crossings(design)
    except CheckError as error:
        print(f"crossings: {error}", file=sys.stderr)
        return 1

    failures = []
    if design.unmapped:
        failures.append(f"clock nets in no domain: {', '.join(sorted(design.unmapped))}")

    unlisted = {}
    for (source, destination, port), (source_domain, destination_domain, levels) in sorted(crossings.items()):
        source_register = register_name(source)
        destination_register = register_name(destination)
        matches = [row for row in rows
                   if row["from"] == source_domain and row["to"] == destination_domain
                   and (fnmatch.fnmatchcase(source_register, row["source"])
                        or fnmatch.fnmatchcase(source, row["source"]))
                   and (fnmatch.fnmatchcase(destination_register, row["destination"])
                        or fnmatch.fnmatchcase(destination, row["destination"]))]
        if not matches:
            key = (source_domain, destination_domain, source_register, destination_register)
            unlisted.setdefault(key, []).append((source, destination, port, levels))
            continue
        if len(matches) > 1:
            failures.append(f"{source} -> {destination}.{port} matches "
                            f"{', '.join(row['name'] for row in matches)}")
        row = matches[0]
        delay = arrival.get((destination, port)) if levels != INTERNAL else None
        row["paths"].append((source, destination, port, levels, delay))
        if delay is None and levels != INTERNAL:
            row["problems"].append(f"no routed delay for {destination}.{port} in the report")
        check_structure(design, row, source, destination, port, levels)

    report_only = check_report(design, arcs, crossings)
    failures += report_only

    lines = [f"## {args.title}", "",
             "| Crossing | From | To | Structure | Paths | Routed delay (ns) | Skew (ns) | Bound (ns) | Result |",
             "|---|---|---|---|---|---|---|---|---|"]
    for row in rows:
        delays = [path[4] for path in row["paths"] if path[4] is not None]
        worst = max(delays) if delays else None
        skew = max(delays) - min(delays) if delays else None
        if not row["paths"]:
            row["problems"].append("no such crossing in the routed design")
        elif worst is not None and worst > row["bound"]:
            row["problems"].append(f"routed delay {worst:.3f} ns exceeds the bound {row['bound']:g} ns")
        result = "PASS" if not row["problems"] else "FAIL"
        # a crossing inside a block RAM has no fabric route to bound
        shown = "-" if not row["paths"] else "in block RAM" if worst is None else f"{worst:.3f}"
        lines.append(f"| {row['name']} | {row['from']} | {row['to']} | {row['structure']} | {len(row['paths'])} | "
                     f"{shown} | {'-' if skew is None else f'{skew:.3f}'} | {row['bound']:g} | {result} |")
        for problem in sorted(set(row["problems"])):
            failures.append(f"{row['name']}: {problem}")

    if unlisted:
        total = sum(len(paths) for paths in unlisted.values())
        failures.append(f"{total} crossing paths in {len(unlisted)} register pairs are not listed")
        lines += ["", "Unlisted crossings:", "",
                  "| From | To | Source register | Destination register | Paths | Logic levels |",
                  "|---|---|---|---|---|---|"]
        for index, (key, paths) in enumerate(sorted(unlisted.items())):
            if index == args.shown:
                lines.append(f"| ... | | {len(unlisted) - args.shown} more | | | |")
                break
            levels = sorted({path[3] for path in paths})
            lines.append(f"| {key[0]} | {key[1]} | `{key[2]}` | `{key[3]}` | {len(paths)} | "
                         f"{', '.join('inside block RAM' if level == INTERNAL else str(level) for level in levels)} |")

    lines += ["", f"{len(crossings)} crossing paths found, {len(rows)} crossings listed, "
                  f"{len(design.clock_domains)} clock nets in "
                  f"{len({domain for domain in design.clock_domains.values() if domain})} domains."]
    if failures:
        lines += ["", "Failed:", ""] + [f"- {failure}" for failure in failures]
    else:
        lines += ["", "Every crossing is listed, has its structure and is within its bound."]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
