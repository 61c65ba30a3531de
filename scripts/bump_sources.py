#!/usr/bin/env python3
"""Prints the VDD and VSS feed points of the sign-off configuration's [power] table.

Bumps stand on a 40 um grid with VDD and VSS 20 um apart. Each bump's 16 um pad covers four M9 straps of its
net (flow/pdn.tcl), and is modelled as four feed points on each strap, 4 um apart along it.
"""

PITCH = 40.0
FIRST_VDD_X = 11.41
ROWS_Y = [12.5 + PITCH * row for row in range(4)]
COLUMNS = 7
STRAP_OFFSETS = [-6.75, -2.25, 2.25, 6.75]
ALONG = [-6.0, -2.0, 2.0, 6.0]


def points(first_x):
    found = []
    for y in ROWS_Y:
        for column in range(COLUMNS):
            x = first_x + PITCH * column
            for offset in STRAP_OFFSETS:
                for step in ALONG:
                    found.append((x + offset, y + step))
    return found


def main():
    print("# feed points written by scripts/bump_sources.py")
    for net, first in (("VDD", FIRST_VDD_X), ("VSS", FIRST_VDD_X + PITCH / 2)):
        rows = points(first)
        print(f"sources.{net} = [")
        for start in range(0, len(rows), 8):
            print("  " + " ".join(f'["M9", {x:.2f}, {y:.2f}],' for x, y in rows[start:start + 8]))
        print("]")


if __name__ == "__main__":
    main()
