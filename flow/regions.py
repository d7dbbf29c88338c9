# shell regions along the banks, for the placement that the shell lock is taken from
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import shell

for name, (x0, y0, x1, y1) in shell.regions.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# tag each shell cell with its lock name, so that flow/make_lock.py finds it in the placed netlist
members, shared = shell.shell_cells(ctx)
print(f"shell: {len(members)} cells in regions, {len(shared)} left free")
demand = {name: dict.fromkeys(shell.fabric_types, 0) for name in shell.regions}
control_sets = {name: {} for name in shell.regions}
for key, cell_name in members.items():
    cell = ctx.cells[cell_name]
    region = shell.owner(key)
    ctx.constrainCellToRegion(cell_name, region)
    cell.setAttr("shell_lock", key)
    demand[region][cell.type] += 1
    if cell.type == "TRELLIS_FF":
        control = (shell.net_name(cell, "CLK"), shell.net_name(cell, "LSR"), shell.param(cell, "CLKMUX"),
                   shell.param(cell, "LSRMUX"), shell.param(cell, "SRMODE"))
        control_sets[region][control] = control_sets[region].get(control, 0) + 1

capacity = {name: dict.fromkeys(shell.fabric_types, 0) for name in shell.regions}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in shell.fabric_types:
        continue
    loc = ctx.getBelLocation(bel)
    for name, (x0, y0, x1, y1) in shell.regions.items():
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            capacity[name][kind] += 1

# every flip-flop of a logic tile shares its clock and LSR, so a control set takes whole tiles
fill_limit = 0.75
overfull = []
for name in shell.regions:
    tiles = capacity[name]["TRELLIS_RAMW"]
    rows = [(kind, demand[name][kind], capacity[name][kind]) for kind in shell.fabric_types]
    rows.append(("FF tiles", sum(math.ceil(count / 8) for count in control_sets[name].values()), tiles))
    for kind, used, available in rows:
        fill = used / available if available else (0.0 if used == 0 else math.inf)
        print(f"region {name}: {kind} {used}/{available} ({100 * fill:.0f}%)")
        if fill > fill_limit:
            overfull.append(f"{name} {kind} {used}/{available}")

if overfull:
    raise RuntimeError(f"regions filled beyond {100 * fill_limit:.0f}%: {', '.join(overfull)}")
