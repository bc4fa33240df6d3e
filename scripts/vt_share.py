#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import collections
import re
import sys

LIMIT_PCT = 28.0

# Fill, tap and decap cells and macros are left out of the count.
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
MACRO = re.compile(r"^fakeram")


def masters_from_def(path):
    masters = []
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters.append(match.group(2))
    if not inside:
        raise ValueError(f"{path} has no COMPONENTS section")
    return masters


def masters_from_verilog(path):
    masters = []
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as text:
        for line in text:
            match = instance.match(line)
            if match and match.group(1) != "module":
                masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a netlist or DEF")
    parser.add_argument("design", help="gate netlist (.v) or DEF (.def)")
    args = parser.parse_args()

    # Read the instances
    print(f"vt share: reading {args.design}")
    try:
        if args.design.endswith(".def"):
            masters = masters_from_def(args.design)
        else:
            masters = masters_from_verilog(args.design)
    except (OSError, ValueError) as error:
        print(f"vt share: FAIL {error}")
        return 1

    # Sort them into counted cells and the rest
    counts = collections.Counter()
    unknown = collections.Counter()
    for master in masters:
        if MACRO.match(master):
            counts["macro"] += 1
        elif not STANDARD_CELL.search(master):
            unknown[master] += 1
        elif PHYSICAL_ONLY.match(master):
            counts["physical"] += 1
        else:
            counts["cell"] += 1
            if master.endswith("_SL"):
                counts["slvt"] += 1
            elif master.endswith("_L"):
                counts["lvt"] += 1
            else:
                counts["other_vt"] += 1
    print(f"vt share: {counts['cell']} standard cells, {counts['physical']} fill, tap and decap cells "
          f"and {counts['macro']} macros left out")
    if unknown:
        listed = ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5))
        print(f"vt share: FAIL instances of cells outside the kit: {listed}")
        return 1
    if counts["cell"] == 0:
        print("vt share: FAIL no standard cells found")
        return 1

    # Report the share against the limit
    share = 100.0 * counts["slvt"] / counts["cell"]
    print(f"vt share: LVT {counts['lvt']}, SLVT {counts['slvt']}, other {counts['other_vt']}")
    print(f"FIGURE slvt_pct {share:.2f}")
    if share > LIMIT_PCT:
        print(f"vt share: FAIL SLVT share {share:.2f}% is over {LIMIT_PCT:.0f}%")
        return 1
    print(f"vt share: PASS SLVT share {share:.2f}% is within {LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
