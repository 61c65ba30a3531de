include = ["signoff/stirling_vse_1300.limits.toml", "signoff/stirling_vse.common.toml", "signoff/stirling_vse.bumps.toml"]
design = "grade/design.json"
# the RTL check's reader of the design ran past its default time-out on a loaded machine
patience = 2

# release 2.0: the 1.3 GHz grade of the release 1.1 function, a layout of its own
# -D layout=FOLDER judges a trial layout of the grade in another folder
[vars]
layout = "build/grade/layout"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# the grade's period reaches the constraints through VSE_CLK_PERIOD_PS, the one setting that the
# grade's flow reads too
[[mode]]
name = "func"
sdc = ["constraints/func/mode.sdc", "constraints/func/clocks.sdc", "constraints/func/ports.sdc", "constraints/func/streams.sdc", "constraints/func/scan.sdc", "constraints/func/crossings.sdc", "constraints/derates.sdc"]
vars = { VSE_CLK_PERIOD_PS = "769.2" }

[[mode]]
name = "shift"
sdc = ["constraints/shift/mode.sdc", "constraints/shift/clocks.sdc", "constraints/shift/ports.sdc", "constraints/derates.sdc"]

# the chip top has taken the 1.0 outline and pins, and takes the grade in the same slot
[frozen]
start = "build/stirling_vse/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the grade drops into the slot of release 1.0, whose outline and wired pins the chip top has placed"

# hand-off views of release 2.0
[[rebuilt]]
committed = "handoff/release_2.0/stirling_vse.lef"
built = "build/grade/views/stirling_vse.lef"

[[rebuilt]]
committed = "handoff/release_2.0/stirling_vse_*.lib"
built = "build/grade/views/stirling_vse_*.lib"

[[rebuilt]]
committed = "handoff/release_2.0/stirling_vse_*.sdc"
built = "build/grade/views/stirling_vse_*.sdc"

[[rebuilt]]
committed = "handoff/release_2.0/stirling_vse_chains.txt"
built = "build/grade/views/stirling_vse_chains.txt"
