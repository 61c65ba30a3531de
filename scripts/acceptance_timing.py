import argparse
import os
import re
import sys


class Unparsed(Exception):
    pass


def read_slacks(path, corner):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] != corner:
                raise Unparsed(f"{path}:{number}: corner {words[0]}, expected {corner}")
            if re.fullmatch(r"clk_(west|east|mean)", words[1]):
                continue
            if len(words) != 5 or words[2] not in ("setup", "hold"):
                raise Unparsed(f"{path}:{number}: {line.strip()}")
            try:
                slack = float(words[3])
            except ValueError:
                raise Unparsed(f"{path}:{number}: slack {words[3]}")
            key = (words[1], words[2])
            if key in slacks:
                raise Unparsed(f"{path}:{number}: {words[1]} {words[2]} given twice")
            slacks[key] = slack
    if not slacks:
        raise Unparsed(f"{path}: no slack")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--block", required=True, help="the block's own report, with CORNER in its name")
    parser.add_argument("--model", required=True, help="the test top's report, with CORNER in its name")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--pessimism", nargs="*", default=[], metavar="GROUP=PS",
                        help="groups whose view may be this much below the block's slack")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()
    pessimism = {}
    for setting in args.pessimism:
        match = re.fullmatch(r"(\w+)=([0-9.]+)", setting)
        if not match:
            sys.exit(f"port timing: pessimism {setting} is not GROUP=PS")
        pessimism[match.group(1)] = float(match.group(2))

    rows = []
    faults = []
    for corner in args.corners:
        block_file = args.block.replace("CORNER", corner)
        model_file = args.model.replace("CORNER", corner)
        missing = [path for path in (block_file, model_file) if not os.path.isfile(path)]
        if missing:
            sys.exit("port timing: no file " + " ".join(missing))
        try:
            block = read_slacks(block_file, corner)
            model = read_slacks(model_file, corner)
        except Unparsed as error:
            sys.exit(f"port timing: cannot read {error}")
        for key in sorted(set(block) - set(model)):
            faults.append(f"{key[0]} {key[1]} at {corner}: no slack from the timing view")
        for key in sorted(set(model) - set(block)):
            faults.append(f"{key[0]} {key[1]} at {corner}: no slack from the block")
        for key in block:
            if key not in model:
                continue
            difference = model[key] - block[key]
            below = pessimism.get(key[0], args.tolerance)
            verdict = "ok" if -below <= difference <= args.tolerance else "over"
            rows.append((key[0], corner, key[1], block[key], model[key], difference, verdict))
            if verdict != "ok":
                faults.append(f"{key[0]} {key[1]} at {corner}: view {model[key]:.1f} ps, block {block[key]:.1f} ps, "
                              f"{difference:+.1f} ps beyond -{below:g} to +{args.tolerance:g} ps")

    header = ("group", "corner", "check", "block ps", "view ps", "difference", "")
    lines = [f"{header[0]:<14} {header[1]:<6} {header[2]:<6} {header[3]:>9} {header[4]:>9} {header[5]:>10}"]
    for group, corner, check, block_slack, model_slack, difference, verdict in rows:
        lines.append(f"{group:<14} {corner:<6} {check:<6} {block_slack:>9.1f} {model_slack:>9.1f} {difference:>+10.1f}"
                     f"  {verdict}")
    allowed = "".join(f", {group} down to -{value:g} ps" for group, value in sorted(pessimism.items()))
    lines.append(f"tolerance {args.tolerance:g} ps{allowed}, {len(faults)} faults")
    with open(args.table, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for fault in faults:
        print(f"port timing: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
