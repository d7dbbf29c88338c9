#!/usr/bin/env python3
"""Finds every flip-flop of a synthesized ECP5 netlist that takes another clock's register or an
asynchronous level without a two-flop synchronizer or a listed crossing structure."""
import argparse
import json
import re
import sys

from yosys_netlist import is_set, top_module

# modules whose first flip-flop may take a foreign level, if only flip-flops of the same clock
# follow it
SYNCHRONIZERS = ("sync_bits", "reset_sync")
# modules that assert a reset at once through the asynchronous set or reset of a flip-flop
# and release it on their own clock
RESET_RELEASES = ("reset_sync", "domain_reset")
# crossing structures of the specification: Gray pointers through synchronizers, data held
# in memory or in a register until the other side has seen the request
STRUCTURES = ("async_fifo", "handshake_word")

FF_INPUTS = ("DI", "M", "CE", "LSR")
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "MULT18X18D", "ALU54B"}
CLOCK_ONLY = {"CLKDIVF", "ECLKSYNCB", "DCCA", "DCSC", "ECLKBRIDGECS", "TRELLIS_ECLKBUF"}
DDR_INPUTS = re.compile(r"IDDR")


class CheckError(Exception):
    pass



def load_scopes(path):
    """Instance path to module name, from the $scopeinfo cells of a flattened elaboration."""
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: {error}")
    scopes = {}
    for module in data.get("modules", {}).values():
        for name, cell in module.get("cells", {}).items():
            if cell.get("type") == "$scopeinfo" and "module" in cell.get("attributes", {}):
                scopes[name] = re.sub(r"\$.*$", "", cell["attributes"]["module"])
    if not scopes:
        raise CheckError(f"{path}: no instance scopes")
    return scopes


def module_of(scopes, name):
    # the longest instance path that the cell name starts with
    parts = name.split(".")
    for length in range(len(parts) - 1, 0, -1):
        prefix = ".".join(parts[:length])
        if prefix in scopes:
            return scopes[prefix], prefix
    return "", ""


def register_name(name):
    name = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", name)
    return re.sub(r"\$.*$", "", name) or name


class Netlist:
    def __init__(self, path, top):
        modules, top = top_module(path, top, CheckError)
        module = modules[top]
        self.top = top
        self.cells = module.get("cells", {})
        hierarchical = [name for name, cell in self.cells.items() if cell["type"] in modules
                        and not is_set(modules[cell["type"]].get("attributes", {}).get("blackbox"))]
        if hierarchical:
            raise CheckError(f"{path}: {top} is not flat, cell {hierarchical[0]} is a module")
        self.drivers = {}
        self.loads = {}
        for name, port in module.get("ports", {}).items():
            if port["direction"] in ("input", "inout"):
                for index, bit in enumerate(port["bits"]):
                    self.drivers[bit] = ("<port>", f"{name}[{index}]" if len(port["bits"]) > 1 else name)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                direction = directions.get(port)
                if direction is None:
                    raise CheckError(f"{name}: port {port} of {cell['type']} has no direction")
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.drivers[bit] = (name, port)
                    elif direction == "input":
                        self.loads.setdefault(bit, []).append((name, port))
        self.ports = {}
        for name, port in module.get("ports", {}).items():
            for index, bit in enumerate(port["bits"]):
                self.ports[bit] = f"{name}[{index}]" if len(port["bits"]) > 1 else name
        self.names = {}
        self.aliases = {}
        self.async_reg = set()
        for name, net in module.get("netnames", {}).items():
            if str(net.get("attributes", {}).get("async_reg", "")).lower() in ("true", "1"):
                self.async_reg.update(bit for bit in net["bits"] if not isinstance(bit, str))
            if net.get("hide_name"):
                continue
            for bit in net["bits"]:
                if isinstance(bit, str):
                    continue
                self.aliases.setdefault(bit, []).append(name)
                if bit not in self.names or len(name) < len(self.names[bit]):
                    self.names[bit] = name

    def pin_of(self, cell):
        # the top-level port on the pad side of an I/O buffer
        bits = self.cells[cell].get("connections", {}).get("B", [])
        return self.ports.get(bits[0], cell) if bits else cell

    def bit(self, cell, port):
        bits = self.cells[cell].get("connections", {}).get(port, [])
        return bits[0] if bits else None

    def clock_of(self, cell, port):
        bit = self.bit(cell, port)
        if bit is None or isinstance(bit, str):
            return None
        # a clock is named by the net it is driven onto
        return self.names.get(bit, f"net {bit}")


