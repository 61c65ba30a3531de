#!/usr/bin/env python3
"""Build the block's Liberty for one corner from its functional and shift timing models and the
stream-port arcs measured against the forwarded clocks."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"merge_block_lib: {message}")


def group_end(text, start):
    """Index just past the brace that closes the group whose '{' is at or after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    fail("unbalanced braces")


def pin_groups(text):
    """Pin name -> (start, end) of each pin group in the cell."""
    pins = {}
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        pins[match.group(1)] = (match.start(), group_end(text, match.start()))
    return pins


def timing_groups(body):
    groups = []
    for match in re.finditer(r"\btiming\(\)\s*\{", body):
        groups.append(body[match.start():group_end(body, match.start())])
    return groups


def related_pin(group):
    match = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
    return match.group(1) if match else None


def values_line(values):
    return '"' + ",".join(f"{value:g}" for value in values) + '"'


def read_arcs(path):
    inputs, outputs, clocks = {}, {}, {}
    input_index = output_index = None
    with open(path) as table:
        for line in table:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                if fields[1] == "input_transitions":
                    input_index = [float(value) for value in fields[2:]]
                elif fields[1] == "output_loads":
                    output_index = [float(value) for value in fields[2:]]
                continue
            if fields[0] == "input" and len(fields) == 8:
                port, clock = fields[1], fields[2]
                inputs.setdefault(port, {"clock": clock, "rows": []})["rows"].append([float(v) for v in fields[3:]])
            elif fields[0] == "output" and len(fields) == 12:
                port, clock = fields[1], fields[2]
                outputs.setdefault(port, {"clock": clock, "rows": []})["rows"].append([float(v) for v in fields[3:]])
            elif fields[0] == "clock" and len(fields) == 6:
                clocks[fields[1]] = [float(v) for v in fields[2:]]
            elif fields[0] == "reference" and len(fields) == 4 or fields[0] == "arrival" and len(fields) == 5:
                continue
            else:
                fail(f"unparsed line in {path}: {line.strip()}")
    if not inputs or not outputs or not input_index or not output_index:
        fail(f"{path} holds no stream arcs")
    for kind, ports, index in (("input", inputs, input_index), ("output", outputs, output_index)):
        for port, arcs in ports.items():
            if [row[0] for row in arcs["rows"]] != index:
                fail(f"{kind} {port} has rows at {[row[0] for row in arcs['rows']]}, not at {index}")
    return inputs, outputs, clocks, input_index, output_index


def constraint_group(clock, kind, rise, fall, when):
    return (f'      timing() {{\n'
            f'        related_pin : "{clock}";\n'
            f'        timing_type : {kind}_rising;\n'
            f'        when : "{when}";\n'
            f'        rise_constraint(stream_input_transition) {{\n'
            f'          values({values_line(rise)});\n'
            f'        }}\n'
            f'        fall_constraint(stream_input_transition) {{\n'
            f'          values({values_line(fall)});\n'
            f'        }}\n'
            f'      }}\n')


