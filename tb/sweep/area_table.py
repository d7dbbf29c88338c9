#!/usr/bin/env python3
"""LUT4 of each sweep module from a yosys stat of the unflattened unit: LUT4 cells, two per
CCU2C and six per TRELLIS_DPR16X4, as nextpnr counts them."""

import re
import sys


def main():
    counts = {}
    module = None
    with open(sys.argv[1]) as stat:
        for line in stat:
            header = re.match(r"=== (.+) ===", line)
            if header:
                module = "total" if "design hierarchy" in line else header.group(1).split("$")[0]
                counts.setdefault(module, {})
                continue
            cell = re.match(r"\s+(\d+)\s+(LUT4|CCU2C|TRELLIS_DPR16X4|DP16KD)$", line)
            if cell and module:
                counts[module][cell.group(2)] = counts[module].get(cell.group(2), 0) + int(cell.group(1))
    if "total" not in counts:
        print("no design hierarchy section in the stat", file=sys.stderr)
        return 1
    for module, cells in counts.items():
        luts = cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0) + 6 * cells.get("TRELLIS_DPR16X4", 0)
        print(f"{module:24s} {luts:6d} LUT4  {cells.get('DP16KD', 0):3d} EBR")
    return 0


if __name__ == "__main__":
    sys.exit(main())
