#!/usr/bin/env python3
"""Fills the shell black boxes of an image netlist with the shell netlists of flow/synth_shell.sh."""
import argparse
import json
import sys


def is_set(value):
    # yosys writes integer attributes as binary strings
    if isinstance(value, int):
        return value != 0
    return isinstance(value, str) and value.strip("01") == "" and "1" in value


def ports(module):
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("core", help="image netlist with the shell modules as black boxes")
    parser.add_argument("output", help="netlist to write")
    parser.add_argument("shell", nargs="+", help="netlists of the shell modules, one module each")
    args = parser.parse_args()

    with open(args.core) as netlist:
        design = json.load(netlist)
    modules = design["modules"]
    boxes = {name for name, module in modules.items()
             if is_set(module.get("attributes", {}).get("blackbox")) and "$pet_top." in name}

    filled = set()
    for path in args.shell:
        with open(path) as netlist:
            library = json.load(netlist)["modules"]
        tops = [name for name, module in library.items() if is_set(module.get("attributes", {}).get("top"))]
        if len(tops) != 1:
            sys.exit(f"stitch_shell: {path} has {len(tops)} top modules")
        name = tops[0]
        if name not in boxes:
            sys.exit(f"stitch_shell: {name} of {path} is no shell black box of {args.core}")
        if ports(library[name]) != ports(modules[name]):
            sys.exit(f"stitch_shell: the ports of {name} differ between {path} and {args.core}")
        definition = library[name]
        del definition["attributes"]["top"]
        modules[name] = definition
        filled.add(name)
        for other, module in library.items():
            if other != name and other not in modules:
                modules[other] = module

    if filled != boxes:
        sys.exit(f"stitch_shell: shell modules without a netlist: {', '.join(sorted(boxes - filled))}")
    with open(args.output, "w") as netlist:
        json.dump(design, netlist)
    print(f"stitch_shell: {len(filled)} shell modules placed into {args.output}")


if __name__ == "__main__":
    main()
