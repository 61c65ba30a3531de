import argparse
import os
import re
import sys


class Unparsed(Exception):
    pass


def verilog_ports(path, module):
    with open(path) as handle:
        text = ""
        for line in handle:
            text += re.sub(r"//.*", "", line)
            if re.search(r"^\s*(wire|reg|assign|endmodule)\b", line) and f"module {module}" in text:
                break
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    header = re.search(rf"\bmodule\s+{re.escape(module)}\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*)", text, re.S)
    if not header:
        raise Unparsed(f"{path}: no module {module}")
    order = []
    ports = {}
    for item in header.group(2).split(","):
        item = item.strip()
        ansi = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", item)
        if ansi:
            direction, msb, lsb, name = ansi.groups()
            ports[name] = (direction, msb, lsb)
            order.append(name)
        elif re.fullmatch(r"\w+", item):
            order.append(item)
        else:
            raise Unparsed(f"{path}: port list item {item!r}")
    for statement in header.group(3).split(";"):
        statement = statement.strip()
        found = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+)", statement)
        if not found:
            continue
        direction, msb, lsb, names = found.groups()
        for name in re.split(r"\s*,\s*", names.strip()):
            if name in ports:
                raise Unparsed(f"{path}: port {name} declared twice")
            ports[name] = (direction, msb, lsb)
    undeclared = [name for name in order if name not in ports]
    if undeclared:
        raise Unparsed(f"{path}: ports without a direction: {' '.join(undeclared)}")
    extra = [name for name in ports if name not in order]
    if extra:
        raise Unparsed(f"{path}: declared but not in the port list: {' '.join(extra)}")
    return {name: (direction, None if msb is None else (int(msb), int(lsb))) for name, (direction, msb, lsb) in ports.items()}


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield match.group(0)


def unquoted(token):
    return token[1:-1] if token.startswith('"') else token


def liberty_groups(path):
    with open(path) as handle:
        tokens = list(liberty_tokens(handle.read()))
    position = 0

    def group():
        nonlocal position
        kind = tokens[position]
        if tokens[position + 1] != "(":
            raise Unparsed(f"{path}: group {kind} without arguments")
        end = tokens.index(")", position)
        arguments = [unquoted(token) for token in tokens[position + 2:end] if token != ","]
        if tokens[end + 1] != "{":
            raise Unparsed(f"{path}: group {kind}({', '.join(arguments)}) without a body")
        position = end + 2
        attributes = {}
        children = []
        while tokens[position] != "}":
            name = tokens[position]
            following = tokens[position + 1]
            if following == ":":
                if tokens[position + 2] in "{}();:,":
                    raise Unparsed(f"{path}: in {kind}({', '.join(arguments)}): {name} has no value")
                attributes[name] = unquoted(tokens[position + 2])
                position += 3
                if tokens[position] == ";":
                    position += 1
            elif following == "(":
                end = tokens.index(")", position)
                if tokens[end + 1] == "{":
                    children.append(group())
                else:
                    position = end + 1
                    if tokens[position] == ";":
                        position += 1
            else:
                raise Unparsed(f"{path}: in {kind}({', '.join(arguments)}): {name} {following}")
        position += 1
        return {"kind": kind, "arguments": arguments, "attributes": attributes, "children": children}

    try:
        library = group()
    except (IndexError, ValueError) as error:
        raise Unparsed(f"{path}: ends inside a group ({error})")
    if library["kind"] != "library":
        raise Unparsed(f"{path}: first group is {library['kind']}, not library")
    return library


