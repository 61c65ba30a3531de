# tool commands for the flow; every other file speaks of synthesis, the router, the simulator
THREADS ?= 4
SYNTH ?= gatesyn
PNR ?= laypnr -threads $(THREADS) -no_splash -exit
SIM ?= poppy sim
EQUIV ?= eqcheck

# synthesis at the slow corner; SLVT joins the list only if timing needs it
SYNTH_VT ?= LVT RVT
SYNTH_DIR ?= build/stirling_vse
SYNTH_NETLIST = $(SYNTH_DIR)/1_synth.v
SYNTH_INPUTS = tools/synth.tcl $(wildcard rtl/*.sv) $(wildcard constraints/func/*.sdc) constraints/derates.sdc \
	views/ring_pll_ss.lib views/ring_pll.lef

$(SYNTH_NETLIST): $(SYNTH_INPUTS)
	mkdir -p $(SYNTH_DIR)
	THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_VT) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)

.PHONY: synth
synth: $(SYNTH_NETLIST)
