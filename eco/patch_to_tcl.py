#!/usr/bin/env python3
"""Write the ECO patch as a Tcl dict, which the layout script reads without a JSON package."""

import json
import sys


def tcl_word(text):
    return "{" + str(text) + "}"


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_word(key)} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    return tcl_word(value)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: patch_to_tcl.py PATCH.json PATCH.tcl")
    with open(sys.argv[1]) as source:
        patch = json.load(source)
    for key in ("new_registers", "cells", "rewires", "check", "trouble"):
        if key not in patch:
            sys.exit(f"patch_to_tcl: {sys.argv[1]} has no '{key}'")
    if patch["check"].get("status") != "pass" or patch["trouble"]:
        sys.exit(f"patch_to_tcl: the patch in {sys.argv[1]} did not pass its own check")
    registers = [{"name": register["name"], "domain": register["domain"], "d": register["d_net"],
                  "qn": register["qn_net"]} for register in patch["new_registers"]]
    cells = [{"name": cell["name"], "master": cell["master"], "pins": cell["pins"]} for cell in patch["cells"]]
    rewires = [{"instance": rewire["instance"], "pin": rewire["pin"], "net": rewire["net"]}
               for rewire in patch["rewires"]]
    with open(sys.argv[2], "w") as target:
        target.write("# Written by eco/patch_to_tcl.py from " + sys.argv[1] + "\n")
        target.write(f"set patch_registers {tcl_value(registers)}\n")
        target.write(f"set patch_cells {tcl_value(cells)}\n")
        target.write(f"set patch_rewires {tcl_value(rewires)}\n")
    print(f"patch_to_tcl: {len(cells)} gates, {len(registers)} registers, {len(rewires)} rewired pins")


if __name__ == "__main__":
    main()
