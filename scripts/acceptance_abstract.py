import argparse
import collections
import os
import re
import sys

import klayout.db as db

Pin = collections.namedtuple("Pin", "direction use shapes")

DEF_ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Unparsed(Exception):
    pass


def tokens_of(text):
    text = re.sub(r"#[^\n]*", " ", text)
    return re.findall(r'"[^"]*"|[()";]|[^\s()";]+', text)


def rect(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return ("rect", min(xs), min(ys), max(xs), max(ys))


def polygon(points):
    return ("polygon",) + tuple(value for point in sorted(points) for value in point)


def read_def(path):
    units = None
    die = None
    pin_text = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) != 2:
                    raise Unparsed(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                die = rect(points)[1:]
            elif words[:1] == ["PINS"]:
                pin_text = []
                for line in handle:
                    if line.split()[:2] == ["END", "PINS"]:
                        break
                    pin_text.append(line)
                break
    if units is None or die is None or pin_text is None:
        raise Unparsed(f"{path}: no UNITS, DIEAREA or PINS section")

    pins = {}
    statement = []
    for token in tokens_of("".join(pin_text)):
        if token != ";":
            statement.append(token)
            continue
        name, pin = def_pin(statement, path)
        if name in pins:
            raise Unparsed(f"{path}: pin {name} given twice")
        pins[name] = pin
        statement = []
    if statement:
        raise Unparsed(f"{path}: PINS section ends inside a pin: {' '.join(statement[:8])}")
    return units, die, pins


def def_pin(words, path):
    if len(words) < 2 or words[0] != "-":
        raise Unparsed(f"{path}: pin statement {' '.join(words[:8])}")
    name = words[1]
    direction = "unspecified"
    use = "SIGNAL"
    ports = []
    port = None
    position = 2

    def take(count):
        nonlocal position
        if position + count > len(words):
            raise Unparsed(f"{path}: pin {name} ends early")
        taken = words[position:position + count]
        position += count
        return taken

    def point():
        opening, x, y, closing = take(4)
        if opening != "(" or closing != ")":
            raise Unparsed(f"{path}: pin {name}: point {opening} {x} {y} {closing}")
        return int(x), int(y)

    def new_port():
        nonlocal port
        port = {"shapes": [], "place": None}
        ports.append(port)
        return port

    while position < len(words):
        plus, keyword = take(2)
        if plus != "+":
            raise Unparsed(f"{path}: pin {name}: {plus} {keyword}")
        if keyword == "NET":
            take(1)
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            direction = take(1)[0]
        elif keyword == "USE":
            use = take(1)[0]
        elif keyword == "PORT":
            new_port()
        elif keyword in ("LAYER", "POLYGON"):
            current = port or new_port()
            layer = take(1)[0]
            while words[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                take(2)
            points = []
            while position < len(words) and words[position] == "(":
                points.append(point())
            if keyword == "LAYER" and len(points) == 2:
                current["shapes"].append((layer, rect(points)))
            elif keyword == "POLYGON" and len(points) >= 3:
                current["shapes"].append((layer, polygon(points)))
            else:
                raise Unparsed(f"{path}: pin {name}: {keyword} {layer} with {len(points)} points")
        elif keyword in ("PLACED", "FIXED", "COVER"):
            current = port or new_port()
            current["place"] = (point(), take(1)[0])
        elif keyword in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            take(1)
        else:
            raise Unparsed(f"{path}: pin {name}: + {keyword}")

    shapes = []
    for port in ports:
        if port["place"] is None:
            raise Unparsed(f"{path}: pin {name} has a port without a placement")
        (x0, y0), orientation = port["place"]
        if orientation not in DEF_ORIENTATIONS:
            raise Unparsed(f"{path}: pin {name}: orientation {orientation}")
        turn = DEF_ORIENTATIONS[orientation]
        for layer, shape in port["shapes"]:
            corners = [turn(x, y) for x, y in zip(shape[1::2], shape[2::2])]
            moved = [(x + x0, y + y0) for x, y in corners]
            shapes.append((layer, rect(moved) if shape[0] == "rect" else polygon(moved)))
    return name, Pin(direction, use, sorted(shapes))


def read_lef(path, macro_name, units):
    with open(path) as handle:
        words = tokens_of(handle.read())
    position = 0

    def statement():
        nonlocal position
        end = words.index(";", position)
        found = words[position:end]
        position = end + 1
        return found

    def microns(value):
        scaled = float(value) * units
        if abs(scaled - round(scaled)) > 1e-6:
            raise Unparsed(f"{path}: {value} um is off the DEF's grid of 1/{units} um")
        return round(scaled)

    def skip_block(name):
        nonlocal position
        end = words.index(name, position)
        while words[end - 1] != "END":
            end = words.index(name, end + 1)
        position = end + 1

    macro = None
    while position < len(words):
        word = words[position]
        if word == "MACRO":
            name = words[position + 1]
            position += 2
            if name == macro_name:
                macro = lef_macro(words, position, macro_name, path, microns)
                break
            skip_block(name)
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            position += 1
            skip_block(word)
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                      "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING"):
            statement()
        elif word == "END" and words[position + 1] == "LIBRARY":
            break
        else:
            raise Unparsed(f"{path}: statement {' '.join(words[position:position + 6])}")
    if macro is None:
        raise Unparsed(f"{path}: no MACRO {macro_name}")
    return macro


def lef_macro(words, position, macro_name, path, microns):
    origin = (0, 0)
    size = None
    pins = {}
    block_class = None

    def statement():
        nonlocal position
        end = words.index(";", position)
        found = words[position:end]
        position = end + 1
        return found

    while True:
        word = words[position]
        if word == "END":
            if words[position + 1] != macro_name:
                raise Unparsed(f"{path}: macro {macro_name} ends as {words[position + 1]}")
            break
        if word == "CLASS":
            block_class = statement()[1:]
        elif word == "ORIGIN":
            _, x, y = statement()
            origin = (microns(x), microns(y))
        elif word == "SIZE":
            width, by, height = statement()[1:]
            if by != "BY":
                raise Unparsed(f"{path}: SIZE {width} {by} {height}")
            size = (microns(width), microns(height))
        elif word in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE", "FIXEDMASK"):
            statement()
        elif word == "PIN":
            name = words[position + 1]
            position += 2
            pin, position = lef_pin(words, position, name, path, microns)
            if name in pins:
                raise Unparsed(f"{path}: pin {name} given twice")
            pins[name] = pin
        elif word == "OBS":
            position += 1
            while words[position] != "END":
                statement()
            position += 1
        else:
            raise Unparsed(f"{path}: macro statement {' '.join(words[position:position + 6])}")
    if size is None:
        raise Unparsed(f"{path}: macro has no SIZE")
    shifted = {}
    for name, pin in pins.items():
        shapes = []
        for layer, shape in pin.shapes:
            if shape[0] == "rect":
                _, x1, y1, x2, y2 = shape
                shapes.append((layer, ("rect", x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])))
            else:
                shapes.append((layer, polygon([(x + origin[0], y + origin[1]) for x, y in zip(shape[1::2], shape[2::2])])))
        shifted[name] = Pin(pin.direction, pin.use, sorted(shapes))
    return block_class, size, shifted


