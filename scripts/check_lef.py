#!/usr/bin/env python3
# ===========================================================================
# check_lef.py : hand-off LEF against the routed DEF and GDS
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

# Every shape lies on the 0.005 um manufacturing grid, so a moved pin is off
# by at least one step. Half a step absorbs the rounding of decimal
# coordinates and still catches any real move.
TOLERANCE_UM = 0.0025


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

def read_lef(path, macro):
    """Size and pins of one MACRO: {name: {direction, use, shapes}}, shapes as (layer, box)."""
    size, pins = None, {}
    inside, pin, layer = False, None, None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
            raise Unreadable(f"{path}:{number}: origin {words[1]} {words[2]} is not 0 0")
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            if len(words) != 5:
                raise Unreadable(f"{path}:{number}: unread shape: {line.strip()}")
            pins[pin]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
        elif pin and words[0] in ("POLYGON", "VIA"):
            raise Unreadable(f"{path}:{number}: unread shape: {line.strip()}")
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            inside = False
    if size is None:
        raise Unreadable(f"{path}: no MACRO {macro} with a SIZE")
    return size, pins


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

# Orientation of a pin: (x, y) of a shape point to its offset from the pin origin
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def place(shape, origin, orientation, scale):
    layer, (x0, y0, x1, y1) = shape
    corners = [TURNS[orientation](x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return layer, (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)


def read_def(path):
    """Die and pins of a DEF: {name: {net, direction, use, ports}}, each port a list of (layer, box)."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise Unreadable(f"{path}: no units, rectangular die or PINS section")
    scale = float(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())

    pins = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"{path}: unread pin statement: {' '.join(words[:6])}")
        name = words[1]
        pin = pins[name] = {"net": name, "direction": None, "use": "SIGNAL", "ports": []}
        shapes, index = [], 2
        while index < len(words):
            word = words[index]
            if word != "+":
                raise Unreadable(f"{path}: pin {name}: unread word {word}")
            key = words[index + 1]
            if key == "NET":
                pin["net"] = words[index + 2]
                index += 3
            elif key in ("DIRECTION", "USE"):
                pin[key.lower()] = words[index + 2]
                index += 3
            elif key == "SPECIAL":
                index += 2
            elif key == "PORT":
                shapes = []
                index += 2
            elif key == "LAYER":
                layer = words[index + 2]
                numbers = [int(value) for value in words[index + 3:index + 11] if value not in "()"]
                shapes.append((layer, tuple(numbers)))
                index += 11
            elif key in ("FIXED", "PLACED", "COVER"):
                origin = (int(words[index + 3]), int(words[index + 4]))
                orientation = words[index + 6]
                if orientation not in TURNS:
                    raise Unreadable(f"{path}: pin {name}: orientation {orientation}")
                pin["ports"].append([place(shape, origin, orientation, scale) for shape in shapes])
                index += 7
            else:
                raise Unreadable(f"{path}: pin {name}: unread key {key}")
    return die, pins


# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

def read_map(path):
    """GDS layer and datatype of the pin shapes and of the pin labels of each layer."""
    shapes, labels = {}, {}
    for line in open(path):
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        if words[0] == "NAME" and words[1].endswith("/PIN"):
            labels[words[1][:-4]] = (int(words[2]), int(words[3]))
        elif "LEFPIN" in words[1].split(",") and "NET" not in words[1].split(","):
            shapes[words[0]] = (int(words[2]), int(words[3]))
    return shapes, labels


def read_gds(path, top):
    """Outline, boxes and labels of the top cell, by (layer, datatype), in um."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(top)
    if cell is None:
        raise Unreadable(f"{path}: no cell {top}")
    tops = [other.name for other in layout.top_cells()]
    if tops != [top]:
        raise Unreadable(f"{path}: top cells {tops}, not {top} alone")
    boxes, labels = {}, {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        for shape in cell.shapes(index).each():
            if shape.is_text():
                point = shape.text_pos
                labels.setdefault(key, []).append((shape.text_string, point.x * layout.dbu, point.y * layout.dbu))
            elif shape.is_box() or (shape.is_polygon() and shape.polygon.is_box()):
                box = shape.bbox()
                boxes.setdefault(key, []).append(
                    (box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu))
    outline = cell.dbbox()
    return (outline.left, outline.bottom, outline.right, outline.top), boxes, labels


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def same_box(one, other):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(one, other))


def unmatched(shapes, candidates):
    """Shapes of one list that have no equal among the candidates."""
    return [shape for shape in shapes
            if not any(layer == shape[0] and same_box(box, shape[1]) for layer, box in candidates)]


def text_box(box):
    return "(" + " ".join(f"{value:.3f}" for value in box) + ")"


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


class Verdicts:
    def __init__(self):
        self.faults = []

    def fault(self, text):
        self.faults.append(text)
        print(f"  FAIL {text}")


def compare(options, verdicts):
    size, lef = read_lef(options.lef, options.macro)
    die, routed = read_def(options.routed)
    supplies = options.supplies.split(",")
    print(f"LEF {options.lef}: {len(lef)} pins, {size[0]:.3f} x {size[1]:.3f} um")
    print(f"DEF {options.routed}: {len(routed)} pins, die {text_box(die)}")

    # Outline
    if die[:2] != (0.0, 0.0) or not same_box((0.0, 0.0) + size, die):
        verdicts.fault(f"outline {size[0]:.3f} x {size[1]:.3f} is not the die {text_box(die)}")

    # Names, directions and uses
    for name in sorted(set(routed) - set(lef)):
        verdicts.fault(f"{name} is a pin of the DEF and missing from the LEF")
    for name in sorted(set(lef) - set(routed)):
        verdicts.fault(f"{name} is a pin of the LEF and missing from the DEF")
    for name in sorted(set(lef) & set(routed)):
        for key in ("direction", "use"):
            if lef[name][key] != routed[name][key]:
                verdicts.fault(f"{name}: {key} {lef[name][key]} in the LEF, {routed[name][key]} in the DEF")

    # Signal pins: every shape of the DEF, and nothing else
    signals = [name for name in lef if lef[name]["use"] not in ("POWER", "GROUND")]
    for name in sorted(set(signals) & set(routed)):
        expected = [shape for port in routed[name]["ports"] for shape in port]
        for layer, box in unmatched(lef[name]["shapes"], expected):
            verdicts.fault(f"{name}: {layer} {text_box(box)} of the LEF is not in the DEF")
        for layer, box in unmatched(expected, lef[name]["shapes"]):
            verdicts.fault(f"{name}: {layer} {text_box(box)} of the DEF is not in the LEF")
    print(f"signal pins: {len(signals)} compared with the DEF")

    # Supply taps. The DEF's ports at the die's east and west edges are
    # strap ends, which feed nothing, and are left out.
    for name in supplies:
        if name not in lef or name not in routed:
            verdicts.fault(f"supply {name} is not a pin of both the LEF and the DEF")
            continue
        if lef[name]["use"] not in ("POWER", "GROUND"):
            verdicts.fault(f"supply {name} is a {lef[name]['use']} pin in the LEF")
        routed_taps = [shape for port in routed[name]["ports"] if len(port) == 1
                       for shape in port if shape[1][0] > die[0] and shape[1][2] < die[2]]
        shapes = lef[name]["shapes"]
        for layer, box in shapes:
            if layer != options.tap_layer:
                verdicts.fault(f"{name}: tap {text_box(box)} on {layer}, not {options.tap_layer}")
        for layer, box in unmatched(shapes, routed_taps):
            verdicts.fault(f"{name}: {layer} {text_box(box)} of the LEF is no tap of the DEF")
        for layer, box in unmatched(routed_taps, shapes):
            verdicts.fault(f"{name}: tap {layer} {text_box(box)} of the DEF is not in the LEF")
        middle = die[3] / 2
        north = sum(1 for _, box in shapes if box[1] > middle)
        south = sum(1 for _, box in shapes if box[3] < middle)
        if (north, south) != (options.taps, options.taps):
            verdicts.fault(f"{name}: {north} north and {south} south taps, not {options.taps} of each")
        print(f"{name:7s} {north} north and {south} south taps on {options.tap_layer}")
    for name in sorted(set(lef) - set(signals) - set(supplies)):
        verdicts.fault(f"{name} is a supply pin of the LEF and no supply of the block")

    # GDS: a pin shape and a label of the pin's name on every LEF shape
    shapes_map, labels_map = read_map(options.map)
    outline, boxes, labels = read_gds(options.gds, options.macro)
    print(f"GDS {options.gds}: top cell {options.macro}, outline {text_box(outline)}")
    if not same_box(outline, (0.0, 0.0) + size):
        verdicts.fault(f"the GDS outline {text_box(outline)} is not the LEF's {text_box((0.0, 0.0) + size)}")
    found = 0
    for name in sorted(lef):
        for layer, box in lef[name]["shapes"]:
            if layer not in shapes_map or layer not in labels_map:
                verdicts.fault(f"{name}: no GDS pin layer for {layer} in {options.map}")
                continue
            if not any(same_box(box, other) for other in boxes.get(shapes_map[layer], [])):
                verdicts.fault(f"{name}: no GDS pin shape on {layer} {text_box(box)}")
                continue
            if not any(text == name and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                       for text, x, y in labels.get(labels_map[layer], [])):
                verdicts.fault(f"{name}: no GDS label {name} on {layer} {text_box(box)}")
                continue
            found += 1
    print(f"GDS: {found} pin shapes with their labels")


# ---------------------------------------------------------------------------
# Spoiled copy
# ---------------------------------------------------------------------------

def spoil(path, folder, net):
    """A copy of the LEF with the first tap of one supply moved 1 um east."""
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / Path(path).name
    lines = open(path).read().split("\n")
    inside = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", net]:
            inside = True
        elif inside and words and words[0] == "RECT":
            values = [float(value) for value in words[1:5]]
            values[0] += 1.0
            values[2] += 1.0
            lines[index] = "        RECT  " + " ".join(f"{value:g}" for value in values) + " ;"
            print(f"spoiled copy {copy}: first {net} tap moved 1 um east")
            break
    copy.write_text("\n".join(lines))
    return str(copy)


def main():
    parser = argparse.ArgumentParser(description="Pins and supply taps of the hand-off LEF against the DEF and GDS.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="routed", required=True, help="routed DEF of the block")
    parser.add_argument("--gds", required=True, help="merged GDS of the block")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF to GDS layer map")
    parser.add_argument("--macro", default="plumbago")
    parser.add_argument("--supplies", default="VDD,VDD_SW,VSS")
    parser.add_argument("--taps", type=int, required=True, help="taps of each supply on the north and on the south edge")
    parser.add_argument("--tap-layer", default="TopMetal2")
    parser.add_argument("--bad", help="check a spoiled copy, written into this folder, instead")
    options = parser.parse_args()

    if options.bad:
        options.lef = spoil(options.lef, Path(options.bad), options.supplies.split(",")[1])

    verdicts = Verdicts()
    try:
        compare(options, verdicts)
    except (ImportError, OSError, ValueError, IndexError, KeyError, Unreadable) as error:
        verdicts.fault(f"check did not run: {error}")
    if verdicts.faults:
        print(f"LEF CHECK FAIL ({plural(len(verdicts.faults), 'fault')}, tolerance {TOLERANCE_UM} um)")
        return 1
    print(f"LEF CHECK PASS (tolerance {TOLERANCE_UM} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
