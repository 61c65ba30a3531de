#!/usr/bin/env python3
"""Writes a derivative's pin table from the release 1.0 table, for the derivative's outline.

Every signal pin keeps its edge, layer, shape and place in the order along its edge. The 1.0 rules carry over
by scaling: a pin on the west or east edge keeps its height as a share of the die's height, so the streams
stay on the middle third, and a pin on the north edge keeps its distance from the west corner as a share of the
die's width. clk_ref keeps its distance west of the PLL keep-out, which moves with the PLL to a third of the
new width. Each centre goes to the nearest track of its layer, and then to the next track on where that would
put it at or before the pin ahead of it on its edge, or within one track of the pin ahead on its own layer.

The outline follows the floorplan's rules: rows of 0.27 um, a 2.16 um core margin, a 2:1 die, and the 40 um
PLL placed a third of the way along the south edge on a 1.728 um step, with its 5 um keep-out.
"""
import argparse
import csv
import sys

HEADER = "name,layer,edge,x0,y0,x1,y1"
UNITS = 1000
ROW = 0.27
MARGIN = 2.16
PLL_SIZE = 40.0
PLL_STEP = 1.728
KEEPOUT = 5.0
# (offset, pitch) in um of each pin layer's tracks across its edge: horizontal layers in y, vertical ones in x
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}


def fail(text):
    print(f"derive_pin_table: {text}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 3 or lines[1] != HEADER:
        fail(f"{path}: no pin table header on its second line")
    pins = []
    for number, fields in enumerate(csv.reader(lines[2:]), 3):
        if len(fields) != 7:
            fail(f"{path}:{number}: {len(fields)} fields, not 7")
        name, layer, edge = fields[:3]
        try:
            box = [int(value) for value in fields[3:]]
        except ValueError:
            fail(f"{path}:{number}: a rectangle that is not in whole database units")
        if layer not in TRACKS:
            fail(f"{path}:{number}: pin {name} on {layer}, which has no track rule here")
        if edge not in ("west", "east", "north", "south"):
            fail(f"{path}:{number}: pin {name} on edge {edge}")
        pins.append({"name": name, "layer": layer, "edge": edge, "box": box})
    if not pins:
        fail(f"{path}: no pins")
    return pins


def outline(rows):
    die_height = rows * ROW + 2 * MARGIN
    die_width = 2 * die_height
    pll_x = round((die_width / 3.0 - PLL_SIZE / 2) / PLL_STEP) * PLL_STEP
    return die_width, die_height, pll_x - KEEPOUT


def along(pin):
    x0, y0, x1, y1 = pin["box"]
    if pin["edge"] in ("west", "east"):
        return (y0 + y1) / 2.0
    return (x0 + x1) / 2.0


def order_key(pin):
    return (along(pin), pin["layer"], pin["name"])


def snap(value, layer, after):
    offset, pitch = TRACKS[layer]
    track = round((value / UNITS - offset) / pitch)
    while (offset + track * pitch) * UNITS <= after + 1e-6:
        track += 1
    return round((offset + track * pitch) * UNITS)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("reference", help="the release 1.0 pin table (flow/pins.csv)")
    parser.add_argument("output", help="the derivative's pin table")
    parser.add_argument("--rows", type=int, required=True, help="the derivative's rows, as its flow settings give")
    arguments = parser.parse_args()

    pins = read_table(arguments.reference)
    width = max(pin["box"][2] for pin in pins if pin["edge"] == "east")
    height = max(pin["box"][3] for pin in pins if pin["edge"] == "north")
    reference_keepout = outline(round((height / UNITS - 2 * MARGIN) / ROW))[2] * UNITS
    if abs(width - 2 * height) > 1:
        fail(f"reference die {width / UNITS} x {height / UNITS} um is not the 2:1 outline")
    new_width, new_height, new_keepout = outline(arguments.rows)
    new_width, new_height, new_keepout = (round(value * UNITS) for value in (new_width, new_height, new_keepout))

    placed = {}
    for edge in ("west", "east", "north", "south"):
        on_edge = sorted((pin for pin in pins if pin["edge"] == edge), key=order_key)
        keys = [order_key(pin)[:2] for pin in on_edge]
        if len(set(keys)) != len(keys):
            fail(f"two {edge} pins on one layer at one place in the reference")
        last_any = -1
        last_layer = {}
        for pin in on_edge:
            x0, y0, x1, y1 = pin["box"]
            centre = along(pin)
            if pin["name"] == "clk_ref":
                target = new_keepout - (reference_keepout - centre)
            elif edge in ("west", "east"):
                target = centre * new_height / height
            else:
                target = centre * new_width / width
            offset, pitch = TRACKS[pin["layer"]]
            after = max(last_any, last_layer.get(pin["layer"], -1) + pitch * UNITS - 1)
            new_centre = snap(target, pin["layer"], after)
            last_any = new_centre
            last_layer[pin["layer"]] = new_centre
            if edge in ("west", "east"):
                half = (y1 - y0) / 2
                depth = x1 - x0
                new_x0 = 0 if edge == "west" else new_width - depth
                box = (new_x0, round(new_centre - half), new_x0 + depth, round(new_centre + half))
            else:
                half = (x1 - x0) / 2
                depth = y1 - y0
                new_y0 = new_height - depth if edge == "north" else 0
                box = (round(new_centre - half), new_y0, round(new_centre + half), new_y0 + depth)
            if min(box) < 0 or box[2] > new_width or box[3] > new_height:
                fail(f"pin {pin['name']} falls off the {edge} edge at {box}")
            placed[pin["name"]] = box

    # the new table keeps each edge's order and every pin's edge and layer
    for edge in ("west", "east", "north", "south"):
        old = [pin["name"] for pin in sorted((p for p in pins if p["edge"] == edge), key=order_key)]
        new = sorted(old, key=lambda name: (along({"edge": edge, "box": placed[name]}), name))
        if old != new:
            fail(f"the {edge} edge's order changed")

    with open(arguments.output, "w") as handle:
        handle.write(f"# generated by scripts/derive_pin_table.py from {arguments.reference} for {arguments.rows} rows, "
                     f"die {new_width / UNITS:.3f} x {new_height / UNITS:.3f} um; rectangles in database units, "
                     f"{UNITS} to the um\n")
        handle.write(HEADER + "\n")
        for pin in pins:
            handle.write(",".join([pin["name"], pin["layer"], pin["edge"], *(str(v) for v in placed[pin["name"]])]) + "\n")
    counts = {edge: sum(1 for pin in pins if pin["edge"] == edge) for edge in ("west", "east", "north", "south")}
    print(f"derived pin table: {len(pins)} pins, " + ", ".join(f"{n} {edge}" for edge, n in counts.items()) +
          f", die {new_width / UNITS:.3f} x {new_height / UNITS:.3f} um")


if __name__ == "__main__":
    main()
