#!/usr/bin/env python3
"""Reports the static IR drop of supply nets from a sign-off run's logs and holds it to a limit.

By default the PLL supply pair is held to 2%. --nets and --limit name other nets and a tighter limit,
such as every net at 1.8% for a grade that keeps 10% of the limit in hand. A missing log, a log
without its figures or a figure that can't be read fails.
"""
import argparse
import re
import sys
from pathlib import Path


def read_drop(log):
    text = log.read_text()
    percent = re.search(r"^Percentage drop\s*:\s*(\S+)\s*%", text, re.M)
    volts = re.search(r"^Worstcase IR drop\s*:\s*(\S+)\s*V", text, re.M)
    if not percent or not volts:
        raise ValueError(f"{log}: no drop figures")
    return float(percent[1]), float(volts[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", nargs="?", default="build/signoff/full/ir")
    parser.add_argument("--nets", nargs="+", default=["VDD_PLL", "VSS_PLL"])
    parser.add_argument("--limit", type=float, default=2.0)
    args = parser.parse_args()
    folder = Path(args.folder)
    failed = 0
    for net in args.nets:
        try:
            percent, volts = read_drop(folder / f"{net}.log")
        except (OSError, ValueError) as error:
            print(f"pll_ir: FAIL, {net}: {error}")
            failed += 1
            continue
        verdict = "pass" if percent <= args.limit else "FAIL"
        print(f"pll_ir: {verdict}, {net} {percent:.2f}% ({volts * 1e3:.2f} mV), limit {args.limit:g}%")
        failed += verdict != "pass"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
