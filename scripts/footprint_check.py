#!/usr/bin/env python3
# Footprint check of a block's LEF

import argparse
import re
import sys


def read_lef(path):
    """Size, class and pins of the one macro in a LEF, each pin with its direction, use and shapes."""
    size = None
    macro_class = None
    pins = {}
    pin = None
    layer = None
    macros = 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macros += 1
            elif keyword == "SIZE" and pin is None:
                size = (words[1], words[3])
            elif keyword == "CLASS" and pin is None:
                macro_class = words[1]
            elif keyword == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                pins[words[1]] = pin
            elif keyword == "END" and pin is not None and len(words) > 1 and words[1] in pins:
                pin = None
            elif pin is not None and keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and keyword == "USE":
                pin["use"] = words[1]
            elif pin is not None and keyword == "LAYER":
                layer = words[1]
            elif pin is not None and keyword == "RECT":
                if layer is None:
                    raise ValueError(f"{path}:{number}: a pin shape with no layer")
                pin["shapes"].append((layer, tuple(words[1:5])))
            elif pin is not None and keyword in ("POLYGON", "VIA", "PATH"):
                raise ValueError(f"{path}:{number}: a pin shape of kind {keyword}, which this check does not compare")
    if macros != 1:
        raise ValueError(f"{path} holds {macros} macros, not one")
    if size is None:
        raise ValueError(f"{path} gives no size")
    if not pins:
        raise ValueError(f"{path} has no pins")
    for name, data in pins.items():
        data["shapes"].sort()
        if not data["shapes"]:
            raise ValueError(f"{path}: pin {name} has no shape")
    return {"size": size, "class": macro_class, "pins": pins}


def move_one_pin(footprint):
    """Move the first signal pin's shapes by one M4 track, as a bad input."""
    name = sorted(n for n, p in footprint["pins"].items() if p["use"] == "SIGNAL")[0]
    shapes = []
    for layer, (x1, y1, x2, y2) in footprint["pins"][name]["shapes"]:
        shapes.append((layer, (x1, f"{float(y1) + 0.144:g}", x2, f"{float(y2) + 0.144:g}")))
    footprint["pins"][name]["shapes"] = sorted(shapes)
    return name


def compare(reference, candidate):
    differences = []
    for key in ("size", "class"):
        if reference[key] != candidate[key]:
            differences.append(f"{key} {' x '.join(candidate[key]) if key == 'size' else candidate[key]}, "
                               f"expected {' x '.join(reference[key]) if key == 'size' else reference[key]}")
    for name in sorted(set(reference["pins"]) - set(candidate["pins"])):
        differences.append(f"pin {name} is missing")
    for name in sorted(set(candidate["pins"]) - set(reference["pins"])):
        differences.append(f"pin {name} is new")
    for name in sorted(set(reference["pins"]) & set(candidate["pins"])):
        for field in ("direction", "use", "shapes"):
            if reference["pins"][name][field] != candidate["pins"][name][field]:
                differences.append(f"pin {name} differs in its {field}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare a block's LEF size and pin shapes with a reference LEF")
    parser.add_argument("reference", help="LEF of the footprint to keep")
    parser.add_argument("candidate", help="LEF of the new layout")
    parser.add_argument("--move-pin", action="store_true",
                        help="move one pin of the candidate first; the check must then fail")
    args = parser.parse_args()

    # Read both views
    try:
        reference = read_lef(args.reference)
        candidate = read_lef(args.candidate)
    except (OSError, ValueError) as error:
        print(f"footprint: FAIL {error}")
        return 1
    shapes = sum(len(p["shapes"]) for p in reference["pins"].values())
    print(f"footprint: reference {args.reference}, {' x '.join(reference['size'])} um, "
          f"{len(reference['pins'])} pins, {shapes} pin shapes")

    # Compare them
    moved = None
    if args.move_pin:
        moved = move_one_pin(candidate)
        print(f"footprint: moved pin {moved} of {args.candidate} by 0.144 um")
    differences = compare(reference, candidate)
    for line in differences[:20]:
        print(f"footprint: {line}")
    if len(differences) > 20:
        print(f"footprint: and {len(differences) - 20} more differences")

    # Judge the result
    if moved is not None:
        if differences == [f"pin {moved} differs in its shapes"]:
            print("footprint: PASS the moved pin was found, and nothing else")
            return 0
        print("footprint: FAIL the moved pin was not found alone")
        return 1
    if differences:
        print(f"footprint: FAIL {len(differences)} differences from the reference")
        return 1
    print(f"footprint: PASS {args.candidate} has the reference's size and every pin shape")
    return 0


if __name__ == "__main__":
    sys.exit(main())