def liberty_ports(path, cell_name):
    library = liberty_groups(path)
    bus_types = {}
    for child in library["children"]:
        if child["kind"] == "type":
            attributes = child["attributes"]
            try:
                bus_types[child["arguments"][0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]),
                                                    int(attributes["bit_width"]))
            except (KeyError, ValueError):
                raise Unparsed(f"{path}: type {child['arguments'][0]} lacks bit_from, bit_to or bit_width")
    cells = [child for child in library["children"] if child["kind"] == "cell" and child["arguments"] == [cell_name]]
    if len(cells) != 1:
        raise Unparsed(f"{path}: {len(cells)} cells named {cell_name}")
    ports = {}
    for child in cells[0]["children"]:
        if child["kind"] == "pin":
            name = child["arguments"][0]
            ports[name] = (child["attributes"].get("direction"), None)
        elif child["kind"] == "bus":
            name = child["arguments"][0]
            bus_type = child["attributes"].get("bus_type")
            if bus_type not in bus_types:
                raise Unparsed(f"{path}: bus {name} has type {bus_type}, which the library does not define")
            first, last, width = bus_types[bus_type]
            if abs(first - last) + 1 != width:
                raise Unparsed(f"{path}: type {bus_type} is {width} bits wide from {first} to {last}")
            directions = {child["attributes"].get("direction")}
            bits = [pin["arguments"][0] for pin in child["children"] if pin["kind"] == "pin"]
            directions |= {pin["attributes"].get("direction") for pin in child["children"]
                           if pin["kind"] == "pin" and "direction" in pin["attributes"]}
            directions.discard(None)
            if len(directions) != 1:
                raise Unparsed(f"{path}: bus {name} has directions {' '.join(sorted(directions)) or 'none'}")
            expected = {f"{name}[{index}]" for index in range(min(first, last), max(first, last) + 1)}
            stray = [bit for bit in bits if bit not in expected]
            if stray:
                raise Unparsed(f"{path}: bus {name} has pins outside {first} to {last}: {' '.join(stray[:4])}")
            ports[name] = (directions.pop(), (first, last))
    return ports


def width(bus):
    return 1 if bus is None else abs(bus[0] - bus[1]) + 1


def compare(reference, other, reference_name, other_name):
    faults = []
    for name in sorted(set(reference) - set(other)):
        faults.append(f"port {name}: in the {reference_name}, missing from the {other_name}")
    for name in sorted(set(other) - set(reference)):
        faults.append(f"port {name}: in the {other_name}, not in the {reference_name}")
    for name in sorted(set(reference) & set(other)):
        (ours_direction, ours_bus), (theirs_direction, theirs_bus) = reference[name], other[name]
        if ours_direction != theirs_direction:
            faults.append(f"port {name}: {ours_direction} in the {reference_name}, {theirs_direction} in the {other_name}")
        if ours_bus != theirs_bus:
            shown = lambda bus: "1 bit" if bus is None else f"{width(bus)} bits [{bus[0]}:{bus[1]}]"
            faults.append(f"port {name}: {shown(ours_bus)} in the {reference_name}, {shown(theirs_bus)} in the {other_name}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--test-top", required=True, help="the test top, whose ports must be the block's")
    parser.add_argument("--top", default="stirling_vse")
    args = parser.parse_args()

    missing = [path for path in [args.netlist, args.test_top] + args.liberty if not os.path.isfile(path)]
    if missing:
        sys.exit("ports: no file " + " ".join(missing))
    try:
        netlist = verilog_ports(args.netlist, args.top)
        test_top = verilog_ports(args.test_top, "acceptance_top")
        libraries = {path: liberty_ports(path, args.top) for path in args.liberty}
    except Unparsed as error:
        sys.exit(f"ports: cannot read: {error}")

    faults = compare(netlist, test_top, "netlist", "test top")
    for path, ports in libraries.items():
        faults += compare(netlist, ports, "netlist", f"Liberty {os.path.basename(path)}")
    for fault in faults:
        print(f"ports: {fault}")
    bits = sum(width(bus) for _, bus in netlist.values())
    print(f"ports: {len(netlist)} ports ({bits} bits) in the netlist, checked against the test top and "
          f"{len(libraries)} Liberty files, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
