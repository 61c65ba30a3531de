#!/usr/bin/env python3
"""Draws the floorplan of a placed or routed DEF as a PNG, without its wiring.

A DEF, LEF master, PLL or keep-out that can't be found, and a picture over the size limit, exit 1.
"""
import argparse
import re
import struct
import sys

import klayout.db as db
import klayout.lay as lay

# DEF orientation as a rotation in quarter turns after an optional mirror in the x axis
ORIENTATIONS = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True),
}

# port groups by name, first match wins
PIN_GROUPS = [
    ("west stream", re.compile(r"up_"), "#1f6fd1"),
    ("east stream", re.compile(r"dn_"), "#0b9e8a"),
    ("register port", re.compile(r"(reg_|clk_reg$|rst_reg_n$)"), "#8e44ad"),
    ("path loss", re.compile(r"path_lost"), "#e67e22"),
    ("scan and test", re.compile(r"(scan_|clk_scan$|test_mode$|rst_n$)"), "#7f8c8d"),
    ("clocks", re.compile(r"clk_"), "#c0392b"),
]
OTHER_PIN_COLOUR = "#000000"

FILLER = re.compile(r"^(FILLER|DECAP)")

# fill, dither pattern (0 solid, 1 hollow, 5 hatched) and frame; later entries are drawn over earlier ones
STYLE = {
    "rows": ("#e9edf2", 0, None),
    "cells": ("#8aa1b8", 0, None),
    "marked": ("#d6336c", 0, None),
    "sram": ("#e8b04b", 0, "#8a6414"),
    "regfile": ("#7fbf6a", 0, "#3c6e2e"),
    "pll": ("#d64541", 0, "#7a1f1c"),
    "macro_pins": ("#4a3b1f", 0, None),
    "keepout": ("#d64541", 5, "#d64541"),
    "die": ("#ffffff", 1, "#303030"),
    "text": ("#202020", 0, None),
}


def statements(handle):
    text = []
    for line in handle:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
        if line.startswith("END "):
            return


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        block = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO":
                    macro = {"name": words[1], "class": None, "size": None, "pins": []}
                    masters[words[1]] = macro
                    block = None
                elif keyword == "END" and macro is not None and words[1:2] == [macro["name"]]:
                    macro = None
                elif keyword == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif site is not None:
                    if keyword == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif keyword == "END":
                        site = None
                elif macro is None:
                    continue
                elif keyword == "CLASS" and block is None:
                    macro["class"] = words[1]
                elif keyword == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif keyword == "PIN":
                    block = "PIN"
                elif keyword == "USE" and block == "PIN" and words[1] in ("POWER", "GROUND"):
                    block = "SUPPLY"
                elif keyword == "RECT" and block == "PIN":
                    values = words[3:7] if words[1] == "MASK" else words[1:5]
                    macro["pins"].append(tuple(float(value) for value in values))
                elif keyword == "OBS":
                    block = "OBS"
                elif keyword == "END" and len(words) > 1 and block in ("PIN", "SUPPLY"):
                    block = None
    return masters, sites


def read_def(path):
    design = {"components": [], "pins": [], "rows": [], "blockages": []}
    number = r"(-?\d+)"
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(values) != 4:
                    raise ValueError(f"{path}: DIEAREA is not a rectangle")
                design["die"] = db.Box(*values)
            elif words[0] == "ROW":
                site, x, y = words[2], int(words[3]), int(words[4])
                counts = (int(words[7]), int(words[9])) if "DO" in words else (1, 1)
                steps = (int(words[11]), int(words[12])) if "STEP" in words else (0, 0)
                design["rows"].append((site, x, y, counts, steps))
            elif words[0] == "COMPONENTS":
                for statement in statements(handle):
                    found = re.search(rf"^\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|COVER)\s+"
                                      rf"\(\s*{number}\s+{number}\s*\)\s+(\w+)", statement)
                    if not found:
                        raise ValueError(f"{path}: unplaced or unreadable component '{statement.strip()[:60]}'")
                    name, master, _, x, y, orient = found.groups()
                    design["components"].append((name, master, int(x), int(y), orient))
            elif words[0] == "PINS":
                for statement in statements(handle):
                    if "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement:
                        continue
                    name = re.search(r"^\s*-\s+(\S+)", statement)
                    shape = re.search(rf"LAYER\s+(\w+)\s+\(\s*{number}\s+{number}\s*\)\s*\(\s*{number}\s+{number}\s*\)",
                                      statement)
                    place = re.search(rf"(PLACED|FIXED|COVER)\s+\(\s*{number}\s+{number}\s*\)\s+(\w+)", statement)
                    if not (name and shape and place):
                        raise ValueError(f"{path}: unplaced or unreadable pin '{statement.strip()[:60]}'")
                    x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
                    trans = db.Trans(*ORIENTATIONS[place.group(4)], int(place.group(2)), int(place.group(3)))
                    design["pins"].append((name.group(1), shape.group(1), trans * db.Box(x0, y0, x1, y1)))
            elif words[0] == "BLOCKAGES":
                for statement in statements(handle):
                    if re.search(r"-\s+PLACEMENT", statement) and "+ SOFT" not in statement \
                            and "+ PARTIAL" not in statement:
                        for values in re.findall(rf"RECT\s+\(\s*{number}\s+{number}\s*\)\s*\(\s*{number}\s+{number}\s*\)",
                                                 statement):
                            design["blockages"].append(db.Box(*(int(value) for value in values)))
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
    for key in ("units", "die"):
        if key not in design:
            raise ValueError(f"{path}: no {key}")
    return design


