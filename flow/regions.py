# shell regions along the banks; nextpnr --pre-place runs this after packing
regions = {
    "links_left": (0, 2, 40, 47),
    "links_right": (86, 2, 126, 47),
    "sram_left": (0, 48, 16, 95),
    "sram_right": (110, 48, 126, 95),
    "ethernet_top": (40, 0, 86, 6),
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
    ("rgmii.", "ethernet_top"),
]

fabric_types = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "CCU2C"}

for name, (x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

placed = {name: 0 for name in regions}
for cell_name, cell in ctx.cells:
    if cell.type not in fabric_types:
        continue
    for prefix, region in owners:
        if cell_name.startswith(prefix):
            ctx.constrainCellToRegion(cell_name, region)
            placed[region] += 1
            break

for region, count in placed.items():
    print(f"region {region}: {count} cells")
