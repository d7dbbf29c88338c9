# write the lock names of a netlist's shell cells to $PET_SHELL_KEYS; nextpnr --run runs this
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import shell

ctx.pack()
members, shared = shell.shell_cells(ctx)
names = set(members) | {name for name, cell in shell.each(ctx.cells) if cell.type in shell.fixed_types}
with open(os.environ["PET_SHELL_KEYS"], "w") as keys:
    keys.writelines(f"{name}\n" for name in sorted(names))
print(f"shell keys: {len(names)} written to {os.environ['PET_SHELL_KEYS']}")
