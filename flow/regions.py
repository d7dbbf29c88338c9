# shell regions along the banks; nextpnr --pre-place runs this after packing
import math

regions = {
    "links_left": (0, 2, 40, 47),
    "links_right": (86, 2, 126, 47),
    "sram_left": (0, 48, 16, 95),
    "sram_right": (110, 48, 126, 95),
    "ethernet_top": (41, 0, 85, 23),
}

owners = [
    ("link_rx[0]", "links_left"), ("link_rx[1]", "links_left"), ("link_rx[2]", "links_left"),
    ("link_rx[3]", "links_left"), ("link_rx[4]", "links_left"), ("link_rx[5]", "links_left"),
    ("link_rx[6]", "links_left"), ("link_rx[7]", "links_left"),
    ("link_rx[8]", "links_right"), ("link_rx[9]", "links_right"), ("link_rx[10]", "links_right"),
    ("link_rx[11]", "links_right"), ("link_rx[12]", "links_right"), ("link_rx[13]", "links_right"),
    ("link_rx[14]", "links_right"), ("link_rx[15]", "links_right"),
    ("link_bus[0]", "links_left"), ("link_bus[1]", "links_right"),
    ("listmode.lane", "links_right"),
    ("sram_a.", "sram_left"), ("sram_b.", "sram_right"),
    ("rgmii.", "ethernet_top"), ("ethernet.", "ethernet_top"),
]

fabric_types = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")
fill_limit = 0.75

for name, (x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)


def each(items):
    # the iterators of these bindings lack __iter__, so they are stepped by hand
    iterator = items.__iter__()
    while True:
        try:
            yield iterator.__next__()
        except StopIteration:
            return


def net_name(cell, port):
    if port not in cell.ports or cell.ports[port].net is None:
        return ""
    return cell.ports[port].net.name


def param(cell, key):
    return str(cell.params[key]) if key in cell.params else ""


register_clocks = {"TRELLIS_FF": ("CLK",), "DP16KD": ("CLKA", "CLKB"), "TRELLIS_RAMW": ("WCK",)}
sink_clocks = {}


def clocks_reached(cell, depth=0):
    if cell.type in register_clocks:
        return {net_name(cell, port) for port in register_clocks[cell.type]} - {""}
    if cell.type != "TRELLIS_COMB" or depth > 16:
        return {"other"}
    if cell.name in sink_clocks:
        return sink_clocks[cell.name]
    found = set()
    for port, info in each(cell.ports):
        if info.type != PortType.PORT_OUT or info.net is None:
            continue
        for user in each(info.net.users):
            found |= clocks_reached(user.cell, depth + 1)
    sink_clocks[cell.name] = found
    return found


def core_side(cell):
    # the Ethernet unit's core clock logic stays free, so that it can sit by the core logic it
    # meets within one cycle, while the other side of each crossing stays by the pins
    if not cell.name.startswith("ethernet."):
        return False
    clocks = clocks_reached(cell)
    return bool(clocks) and all(clock.endswith("core_clock") for clock in clocks)


demand = {name: dict.fromkeys(fabric_types, 0) for name in regions}
control_sets = {name: {} for name in regions}
for cell_name, cell in ctx.cells:
    if cell.type not in fabric_types or core_side(cell):
        continue
    for prefix, region in owners:
        if cell_name.startswith(prefix):
            ctx.constrainCellToRegion(cell_name, region)
            demand[region][cell.type] += 1
            if cell.type == "TRELLIS_FF":
                key = (net_name(cell, "CLK"), net_name(cell, "LSR"), param(cell, "CLKMUX"),
                       param(cell, "LSRMUX"), param(cell, "SRMODE"))
                control_sets[region][key] = control_sets[region].get(key, 0) + 1
            break

capacity = {name: dict.fromkeys(fabric_types, 0) for name in regions}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in fabric_types:
        continue
    loc = ctx.getBelLocation(bel)
    for name, (x0, y0, x1, y1) in regions.items():
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            capacity[name][kind] += 1

# every flip-flop of a logic tile shares its clock and LSR, so a control set takes whole tiles
overfull = []
for name in regions:
    tiles = capacity[name]["TRELLIS_RAMW"]
    rows = [(kind, demand[name][kind], capacity[name][kind]) for kind in fabric_types]
    rows.append(("FF tiles", sum(math.ceil(count / 8) for count in control_sets[name].values()), tiles))
    for kind, used, available in rows:
        fill = used / available if available else (0.0 if used == 0 else math.inf)
        print(f"region {name}: {kind} {used}/{available} ({100 * fill:.0f}%)")
        if fill > fill_limit:
            overfull.append(f"{name} {kind} {used}/{available}")

if overfull:
    raise RuntimeError(f"regions filled beyond {100 * fill_limit:.0f}%: {', '.join(overfull)}")
