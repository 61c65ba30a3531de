# tool commands for the flow; every other file speaks of synthesis, the router, the simulator
THREADS ?= 4
SYNTH ?= gatesyn
PNR ?= laypnr -threads $(THREADS) -no_splash -exit
SIM ?= poppy sim
EQUIV ?= eqcheck

# a committed view that names one of these, or carries their stamp, fails the hand-off
TOOL_NAME_PATTERN = generated-by:|gatesyn|laypnr|poppy|eqcheck

# the router's own option for detailed routing: wires may slide between tracks, and tracks move to the pins
ROUTE_OPTIONS ?= -spread_off_track

# synthesis at the slow corner; SLVT joins the list only if timing needs it
SYNTH_VT ?= LVT RVT
SYNTH_DIR ?= build/stirling_vse
SYNTH_NETLIST = $(SYNTH_DIR)/1_synth.v
# the rtl comes from rtl/, or from a patched copy that holds rtl/ and links constraints/ and views/
SYNTH_SOURCE_DIR ?= .
SYNTH_INPUTS = tools/synth.tcl $(wildcard $(SYNTH_SOURCE_DIR)/rtl/*.sv) $(wildcard constraints/func/*.sdc) constraints/derates.sdc \
	views/ring_pll_ss.lib views/ring_pll.lef

# the netlist is remade when the content of its inputs changes, not their dates
$(SYNTH_DIR)/1_synth.stamp: $(SYNTH_INPUTS) synth_inputs_changed
	@mkdir -p $(@D)
	@{ sha1sum $(SYNTH_INPUTS); echo '$(SYNTH) $(SYNTH_VT)'$(if $(VSE_CLK_PERIOD_PS), 'period $(VSE_CLK_PERIOD_PS)'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: synth_inputs_changed
synth_inputs_changed:

$(SYNTH_NETLIST): $(SYNTH_DIR)/1_synth.stamp
	mkdir -p $(SYNTH_DIR)
	cd $(SYNTH_SOURCE_DIR) && THREADS=$(THREADS) $(SYNTH) $(CURDIR)/tools/synth.tcl $(abspath $(SYNTH_DIR)) $(SYNTH_VT) \
	  > $(abspath $(SYNTH_DIR))/synth.log 2>&1 || (tail -20 $(abspath $(SYNTH_DIR))/synth.log; exit 1)

.PHONY: synth
synth: $(SYNTH_NETLIST)

# the synthesis command for another source folder, run from that folder; $(1) is the output folder
synth_in_folder = THREADS=$(THREADS) $(SYNTH) $(CURDIR)/tools/synth.tcl $(1) $(SYNTH_VT)
