#!/usr/bin/env python3
"""Reports the static IR drop of the PLL supply pair from a sign-off run's logs and holds it to 2%.

A missing log, a log without its figures or a figure that can't be read fails.
"""
import re
import sys
from pathlib import Path

LIMIT_PCT = 2.0
NETS = ("VDD_PLL", "VSS_PLL")


def read_drop(log):
    text = log.read_text()
    percent = re.search(r"^Percentage drop\s*:\s*(\S+)\s*%", text, re.M)
    volts = re.search(r"^Worstcase IR drop\s*:\s*(\S+)\s*V", text, re.M)
    if not percent or not volts:
        raise ValueError(f"{log}: no drop figures")
    return float(percent[1]), float(volts[1])


def main():
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/full/ir")
    failed = 0
    for net in NETS:
        try:
            percent, volts = read_drop(folder / f"{net}.log")
        except (OSError, ValueError) as error:
            print(f"pll_ir: FAIL, {net}: {error}")
            failed += 1
            continue
        verdict = "pass" if percent <= LIMIT_PCT else "FAIL"
        print(f"pll_ir: {verdict}, {net} {percent:.2f}% ({volts * 1e3:.2f} mV), limit {LIMIT_PCT:g}%")
        failed += verdict != "pass"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
