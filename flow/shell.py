# shell membership of the packed netlist, shared by flow/regions.py and flow/lock.py
from nextpnrpy_ecp5 import PortType

# sized for about 70% of their LUT sites, so that the shell placed alone packs densely by its
# pins and leaves every other tile to the core
regions = {
    "links_left": (0, 2, 30, 47),
    "links_right": (90, 2, 126, 47),
    "sram_left": (0, 48, 16, 95),
    "sram_right": (110, 48, 126, 95),
    "ethernet_top": (47, 0, 79, 23),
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

# pads, I/O registers and clock cells belong to the shell wherever they are
fixed_types = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF")

# the packer names the carry cells that it adds at the ends of a chain from a global count
added_prefix = "$nextpnr_"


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


def driver(cell, port):
    if port not in cell.ports or cell.ports[port].net is None:
        return None
    source = cell.ports[port].net.driver
    return None if source.cell is None else (source.cell.name, source.port)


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
    # the shell units' core clock logic stays free, so that it can sit by the core logic it
    # meets within one cycle, while the other side of each crossing stays by the pins
    clocks = clocks_reached(cell)
    return bool(clocks) and all(clock.endswith("core_clock") for clock in clocks)


def owner(cell_name):
    for prefix, region in owners:
        if cell_name.startswith(prefix):
            return region
    return None


def clusters(cells):
    # the packer ties a flip-flop to the LUT on its DI input, the LUTs of a carry chain to each
    # other and a distributed RAM to its write port, and nextpnr places each group as one
    parent = {name: name for name in cells}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    def join(first, second):
        parent[root(first)] = root(second)

    carry_next = {}
    for name, cell in cells.items():
        links = []
        if cell.type == "TRELLIS_FF":
            links = [driver(cell, "DI")]
        elif cell.type == "TRELLIS_COMB":
            links = [driver(cell, port) for port in ("FCI", "WD", "WAD0", "WAD1", "WAD2", "WAD3")]
            if "$RAMW_BLOCK" in name:
                links.append((name.rsplit("$", 1)[0] + "$RAMW_SLICE", "WDO0"))
        for link in links:
            if link is not None and link[0] in cells:
                join(name, link[0])
                if link[1] == "FCO":
                    carry_next[link[0]] = name
    groups = {}
    for name in cells:
        groups.setdefault(root(name), []).append(name)
    return list(groups.values()), carry_next


def contested(cells):
    # the packer pairs a LUT that feeds several flip-flops with whichever of them it meets
    # first, which the order of the netlist decides, so none of them can be locked
    found = set()
    for name, cell in cells.items():
        if cell.type != "TRELLIS_COMB" or "F" not in cell.ports or cell.ports["F"].net is None:
            continue
        fed = [user.cell.name for user in each(cell.ports["F"].net.users)
               if user.cell.type == "TRELLIS_FF" and user.port in ("DI", "M")]
        if len(fed) > 1:
            found.add(name)
            found.update(fed)
    return found


def shell_cells(ctx):
    # returns {stable name: cell name} of the fabric cells of the shell, and the cells of the
    # shell units that stay free: those in a cluster with core logic or with a contested LUT
    cells = {name: cell for name, cell in each(ctx.cells) if cell.type in fabric_types}
    groups, carry_next = clusters(cells)
    unsure = contested(cells)
    carry_previous = {after: before for before, after in carry_next.items()}

    def stable_name(name):
        # an added carry cell is named by its nearest named neighbour along the chain
        for links, sign in ((carry_next, "-"), (carry_previous, "+")):
            step, neighbour = 0, name
            while neighbour.startswith(added_prefix) and neighbour in links:
                neighbour = links[neighbour]
                step += 1
            if not neighbour.startswith(added_prefix):
                return f"{neighbour}~{sign}{step}"
        return None

    found, shared = {}, []
    for group in groups:
        named = [name for name in group if not name.startswith(added_prefix)]
        owned = [name for name in named if owner(name) is not None and not core_side(cells[name])]
        if not owned:
            continue
        if (len(owned) != len(named) or len({owner(name) for name in owned}) > 1
                or any(name in unsure for name in group)):
            shared += owned
            continue
        keys = {name: stable_name(name) if name.startswith(added_prefix) else name for name in group}
        if None in keys.values():
            shared += owned
            continue
        found.update({key: name for name, key in keys.items()})
    return found, shared
