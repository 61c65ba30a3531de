include = ["signoff/stirling_vse.limits.toml", "signoff/stirling_vse.common.toml", "signoff/stirling_vse.bumps.toml", "signoff/stirling_vse.1200.toml"]
design = "eco/design.json"
# the RTL check's reader of the design ran past its default time-out on a loaded machine
patience = 2

# release 1.1: the Link Disable ECO on the routed release 1.0 database, with the patched RTL resynthesized
[files]
synth = "build/eco/synth/1_synth.v"
def = "build/eco/layout/6_final.def"
gds = "build/eco/layout/6_final.gds"

# the chip top has taken the 1.0 outline and pins
[frozen]
start = "build/stirling_vse/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.0 is handed to the chip top, which has placed the block by its outline and wired its pins"

# hand-off views of release 1.1: the committed copies are those that the views of the ECO layout build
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

# goals of the ECO against the 1.0 final database, the specification's ECO rules in figures. The bounds hold
# the ECO to the change and its repair, far under a new layout of the block's 97,800 cells and 99,800 nets.
[[goal]]
figure = "cells_added"         # the patch's 592 cells, 30 of them flops, and the repair's hold and slew cells
max = 1200

[[goal]]
figure = "cells_removed"       # only released cells of the changed logic that the patch leaves without a load
max = 150

[[goal]]
figure = "cells_moved"         # only cells that the repair resized, or that stood where a new cell needed room
max = 200

[[goal]]
figure = "nets_rerouted"       # the patch's nets and those it touched, the repair's, and the nets that the route
max = 8000                     # took up again within 5 um of its leftover markers
