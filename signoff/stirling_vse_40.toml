include = ["signoff/stirling_vse_40.limits.toml", "signoff/stirling_vse.common.toml", "signoff/stirling_vse_40.bumps.toml"]
design = "derivative/design.json"
# the RTL check's reader of the design ran past its default time-out on a loaded machine
patience = 2

# release 3.0: the release 1.1 function at 40 bridges and 1.2 GHz, in an outline of its own
# -D layout=FOLDER judges a trial layout of the derivative in another folder
[vars]
layout = "build/derivative/layout"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# the release constraints at 833.3 ps; the forwarded clocks come with the locked limits
[[mode]]
name = "func"
sdc = ["constraints/func/mode.sdc", "constraints/func/clocks.sdc", "constraints/func/ports.sdc", "constraints/func/streams.sdc", "constraints/func/scan.sdc", "constraints/func/crossings.sdc", "constraints/derates.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/mode.sdc", "constraints/shift/clocks.sdc", "constraints/shift/ports.sdc", "constraints/derates.sdc"]

# the outline, frozen before the first layout from the first synthesis at 62% starting utilization:
# 566 rows, 314.28 x 157.14 um, 2:1
[[goal]]
figure = "die_area_um2"
min = 49385
max = 49386

# hand-off views of release 3.0
[[rebuilt]]
committed = "handoff/release_3.0/stirling_vse.lef"
built = "build/derivative/views/stirling_vse.lef"

[[rebuilt]]
committed = "handoff/release_3.0/stirling_vse_*.lib"
built = "build/derivative/views/stirling_vse_*.lib"

[[rebuilt]]
committed = "handoff/release_3.0/stirling_vse_*.sdc"
built = "build/derivative/views/stirling_vse_*.sdc"

[[rebuilt]]
committed = "handoff/release_3.0/stirling_vse_chains.txt"
built = "build/derivative/views/stirling_vse_chains.txt"
