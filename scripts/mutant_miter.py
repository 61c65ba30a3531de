import json
import os

from pyosys import libyosys as ys

job = json.load(open(os.environ["MUTANT_JOB"]))
top = job["top"]
serial = [0]


def ident(name):
    return ys.IdString(name if name[0] in "\\$" else "\\" + name)


def fresh():
    serial[0] += 1
    return ys.IdString(f"$proof${serial[0]}")


def sig(wire):
    return ys.SigSpec(wire)


def constant(value, width):
    return ys.SigSpec(ys.Const(value, width))


def cells(module):
    return list(module.cells_.values())


def fail(message):
    raise SystemExit(f"mutant proof: {message}")


# Each library clock gate holds its enable through the high phase, so the registers on its
# output load at exactly the clock edges where the enable was high before the edge. They
# are rewritten as enabled registers on the gate's clock, which a proof over single steps
# can follow.
def gates_to_enables(module):
    gated = {}
    for cell in cells(module):
        if cell.type.str() != "\\" + job["clock_gate"]:
            continue
        enable = module.Or(fresh(), cell.getPort(ident("ENA")), cell.getPort(ident("SE")))
        gated[ys.log_signal(cell.getPort(ident("GCLK")))] = (cell.getPort(ident("CLK")), enable)
        module.remove(cell)
    print(f"mutant proof: {len(gated)} clock gates read as enables")

    for cell in cells(module):
        if not cell.type.str().startswith("$") or not cell.is_builtin_ff():
            continue
        if cell.type.str() != "$dff":
            fail(f"{cell.name.str()} is a {cell.type.str()}, which the proof does not read")
        clock = ys.log_signal(cell.getPort(ident("CLK")))
        if clock in gated:
            source, enable = gated[clock]
            data = module.Mux(fresh(), cell.getPort(ident("Q")), cell.getPort(ident("D")), enable)
            cell.setPort(ident("D"), data)
            cell.setPort(ident("CLK"), source)
        if ys.log_signal(cell.getPort(ident("CLK"))) != "\\clk" or not cell.getParam(ident("CLK_POLARITY")).as_bool():
            fail(f"{cell.name.str()} is not on the rising edge of clk")

    for cell in cells(module):
        for port, signal in cell.connections().items():
            if ys.log_signal(signal) in gated:
                fail(f"a gated clock reaches {cell.name.str()}.{port.str()}")


# An SRAM is cut at its pins: its read data becomes an input that both copies share, and its
# inputs become outputs that the miter compares. Equal inputs in every cycle give equal read data
# whatever the array holds, so the cut stands for every content of the memory.
def cut_boxes(design, module):
    boxes = [cell for cell in cells(module) if cell.type.str()[1:] in job["boxes"]]
    for cell in boxes:
        box = design.module(cell.type)
        if box is None:
            fail(f"no ports known for {cell.type.str()[1:]}")
        for port, signal in cell.connections().items():
            wire = box.wire(port)
            pin = module.addWire(ident(f"{cell.name.str()[1:]}.{port.str()[1:]}"), signal.size())
            if wire.port_output:
                pin.port_input = True
                module.connect(signal, ys.SigSpec(pin))
            else:
                pin.port_output = True
                module.connect(ys.SigSpec(pin), signal)
        module.remove(cell)
    module.fixup_ports()
    print(f"mutant proof: {len(boxes)} memories cut at their pins")


# one copy, flat, with single-edge registers
def read_copy(name, files):
    design = ys.Design()
    ys.run_pass(f"read_liberty -lib {job['cell_library']}", design)
    boxes = "".join(f" --blackboxed-module {box}" for box in job["boxes"])
    ys.run_pass(f"read_slang --top {top} --ignore-assertions --ignore-timing --unroll-limit 100000 --no-proc{boxes} " + " ".join(files), design)

    # Case tables stay logic. Read as ROMs, a table whose output is registered takes that register
    # into its read port under a private name, which the pairing of the two copies does not see.
    ys.run_pass("proc -norom", design)
    ys.run_pass("flatten", design)
    ys.run_pass("memory -nomap", design)
    ys.run_pass("memory_map", design)
    ys.run_pass("opt_clean", design)

    # out-of-range table reads, undefined in the rtl, read as zero in both copies
    ys.run_pass("chtype -map $shiftx $shift", design)
    ys.run_pass("setundef -zero -undriven", design)
    ys.run_pass("setundef -zero", design)
    ys.run_pass("opt_clean", design)

    gates_to_enables(design.module(ident(top)))
    cut_boxes(design, design.module(ident(top)))
    for box in job["boxes"]:
        if design.module(ident(box)) is not None:
            design.remove(design.module(ident(box)))
    ys.run_pass("opt_clean", design)
    ys.run_pass("check -assert", design)
    ys.run_pass(f"rename {top} {name}", design)
    ys.run_pass(f"write_rtlil {job['work']}/{name}.il", design)


read_copy("gold", job["gold_files"])
read_copy("gate", job["gate_files"])

design = ys.Design()
ys.run_pass(f"read_rtlil {job['work']}/gold.il", design)
ys.run_pass(f"read_rtlil {job['work']}/gate.il", design)
ys.run_pass("miter -equiv -flatten gold gate miter", design)
miter = design.module(ident("miter"))