class Origins:
    """Clocks and asynchronous levels that reach each net bit through logic."""

    def __init__(self, netlist, scopes):
        self.netlist = netlist
        self.scopes = scopes
        self.memo = {}
        self.inputs = {}

    def clock(self, name, port):
        # a register or memory of a crossing structure holds its data until the other side
        # has taken it, so its output may be read on any clock
        module, instance = module_of(self.scopes, name)
        if module in STRUCTURES:
            return ("held", instance)
        return ("clock", self.netlist.clock_of(name, port))

    def of(self, start):
        if isinstance(start, str):
            return frozenset()
        stack = [(start, False)]
        open_bits = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in self.memo:
                continue
            if expanded:
                launched, inputs = self.inputs[bit]
                result = set(launched)
                for input_bit in inputs:
                    if not isinstance(input_bit, str):
                        result |= self.memo[input_bit]
                self.memo[bit] = frozenset(result)
                open_bits.discard(bit)
                del self.inputs[bit]
                continue
            driver = self.netlist.drivers.get(bit)
            if driver is None:
                self.memo[bit] = frozenset()
                continue
            cell_name, port = driver
            if cell_name == "<port>":
                self.memo[bit] = frozenset({("async", f"pin {port}")})
                continue
            launched, inputs = self.launch(cell_name, self.netlist.cells[cell_name], port)
            self.inputs[bit] = (launched, inputs)
            open_bits.add(bit)
            stack.append((bit, True))
            for input_bit in inputs:
                if isinstance(input_bit, str) or input_bit in self.memo:
                    continue
                if input_bit in open_bits:
                    raise CheckError(f"combinational loop through {cell_name}")
                stack.append((input_bit, False))
        return self.memo[start]

    def launch(self, name, cell, port):
        """Clocks that launch an output port, and the input bits it depends on through logic."""
        kind = cell["type"]
        connections = cell.get("connections", {})
        directions = cell.get("port_directions", {})
        inputs = [bit for key, bits in connections.items() if directions.get(key) == "input" for bit in bits]
        if kind == "TRELLIS_FF":
            return [self.clock(name, "CLK")], []
        if kind in COMBINATIONAL:
            clocks = [key for key in connections if re.fullmatch(r"CLK\d", key)]
            data = [bit for key, bits in connections.items() if directions.get(key) == "input"
                    and not re.fullmatch(r"(CLK|CE|RST)\d", key) for bit in bits]
            return [("clock", self.netlist.clock_of(name, key)) for key in clocks], data
        if kind == "TRELLIS_DPR16X4":
            read = connections.get("RAD", [])
            return [self.clock(name, "WCK")], read
        if kind == "DP16KD":
            side = "B" if port.startswith("DOB") else "A"
            wide = 36 in (int(str(cell["parameters"].get("DATA_WIDTH_A", "0")), 2),
                          int(str(cell["parameters"].get("DATA_WIDTH_B", "0")), 2))
            if wide:
                side = "B"
            return [self.clock(name, "CLK" + side)], []
        if DDR_INPUTS.match(kind):
            return [("clock", self.netlist.clock_of(name, "SCLK"))], []
        if kind == "TRELLIS_IO":
            return [("async", f"pin {self.netlist.pin_of(name)}")], []
        if kind == "DELAYF":
            return [("async", f"pin delay {name}")], []
        if kind == "EHXPLLL":
            return [("async", f"{name}.{port}")], []
        if kind in CLOCK_ONLY:
            return [("async", f"{name}.{port}")], []
        raise CheckError(f"{name}: cell type {kind} is not modelled")


