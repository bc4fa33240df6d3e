#!/usr/bin/env python3
# Cell area by unit of a synthesized netlist

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description="cell area and count of each unit of a flat netlist")
parser.add_argument("netlist")
parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
args = parser.parse_args()

# Read cell sizes and output pins
sizes = {}
outputs = collections.defaultdict(set)
for path in args.lef:
    macro = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
print(f"unit_area: read {len(sizes)} masters", file=sys.stderr)

# Read the instances and their connections
instance_re = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\($")
pin_re = re.compile(r"\.(\w+)\(([^()]*)\)")
instances = {}
drivers = {}
loads = collections.defaultdict(list)
current = None
with open(args.netlist) as netlist:
    for line in netlist:
        if current is None:
            match = instance_re.match(line)
            if match and match.group(1) in sizes:
                current = match.group(2).lstrip("\\")
                instances[current] = match.group(1)
            continue
        for pin, net in pin_re.findall(line):
            net = net.strip()
            if not net or net.startswith("1'b"):
                continue
            if pin in outputs[instances[current]]:
                drivers.setdefault(current, []).append(net)
            else:
                loads[net].append(current)
        if line.strip().endswith(");"):
            current = None
print(f"unit_area: read {len(instances)} instances", file=sys.stderr)

# Name a unit by the first level of an instance path
# Gates that synthesis numbered take the unit that most of their loads belong to.
unnamed = re.compile(r"^_\d+_$")


def named_unit(name):
    first = re.split(r"[.]", name)[0]
    return None if unnamed.match(first) else (first if "." in name else "top")


units = {}


def unit_of(name):
    stack = [name]
    while stack:
        inst = stack[-1]
        if inst in units:
            stack.pop()
            continue
        own = named_unit(inst)
        if own:
            units[inst] = own
            stack.pop()
            continue
        pending = [load for net in drivers.get(inst, []) for load in loads[net] if load not in units]
        pending = [load for load in pending if load != inst and load not in stack]
        if pending:
            stack.extend(pending)
            continue
        votes = collections.Counter(units.get(load, "ports") for net in drivers.get(inst, []) for load in loads[net])
        units[inst] = votes.most_common(1)[0][0] if votes else "ports"
        stack.pop()
    return units[name]


# Sum by unit
area = collections.Counter()
count = collections.Counter()
flops = collections.Counter()
macros = collections.Counter()
for inst, master in instances.items():
    unit = unit_of(inst)
    if master.startswith("fakeram"):
        macros[unit] += sizes[master]
        continue
    area[unit] += sizes[master]
    count[unit] += 1
    if re.match(r"(DFF|SDF|ASYNC)", master):
        flops[unit] += 1

# Print the table, largest unit first
print(f"{'unit':<16} {'cells':>7} {'flops':>6} {'cell um2':>9} {'macro um2':>10}")
for unit in sorted(set(area) | set(macros), key=lambda unit: -area[unit]):
    print(f"{unit:<16} {count[unit]:>7} {flops[unit]:>6} {area[unit]:>9.1f} {macros[unit]:>10.1f}")
print(f"{'total':<16} {sum(count.values()):>7} {sum(flops.values()):>6} {sum(area.values()):>9.1f} "
      f"{sum(macros.values()):>10.1f}")
