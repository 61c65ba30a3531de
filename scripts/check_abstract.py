#!/usr/bin/env python3
"""Holds the abstract LEF's outline, pins and obstruction layers to the final DEF.

Any difference, and a file that can't be read, exits 1.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise ValueError("unterminated statement at the end of a section")


def place(shape, origin, orientation):
    layer, x0, y0, x1, y1 = shape
    corners = [ORIENTATIONS[orientation](x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return (layer, min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    design = {"pins": {}, "wire_layers": set()}
    section = None
    pin_lines = []
    wire = re.compile(r"(?:ROUTED|NEW)\s+(\w+)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise ValueError(f"{path}: DIEAREA is not a rectangle")
                design["die"] = tuple(numbers)
            elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                pin_lines.append(line)
            elif section in ("NETS", "SPECIALNETS"):
                design["wire_layers"].update(wire.findall(line))

    for statement in statements(pin_lines):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if tokens[0] != "-":
            raise ValueError(f"{path}: unreadable pin statement '{statement[:60]}'")
        name = tokens[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": Counter()}
        shapes = []
        position = 2
        while position < len(tokens):
            token = tokens[position]
            if token == "DIRECTION":
                pin["direction"] = tokens[position + 1]
            elif token == "USE":
                pin["use"] = tokens[position + 1]
            elif token == "PORT":
                if shapes:
                    raise ValueError(f"{path}: pin {name} has a port without placement")
            elif token == "LAYER":
                numbers = []
                cursor = position + 2
                while len(numbers) < 4:
                    if tokens[cursor] in ("+", "MASK", "SPACING", "DESIGNRULEWIDTH"):
                        raise ValueError(f"{path}: pin {name} uses {tokens[cursor]}, which this check does not read")
                    if tokens[cursor] not in ("(", ")"):
                        numbers.append(int(tokens[cursor]))
                    cursor += 1
                shapes.append((tokens[position + 1], *numbers))
                position = cursor - 1
            elif token == "POLYGON":
                raise ValueError(f"{path}: pin {name} has a polygon, which this check does not read")
            elif token in ("PLACED", "FIXED", "COVER"):
                origin = (int(tokens[position + 2]), int(tokens[position + 3]))
                orientation = tokens[position + 5]
                for shape in shapes:
                    pin["shapes"][place(shape, origin, orientation)] += 1
                shapes = []
                position += 5
            position += 1
        if shapes:
            raise ValueError(f"{path}: pin {name} is not placed")
        design["pins"][name] = pin
    return design


def read_lef(path, units):
    macro = {"pins": {}, "obstructions": defaultdict(list), "origin": (0, 0)}
    scale = lambda value: round(float(value) * units)
    block = None
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if "name" in macro:
                    raise ValueError(f"{path}:{number}: a second macro")
                macro["name"] = words[1]
                block = "MACRO"
            elif keyword == "CLASS" and block == "MACRO":
                macro["class"] = words[1]
            elif keyword == "SIZE":
                macro["size"] = (scale(words[1]), scale(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (scale(words[1]), scale(words[2]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": Counter()}
                macro["pins"][words[1]] = pin
                block = "PIN"
            elif keyword == "DIRECTION" and block == "PIN":
                pin["direction"] = words[1]
            elif keyword == "USE" and block == "PIN":
                pin["use"] = words[1]
            elif keyword == "OBS":
                block = "OBS"
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = words[3:7] if words[1] == "MASK" else words[1:5]
                x0, y0, x1, y1 = (scale(value) for value in values)
                shape = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if block == "PIN":
                    pin["shapes"][shape] += 1
                elif block == "OBS":
                    macro["obstructions"][layer].append(shape[1:])
                else:
                    raise ValueError(f"{path}:{number}: RECT outside a pin or obstruction")
            elif keyword == "POLYGON":
                raise ValueError(f"{path}:{number}: a polygon, which this check does not read")
            elif keyword == "END" and len(words) > 1 and block == "PIN" and words[1] in macro["pins"]:
                block = "MACRO"
            elif keyword == "END" and len(words) == 1 and block == "OBS":
                block = "MACRO"
    if "name" not in macro:
        raise ValueError(f"{path}: no macro")
    return macro


def inside(box, outline):
    return outline[0] <= box[0] and outline[1] <= box[1] and box[2] <= outline[2] and box[3] <= outline[3]


def compare(design, macro):
    faults = []
    x0, y0, x1, y1 = design["die"]
    if macro["name"] != design["name"]:
        faults.append(f"macro {macro['name']}, design {design['name']}")
    if macro.get("class") != "BLOCK":
        faults.append(f"macro class {macro.get('class')}, not BLOCK")
    if macro.get("size") != (x1 - x0, y1 - y0):
        faults.append(f"size {macro.get('size')}, outline {(x1 - x0, y1 - y0)}")
    if macro["origin"] != (-x0, -y0):
        faults.append(f"origin {macro['origin']}, outline corner {(x0, y0)}")

    def_names = set(design["pins"])
    lef_names = set(macro["pins"])
    for name in sorted(def_names - lef_names):
        faults.append(f"pin {name}: in the DEF only")
    for name in sorted(lef_names - def_names):
        faults.append(f"pin {name}: in the LEF only")

    for name in sorted(def_names & lef_names):
        expected = design["pins"][name]
        found = macro["pins"][name]
        for field in ("direction", "use"):
            if expected[field] != found[field]:
                faults.append(f"pin {name}: {field} {found[field]} in the LEF, {expected[field]} in the DEF")
        # lef coordinates count from the macro's origin, def ones from the die's
        shifted = Counter({(layer, a - x0, b - y0, c - x0, d - y0): count
                           for (layer, a, b, c, d), count in expected["shapes"].items()})
        for shape in sorted((shifted - found["shapes"]).elements()):
            faults.append(f"pin {name}: {shape} missing from the LEF")
        for shape in sorted((found["shapes"] - shifted).elements()):
            faults.append(f"pin {name}: {shape} not in the DEF")

    for layer in sorted(design["wire_layers"] - set(macro["obstructions"])):
        faults.append(f"layer {layer}: wired in the DEF, no obstruction in the LEF")
    outline = (0, 0, x1 - x0, y1 - y0)
    for layer, boxes in macro["obstructions"].items():
        for box in boxes:
            if not inside(box, outline):
                faults.append(f"layer {layer}: obstruction {box} outside the outline")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    arguments = parser.parse_args()
    try:
        design = read_def(arguments.def_file)
        macro = read_lef(arguments.lef, design["units"])
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"abstract check: could not run: {error}")
        return 1
    faults = compare(design, macro)
    for fault in faults[:40]:
        print(f"FAULT {fault}")
    shapes = sum(sum(pin["shapes"].values()) for pin in macro["pins"].values())
    layers = " ".join(sorted(macro["obstructions"]))
    if faults:
        print(f"abstract check: {len(faults)} faults")
        return 1
    print(f"abstract check: passed, {len(macro['pins'])} pins, {shapes} pin shapes, obstructions on {layers}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
