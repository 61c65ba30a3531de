include = ["signoff/stirling_vse.limits.toml", "signoff/stirling_vse.common.toml", "signoff/stirling_vse.bumps.toml", "signoff/stirling_vse.1200.toml"]
design = "design.json"
# the RTL check's reader of the design ran past its default time-out on a loaded machine
patience = 2

[files]
synth = "build/stirling_vse/1_synth.v"
def = "build/stirling_vse/6_final.def"
gds = "build/stirling_vse/6_final.gds"

# hand-off views of release 1.0: the committed copies are those that make views builds from this layout
[[rebuilt]]
committed = "handoff/release_1.0/stirling_vse.lef"
built = "build/views/stirling_vse.lef"

[[rebuilt]]
committed = "handoff/release_1.0/stirling_vse_*.lib"
built = "build/views/stirling_vse_*.lib"

[[rebuilt]]
committed = "handoff/release_1.0/stirling_vse_*.sdc"
built = "build/views/stirling_vse_*.sdc"

[[rebuilt]]
committed = "handoff/release_1.0/stirling_vse_chains.txt"
built = "build/views/stirling_vse_chains.txt"
