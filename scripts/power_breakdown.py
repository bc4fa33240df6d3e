#!/usr/bin/env python3
"""Power breakdown of a sign-off power run."""

import argparse
import collections
import json
import re
import sys
import tomllib

MACRO_MASTERS = ("fakeram7_64x256", "fakeram7_64x21", "fakeram_256x128")
CLOCK_PIN_PJ = 1.345
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H"}


def read_instances(path):
    rows = []
    with open(path) as table:
        next(table)
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            rows.append((name, cell, float(internal), float(switching), float(leakage), float(total)))
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*?)\)" \{(\S+) (\S+)\}')
    with open(path) as script:
        for line in script:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_netlist(path):
    """Return each instance's master, and its driven and read nets."""
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        outputs, inputs = [], []
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            if not net:
                continue
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                outputs.append(net)
            else:
                inputs.append(net)
        instances[name.lstrip("\\")] = (master, outputs, inputs)
    return instances


def unit_of(name):
    name = name.lstrip("\\")
    match = re.match(r"(g_lane\[\d+\]|u_\w+)[./]", name)
    if match:
        return match.group(1)
    return "top"


def is_register(master):
    return master.startswith(("SDF", "DFF", "ASYNC", "DHL", "DLL"))


def is_clock_cell(name, master):
    return master.startswith("ICG") or name.startswith(("clkbuf", "clkload", "sram_clock_buffer"))


