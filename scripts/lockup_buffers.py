#!/usr/bin/env python3
"""Copies a netlist with each scan lockup latch written as a buffer from D to Q.

Used where a proof of functional mode pairs registers with a netlist that has no scan: the lockup latches pass
only scan data. Any other latch, or a lockup latch without D or Q, exits 1.
"""
import re
import sys

LATCH = re.compile(r"^(\s*)(DLLx\d+_ASAP7_75t_[RL]|DHLx\d+_ASAP7_75t_[RL])\s+(\S+)\s*\((.*?)\);", re.M | re.S)


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    problems = []
    count = 0

    def replace(match):
        nonlocal count
        indent, master, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", body))
        if not name.startswith("scan_lockup_") or "D" not in pins or "Q" not in pins:
            problems.append(f"{master} {name}")
            return match.group(0)
        count += 1
        return f"{indent}BUFx2_ASAP7_75t_R {name} (.A({pins['D'].strip()}), .Y({pins['Q'].strip()}));"

    text = LATCH.sub(replace, text)
    if problems:
        print(f"lockup buffers: latches other than scan lockups: {', '.join(problems[:5])}")
        return 1
    open(target, "w").write(text)
    print(f"lockup buffers: {count} scan lockup latches written as buffers into {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
