#!/usr/bin/env python3
"""Holds a layout's signal pins to a pin table and to the edge, layer and order of a reference table.

Every pin of the layout (DEF) must stand exactly where the table puts it, on the table's layer and fixed. Every
pin must also keep the reference table's edge and layer, and the pins along each edge must come in the
reference's order.
"""
import argparse
import csv
import re
import sys

HEADER = "name,layer,edge,x0,y0,x1,y1"


def read_table(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 3 or lines[1] != HEADER:
        raise ValueError(f"{path}: no pin table header on its second line")
    pins = {}
    for number, fields in enumerate(csv.reader(lines[2:]), 3):
        if len(fields) != 7:
            raise ValueError(f"{path}:{number}: {len(fields)} fields, not 7")
        pins[fields[0]] = (fields[1], fields[2], tuple(int(value) for value in fields[3:]))
    return pins


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    pins = {}
    for statement in section.group(1).split(";"):
        if not statement.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            raise ValueError(f"{path}: unreadable pin statement '{statement.strip()[:60]}'")
        pin = {"special": "+ SPECIAL" in statement}
        pins[head.group(1)] = pin
        if pin["special"]:
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        places = re.findall(r"\+ (FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if len(layers) != 1 or len(places) != 1:
            raise ValueError(f"{path}: pin {head.group(1)} has {len(layers)} shapes and {len(places)} places, not one")
        pin["layer"] = layers[0][0]
        pin["shape"] = [int(value) for value in layers[0][1:]]
        pin["status"] = places[0][0]
        pin["at"] = [int(places[0][1]), int(places[0][2])]
        pin["orient"] = places[0][3]
    return pins


def placed_box(pin):
    x0, y0, x1, y1 = pin["shape"]
    x, y = pin["at"]
    if pin["orient"] != "N":
        raise ValueError(f"pin in orientation {pin['orient']}, which this check does not read")
    return (x + x0, y + y0, x + x1, y + y1)


def along(edge, box):
    return (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the table whose edges, layers and order hold (flow/pins.csv)")
    parser.add_argument("table", help="the layout's own pin table")
    parser.add_argument("def_file", help="the layout")
    arguments = parser.parse_args()
    misses = []
    try:
        reference = read_table(arguments.reference)
        table = read_table(arguments.table)
        layout = {name: pin for name, pin in read_def(arguments.def_file).items() if not pin["special"]}
        if set(reference) != set(table) or set(table) != set(layout):
            misses.append(f"pin names differ: {len(reference)} in the reference, {len(table)} in the table, "
                          f"{len(layout)} signal pins in the layout")
        for name in sorted(set(table) & set(layout)):
            pin = layout[name]
            if "shape" not in pin or "at" not in pin:
                misses.append(f"{name}: no shape or place in the layout")
                continue
            layer, edge, box = table[name]
            if pin["layer"] != layer or placed_box(pin) != box:
                misses.append(f"{name}: {pin['layer']} {placed_box(pin)} in the layout, {layer} {box} in the table")
            if pin["status"] != "FIXED":
                misses.append(f"{name}: {pin['status']}, not FIXED")
            if name in reference and reference[name][:2] != (layer, edge):
                misses.append(f"{name}: {layer} on the {edge} edge, {reference[name][0]} on the {reference[name][1]} "
                              f"edge in the reference")
        for edge in ("west", "east", "north", "south"):
            names = [name for name in reference if reference[name][1] == edge]
            old = sorted(names, key=lambda name: (along(edge, reference[name][2]), reference[name][0], name))
            present = [name for name in names if name in layout and "at" in layout[name]]
            new = sorted(present, key=lambda name: (along(edge, placed_box(layout[name])), layout[name]["layer"], name))
            if [name for name in old if name in present] != new:
                first = next(i for i, (a, b) in enumerate(zip([n for n in old if n in present], new)) if a != b)
                misses.append(f"the {edge} edge's order differs from the reference from pin {first} on ({new[first]})")
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"pin order: cannot check: {error}")
        sys.exit(1)
    for miss in misses[:20]:
        print(f"MISS {miss}")
    if misses:
        print(f"pin order: {len(misses)} misses")
        sys.exit(1)
    print(f"pin order: {len(layout)} signal pins where {arguments.table} puts them, fixed, with the edges, layers and "
          f"order of {arguments.reference}")


if __name__ == "__main__":
    main()