def lef_pin(words, position, name, path, microns):
    direction = "unspecified"
    use = "SIGNAL"
    shapes = []

    def statement():
        nonlocal position
        end = words.index(";", position)
        found = words[position:end]
        position = end + 1
        return found

    while True:
        word = words[position]
        if word == "END":
            if words[position + 1] != name:
                raise Unparsed(f"{path}: pin {name} ends as {words[position + 1]}")
            return Pin(direction, use, sorted(shapes)), position + 2
        if word == "DIRECTION":
            direction = statement()[1]
        elif word == "USE":
            use = statement()[1]
        elif word in ("SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN",
                      "PROPERTY") or word.startswith("ANTENNA"):
            statement()
        elif word == "PORT":
            position += 1
            layer = None
            while words[position] != "END":
                found = statement()
                if found[0] == "LAYER":
                    layer = found[1]
                elif found[0] in ("CLASS", "WIDTH"):
                    pass
                elif found[0] in ("RECT", "POLYGON"):
                    values = found[1:]
                    if values[:1] == ["MASK"]:
                        values = values[2:]
                    if layer is None or len(values) % 2 or (found[0] == "RECT" and len(values) != 4):
                        raise Unparsed(f"{path}: pin {name}: {' '.join(found)}")
                    points = [(microns(x), microns(y)) for x, y in zip(values[::2], values[1::2])]
                    shapes.append((layer, rect(points) if found[0] == "RECT" else polygon(points)))
                else:
                    raise Unparsed(f"{path}: pin {name}: port statement {' '.join(found)}")
            position += 1
        else:
            raise Unparsed(f"{path}: pin {name}: statement {' '.join(words[position:position + 6])}")


