#!/usr/bin/env python3
"""Prints the VDD and VSS feed points of the sign-off configuration's [power] table.

Bumps stand on a 40 um grid with VDD and VSS 20 um apart. Each bump's 16 um pad covers four M9 straps of its
net (flow/pdn.tcl), and is modelled as four feed points on each strap, 4 um apart along it. The PLL pair has one
bump a net over its own end of the macro's north half, whose pad covers two of that net's four straps.

The defaults are the release 1.0 outline's. A larger outline takes more columns, each with its whole pad over
the die, and the PLL's straps move with the macro (--pll-shift, its move east in um).
"""
import argparse

PITCH = 40.0
FIRST_VDD_X = 11.41
ROWS_Y = [12.5 + PITCH * row for row in range(4)]
COLUMNS = 7
STRAP_OFFSETS = [-6.75, -2.25, 2.25, 6.75]
ALONG = [-6.0, -2.0, 2.0, 6.0]


def points(first_x, columns):
    found = []
    for y in ROWS_Y:
        for column in range(columns):
            x = first_x + PITCH * column
            for offset in STRAP_OFFSETS:
                for step in ALONG:
                    found.append((x + offset, y + step))
    return found


# PLL pair: strap centres under each pad, and the pad's centre along the straps
PLL_STRAPS = {"VDD_PLL": [76.304, 86.304], "VSS_PLL": [101.304, 111.304]}
PLL_PAD_Y = 32.16


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--vdd-columns", type=int, default=COLUMNS)
    parser.add_argument("--vss-columns", type=int, default=COLUMNS)
    parser.add_argument("--pll-shift", type=float, default=0.0)
    arguments = parser.parse_args()
    options = ""
    if (arguments.vdd_columns, arguments.vss_columns, arguments.pll_shift) != (COLUMNS, COLUMNS, 0.0):
        options = (f" --vdd-columns {arguments.vdd_columns} --vss-columns {arguments.vss_columns}"
                   f" --pll-shift {arguments.pll_shift:g}")
    print(f"# feed points written by scripts/bump_sources.py{options}")
    for net, first, columns in (("VDD", FIRST_VDD_X, arguments.vdd_columns),
                                ("VSS", FIRST_VDD_X + PITCH / 2, arguments.vss_columns)):
        rows = points(first, columns)
        print(f"sources.{net} = [")
        for start in range(0, len(rows), 8):
            print("  " + " ".join(f'["M9", {x:.2f}, {y:.2f}],' for x, y in rows[start:start + 8]))
        print("]")
    for net, straps in PLL_STRAPS.items():
        rows = [(x + arguments.pll_shift, PLL_PAD_Y + step) for x in straps for step in ALONG]
        print(f"sources.{net} = [")
        print("  " + " ".join(f'["M9", {x:.3f}, {y:.2f}],' for x, y in rows))
        print("]")


if __name__ == "__main__":
    main()