def assign_units(instances):
    """Give each unnamed cell the unit of the first registers that it feeds."""
    readers = collections.defaultdict(list)
    for name, (master, outputs, inputs) in instances.items():
        for net in inputs:
            readers[net].append(name)
    units = {}
    for name, (master, outputs, inputs) in instances.items():
        if is_register(master) or master.startswith(MACRO_MASTERS) or not name.startswith(("_", "hold", "rebuffer",
                                                                                             "remap", "input",
                                                                                             "output", "split")):
            units[name] = unit_of(name)
    for name, (master, outputs, inputs) in instances.items():
        if name in units:
            continue
        seen = {name}
        frontier = [name]
        found = collections.Counter()
        depth = 0
        while frontier and not found and depth < 40:
            next_frontier = []
            for item in frontier:
                for net in instances[item][1]:
                    for reader in readers.get(net, ()):
                        if reader in seen:
                            continue
                        seen.add(reader)
                        if reader in units and (is_register(instances[reader][0]) or
                                                instances[reader][0].startswith(MACRO_MASTERS)):
                            found[units[reader]] += 1
                        else:
                            next_frontier.append(reader)
            frontier = next_frontier
            depth += 1
        units[name] = found.most_common(1)[0][0] if found else "ports"
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder of a run that measured power")
    parser.add_argument("--netlist", required=True, help="final netlist of that run")
    parser.add_argument("--limits", required=True, help="limits file with the assumed macro power")
    parser.add_argument("--period-ns", type=float, required=True)
    arguments = parser.parse_args()

    report = json.load(open(f"{arguments.run}/report.json"))
    figures = report["figures"]
    workload_ns = figures["workload_ns"]
    cycles = workload_ns / arguments.period_ns
    with open(arguments.limits, "rb") as limits_file:
        macro_mw = tomllib.load(limits_file).get("power", {}).get("macro_mw", {})
    print(f"breakdown: {arguments.run}, {workload_ns:.1f} ns of workload, {cycles:.0f} cycles of {arguments.period_ns} ns")
    print(f"breakdown: sign-off power_mw {figures['power_mw']:.2f}, macro_power_mw {figures['macro_power_mw']:.2f}, "
          f"clock_power_mw {figures['clock_power_mw']:.2f}, leakage_power_mw {figures['leakage_power_mw']:.3f}")

    rows = read_instances(f"{arguments.run}/power/instances.tsv")
    activity = read_activity(f"{arguments.run}/activity/activity.tcl")
    print("breakdown: reading the netlist")
    instances = read_netlist(arguments.netlist)
    units = assign_units(instances)
    seconds = workload_ns * 1e-9

    # Macros, pin by pin
    macro_total = 0.0
    print()
    print("macro                               enabled  written  clock_mw  inputs_mw  outputs_mw  leak_mw  assumed_mw"
          "  addr_toggles  data_toggles")
    for name, cell, internal, switching, leakage, total in sorted(rows):
        if cell not in MACRO_MASTERS:
            continue
        pins = collections.defaultdict(lambda: [0.0, 0.0])
        for pin_name, (rate, duty) in activity.items():
            if pin_name.startswith(name + "."):
                pin = re.sub(r"\[\d+\]$", "", pin_name[len(name) + 1:])
                pins[pin][0] += rate * seconds
                pins[pin][1] = duty
        if "clk" not in pins or "ce_in" not in pins:
            sys.exit(f"breakdown: no activity for the pins of {name}")
        clock_mw = pins["clk"][0] / 2 * 2 * CLOCK_PIN_PJ * 1e-12 / seconds * 1e3
        assumed = macro_mw.get(cell, 0.0)
        macro_total += total * 1e3 + assumed
        print(f"{name:35s} {100 * pins['ce_in'][1]:6.1f}%  {100 * pins['we_in'][1]:6.1f}%  {clock_mw:8.3f}  "
              f"{internal * 1e3 - clock_mw:9.3f}  {switching * 1e3:10.3f}  {leakage * 1e3:7.3f}  {assumed:10.2f}"
              f"  {pins['addr_in'][0]:12.0f}  {pins['wd_in'][0]:12.0f}")
        print(f"FIGURE macro_enabled_cycles {name} {pins['ce_in'][1] * cycles:.0f}")

    # Clock tree, registers and logic by unit
    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    leakage_by_vt = collections.defaultdict(lambda: [0.0, 0])
    for name, cell, internal, switching, leakage, total in rows:
        if cell in MACRO_MASTERS:
            leakage_by_vt["macros"][0] += leakage
            leakage_by_vt["macros"][1] += 1
            continue
        if total == 0.0 and cell.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if is_clock_cell(name, cell):
            key = "clock gates" if cell.startswith("ICG") else "clock buffers"
        elif is_register(cell):
            clock = activity.get(name + ".CLK", (0.0, 0.0))[0] * seconds / 2
            data = activity.get(name + ".QN", activity.get(name + ".Q", (0.0, 0.0)))[0] * seconds
            if clock > 0.9 * cycles:
                key = "registers, free clock, output toggles under 1%" if data < 0.01 * cycles else \
                    "registers, free clock"
            else:
                key = "registers, gated clock"
        else:
            key = "logic " + units.get(name, "ports")
        group = groups[key]
        group[0] += internal
        group[1] += switching
        group[2] += leakage
        group[3] += 1
        vt = "SLVT" if cell.endswith("_SL") else "LVT" if cell.endswith("_L") else "other"
        leakage_by_vt[vt][0] += leakage
        leakage_by_vt[vt][1] += 1

    print()
    print("group                          cells  internal_mw  switching_mw  leakage_mw  total_mw")
    for key in sorted(groups, key=lambda item: -sum(groups[item][:3])):
        internal, switching, leakage, count = groups[key]
        print(f"{key:28s} {count:7d}  {internal * 1e3:11.3f}  {switching * 1e3:12.3f}  {leakage * 1e3:10.4f}"
              f"  {(internal + switching + leakage) * 1e3:8.3f}")
    print()
    print("leakage by threshold voltage      cells  leakage_mw")
    for vt, (leakage, count) in sorted(leakage_by_vt.items()):
        print(f"{vt:30s} {count:8d}  {leakage * 1e3:10.4f}")

    clock_tree = sum(sum(groups[key][:3]) for key in ("clock buffers", "clock gates")) * 1e3
    registers = sum(sum(value[:3]) for key, value in groups.items() if key.startswith("registers")) * 1e3
    logic = sum(sum(value[:3]) for key, value in groups.items() if key.startswith("logic")) * 1e3
    print()
    print(f"FIGURE macros_mw {macro_total:.2f}")
    print(f"FIGURE clock_tree_mw {clock_tree:.2f}")
    print(f"FIGURE registers_mw {registers:.2f}")
    print(f"FIGURE logic_mw {logic:.2f}")
    print(f"FIGURE sum_mw {macro_total + clock_tree + registers + logic:.2f}")
    print(f"FIGURE power_mw {figures['power_mw']:.2f}")


if __name__ == "__main__":
    main()
