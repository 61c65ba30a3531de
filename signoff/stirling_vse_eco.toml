include = ["signoff/stirling_vse.limits.toml", "signoff/stirling_vse.common.toml"]
design = "eco/design.json"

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
