#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLOCK_GATE = "ICGx1_ASAP7_75t_L"
CELL_LIBRARY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"

# The core reset is released by a reset_sync behind a three-flop lock qualifier, both cleared
# whenever the core reset is asserted, so every assertion holds it low for at least five
# edges of clk in functional mode.
RESET_EDGES = 5

# survivors of the sign-off mutant draw, each proved on the smallest scope that holds it
PROOFS = {
    "down_pipe_126": {
        "top": "down_compare",
        "files": ["rtl/vse_pkg.sv", "rtl/clock_gate.sv", "rtl/down_pipe.sv", "rtl/window_array.sv",
                  "rtl/window_walk.sv", "tests/down_compare.sv"],
        "file": "rtl/down_pipe.sv",
        "line": 128,
        "before": "cmp_valid <= compare_next;",
        "after": "cmp_valid <= 1'b1;",
        "free": ["u_down_pipe.cmp_valid", "u_window_array.dn_valid4", "u_window_array.dn_res_valid",
                 "u_window_array.dn_hit_copy", "u_window_array.dn_sec_eq_q", "u_window_array.dn_child_match_q",
                 "u_window_array.dn_res_hit", "u_window_array.dn_res_bridge", "u_window_array.dn_res_leaf",
                 "u_window_array.dn_res_path", "u_window_array.dn_res_sec_match",
                 "u_window_array.dn_res_child_hit", "u_window_array.dn_res_child", "u_down_pipe.tlp_path"],
        "invariants": [
            ["gold:u_down_pipe.cmp_valid", "gate:u_down_pipe.cmp_valid"],
            ["gold:u_window_array.dn_valid4", "gate:u_window_array.dn_valid4"],
            ["gold:u_window_array.dn_res_valid", "gate:u_window_array.dn_res_valid"],
            ["gold:u_window_array.dn_valid4",
             "equal:u_window_array.dn_hit_copy u_window_array.dn_sec_eq_q u_window_array.dn_child_match_q"],
            ["gold:u_window_array.dn_res_valid",
             "equal:u_window_array.dn_res_hit u_window_array.dn_res_bridge u_window_array.dn_res_leaf "
             "u_window_array.dn_res_path u_window_array.dn_res_sec_match u_window_array.dn_res_child_hit "
             "u_window_array.dn_res_child"],
            ["gold:u_down_pipe.tlp_forward", "equal:u_down_pipe.tlp_path"],
        ],
    },
    "window_walk_246": {
        "top": "window_walk",
        "files": ["rtl/vse_pkg.sv", "rtl/clock_gate.sv", "rtl/window_walk.sv"],
        "file": "rtl/window_walk.sv",
        "line": 246,
        "before": "assign done = w1_valid && w1_last;",
        "after": "assign done = 1'b1 && w1_last;",
        "free": [],
        "invariants": [
            ["gold:w1_last", "gold:w1_valid"],
        ],
    },
}

# the closure record's reading of the same mutant, with compare_next loaded in the reset branch
PROOFS["down_pipe_126_reset"] = dict(PROOFS["down_pipe_126"], line=126, before="cmp_valid <= 1'b0;",
                                     after="cmp_valid <= compare_next;")

# Release 1.1 proofs read the patched copy. Its down_pipe lines sit one lower, and the resolve
# carries Link Disable, which a stale compare can load as it loads the other resolve registers.
ECO_DOWN_FREE = PROOFS["down_pipe_126"]["free"] + ["u_window_array.dn_res_disabled"]
ECO_DOWN_INVARIANTS = [
    invariant if invariant[0] != "gold:u_window_array.dn_res_valid" or not invariant[1].startswith("equal:")
    else [invariant[0], invariant[1] + " u_window_array.dn_res_disabled"]
    for invariant in PROOFS["down_pipe_126"]["invariants"]
]
PROOFS["eco_down_pipe_127"] = dict(PROOFS["down_pipe_126"], source="eco", line=129, free=ECO_DOWN_FREE,
                                   invariants=ECO_DOWN_INVARIANTS)
PROOFS["eco_down_pipe_127_reset"] = dict(PROOFS["eco_down_pipe_127"], line=127, before="cmp_valid <= 1'b0;",
                                         after="cmp_valid <= compare_next;")
PROOFS["eco_window_walk_246"] = dict(PROOFS["window_walk_246"], source="eco")

