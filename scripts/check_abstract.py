#!/usr/bin/env python3
"""Abstract check"""

import os
import re
import sys

import klayout.db as kdb

HANDOFF = os.environ.get("HANDOFF_DIR", "build/handoff")
FLOW = os.environ.get("FLOW_DIR", "build/flow")
LEF = os.path.join(HANDOFF, "idmap.lef")
DEF = os.path.join(FLOW, "6_final.def")
GDS = os.path.join(FLOW, "6_final.gds")

# Stream numbers of the kit's metals, with the datatypes of pin shapes and pin labels
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2

# Pin rules of the floorplan
SIGNAL_EDGES = {"M4": ("west", "east"), "M5": ("south",)}
SUPPLY_LAYER = "M9"

problems = []


def problem(text):
    problems.append(text)
    if len(problems) <= 20:
        print(f"abstract: {text}")


def nm(value):
    return round(float(value) * 1000)


def read_lef(path):
    """Outline, pins and obstructions of the abstract, in nm."""
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstructions = False
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (nm(words[1]), nm(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            pins[words[1]] = pin
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "OBS":
            in_obstructions = True
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(nm(value) for value in words[1:5])
            if in_obstructions:
                obstructions.setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
            else:
                problem(f"LEF line {number}: a rectangle outside any pin or obstruction")
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in pins:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obstructions:
            in_obstructions = False
    return size, pins, obstructions


def read_def(path):
    """Die, pins and routing layers of the final layout, in nm."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    scale = 1000 / units
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    die = tuple(round(int(value) * scale) for value in die.groups())
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    pins = {}
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        name = re.search(r"- (\S+) \+ NET", entry).group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry).group(1)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if place.group(3) != "N":
            problem(f"DEF pin {name} has orientation {place.group(3)}, which this check does not read")
            continue
        x, y = int(place.group(1)), int(place.group(2))
        shapes = []
        for layer, *corners in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            left, bottom, right, top = (int(value) for value in corners)
            shapes.append((layer, tuple(round(value * scale) for value in
                                        (x + left, y + bottom, x + right, y + top))))
        pins[name] = {"direction": direction, "use": use, "shapes": shapes}
    if len(pins) != int(section.group(1)):
        problem(f"DEF declares {section.group(1)} pins and lists {len(pins)}")
    layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d)\b", text))
    return die, pins, layers


def read_gds(path):
    """Outline, pin labels with their shapes, and the metals in use, in nm."""
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    to_nm = layout.dbu * 1000
    box = top.bbox()
    outline = tuple(round(value * to_nm) for value in (box.left, box.bottom, box.right, box.top))
    labels = {}
    used = set()
    for name, number in METALS.items():
        metal = layout.find_layer(number, 0)
        if metal is not None and not top.bbox_per_layer(metal).empty():
            used.add(name)
        label_layer = layout.find_layer(number, LABEL_DATATYPE)
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if label_layer is None:
            continue
        pin_region = kdb.Region(top.begin_shapes_rec(pin_layer)) if pin_layer is not None else kdb.Region()
        for shape in top.shapes(label_layer).each():
            if not shape.is_text():
                continue
            point = shape.text.trans.disp
            on_pin = not pin_region.interacting(kdb.Region(kdb.Box(point, point).enlarged(1, 1))).is_empty()
            labels.setdefault(shape.text.string, []).append(
                (name, round(point.x * to_nm), round(point.y * to_nm), on_pin))
    return outline, labels, used


def inside(point, box):
    x, y = point
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def edges(box, width, height):
    found = set()
    if box[0] == 0:
        found.add("west")
    if box[2] == width:
        found.add("east")
    if box[1] == 0:
        found.add("south")
    if box[3] == height:
        found.add("north")
    return found


def main():
    for path in (LEF, DEF, GDS):
        if not os.path.exists(path):
            print(f"abstract: FAIL {path} is missing")
            sys.exit(1)
    print(f"abstract: reading {LEF}, {DEF} and {GDS}")
    size, lef_pins, obstructions = read_lef(LEF)
    die, def_pins, def_layers = read_def(DEF)
    outline, labels, gds_layers = read_gds(GDS)
    checks = 0

    # Size
    checks += 1
    if size is None:
        problem("LEF has no SIZE")
        size = (0, 0)
    width, height = size
    if die != (0, 0, width, height):
        problem(f"LEF size {width / 1000} x {height / 1000} um, DEF die {die}")
    if outline != (0, 0, width, height):
        problem(f"LEF size {width / 1000} x {height / 1000} um, GDS outline {outline}")
    print(f"abstract: size {width / 1000} x {height / 1000} um")

    # Pin names and count
    checks += 1
    for name in sorted(set(def_pins) - set(lef_pins)):
        problem(f"pin {name} is in the DEF but not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        problem(f"pin {name} is in the LEF but not in the DEF")
    for name in sorted(set(lef_pins) ^ set(labels)):
        problem(f"pin {name} is {'only in the LEF' if name in lef_pins else 'only labelled in the GDS'}")
    print(f"abstract: {len(lef_pins)} pins in the LEF, {len(def_pins)} in the DEF, {len(labels)} labelled in the GDS")

    # Pin layers, edges and shapes
    checks += 1
    sides = {}
    for name, pin in sorted(lef_pins.items()):
        supply = pin["use"] in ("POWER", "GROUND")
        if name in def_pins and (def_pins[name]["direction"], def_pins[name]["use"]) != (pin["direction"], pin["use"]):
            problem(f"pin {name} is {pin['direction']} {pin['use']} in the LEF and "
                    f"{def_pins[name]['direction']} {def_pins[name]['use']} in the DEF")
        if not pin["shapes"]:
            problem(f"pin {name} has no shape in the LEF")
        for layer, box in pin["shapes"]:
            if supply:
                if layer != SUPPLY_LAYER:
                    problem(f"supply pin {name} has a shape on {layer}, not {SUPPLY_LAYER}")
                key = f"{layer} supply"
            else:
                allowed = SIGNAL_EDGES.get(layer, ())
                touched = edges(box, width, height) & set(allowed)
                if not touched:
                    problem(f"signal pin {name} on {layer} at {box} is on none of the edges {allowed or 'allowed for it'}")
                key = f"{layer} {'/'.join(sorted(touched)) or 'inside'}"
            sides[key] = sides.get(key, 0) + 1
        if name in def_pins:
            if sorted(def_pins[name]["shapes"]) != sorted(pin["shapes"]):
                problem(f"pin {name} has shapes {pin['shapes']} in the LEF and {def_pins[name]['shapes']} in the DEF")
        for layer, x, y, on_pin in labels.get(name, []):
            if not on_pin:
                problem(f"GDS label {name} on {layer} lies on no pin shape")
            if not any(shape_layer == layer and inside((x, y), box) for shape_layer, box in pin["shapes"]):
                problem(f"GDS label {name} on {layer} at ({x / 1000}, {y / 1000}) lies outside the LEF pin")
    print("abstract: pin shapes by layer and edge: " + ", ".join(f"{key} {count}" for key, count in sorted(sides.items())))

    # Blockages
    checks += 1
    whole = (0, 0, width, height)
    for layer in sorted(def_layers | gds_layers):
        if layer not in obstructions:
            problem(f"{layer} is used in the layout and has no obstruction in the LEF")
        elif whole not in obstructions[layer]:
            problem(f"the obstruction on {layer} does not cover the whole block")
    metals = sorted(layer for layer in obstructions if layer in METALS)
    print(f"abstract: layout uses {', '.join(sorted(def_layers | gds_layers))}; LEF blocks {', '.join(metals)}")

    verdict = "PASS" if not problems else "FAIL"
    print(f"abstract: {verdict} {checks} checks, {len(lef_pins)} pins, {len(problems)} problems")
    sys.exit(0 if not problems else 1)


if __name__ == "__main__":
    main()
