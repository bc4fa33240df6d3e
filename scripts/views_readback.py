# Layout views read back in KLayout

import argparse
import fnmatch
import re
import sys

import klayout.db as db

# Pin sides of the floorplan, first match wins
SIDES = [
    ("w_*", "west"),
    ("a_*", "east"),
    ("r_*", "east"),
    ("clk", "north"),
    ("pclk", "north"),
    ("rst_n", "north"),
    ("presetn", "north"),
    ("apb_*", "north"),
    ("scan_*", "north"),
]
SIDE_LAYERS = {"west": "M4", "east": "M4", "north": "M5"}
SUPPLY_PINS = {"VDD", "VSS"}
SUPPLY_LAYER = "M9"
OBSTRUCTION_LAYERS = ["M%d" % level for level in range(1, 10)]

# A pin shape must touch its edge, within this distance in um
EDGE_TOLERANCE = 0.5

failures = []


def check(condition, text):
    print("readback: %s  %s" % ("ok  " if condition else "FAIL", text))
    if not condition:
        failures.append(text)


def note(text):
    print("readback: note  %s" % text)


def flow_settings(config_paths):
    settings = {}
    for config_path in config_paths:
        with open(config_path) as config:
            for line in config:
                found = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
                if found:
                    settings[found.group(1)] = found.group(2)
    for name in ("DIE_AREA", "SRAM_MASTERS"):
        if name not in settings:
            sys.exit("readback: FAIL no %s in %s" % (name, " ".join(config_paths)))
    return settings


def netlist_ports(netlist_path, top):
    ports = {}
    in_top = False
    with open(netlist_path) as netlist:
        for line in netlist:
            if re.match(r"\s*module\s+%s\b" % re.escape(top), line):
                in_top = True
            elif in_top and re.match(r"\s*(wire|endmodule)\b", line):
                break
            found = in_top and re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
            if not found:
                continue
            direction, high, low, name = found.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
    return ports


def expected_side(port):
    for pattern, side in SIDES:
        if fnmatch.fnmatchcase(port, pattern):
            return side
    return None


def edge_of(box, width, height):
    distances = {
        "west": box.left,
        "east": width - box.right,
        "south": box.bottom,
        "north": height - box.top,
    }
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE else "inside"


def check_outline(name, box, width, height):
    check(abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3
          and abs(box.width() - width) < 1e-3 and abs(box.height() - height) < 1e-3,
          "%s outline %.3f x %.3f um at (%.3f, %.3f), floorplan %.3f x %.3f um"
          % (name, box.width(), box.height(), box.left, box.bottom, width, height))


def check_pins(name, pins, ports, width, height):
    # Compare the pin names with the netlist's ports
    signal = {pin: boxes for pin, boxes in pins.items() if pin not in SUPPLY_PINS}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    check(not missing and not extra,
          "%s has %d signal pins, the netlist %d ports%s%s"
          % (name, len(signal), len(ports),
             ", missing %s" % " ".join(missing[:8]) if missing else "",
             ", not in the netlist %s" % " ".join(extra[:8]) if extra else ""))

    # Count the pins on each side and compare with the floorplan's rule
    counts = {}
    wrong = []
    for pin, boxes in sorted(signal.items()):
        sides = {edge_of(box, width, height) for box, _ in boxes}
        side = expected_side(pin)
        for found in sides:
            counts[found] = counts.get(found, 0) + 1
        if sides != {side}:
            wrong.append("%s on %s, not %s" % (pin, "/".join(sorted(sides)), side))
    expected = {}
    for port in ports:
        expected[expected_side(port)] = expected.get(expected_side(port), 0) + 1
    for side in ("west", "east", "north", "south", "inside"):
        if counts.get(side, 0) or expected.get(side, 0):
            check(counts.get(side, 0) == expected.get(side, 0),
                  "%s %s edge %d pins, floorplan %d" % (name, side, counts.get(side, 0), expected.get(side, 0)))
    check(not wrong, "%s every pin on its side%s" % (name, ": " + "; ".join(wrong[:8]) if wrong else ""))
    return signal