# The drawn mutant sets op_kind == KIND_CONFIG to 1 in the unrolled condition of bridge 26 alone.
# Only a topology access reaches ST_WRITE with another kind, and its dword is its bridge index,
# below BRIDGES, so it never addresses DW_LINK_STATUS. Induction needs that fact stated (kind 0 is
# KIND_TOPOLOGY), since a state it cannot reach could hold such an access in ST_HOLD for any number
# of cycles. The draw named line 646, which the wait for host requests ahead of topology and window
# writes moved to 656, and the configuration-request hold for a waiting access to 662.
PROOFS["eco_config_engine_646"] = {
    "source": "eco",
    "top": "config_engine",
    "files": ["rtl/vse_pkg.sv", "views/fakeram7_256x32.sv", "rtl/sram_1p_256x32.sv", "rtl/config_engine.sv"],
    "file": "rtl/config_engine.sv",
    "line": 662,
    "before": "if (op_kind == KIND_CONFIG && !op_beyond",
    "after": "if ((op_kind == KIND_CONFIG || b == 26) && !op_beyond",
    "held": {},
    "boxes": ["fakeram7_256x32"],
    "free": [],
    "invariants": [
        ["gold:op_kind == 0", "gold:op_dword < BRIDGES"],
    ],
}

# the reading of the run record, the same term set to 1 for every bridge
PROOFS["eco_config_engine_646_every"] = dict(PROOFS["eco_config_engine_646"],
                                             after="if (1'b1 && !op_beyond")


# Release 3.0 proofs read the copy at 40 bridges, whose lines are those of the release 1.1 copy.
PROOFS["deriv_down_pipe_127"] = dict(PROOFS["eco_down_pipe_127"], source="deriv")
PROOFS["deriv_down_pipe_127_reset"] = dict(PROOFS["eco_down_pipe_127_reset"], source="deriv")
PROOFS["deriv_window_walk_246"] = dict(PROOFS["eco_window_walk_246"], source="deriv")

# The drawn mutant inverts bit 3 of parent[12] where bridge 12 is decoded as a child of bridge 27,
# so a parent of 19 reads as 27 and a parent of 27 as 19. Any topology that gives bridge 12 either
# parent changes the leaf flag of bridge 27, and no invariant can close this one.
PROOFS["deriv_window_array_361"] = {
    "source": "deriv",
    "top": "window_array",
    "files": ["rtl/vse_pkg.sv", "rtl/clock_gate.sv", "rtl/window_walk.sv", "rtl/window_array.sv"],
    "file": "rtl/window_array.sv",
    "line": 361,
    "before": "parent[c] == BIDX_W'(b);",
    "after": "(parent[c] ^ BIDX_W'(b == 27 && c == 12 ? 8 : 0)) == BIDX_W'(b);",
    "free": [],
    "invariants": [],
}

# The drawn mutant never clears the reverse entry of global bus 221 (0xdd) when a table write
# replaces it. The banks clear for 256 cycles after reset, so the bounded run must reach past them.
PROOFS["deriv_id_remap_210"] = {
    "source": "deriv",
    "top": "id_remap",
    "files": ["rtl/vse_pkg.sv", "views/fakeram7_256x32.sv", "rtl/sram_1p_256x32.sv", "rtl/id_remap.sv"],
    "file": "rtl/id_remap.sv",
    "line": 210,
    "before": "else if (commit_old[8] && ",
    "after": "else if (commit_old[8] && g != 221 && ",
    "held": {},
    "boxes": ["fakeram7_256x32"],
    "free": [],
    "invariants": [],
    "bmc_cycles": 270,
}

# copies that make patches: option for the folder, and the target that writes it
COPIES = {"eco": ("eco_source", "eco_src"), "deriv": ("deriv_source", "deriv_src")}


def bridges(source):
    text = (source / "rtl/stirling_vse.sv").read_text()
    return int(re.search(r"parameter\s+int\s+BRIDGES\s*=\s*(\d+)", text).group(1))


# the released sources, or a patched copy
def source_root(proof, args):
    if proof.get("source") not in COPIES:
        return ROOT
    option, target = COPIES[proof["source"]]
    root = (ROOT / getattr(args, option)).resolve()
    if not (root / "patched.stamp").exists():
        raise SystemExit(f"no patched copy in {root}: make {target} first")
    return root


def mutate(proof, work, root):
    source = (root / proof["file"]).read_text().splitlines(keepends=True)
    mutated = list(source)
    line = source[proof["line"] - 1]
    if line.count(proof["before"]) != 1:
        raise SystemExit(f"{proof['file']}:{proof['line']} does not hold '{proof['before']}'")
    mutated[proof["line"] - 1] = line.replace(proof["before"], proof["after"])
    changed = [n + 1 for n, (a, b) in enumerate(zip(source, mutated)) if a != b]
    if changed != [proof["line"]] or len(source) != len(mutated):
        raise SystemExit(f"the mutant changes lines {changed}, not exactly line {proof['line']}")
    target = work / Path(proof["file"]).name
    target.write_text("".join(mutated))
    print(f"  mutant  {proof['file']}:{proof['line']}: {line.strip()}  ->  {mutated[proof['line'] - 1].strip()}")
    return target


def sby_file(work, task, miter, mode, depth, timeout, engine, prologue):
    path = work / f"{task}.sby"
    path.write_text(f"""[options]
mode {mode}
depth {depth}
timeout {timeout}

[engines]
{engine}

[script]
read_rtlil {miter}
{prologue}prep -top miter

[files]
{work / miter}
""")
    return path