def describe(shape, units):
    if shape == "none":
        return "none"
    layer, (kind, *values) = shape
    return f"{layer} {kind} " + " ".join(f"{value / units:g}" for value in values)


def edges(shapes, width, height):
    found = set()
    for _, shape in shapes:
        xs = shape[1::2]
        ys = shape[2::2]
        if min(xs) <= 0:
            found.add("west")
        if max(xs) >= width:
            found.add("east")
        if min(ys) <= 0:
            found.add("south")
        if max(ys) >= height:
            found.add("north")
    return "+".join(sorted(found)) or "inside"


def label_layers(lyt_path):
    with open(lyt_path) as handle:
        text = handle.read()
    lefdef = re.search(r"<lefdef>(.*?)</lefdef>", text, re.S)
    mapping = re.search(r"<layer-map>layer_map\((.*?)\)</layer-map>", lefdef.group(1) if lefdef else "")
    if not mapping:
        raise Unparsed(f"{lyt_path}: no layer map for LEF and DEF")
    layers = {}
    for name, layer, datatype in re.findall(r"'(\w+)\.LABEL\s*:\s*(\d+)/(\d+)'", mapping.group(1)):
        layers[name] = (int(layer), int(datatype))
    if not layers:
        raise Unparsed(f"{lyt_path}: no label layers in its layer map")
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--lef", required=True, help="the abstract")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, for the label layers")
    parser.add_argument("--top", default="stirling_vse")
    args = parser.parse_args()

    missing = [path for path in (args.def_file, args.lef, args.gds, args.lyt) if not os.path.isfile(path)]
    if missing:
        sys.exit("abstract: no file " + " ".join(missing))
    faults = []
    try:
        units, die, def_pins = read_def(args.def_file)
        block_class, size, lef_pins = read_lef(args.lef, args.top, units)
        labels = label_layers(args.lyt)
    except (Unparsed, ValueError, IndexError) as error:
        sys.exit(f"abstract: cannot read: {error}")

    # outline
    x0, y0, x1, y1 = die
    width, height = x1 - x0, y1 - y0
    if block_class[:1] != ["BLOCK"]:
        faults.append(f"outline: macro class is {' '.join(block_class or ['none'])}, not BLOCK")
    if size != (width, height):
        faults.append(f"outline: abstract {size[0] / units} x {size[1] / units} um, DEF {width / units} x {height / units} um")

    # pins, in the abstract's frame with the die's lower left corner at the origin
    def_frame = {}
    for name, pin in def_pins.items():
        shapes = []
        for layer, shape in pin.shapes:
            moved = [value - (x0 if index % 2 == 0 else y0) for index, value in enumerate(shape[1:])]
            if shape[0] == "rect":
                shapes.append((layer, ("rect",) + tuple(moved)))
            else:
                shapes.append((layer, polygon(list(zip(moved[::2], moved[1::2])))))
        def_frame[name] = Pin(pin.direction, pin.use, sorted(shapes))
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {name}: in the DEF, missing from the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name}: in the abstract, not in the DEF")
    edge_count = collections.Counter()
    for name in sorted(set(def_pins) & set(lef_pins)):
        ours, theirs = lef_pins[name], def_frame[name]
        if ours.direction != theirs.direction:
            faults.append(f"pin {name}: direction {ours.direction} in the abstract, {theirs.direction} in the DEF")
        if ours.use != theirs.use:
            faults.append(f"pin {name}: use {ours.use} in the abstract, {theirs.use} in the DEF")
        ours_layers = sorted({layer for layer, _ in ours.shapes})
        theirs_layers = sorted({layer for layer, _ in theirs.shapes})
        if ours_layers != theirs_layers:
            faults.append(f"pin {name}: layer {' '.join(ours_layers)} in the abstract, {' '.join(theirs_layers)} in the DEF")
        elif ours.shapes != theirs.shapes:
            ours_only = [shape for shape in ours.shapes if shape not in theirs.shapes] or ["none"]
            theirs_only = [shape for shape in theirs.shapes if shape not in ours.shapes] or ["none"]
            faults.append(f"pin {name}: shape differs, abstract {describe(ours_only[0], units)}, "
                          f"DEF {describe(theirs_only[0], units)}")
        ours_edge = edges(ours.shapes, width, height)
        theirs_edge = edges(theirs.shapes, width, height)
        if ours_edge != theirs_edge:
            faults.append(f"pin {name}: edge {ours_edge} in the abstract, {theirs_edge} in the DEF")
        elif ours_edge == "inside" and ours.use == "SIGNAL":
            faults.append(f"pin {name}: signal pin off the outline's edge")
        edge_count[ours_edge if ours.use == "SIGNAL" else f"{ours.use.lower()} {ours_layers[0]}"] += 1

    # layout: top cell's bounding box and a label on every pin
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != args.top:
        faults.append(f"gds: top cells {' '.join(cell.name for cell in tops)}, expected {args.top} alone")
    else:
        top = tops[0]
        scale = layout.dbu * units
        box = top.bbox()
        gds_box = tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))
        if gds_box != die:
            faults.append(f"gds: top cell's box {' '.join(str(v / units) for v in gds_box)} um, "
                          f"DEF die {' '.join(str(v / units) for v in die)} um")
        texts = collections.defaultdict(list)
        for name, (layer, datatype) in labels.items():
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            for shape in top.shapes(index).each(db.Shapes.STexts):
                position = shape.text_trans.disp
                texts[shape.text_string].append((name, round(position.x * scale), round(position.y * scale)))
        for name, pin in sorted(def_pins.items()):
            placed = [(layer, shape) for layer, shape in pin.shapes]
            found = False
            for layer, x, y in texts.get(name, []):
                for shape_layer, shape in placed:
                    xs, ys = shape[1::2], shape[2::2]
                    if shape_layer == layer and min(xs) <= x <= max(xs) and min(ys) <= y <= max(ys):
                        found = True
            if not found:
                where = ", ".join(f"{layer} at {x / units} {y / units}" for layer, x, y in texts.get(name, [])) or "none"
                faults.append(f"gds: pin {name} has no label on its shapes (labels: {where})")
        for name in sorted(set(texts) - set(def_pins)):
            faults.append(f"gds: label {name} names no pin")

    for fault in faults:
        print(f"abstract: {fault}")
    summary = ", ".join(f"{count} {edge}" for edge, count in sorted(edge_count.items()))
    print(f"abstract: outline {width / units} x {height / units} um, {len(def_pins)} pins in the DEF ({summary}), "
          f"{len(lef_pins)} in the abstract, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
