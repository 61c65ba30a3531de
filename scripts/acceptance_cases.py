import argparse
import decimal
import os
import re
import shlex
import subprocess
import sys
import time


class CaseError(Exception):
    pass


def read_case(path):
    case = {"expect": []}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            key, _, value = line.partition(" ")
            if key in ("view", "edit"):
                if key in case:
                    raise CaseError(f"{path}: {key} given twice")
                case[key] = value.strip()
            elif key == "expect":
                case["expect"].append(value.strip())
            else:
                raise CaseError(f"{path}: line {line!r}")
    if "view" not in case or "edit" not in case or not case["expect"]:
        raise CaseError(f"{path}: a case needs a view, an edit and at least one expect line")
    return case


def matching_brace(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise CaseError("unbalanced braces")


def move_pin(text, name, dx, dy):
    start = re.search(rf"^\s*PIN {re.escape(name)}\s*$", text, re.M)
    end = re.search(rf"^\s*END {re.escape(name)}\s*$", text[start.end():], re.M) if start else None
    if not end:
        raise CaseError(f"no PIN {name}")
    body = text[start.end():start.end() + end.start()]

    def shifted(match):
        values = [decimal.Decimal(value) for value in match.group(2).split()]
        moved = [value + (dx if index % 2 == 0 else dy) for index, value in enumerate(values)]
        return match.group(1) + " ".join(str(value) for value in moved) + " ;"

    moved, count = re.subn(r"(RECT\s+(?:MASK\s+\d+\s+)?)([-\d.\s]+?)\s*;", shifted, body)
    if not count:
        raise CaseError(f"PIN {name} has no RECT")
    return text[:start.end()] + moved + text[start.end() + end.start():]


def drop_liberty_port(text, name):
    start = re.search(rf'^\s*(pin|bus)\s*\(\s*"?{re.escape(name)}"?\s*\)\s*\{{', text, re.M)
    if not start:
        raise CaseError(f"no pin or bus {name}")
    end = matching_brace(text, start.end() - 1)
    return text[:start.start()] + text[end + 1:]


def shift_checks(text, pattern, timing_type, delta):
    edited = []
    position = 0
    count = 0
    for start in re.finditer(r'^\s*pin\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{', text, re.M):
        if start.start() < position or not re.fullmatch(pattern, start.group(1)):
            continue
        end = matching_brace(text, start.end() - 1)
        body = text[start.end():end]
        pieces = []
        cursor = 0
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            close = matching_brace(body, timing.end() - 1)
            group = body[timing.end():close]
            if re.search(rf"timing_type\s*:\s*{re.escape(timing_type)}\s*;", group):
                group = re.sub(r'values\s*\((.*?)\)\s*;', lambda match: "values(" + re.sub(
                    r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                    lambda number: f"{float(number.group(0)) + delta:g}", match.group(1)) + ");", group, flags=re.S)
                pieces.append(body[cursor:timing.end()] + group)
                cursor = close
                count += 1
        pieces.append(body[cursor:])
        edited.append(text[position:start.end()] + "".join(pieces))
        position = end
    if not count:
        raise CaseError(f"no {timing_type} check on a pin matching {pattern}")
    edited.append(text[position:])
    return "".join(edited)


def drop_verilog_port(text, name):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise CaseError("no module header")
    items = [item.strip() for item in header.group(1).split(",")]
    if name not in items:
        raise CaseError(f"no port {name} in the module header")
    kept = ",\n    ".join(item for item in items if item != name)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.search(rf"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?{re.escape(name)}\s*;\s*\n", text, re.M)
    if not declaration:
        raise CaseError(f"no declaration of port {name}")
    return text[:declaration.start()] + "\n" + text[declaration.end():]


def edited_copy(case, source, work):
    words = shlex.split(case["edit"])
    target = os.path.join(work, os.path.basename(source))
    if words == ["missing"]:
        return target
    with open(source) as handle:
        text = handle.read()
    if words[0] == "move_pin" and len(words) == 4:
        text = move_pin(text, words[1], decimal.Decimal(words[2]), decimal.Decimal(words[3]))
    elif words[0] == "drop_port" and len(words) == 2:
        text = drop_liberty_port(text, words[1]) if source.endswith(".lib") else drop_verilog_port(text, words[1])
    elif words[0] == "shift_checks" and len(words) == 4:
        text = shift_checks(text, words[1], words[2], float(words[3]))
    elif words[0] == "append" and len(words) == 2:
        text += words[1] + "\n"
    elif words[0] == "replace" and len(words) == 3:
        if words[1] not in text:
            raise CaseError(f"no text {words[1]!r} to replace")
        text = text.replace(words[1], words[2], 1)
    else:
        raise CaseError(f"edit {case['edit']!r}")
    with open(target, "w") as handle:
        handle.write(text)
    return target


def run_check(make, views, work):
    command = shlex.split(make) + ["--no-print-directory", "acceptance", f"ACCEPT_OUT={os.path.join(work, 'out')}"]
    command += [f"{view}={path}" for view, path in views.items()]
    # every view is given in full, so nothing comes from the calling make
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=environment)
    with open(os.path.join(work, "acceptance.log"), "w") as log:
        log.write(result.stdout)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--make", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--input", action="append", default=[], help="NAME=VALUE of each view and setting the check reads")
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()

    # the views as they are, so that a case counts only if its message comes from its own edit
    views = dict(item.split("=", 1) for item in args.input)
    work = os.path.join(args.work, "unedited")
    os.makedirs(work, exist_ok=True)
    started = time.time()
    _, unedited = run_check(args.make, views, work)
    verdicts = re.findall(r"^acceptance: (?:PASS|FAIL).*$", unedited, re.M) or ["no verdict"]
    print(f"unedited views: {verdicts[-1]} ({time.time() - started:.0f} s)")

    failures = 0
    for path in args.cases:
        name = os.path.splitext(os.path.basename(path))[0]
        work = os.path.join(args.work, name)
        os.makedirs(work, exist_ok=True)
        started = time.time()
        try:
            case = read_case(path)
            if case["view"] not in views:
                raise CaseError(f"view {case['view']} is none of {' '.join(sorted(views))}")
            edited = edited_copy(case, views[case["view"]], work)
        except (CaseError, OSError) as error:
            print(f"case {name}: cannot run: {error}")
            failures += 1
            continue
        status, output = run_check(args.make, dict(views, **{case["view"]: edited}), work)
        seconds = time.time() - started
        missing = [text for text in case["expect"] if text not in output]
        already = [text for text in case["expect"] if text in unedited]
        if status == 0:
            print(f"case {name}: MISSED, the check passed on the edited {case['view']} ({seconds:.0f} s)")
            failures += 1
        elif missing:
            print(f"case {name}: MISSED, the check failed without the message {missing[0]!r} ({seconds:.0f} s)")
            failures += 1
        elif already:
            print(f"case {name}: cannot show, the unedited views give the message {already[0]!r} too")
            failures += 1
        else:
            lines = [line for line in output.splitlines() if case["expect"][0] in line]
            print(f"case {name}: refused as expected ({seconds:.0f} s): {lines[0].strip()}")
    print(f"acceptance cases: {len(args.cases) - failures} of {len(args.cases)} refused as expected")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