def run_sby(work, task, miter, mode, depth, timeout, engine, prologue=""):
    path = sby_file(work, task, miter, mode, depth, timeout, engine, prologue)
    start = time.time()
    result = subprocess.run(["sby", "-f", "-d", str(work / task), str(path)], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    seconds = time.time() - start
    (work / f"{task}.log").write_text(result.stdout + result.stderr)
    status_file = work / task / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    if result.returncode != 0 and status == "PASS":
        status = "ERROR"
    for line in result.stdout.splitlines():
        if re.search(r"Assert failed|failed assertion|counterexample trace|Status:|summary:.*(FAIL|PASS)", line):
            print("   ", line.split("] ", 1)[-1])
    print(f"  {task:6s}  {status} in {seconds:.0f} s ({mode}, depth {depth})")
    return status == "PASS"


def prove(name, proof, args):
    work = (ROOT / args.work / name).resolve()
    work.mkdir(parents=True, exist_ok=True)
    root = source_root(proof, args)
    print(f"{name}:")
    print(f"  source  {root}")
    mutant = mutate(proof, work, root)

    gold_files = [str(root / f) for f in proof["files"]]
    gate_files = [str(mutant) if f == proof["file"] else str(root / f) for f in proof["files"]]
    count = bridges(root)
    parameter = f"-G BRIDGES={count}"
    invariants = [[term.replace("BRIDGES", str(count)) for term in pair] for pair in proof["invariants"]]
    job = {
        "top": proof["top"],
        "gold_files": [parameter] + gold_files,
        "gate_files": [parameter] + gate_files,
        "cell_library": str(CELL_LIBRARY),
        "clock_gate": CLOCK_GATE,
        "reset": "rst_n",
        "reset_edges": args.reset_edges,
        "held_inputs": proof.get("held", {"scan_en": 0}),
        "boxes": proof.get("boxes", []),
        "free_registers": proof["free"],
        "invariants": invariants,
        "work": str(work),
    }
    (work / "job.json").write_text(json.dumps(job, indent=1))

    start = time.time()
    env = dict(os.environ, MUTANT_JOB=str(work / "job.json"), TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "miter.log"), "-y", str(ROOT / "scripts/mutant_miter.py")],
                            env=env, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print(f"  miter   ERROR (see {work / 'miter.log'})")
        return False
    for line in result.stdout.splitlines():
        if line.startswith("mutant proof:"):
            print("  " + line[len("mutant proof: "):])
    print(f"  miter   built in {time.time() - start:.0f} s")

    # induction runs on z3, since the installed Yices can pass a false property over a wide sum
    if run_sby(work, "prove", "miter_all.il", "prove", args.induction_depth, args.timeout, "smtbmc z3"):
        return True

    # A bounded run on the ports alone, from a start of zeros, tells a mutant that differs from
    # invariants that are too weak. Its pass proves nothing.
    cycles = args.bmc_cycles if args.bmc_cycles is not None else proof.get("bmc_cycles", 12)
    depth = args.reset_edges + cycles
    if run_sby(work, "bmc", "miter_ports.il", "bmc", depth, args.timeout, "abc bmc3", "setundef -init -zero\n"):
        print(f"  the ports agree for {depth} cycles from a start of zeros, but the induction did not close")
    return False


def main():
    parser = argparse.ArgumentParser(description="prove surviving mutants equal to the rtl at the ports of their scope")
    parser.add_argument("names", nargs="*", default=["down_pipe_126", "down_pipe_126_reset", "window_walk_246"])
    parser.add_argument("--work", default="build/mutant_proofs")
    parser.add_argument("--eco-source", default="build/eco/src", help="the patched copy of make eco_src")
    parser.add_argument("--deriv-source", default="build/derivative/src", help="the copy of make deriv_src")
    parser.add_argument("--reset-edges", type=int, default=RESET_EDGES)
    parser.add_argument("--bmc-cycles", type=int, help="cycles after reset (12 unless a proof sets its own)")
    # four steps carry the alignment of each header with its compare and resolve, which no
    # invariant states
    parser.add_argument("--induction-depth", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--line", type=int, help="another change: its line")
    parser.add_argument("--before", help="another change: the text replaced")
    parser.add_argument("--after", help="another change: the new text")
    args = parser.parse_args()

    unknown = [name for name in args.names if name not in PROOFS]
    if unknown:
        raise SystemExit(f"no proof named {' '.join(unknown)}; known: {' '.join(PROOFS)}")

    results = {}
    for name in args.names:
        proof = dict(PROOFS[name])
        for key in ("line", "before", "after"):
            if getattr(args, key) is not None:
                proof[key] = getattr(args, key)
        results[name] = prove(name, proof, args)

    failed = [name for name, passed in results.items() if not passed]
    print(f"mutant proofs: {len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
