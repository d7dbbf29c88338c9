"""Reading of a yosys JSON netlist, shared by the netlist checks."""
import json


def is_set(value):
    # yosys writes integer attributes as binary strings
    if isinstance(value, int):
        return value != 0
    return isinstance(value, str) and value.strip("01") == "" and "1" in value


def top_module(path, top, error):
    """The netlist's modules and the name of its top, raising error on any fault."""
    try:
        with open(path) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as fault:
        raise error(f"{path}: {fault}")
    modules = netlist.get("modules")
    if not isinstance(modules, dict) or not modules:
        raise error(f"{path}: no modules")
    if top is None:
        tops = [name for name, module in modules.items() if is_set(module.get("attributes", {}).get("top"))]
        if len(tops) != 1:
            raise error(f"{path}: {len(tops)} modules carry the top attribute, give --top")
        top = tops[0]
    if top not in modules:
        raise error(f"{path}: no module {top}")
    return modules, top