def read_lef(path, ports, width, height):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.lefdef_config.produce_cell_outlines = True
    layout.read(path, options)
    tops = [cell.name for cell in layout.top_cells()]
    check(tops == [TOP], "LEF holds one macro, %s" % " ".join(tops))
    if tops != [TOP]:
        return
    cell = layout.cell(TOP)

    # Outline from the macro's size
    outline = db.DBox()
    for index in layout.layer_indexes():
        if layout.get_info(index).name == "OUTLINE":
            outline = cell.bbox(index).to_dtype(layout.dbu)
    check_outline("LEF", outline, width, height)

    # Pins by label, with each label's pin shape and layer
    pins = {}
    obstructions = set()
    for index in layout.layer_indexes():
        layer_name = layout.get_info(index).name
        if layer_name.endswith(".OBS") and not cell.shapes(index).is_empty():
            obstructions.add(layer_name[:-4])
        if not layer_name.endswith(".LABEL"):
            continue
        metal = layer_name[:-6]
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            pins.setdefault(text.string, []).append((db.DBox(text.x, text.y, text.x, text.y), metal))
    signal = check_pins("LEF", pins, ports, width, height)

    # Signal pins on the layer of their side
    wrong_layer = sorted(pin for pin, boxes in signal.items()
                         if {metal for _, metal in boxes} != {SIDE_LAYERS.get(expected_side(pin))})
    check(not wrong_layer, "LEF west and east pins on %s, north pins on %s%s"
          % (SIDE_LAYERS["west"], SIDE_LAYERS["north"], ": " + " ".join(wrong_layer[:8]) if wrong_layer else ""))

    # Supply pins only on the top metal
    supply = {pin: {metal for _, metal in boxes} for pin, boxes in pins.items() if pin in SUPPLY_PINS}
    check(set(supply) == SUPPLY_PINS and all(metals == {SUPPLY_LAYER} for metals in supply.values()),
          "LEF supply pins %s on %s" % (" ".join("%s:%s" % (pin, "/".join(sorted(metals)))
                                                  for pin, metals in sorted(supply.items())), SUPPLY_LAYER))
    supply_shapes = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).name == SUPPLY_LAYER + ".PIN":
            supply_shapes += cell.shapes(index).size()
    check(supply_shapes > 0, "LEF %d supply pin shapes on %s" % (supply_shapes, SUPPLY_LAYER))

    # Obstructions over every metal
    missing = [layer for layer in OBSTRUCTION_LAYERS if layer not in obstructions]
    check(not missing, "LEF obstructions on %s%s" % (" ".join(sorted(obstructions & set(OBSTRUCTION_LAYERS),
                                                                   key=lambda name: int(name[1:]))),
                                                     ", none on " + " ".join(missing) if missing else ""))


def read_gds(path, ports, width, height, macros):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    check(tops == [TOP], "GDS top cell %s" % " ".join(tops))
    if tops != [TOP]:
        return
    cell = layout.cell(TOP)
    check_outline("GDS", cell.dbbox(), width, height)

    # Pins by the labels of the top cell
    pins = {}
    for index in layout.layer_indexes():
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            pins.setdefault(text.string, []).append((db.DBox(text.x, text.y, text.x, text.y), None))
    check_pins("GDS", pins, ports, width, height)
    check(SUPPLY_PINS <= set(pins), "GDS supply labels %s" % " ".join(sorted(SUPPLY_PINS & set(pins))))

    # Count the SRAM placements against the netlist
    placed = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        if name in macros:
            placed[name] = placed.get(name, 0) + 1
    for master, count in sorted(macros.items()):
        check(placed.get(master, 0) == count,
              "GDS %s placed %d times, the netlist %d" % (master, placed.get(master, 0), count))
        if layout.cell(master) is not None and layout.cell(master).is_empty():
            note("GDS %s is an empty cell, because the kit has no layout for it" % master)


def netlist_macros(netlist_path, names):
    counts = {}
    with open(netlist_path) as netlist:
        for line in netlist:
            found = re.match(r"\s*(\S+)\s+\S+\s*\(", line)
            if found and found.group(1) in names:
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return counts


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--config", required=True, nargs="+", help="flow settings, each overriding the ones before it")
arguments = parser.parse_args()
TOP = arguments.top

settings = flow_settings(arguments.config)
x0, y0, x1, y1 = (float(value) for value in settings["DIE_AREA"].split())
width, height = x1 - x0, y1 - y0
macros = set(settings["SRAM_MASTERS"].split())
ports = netlist_ports(arguments.netlist, TOP)
print("readback: floorplan %.3f x %.3f um, %d ports in the netlist" % (width, height, len(ports)))
check(len(ports) > 0 and all(expected_side(port) for port in ports),
      "every netlist port has a side in the floorplan")

print("readback: reading %s" % arguments.lef)
read_lef(arguments.lef, ports, width, height)
print("readback: reading %s" % arguments.gds)
read_gds(arguments.gds, ports, width, height, netlist_macros(arguments.netlist, macros))

if failures:
    print("readback: FAIL %d layout checks" % len(failures))
    sys.exit(1)
print("readback: the layout views read back")