def placed_box(orientation, x, y, width, height):
    """The transformation that puts a master's origin where the DEF's placement puts its corner."""
    rotation = db.Trans(*orientation, 0, 0)
    box = rotation * db.Box(0, 0, width, height)
    return db.Trans(x - box.left, y - box.bottom) * rotation


def hex_colour(text):
    return int(text[1:], 16)


def macro_pin_edge(master, width, height, units):
    """The box of a macro's signal pins, made at least a micron deep so that it shows."""
    edge = db.Box()
    for rect in master["pins"]:
        edge += db.Box(*(round(value * units) for value in rect))
    if edge.empty():
        return edge
    depth = units
    if edge.width() < depth:
        edge = db.Box(edge.left - depth, edge.bottom, edge.right + depth, edge.top)
    if edge.height() < depth:
        edge = db.Box(edge.left, edge.bottom - depth, edge.right, edge.top + depth)
    return edge & db.Box(0, 0, width, height)


def pin_group(name):
    for index, (_, pattern, _) in enumerate(PIN_GROUPS):
        if pattern.match(name):
            return index
    return len(PIN_GROUPS)


def draw(design, masters, sites, title, marked, mark_label):
    units = design["units"]
    die = design["die"]
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {}
    for key in list(STYLE) + [f"pins {index}" for index in range(len(PIN_GROUPS) + 1)]:
        layers[key] = layout.layer(len(layers) + 1, 0)

    def add(key, shape):
        top.shapes(layers[key]).insert(shape)

    # rows, cells and macros
    for site, x, y, counts, steps in design["rows"]:
        if site not in sites:
            raise ValueError(f"no LEF size for site {site}")
        width, height = (round(value * units) for value in sites[site])
        add("rows", db.Box(x, y, x + (counts[0] - 1) * steps[0] + width, y + (counts[1] - 1) * steps[1] + height))
    missing = sorted({master for _, master, *_ in design["components"]
                      if master not in masters or masters[master]["size"] is None})
    if missing:
        raise ValueError(f"masters without a LEF size: {' '.join(missing[:5])}")
    counts = {"cells": 0, "marked": 0, "sram": 0, "regfile": 0, "pll": 0}
    pll_boxes = []
    for name, master_name, x, y, orient in design["components"]:
        if FILLER.match(master_name):
            continue
        master = masters[master_name]
        width, height = (round(value * units) for value in master["size"])
        trans = placed_box(ORIENTATIONS[orient], x, y, width, height)
        box = trans * db.Box(0, 0, width, height)
        if master["class"] != "BLOCK":
            kind = "marked" if name.replace("\\", "") in marked else "cells"
        elif master_name == "ring_pll":
            kind = "pll"
            pll_boxes.append(box)
        else:
            kind = "regfile" if "regfile" in master_name else "sram"
        counts[kind] += 1
        add(kind, box)
        if kind not in ("cells", "marked"):
            edge = macro_pin_edge(master, width, height, units)
            if not edge.empty():
                add("macro_pins", trans * edge)
    if len(pll_boxes) != 1:
        raise ValueError(f"{len(pll_boxes)} ring_pll instances")

    # the keep-out is the hard placement blockage around the pll
    keepouts = [box for box in design["blockages"] if box.contains(pll_boxes[0].center())]
    if not keepouts:
        raise ValueError("no placement blockage around the pll")
    add("keepout", db.Region(keepouts) - db.Region(pll_boxes[0]))

    # a tick out of the die at each pin, coloured by port group
    tick = 4 * units
    half = round(0.2 * units)
    groups = [0] * (len(PIN_GROUPS) + 1)
    for name, _, box in design["pins"]:
        index = pin_group(name)
        groups[index] += 1
        centre = box.center()
        if box.left <= die.left:
            mark = db.Box(die.left - tick, centre.y - half, die.left, centre.y + half)
        elif box.right >= die.right:
            mark = db.Box(die.right, centre.y - half, die.right + tick, centre.y + half)
        elif box.bottom <= die.bottom:
            mark = db.Box(centre.x - half, die.bottom - tick, centre.x + half, die.bottom)
        elif box.top >= die.top:
            mark = db.Box(centre.x - half, die.top, centre.x + half, die.top + tick)
        else:
            raise ValueError(f"pin {name} is not on the die edge")
        add(f"pins {index}", mark)
    add("die", die)

    # legend under the die, title over it
    legend = [("cells", "standard cells"), ("rows", "free row sites (fillers)"), ("sram", "SRAM 256x32"),
              ("regfile", "register file 128x64"), ("pll", "ring PLL"), ("keepout", "PLL keep-out")]
    if counts["marked"]:
        legend.insert(1, ("marked", mark_label))
    legend += [(f"pins {index}", f"pins: {label}") for index, (label, _, _) in enumerate(PIN_GROUPS)
               if groups[index]]
    if groups[-1]:
        legend.append((f"pins {len(PIN_GROUPS)}", "pins: other"))
    legend.append((None, f"die {die.width() / units:g} x {die.height() / units:g} um"))
    columns = 4
    swatch = 3 * units
    for position, (key, label) in enumerate(legend):
        x = die.left + round((position % columns) * die.width() / columns)
        y = die.bottom - tick - 6 * units * (1 + position // columns)
        if key:
            add(key, db.Box(x, y - swatch, x + swatch, y))
        text = db.Text(label, db.Trans(x + swatch + round(1.5 * units), y - swatch // 2))
        text.valign = db.VAlign.VAlignCenter
        add("text", text)
    if title:
        text = db.Text(title, db.Trans(die.left, die.top + tick + 3 * units))
        text.valign = db.VAlign.VAlignCenter
        add("text", text)
    return layout, top, layers, counts, groups


def render(layout, top, layers, width, output):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("text-lazy-rendering", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()
    for key, layer in layers.items():
        if key.startswith("pins "):
            position = int(key.split()[1])
            colour = PIN_GROUPS[position][2] if position < len(PIN_GROUPS) else OTHER_PIN_COLOUR
            fill, pattern, frame = colour, 0, colour
        else:
            fill, pattern, frame = STYLE[key]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = hex_colour(fill)
        properties.frame_color = hex_colour(frame or fill)
        properties.dither_pattern = pattern
        properties.width = 1
        properties.name = key
        view.insert_layer(view.end_layers(), properties)
    box = top.dbbox().enlarged(2.0)
    height = round(width * box.height() / box.width())
    view.save_image_with_options(output, width, height, 0, 2, 0, box, False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--max-bytes", type=int, default=300000)
    parser.add_argument("--title", default="")
    parser.add_argument("--mark", help="patch whose new cells are drawn in their own colour")
    parser.add_argument("--mark-label", default="cells of the patch")
    arguments = parser.parse_args()

    try:
        masters, sites = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        marked = set()
        if arguments.mark:
            with open(arguments.mark) as handle:
                marked = {line.split()[1] for line in handle if line.startswith("cell ")}
            if not marked:
                raise ValueError(f"{arguments.mark} names no cell")
        layout, top, layers, counts, groups = draw(design, masters, sites, arguments.title, marked,
                                                   arguments.mark_label)
        if marked and counts["marked"] != len(marked):
            raise ValueError(f"{counts['marked']} of the {len(marked)} cells of {arguments.mark} are in the DEF")
        render(layout, top, layers, arguments.width, arguments.output)
        with open(arguments.output, "rb") as handle:
            picture = handle.read()
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"layout picture: could not run: {error}")
        return 1
    if picture[:8] != b"\x89PNG\r\n\x1a\n":
        print(f"layout picture: {arguments.output} is no PNG")
        return 1
    width, height = struct.unpack(">II", picture[16:24])
    pins = ", ".join(f"{groups[index]} {label}" for index, (label, _, _) in enumerate(PIN_GROUPS))
    print(f"layout picture: {arguments.output}, {width} x {height} pixels, {len(picture)} bytes; "
          f"{counts['cells']} cells, {counts['marked']} marked, {counts['sram']} SRAMs, {counts['regfile']} register files, "
          f"{counts['pll']} PLL; pins {pins}, {groups[-1]} other")
    if len(picture) > arguments.max_bytes:
        print(f"layout picture: {len(picture)} bytes, over the limit of {arguments.max_bytes}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
