#!/usr/bin/env python3
"""Cell counts, area and threshold shares of a gate netlist or a final DEF, from its Liberty files."""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter

TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[{}();:,\n]|[^\s{}();:,"]+')
STATEMENT_SKIP = ("input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)$", re.S)
COMPONENT = re.compile(
    r"-\s+(\S+)\s+(\S+)"
    r"(?:\s+\+\s+(?:SOURCE\s+(?:NETLIST|DIST|USER|TIMING)"
    r"|(?:PLACED|FIXED|COVER)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+F?[NSEW]|UNPLACED"
    r"|HALO(?:\s+SOFT)?(?:\s+-?\d+){4}|WEIGHT\s+\d+|REGION\s+\S+|EEQMASTER\s+\S+))*\s*")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_(SL|L|R|SRAM)$")


class ParseError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def parse_liberty(path):
    """{cell: {area, sequential, clock_gate, inputs, outputs}} of one Liberty file."""
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    cells, stack, at = {}, [], 0
    cell = pin = None
    while at < len(tokens):
        word = tokens[at]
        if word in ("\n", ";"):
            at += 1
            continue
        if word == "}":
            if not stack:
                raise ParseError(f"{path}: unbalanced braces")
            closed = stack.pop()
            if closed == "cell":
                cell = None
            elif closed in ("pin", "bus") and stack and stack[-1] == "cell":
                pin = None
            at += 1
            continue
        if word in "{();:,":
            raise ParseError(f"{path}: unexpected '{word}' near token {at}")
        following = tokens[at + 1] if at + 1 < len(tokens) else ""
        if following == ":":
            end = at + 2
            while end < len(tokens) and tokens[end] not in (";", "\n", "}"):
                end += 1
            if end == at + 2:
                raise ParseError(f"{path}: attribute {word} has no value")
            value = " ".join(tokens[at + 2:end]).strip('"')
            if cell is not None and stack[-1] == "cell" and word == "area":
                cell["area"] = float(value)
            elif cell is not None and stack[-1] == "cell" and word == "clock_gating_integrated_cell":
                cell["clock_gate"] = True
            elif pin is not None and word == "direction":
                pin["direction"] = value
            elif pin is not None and word == "function":
                pin["function"] = value
            at = end + 1 if end < len(tokens) and tokens[end] != "}" else end
            continue
        if following != "(":
            raise ParseError(f"{path}: cannot read '{word} {following}' near token {at}")
        depth, end = 0, at + 1
        while end < len(tokens):
            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
            if depth == 0:
                break
            end += 1
        if end >= len(tokens):
            raise ParseError(f"{path}: group {word} is not closed")
        arguments = [token.strip('"') for token in tokens[at + 2:end] if token not in (",", "\n")]
        after_at = end + 1
        while after_at < len(tokens) and tokens[after_at] == "\n":
            after_at += 1
        after = tokens[after_at] if after_at < len(tokens) else ""
        if after == "{":
            stack.append(word)
            if word == "cell" and len(stack) == 2:
                cell = {"area": None, "sequential": False, "clock_gate": False, "pins": {}}
                cells[arguments[0]] = cell
            elif word in ("ff", "latch", "ff_bank", "latch_bank") and cell is not None:
                cell["sequential"] = True
            elif word in ("pin", "bus") and cell is not None and stack[-2] == "cell":
                pin = {"direction": None, "function": None}
                cell["pins"][arguments[0]] = pin
            at = after_at + 1
        elif after in (";", "}") or tokens[end + 1] == "\n":
            at = after_at + 1 if after == ";" else end + 1
        else:
            raise ParseError(f"{path}: group {word} is followed by '{after}'")
    if stack:
        raise ParseError(f"{path}: {len(stack)} groups are not closed")
    if not cells:
        raise ParseError(f"{path}: no cell")
    for name, cell in cells.items():
        if cell["area"] is None:
            raise ParseError(f"{path}: cell {name} has no area")
    return cells


def kind_of(name, cell):
    """macro, clock_gate, flop, tie, buffer, inverter or logic."""
    if "_ASAP7_" not in name:
        return "macro"
    if cell["clock_gate"]:
        return "clock_gate"
    if cell["sequential"]:
        return "flop"
    inputs = [pin for pin, one in cell["pins"].items() if one["direction"] == "input"]
    outputs = [one for one in cell["pins"].values() if one["direction"] == "output"]
    if not inputs and outputs and all((one["function"] or "").strip("() ") in ("0", "1") for one in outputs):
        return "tie"
    if len(inputs) == 1 and len(outputs) == 1:
        function = (outputs[0]["function"] or "").replace(" ", "").strip("()")
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
            return "inverter"
    return "logic"


def threshold_of(name):
    found = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", name)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}[found[1]] if found else None


def parse_netlist(path, top):
    """{instance: cell} of the top module of a flat gate netlist."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", read_text(path), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not modules:
        raise ParseError(f"{path}: no module")
    bodies = {name: body for name, _, body in modules}
    if top is None:
        top = modules[-1][0]
    if top not in bodies:
        raise ParseError(f"{path}: no module {top}")
    leftover = re.sub(r"\bmodule\s+(\\\S+|\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\);(.*?)\bendmodule\b", "", text, flags=re.S)
    if leftover.strip():
        raise ParseError(f"{path}: text outside a module: {leftover.strip()[:60]}")
    instances = {}
    for number, statement in enumerate(bodies[top].split(";")):
        statement = statement.strip()
        if not statement or statement.split()[0] in STATEMENT_SKIP:
            continue
        found = INSTANCE.match(statement)
        if not found or not re.fullmatch(r"\s*(\.\s*(\\\S+\s|[\w$]+)\s*\([^()]*\)\s*,?\s*)*", found[3]):
            raise ParseError(f"{path}: cannot read statement {number}: {statement[:80]}")
        instances[found[2]] = found[1]
    if not instances:
        raise ParseError(f"{path}: module {top} has no instances")
    return instances


def parse_def(path, top):
    """{component: master} of a DEF, read strictly inside COMPONENTS."""
    instances, body, design, declared, state = {}, [], None, None, "header"
    with (gzip.open if path.endswith(".gz") else open)(path, "rt") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if state == "header":
                if words[:1] == ["DESIGN"] and len(words) == 3:
                    design = words[1]
                elif words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise ParseError(f"{path}:{number}: cannot read '{line.strip()}'")
                    declared, state = int(words[1]), "components"
            elif state == "components":
                if words == ["END", "COMPONENTS"]:
                    state = "rest"
                elif words and not words[0].startswith("#"):
                    body.append(line)
            elif words[:1] == ["COMPONENTS"]:
                raise ParseError(f"{path}:{number}: second COMPONENTS section")
            elif words == ["END", "DESIGN"]:
                state = "done"
            elif words and state == "done":
                raise ParseError(f"{path}:{number}: text after END DESIGN")
    if state != "done":
        raise ParseError(f"{path}: {'no COMPONENTS section' if declared is None else 'ends before END DESIGN'}")
    if top is not None and design != top:
        raise ParseError(f"{path}: design is {design}, not {top}")

    # a component may span lines, so statements are cut at semicolons
    statements = "".join(body).split(";")
    if statements[-1].strip():
        raise ParseError(f"{path}: COMPONENTS ends inside a statement: {statements[-1].strip()[:80]}")
    for statement in statements[:-1]:
        found = COMPONENT.fullmatch(statement.strip())
        if not found:
            raise ParseError(f"{path}: cannot read component: {' '.join(statement.split())[:80]}")
        if found[1] in instances:
            raise ParseError(f"{path}: component {found[1]} is listed twice")
        instances[found[1]] = found[2]
    if len(instances) != declared:
        raise ParseError(f"{path}: COMPONENTS declares {declared} but lists {len(instances)}")
    if not instances:
        raise ParseError(f"{path}: no components")
    return instances


def default_libraries():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise ParseError("FLOW_HOME is not set, so the kit's Liberty files can't be found; name them with --lib")
    nldm = os.path.join(home, "platforms", "asap7", "lib", "NLDM")
    libraries = sorted(glob.glob(os.path.join(nldm, "asap7sc7p5t_*_[LRS]*VT_SS_nldm_*.lib*")))
    libraries = [path for path in libraries if "SRAM" not in path and "FAKE" not in path]
    libraries += [os.path.join(nldm, "fakeram7_256x32.lib"), os.path.join(nldm, "fakeregfile_128x64.lib"), "views/ring_pll_ss.lib"]
    return libraries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate netlist (.v) or final layout (.def, .def.gz)")
    parser.add_argument("--top", help="top module or DEF design (default: the last module, any design)")
    parser.add_argument("--lib", action="append", help="Liberty file, repeated (default: the kit's SS files and the macros')")
    parser.add_argument("--slvt-limit", type=float, help="fail if SLVT cells exceed this percentage of the standard cells")
    options = parser.parse_args()

    try:
        libraries = options.lib or default_libraries()
        cells = {}
        for path in libraries:
            if not os.path.isfile(path):
                raise ParseError(f"{path}: no such Liberty file")
            for name, cell in parse_liberty(path).items():
                cells.setdefault(name, cell)
        if re.search(r"\.def(\.gz)?$", options.design):
            instances = parse_def(options.design, options.top)
        else:
            instances = parse_netlist(options.design, options.top)
    except (ParseError, OSError, ValueError) as error:
        print(f"cell_report: {error}", file=sys.stderr)
        return 2

    # fillers, taps and decaps have no Liberty view and carry no signal
    physical = Counter(PHYSICAL.match(cell)[1] for cell in instances.values() if PHYSICAL.match(cell))
    instances = {name: cell for name, cell in instances.items() if not PHYSICAL.match(cell)}

    unknown = sorted({cell for cell in instances.values() if cell not in cells})
    if unknown:
        print(f"cell_report: {len(unknown)} cells have no Liberty view: {', '.join(unknown[:5])}", file=sys.stderr)
        return 2
    flavourless = sorted({cell for cell in instances.values() if "_ASAP7_" in cell and threshold_of(cell) is None})
    if flavourless:
        print(f"cell_report: {len(flavourless)} cells have no threshold flavour: {', '.join(flavourless[:5])}", file=sys.stderr)
        return 2

    kinds, areas, thresholds = Counter(), Counter(), Counter()
    for cell in instances.values():
        kind = kind_of(cell, cells[cell])
        kinds[kind] += 1
        areas[kind] += cells[cell]["area"]
        if kind != "macro":
            thresholds[threshold_of(cell)] += 1

    standard = sum(count for kind, count in kinds.items() if kind != "macro")
    if not standard:
        print(f"cell_report: {options.design} has no standard cells to count", file=sys.stderr)
        return 2
    rows = [
        ("instances", len(instances), sum(areas.values())),
        ("macros", kinds["macro"], areas["macro"]),
        ("standard cells", standard, sum(area for kind, area in areas.items() if kind != "macro")),
        ("flops", kinds["flop"], areas["flop"]),
        ("clock gates", kinds["clock_gate"], areas["clock_gate"]),
        ("buffers", kinds["buffer"], areas["buffer"]),
        ("inverters", kinds["inverter"], areas["inverter"]),
        ("ties", kinds["tie"], areas["tie"]),
        ("logic cells", standard - kinds["buffer"] - kinds["tie"], standard and
         sum(area for kind, area in areas.items() if kind not in ("macro", "buffer", "tie"))),
    ]
    print(f"{'':16} {'count':>8} {'area um2':>11}")
    for label, count, area in rows:
        print(f"{label:16} {count:8d} {area:11.1f}")
    if physical:
        names = ", ".join(f"{name}* {count}" for name, count in sorted(physical.items()))
        print(f"{'physical only':16} {sum(physical.values()):8d}   not counted ({names})")
    print()
    for threshold in ("LVT", "RVT", "SLVT", "SRAM"):
        share = 100.0 * thresholds[threshold] / standard
        print(f"{threshold:16} {thresholds[threshold]:8d} {share:10.1f}%")
    slvt = 100.0 * thresholds["SLVT"] / standard
    if options.slvt_limit is not None and slvt > options.slvt_limit:
        print(f"cell_report: SLVT share {slvt:.2f}% ({thresholds['SLVT']} of {standard} cells) is over {options.slvt_limit:g}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