def check(netlist, scopes, into, synchronous_pins):
    origins = Origins(netlist, scopes)
    flops = {name: cell for name, cell in netlist.cells.items() if cell["type"] == "TRELLIS_FF"}
    problems = {}
    synchronized = 0
    for name, cell in sorted(flops.items()):
        domain = netlist.clock_of(name, "CLK")
        if domain is None:
            continue
        if into and not any(re.fullmatch(pattern, domain) for pattern in into):
            continue
        module, instance = module_of(scopes, name)
        # synthesis names a flip-flop after one of the nets it drives, which can be a port of
        # another instance, so the synchronizer roles are looked up under every name of its output
        output = netlist.bit(name, "Q")
        roles = {module} | {module_of(scopes, alias)[0] for alias in netlist.aliases.get(output, [])}
        # a register marked async_reg is a synchronizer stage written out in place
        if output in netlist.async_reg:
            roles.add("sync_bits")
        asynchronous_reset = str(cell.get("parameters", {}).get("SRMODE", "")).strip() == "ASYNC"
        foreign = set()
        for port in FF_INPUTS:
            bit = netlist.bit(name, port)
            if bit is None:
                continue
            for origin in origins.of(bit):
                if origin == ("clock", domain) or origin[0] == "held":
                    continue
                if origin[0] == "async" and origin[1].startswith("pin ") and \
                        any(re.fullmatch(pattern, origin[1][4:]) for pattern in synchronous_pins):
                    continue
                if port == "LSR" and asynchronous_reset and roles & set(RESET_RELEASES):
                    continue
                foreign.add((port, origin))
        if not foreign:
            continue
        if roles & set(SYNCHRONIZERS) and second_stage(netlist, name, domain):
            synchronized += 1
            continue
        reason = ("a synchronizer stage with no second flip-flop behind it" if roles & set(SYNCHRONIZERS)
                  else "no synchronizer")
        for port, (kind, source) in sorted(foreign):
            what = f"clock {source}" if kind == "clock" else f"asynchronous {source}"
            key = (register_name(name), module or netlist.top, domain, what, reason)
            problems.setdefault(key, []).append(f"{name}.{port}")
    return problems, synchronized


def second_stage(netlist, name, domain):
    # the first stage must reach only flip-flops of its own clock, directly or through the LUT
    # that holds a small synchronous reset; the second stage can carry the name of the net
    # it drives in the parent, so its instance is not compared
    frontier = [(netlist.bit(name, "Q"), 0)]
    reached = 0
    while frontier:
        bit, depth = frontier.pop()
        loads = netlist.loads.get(bit, [])
        if not loads:
            return False
        for load, port in loads:
            cell = netlist.cells[load]
            if cell["type"] == "TRELLIS_FF":
                if port not in ("DI", "M") or netlist.clock_of(load, "CLK") != domain:
                    return False
                reached += 1
            elif cell["type"] == "LUT4" and depth == 0:
                frontier.append((netlist.bit(load, "Z"), depth + 1))
            else:
                return False
    return reached > 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized JSON from yosys (synth_ecp5, flattened)")
    parser.add_argument("--scopes", required=True,
                        help="JSON of the $scopeinfo cells of the design elaborated with its hierarchy and flattened")
    parser.add_argument("--top", help="top module (default: the one with the top attribute)")
    parser.add_argument("--into", action="append", default=[],
                        help="check only flip-flops on clock nets matching this pattern (default every clock)")
    parser.add_argument("--synchronous-pin", action="append", default=[],
                        help="input ports, as a pattern, captured on the clock of their interface")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.top)
        scopes = load_scopes(args.scopes)
        problems, synchronized = check(netlist, scopes, args.into, args.synchronous_pin)
    except CheckError as error:
        print(f"sync_check: {error}", file=sys.stderr)
        return 1
    flops = sum(1 for cell in netlist.cells.values() if cell["type"] == "TRELLIS_FF")
    if flops == 0:
        print(f"sync_check: {netlist.top}: no flip-flop", file=sys.stderr)
        return 1
    print(f"sync_check: {netlist.top}: {flops} flip-flops, {synchronized} synchronizer first stages")
    for (register, module, domain, what, reason), places in sorted(problems.items()):
        print(f"sync_check: FAIL {register} ({module}) on {domain} takes {what} through {reason} "
              f"({len(places)} inputs, first {places[0]})")
    if problems:
        print(f"sync_check: {len(problems)} problems")
        return 1
    print("sync_check: every foreign signal passes a synchronizer or a crossing structure")
    return 0


if __name__ == "__main__":
    sys.exit(main())
