# bind the shell to the sites of its lock before placement; nextpnr --pre-place runs this
import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, here)
import shell

lock_path = os.environ.get("PET_SHELL_LOCK", os.path.join(here, "shell_lock.tsv"))
sites = {}
with open(lock_path) as lock:
    for number, line in enumerate(lock, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2 or fields[0] in sites:
            raise RuntimeError(f"{lock_path}:{number}: not a single cell and site: {line.strip()}")
        sites[fields[0]] = fields[1]

# every cell of the shell needs a site, and every site a cell of the shell
members, shared = shell.shell_cells(ctx)
members.update({name: name for name, cell in shell.each(ctx.cells) if cell.type in shell.fixed_types})
failures = [
    ("shell cells without a site", sorted(set(members) - set(sites))),
    ("sites of cells missing from the shell of this netlist", sorted(set(sites) - set(members))),
]

moved = []
for key in sorted(set(members) & set(sites)):
    cell = ctx.cells[members[key]]
    placed = cell.bel or (str(cell.attrs["BEL"]) if "BEL" in cell.attrs else "")
    if not placed:
        cell.setAttr("BEL", sites[key])
    elif placed != sites[key]:
        moved.append(f"{key} at {placed}, locked to {sites[key]}")
failures.append(("cells placed away from their site", moved))

# a flip-flop that the packer paired with the LUT on its DI input takes that LUT's output inside
# the slice, so the two sites must be the halves of one logic cell
names = {name: key for key, name in members.items()}
split = []
for key in sorted(set(members) & set(sites)):
    cell = ctx.cells[members[key]]
    source = shell.driver(cell, "DI") if cell.type == "TRELLIS_FF" else None
    if source is None:
        continue
    partner = names.get(source[0])
    if partner not in sites or sites[partner].replace(".K", ".FF") != sites[key]:
        split.append(f"{key} from {source[0]}")
failures.append(("paired flip-flops away from their LUT", split))

print(f"shell lock {lock_path}: {len(sites)} sites, {len(members)} shell cells, "
      f"{len(shared)} cells of the shell units left free")
report = []
for title, names in failures:
    if names:
        report.append(f"{len(names)} {title}, first: " + ", ".join(names[:10]))
if report:
    raise RuntimeError("shell lock does not fit this netlist: " + "; ".join(report))