# a one-bit signal, or a signal compared with a number ("gold:op_kind == 0")
def signal(reference):
    parts = reference.split()
    copy, name = parts[0].split(":")
    wire = miter.wire(ident(f"{copy}.{name}"))
    if wire is None:
        fail(f"no signal {reference}")
    if len(parts) == 1:
        if wire.width != 1:
            fail(f"{reference} is {wire.width} bits wide and has no comparison")
        return sig(wire)
    if len(parts) != 3 or parts[1] not in ("==", "!=", "<") or not parts[2].isdigit():
        fail(f"cannot read {reference}")
    value = constant(int(parts[2]), wire.width)
    compare = {"==": miter.Eq, "!=": miter.Ne, "<": miter.Lt}[parts[1]]
    return compare(fresh(), sig(wire), value)


def register_matches(name, patterns):
    return any(name == p or name.startswith(p + "[") or name.startswith(p + ".") for p in patterns)


# register bits of each copy by wire name and bit, with the cell and bit that drive them
def register_bits(copy):
    found = {}
    for cell in cells(miter):
        if not cell.type.str().startswith("$") or not cell.is_builtin_ff():
            continue
        for index, q in enumerate(cell.getPort(ident("Q")).bits()):
            if q.wire is not None and q.wire.name.str().startswith(f"\\{copy}."):
                found[(q.wire.name.str()[len(copy) + 2:], q.offset)] = (cell, index)
    return found


gold_bits = register_bits("gold")
gate_bits = register_bits("gate")
if set(gold_bits) != set(gate_bits):
    fail(f"registers without partner: {sorted(set(gold_bits) ^ set(gate_bits))[:8]}")

pairs = {}
offsets = {}
for name, offset in sorted(gold_bits):
    gold, gate = pairs.setdefault(name, (ys.SigSpec(), ys.SigSpec()))
    offsets.setdefault(name, []).append(offset)
    gold.append(ys.SigSpec(miter.wire(ident("gold." + name)), offset, 1))
    gate.append(ys.SigSpec(miter.wire(ident("gate." + name)), offset, 1))

free = job["free_registers"]
for pattern in free:
    if not any(register_matches(name, [pattern]) for name in pairs):
        fail(f"no register matches {pattern}")

one = constant(1, 1)

# inputs held for the whole run
for port, value in job["held_inputs"].items():
    held = miter.Eq(fresh(), sig(miter.wire(ident("in_" + port))), constant(value, 1))
    miter.addAssume(fresh(), held, one, f"held {port}")

# the reset is held for the first edges, and is free after them
edges = job["reset_edges"]
width = max(edges, 1).bit_length() + 1
count = miter.addWire(ident("proof_edges"), width)
limit = constant(edges, width)
settling = miter.Lt(fresh(), sig(count), limit)
miter.addDff(fresh(), sig(miter.wire(ident("in_clk"))),
             miter.Mux(fresh(), sig(count), miter.Add(fresh(), sig(count), constant(1, width)), settling),
             sig(count))
reset_held = miter.Eq(fresh(), sig(miter.wire(ident("in_" + job["reset"]))), constant(0, 1))
miter.addAssume(fresh(), miter.Or(fresh(), miter.Not(fresh(), settling), reset_held), one, "reset held")
started = miter.Ne(fresh(), sig(count), constant(0, width))
ys.run_pass(f"setattr -set init {width}'b0 miter/w:proof_edges", design)

# both copies power up in the same state
first = miter.Initstate(fresh())
for name, (gold, gate) in pairs.items():
    miter.addAssume(fresh(), miter.Eq(fresh(), gold, gate), first, f"same power-up {name}")

# the ports agree in every cycle after the first reset edge
trigger = sig(miter.wire(ident("trigger")))
miter.addAssert(fresh(), miter.Not(fresh(), trigger), started, "ports agree")
ys.run_pass("opt_clean", design)
ys.run_pass("check -assert", design)
ys.run_pass(f"write_rtlil {job['work']}/miter_ports.il", design)

# Strengthening for induction: every other register agrees, and the free ones as the
# invariants say. The other copy's logic reads the gold copy's registers wherever the two are
# held equal, which is sound while the equalities are proved, and lets the shared logic merge.
for name, (gold, gate) in pairs.items():
    if register_matches(name, free):
        continue
    shadow_wire = miter.addWire(fresh(), gold.size())
    shadow = ys.SigSpec(shadow_wire)
    for index, (offset, gate_bit, gold_bit) in enumerate(zip(offsets[name], gate.bits(), gold.bits())):
        cell, position = gate_bits[(name, offset)]
        q = cell.getPort(ident("Q"))
        rewired = ys.SigSpec()
        for other, q_bit in enumerate(q.bits()):
            rewired.append(ys.SigSpec(shadow_wire, index, 1) if other == position else ys.SigSpec(q_bit, 1))
        cell.setPort(ident("Q"), rewired)
        miter.connect(ys.SigSpec(gate_bit, 1), ys.SigSpec(gold_bit, 1))
    miter.addAssume(fresh(), miter.Eq(fresh(), gold, shadow), first, f"same power-up {name}")
    miter.addAssert(fresh(), miter.Eq(fresh(), gold, shadow), one, f"equal {name}")

for condition, consequence in job["invariants"]:
    if consequence.startswith("equal:"):
        patterns = consequence[6:].split()
        gold = ys.SigSpec()
        gate = ys.SigSpec()
        for name in pairs:
            if register_matches(name, patterns):
                gold.append(pairs[name][0])
                gate.append(pairs[name][1])
        holds = miter.Eq(fresh(), gold, gate)
    else:
        holds = signal(consequence)
    implied = miter.Or(fresh(), miter.Not(fresh(), signal(condition)), holds)
    miter.addAssert(fresh(), implied, started, f"{condition} implies {consequence}")

ys.run_pass("opt_clean", design)
ys.run_pass("check -assert", design)
ys.run_pass(f"write_rtlil {job['work']}/miter_all.il", design)
print(f"mutant proof: {len(pairs)} register pairs")
