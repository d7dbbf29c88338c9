#!/usr/bin/env python3
"""Writes the shell alone: an image netlist without the core's logic cells at its top level."""
import argparse
import json

core_types = {"LUT4", "TRELLIS_FF", "CCU2C", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D", "ALU54B", "PFUMX",
              "L6MUX21"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched image netlist")
    parser.add_argument("output", help="netlist of the shell to write")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        design = json.load(netlist)
    modules = design["modules"]
    top = modules["pet_top"]
    kept = {}
    for name, cell in top["cells"].items():
        module = modules.get(cell["type"])
        if cell["type"] in core_types:
            continue
        if module is not None and "$pet_top." in cell["type"] and not is_shell(module):
            continue
        kept[name] = cell
    print(f"shell_only: {len(kept)} of {len(top['cells'])} top-level cells kept")
    top["cells"] = kept
    with open(args.output, "w") as netlist:
        json.dump(design, netlist)


def is_shell(module):
    return bool(module.get("cells"))


if __name__ == "__main__":
    main()
