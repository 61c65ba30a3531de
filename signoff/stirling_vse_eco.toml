include = ["signoff/stirling_vse.limits.toml", "signoff/stirling_vse.common.toml", "signoff/stirling_vse.bumps.toml", "signoff/stirling_vse.1200.toml"]
design = "eco/design.json"
# the RTL check's reader of the design ran past its default time-out on a loaded machine
patience = 2

# release 1.1: the Link Disable change, laid out by the release flow from the patched RTL
[files]
synth = "build/eco/layout/1_synth.v"
def = "build/eco/layout/6_final.def"
gds = "build/eco/layout/6_final.gds"

# the chip top has taken the 1.0 outline and pins
[frozen]
start = "build/stirling_vse/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.0 is handed to the chip top, which has placed the block by its outline and wired its pins"

# hand-off views of release 1.1: the committed copies are those that the views of its layout build
[[rebuilt]]
committed = "handoff/stirling_vse.lef"
built = "build/eco/views/stirling_vse.lef"

[[rebuilt]]
committed = "handoff/stirling_vse_*.lib"
built = "build/eco/views/stirling_vse_*.lib"

[[rebuilt]]
committed = "handoff/stirling_vse_*.sdc"
built = "build/eco/views/stirling_vse_*.sdc"

[[rebuilt]]
committed = "handoff/stirling_vse_chains.txt"
built = "build/eco/views/stirling_vse_chains.txt"