def delay_group(clock, index, rise, fall, rise_slew, fall_slew, when):
    tables = ""
    for kind, values in (("cell_rise", rise), ("rise_transition", rise_slew), ("cell_fall", fall), ("fall_transition", fall_slew)):
        tables += (f'        {kind}(stream_output_load) {{\n'
                   f'          index_1({values_line(index)});\n'
                   f'          values({values_line(values)});\n'
                   f'        }}\n')
    return (f'      timing() {{\n'
            f'        related_pin : "{clock}";\n'
            f'        timing_type : rising_edge;\n'
            f'        when : "{when}";\n'
            f'{tables}'
            f'      }}\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func", required=True)
    parser.add_argument("--shift", required=True)
    parser.add_argument("--arcs", required=True)
    parser.add_argument("--shift-arcs", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    func = open(args.func).read()
    shift = open(args.shift).read()
    inputs, outputs, clocks, input_index, output_index = read_arcs(args.arcs)
    shift_inputs, shift_outputs, _, shift_input_index, shift_output_index = read_arcs(args.shift_arcs)
    if shift_input_index != input_index or shift_output_index != output_index:
        fail("the functional and shift arcs are measured at different slews or loads")

    # the model writer's stamp gives way to this script's
    stamp = re.match(r"/\*[^*]*\*/\n", func)
    if not stamp:
        fail(f"{args.func} does not begin with a comment line")
    library = f"stirling_vse_{args.corner.lower()}"
    header = (f"/* generated by scripts/merge_block_lib.py (make views) from the routed layout at {args.corner}:\n"
              f"   the functional and shift models, with the arcs of the stream, path-loss, register and scan\n"
              f"   ports measured in the block against their clocks at the pins. Two groups of one kind on a\n"
              f"   pin hold the late and the early delays, so the timer takes the larger for setup and the\n"
              f"   smaller for hold. */\n")
    func = header + re.sub(r"^ */\*[^*\n]*\*/\n", "", func[stamp.end():], flags=re.M)
    func, count = re.subn(r"^library \(stirling_vse\)", f"library ({library})", func, flags=re.M)
    if count != 1:
        fail("no library group named stirling_vse in the functional model")

    # templates: the shift model's under new names, and the stream tables
    templates = []
    for match in re.finditer(r"lu_table_template\((template_\d+)\)\s*\{", shift):
        templates.append(shift[match.start():group_end(shift, match.start())].replace(match.group(1), "shift_" + match.group(1)))
    templates.append("lu_table_template(stream_input_transition) {\n    variable_1 : constrained_pin_transition;\n"
                     f"    index_1({values_line(input_index)});\n  }}")
    templates.append("lu_table_template(stream_output_load) {\n    variable_1 : total_output_net_capacitance;\n"
                     f"    index_1({values_line(output_index)});\n  }}")
    anchor = func.index("  type (") if "  type (" in func else func.index("  cell (")
    func = func[:anchor] + "".join("  " + template + "\n" for template in templates) + func[anchor:]

    # new timing groups per pin
    additions = {}
    shift_pins = pin_groups(shift)
    measured_in_shift = set(shift_inputs) | set(shift_outputs)
    for name, (start, end) in shift_pins.items():
        for group in timing_groups(shift[start:end]):
            tree_path = name == "clk_scan" and related_pin(group) is None
            if not tree_path and (related_pin(group) != "clk_scan" or name in measured_in_shift):
                continue
            group = re.sub(r"\b(template_\d+)\b", r"shift_\1", group)
            if not tree_path:
                group = re.sub(r"(timing_type\s*:\s*[^;]+;)", r'\1\n        when : "test_mode";', group, count=1)
            additions.setdefault(name, []).append("      " + group + "\n")
    # measured arcs: the functional ones hold while test_mode is low, the shift ones while it is high.
    # the loads were set outside the pin, and the model's output pin carries the wire inside the block,
    # so each port's table counts from that pin's capacitance
    func_pins = pin_groups(func)
    for when, measured_inputs, measured_outputs in (("!test_mode", inputs, outputs),
                                                    ("test_mode", shift_inputs, shift_outputs)):
        for port, arcs in measured_inputs.items():
            rows = arcs["rows"]
            for kind, rise, fall in (("setup", 1, 2), ("hold", 3, 4)):
                additions.setdefault(port, []).append(constraint_group(
                    arcs["clock"], kind, [r[rise] for r in rows], [r[fall] for r in rows], when))
        for port, arcs in measured_outputs.items():
            if port not in func_pins:
                fail(f"pin {port} not in the functional model")
            start, end = func_pins[port]
            capacitance = re.search(r"\bcapacitance\s*:\s*([0-9.]+);", func[start:end])
            if not capacitance:
                fail(f"pin {port} has no capacitance in the functional model")
            index = [float(capacitance.group(1)) + load for load in output_index]
            rows = arcs["rows"]
            for delay, slew in ((1, 5), (3, 7)):
                additions.setdefault(port, []).append(delay_group(
                    arcs["clock"], index, [r[delay] for r in rows], [r[delay + 1] for r in rows],
                    [r[slew] for r in rows], [r[slew + 1] for r in rows], when))

    missing = sorted(set(additions) - set(func_pins))
    if missing:
        fail(f"pins not in the functional model: {' '.join(missing[:10])}")
    if set(shift_pins) != set(func_pins):
        fail("the functional and shift models have different pins")

    # a measured port's arcs take the place of the model's own against the same clock
    measured = {port: arcs["clock"] for port, arcs in list(inputs.items()) + list(outputs.items())}
    replaced = 0
    for name, (start, end) in sorted(func_pins.items(), key=lambda item: -item[1][0]):
        if name not in additions:
            continue
        body = func[start:end]
        for group in timing_groups(body):
            if related_pin(group) == measured.get(name):
                body = re.sub(r"[ \t]*" + re.escape(group) + r"\n?", "", body, count=1)
                replaced += 1
        close = body.rindex("}")
        func = func[:start] + body[:close] + "".join(additions[name]) + body[close:] + func[end:]

    # forwarded clocks: arrival of the rising edge from the PLL output, for the integration notes
    notes = "".join(f"/* {port} at {args.corner}: slew {v[0]:.2f} ps, arrival {v[2]:.2f} to {v[3]:.2f} ps */\n"
                    for port, v in sorted(clocks.items()))
    with open(args.output, "w") as output:
        output.write(func.replace(header, header + notes, 1))
    print(f"merge_block_lib: {args.output}: {len(inputs)} and {len(shift_inputs)} measured inputs, "
          f"{len(outputs)} and {len(shift_outputs)} measured outputs (functional and shift), "
          f"{sum(len(v) for v in additions.values())} timing groups added, {replaced} of the model's replaced")


if __name__ == "__main__":
    main()
