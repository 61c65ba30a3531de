#!/usr/bin/env python3
"""Holds the routed flow's own reports to zero overflow, no router violation and no negative slack.

A miss passes only while signoff/pending lists its key (flow_overflow, flow_drc, flow_antenna, flow_setup,
flow_hold). A missing report, an unreadable line or a missing figure fails.
"""
import sys
from pathlib import Path


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) < 2:
            raise ValueError(f"{path}:{number}: no value in '{line}'")
        try:
            figures[words[0]] = [float(word) for word in words[1:]]
        except ValueError:
            raise ValueError(f"{path}:{number}: unreadable '{line}'")
    return figures


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    # --extracted judges the final setup and hold on the sign-off extraction of 6_final_extracted.txt
    extracted = "--extracted" in sys.argv[1:]
    arguments = [argument for argument in sys.argv[1:] if argument != "--extracted"]
    results = Path(arguments[0] if arguments else "build/stirling_vse")
    pending = pending_keys(Path(arguments[1] if len(arguments) > 1 else "signoff/pending"))
    # a layout made by the ECO stages on a routed database has no full global route, so no overflow count
    eco = (results / "1_patched.txt").exists()
    try:
        if eco:
            routed = read_figures(results / "1_patched.txt") | read_figures(results / "5_eco.txt")
        else:
            routed = read_figures(results / "5_route.txt") | read_figures(results / "5_global.txt") \
                | read_figures(results / "5_eco.txt")
        # the ECO's final setup and hold are judged on the sign-off extraction, as its repair is
        final = read_figures(results / ("6_final_extracted.txt" if eco or extracted else "6_final.txt"))
    except (OSError, ValueError) as error:
        print(f"check_flow: FAIL, cannot read the reports: {error}")
        return 1

    rules = [] if eco else [("flow_overflow", routed, "overflow_gcells", lambda value: value == 0)]
    if eco:
        print("flow_overflow: not judged, the ECO routes only the nets it touched and counts no gcell overflow")
    rules += [
        ("flow_drc", routed, "drc_violations", lambda value: value == 0),
        ("flow_antenna", routed, "antenna_violations", lambda value: value == 0),
        ("flow_setup", final, "wns_ps", lambda value: value >= 0),
        ("flow_hold", final, "hold_wns_ps", lambda value: value >= 0),
    ]
    failed = 0
    for key, figures, name, good in rules:
        if name not in figures:
            print(f"{key}: FAIL, {name} missing from the reports")
            failed += 1
            continue
        value = figures[name][0]
        if good(value):
            print(f"{key}: pass, {name} {value:g}")
        elif key in pending:
            print(f"{key}: open, {name} {value:g} (listed in signoff/pending)")
        else:
            print(f"{key}: FAIL, {name} {value:g}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
