#!/usr/bin/env python3
"""Spare cells of the 1.1 layout: each spare of 1.0 as used or free, with a count for each cluster."""

import argparse
import collections
import re
import sys


def fail(message):
    print(f"spare report: FAIL {message}")
    sys.exit(1)


def read_spares(path):
    spares = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) >= 4 and fields[0].startswith("spare_") and fields[1].endswith("_ASAP7_75t_L"):
                spares[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    if not spares:
        fail(f"{path} lists no spare cells")
    return spares


def read_record(path):
    used = {}
    renamed = {}
    with open(path) as record:
        for line in record:
            fields = line.split()
            if fields and fields[0] == "used":
                used[fields[1]] = (fields[2], fields[3])
            elif fields and fields[0] == "renamed":
                renamed[fields[1]] = fields[2]
    return used, renamed


def read_components(path):
    # Name, master and place of every component of the DEF
    components = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000.0
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                name, master, x, y = match.groups()
                components[name] = (master, int(x) / units, int(y) / units)
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spares", required=True, help="spare cell report of the 1.0 layout")
    parser.add_argument("--record", required=True, help="ECO record")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the 1.1 layout")
    parser.add_argument("--out", required=True, help="report to write")
    args = parser.parse_args()

    spares = read_spares(args.spares)
    used, renamed = read_record(args.record)
    print(f"spare report: {len(spares)} spares of 1.0, {len(used)} used by the ECO record, reading {args.layout}")
    components = read_components(args.layout)

    # Check each spare against the layout as it now stands
    lines = []
    counts = collections.defaultdict(collections.Counter)
    for name in sorted(spares):
        master, x, y = spares[name]
        cluster = name.split("_")[1]
        current = renamed.get(name, name)
        if current not in components:
            fail(f"{name} is not in the layout under the name {current}")
        layout_master, layout_x, layout_y = components[current]
        if layout_master != master or abs(layout_x - x) > 0.001 or abs(layout_y - y) > 0.001:
            fail(f"{current} is {layout_master} at {layout_x:.3f} {layout_y:.3f}, not {master} at {x:.3f} {y:.3f}")
        kind = name.split("_")[2]
        if name in used:
            state = f"used by {used[name][0]}"
            counts[cluster][(kind, "used")] += 1
        else:
            state = "free"
            counts[cluster][(kind, "free")] += 1
        lines.append(f"{current:46s} {master:22s} {x:9.3f} {y:9.3f} {state}")
    unknown = sorted(set(used) - set(spares))
    if unknown:
        fail(f"the ECO record uses cells that are not spares of 1.0: {', '.join(unknown)}")

    kinds = ["inv", "inv4", "buf", "nand2", "nor2", "aoi22", "oai22", "icg", "flop", "tie"]
    total_used = sum(count for cluster in counts.values() for (kind, state), count in cluster.items() if state == "used")
    with open(args.out, "w") as report:
        report.write("# Spare cells of the 1.1 layout, written by eco/spare_report.py\n")
        report.write(f"spares {len(spares)}  used {total_used}  free {len(spares) - total_used}\n")
        report.write("cluster        " + " ".join(f"{kind:>11s}" for kind in kinds) + "   (used/free)\n")
        for cluster in sorted(counts):
            cells = " ".join(f"{counts[cluster][(kind, 'used')]:>5d}/{counts[cluster][(kind, 'free')]:<5d}"
                             for kind in kinds)
            report.write(f"{cluster:14s} {cells}\n")
        report.write(f"{'name':46s} {'master':22s} {'x_um':>9s} {'y_um':>9s} state\n")
        report.write("\n".join(lines) + "\n")
    print(f"spare report: {total_used} used, {len(spares) - total_used} free, written to {args.out}")


if __name__ == "__main__":
    main()
