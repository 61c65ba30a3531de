# the hand-off views read as the chip top reads them, against the signed-off layout
VIEWS ?= build/views
ACCEPT_OUT ?= build/acceptance
ACCEPT_DEF ?= $(FLOW_RESULTS)/6_final.def
ACCEPT_DB ?= $(FLOW_RESULTS)/6_final.odb
ACCEPT_LEF ?= $(VIEWS)/stirling_vse.lef
ACCEPT_GDS ?= $(VIEWS)/stirling_vse.gds
ACCEPT_NETLIST ?= $(VIEWS)/stirling_vse.v
ACCEPT_LIB_SS ?= $(VIEWS)/stirling_vse_ss.lib
ACCEPT_LIB_TT ?= $(VIEWS)/stirling_vse_tt.lib
ACCEPT_LIB_FF ?= $(VIEWS)/stirling_vse_ff.lib
# the block's own port timing is taken on the parasitics that its Liberty was written from, so that
# the comparison measures the timing model and not a second extraction
ACCEPT_SPEF_SS ?= $(VIEWS)/stirling_vse_ss.spef
ACCEPT_SPEF_FF ?= $(VIEWS)/stirling_vse_ff.spef
ACCEPT_FUNC_SDC ?= $(VIEWS)/stirling_vse_func.sdc
ACCEPT_SHIFT_SDC ?= $(VIEWS)/stirling_vse_shift.sdc
ACCEPT_SDC_FILES = $(ACCEPT_FUNC_SDC) $(ACCEPT_SHIFT_SDC)
ACCEPT_CORNERS = SS FF

# settings that the hand-off constraints read besides vse_instance; CORNER stands for SS or FF
ACCEPT_SDC_SETTINGS ?= vse_corner=CORNER

# the view's slack of a port group may differ from the block's by this much, in ps. the hand-off
# budgets stand at the block's pins, so the view leaves out the delay of the neighbour's driver into
# the port's wire, which the block's own timing counts (5.3 ps at SS into the heaviest stream or
# path-loss pin, 3.4 fF). table interpolation in slew and load adds up to 2 ps, and rounding 0.1 ps.
ACCEPT_TOLERANCE ?= 8

# the register port's budgets count from a register inside the block, and the block's own timing credits
# the clock path that the port's registers share with that register (13.1 ps at SS, 6.8 ps at FF on the
# outputs). a view at the pins cannot carry that credit, so the view may fall below the block by this much.
ACCEPT_PESSIMISM ?= register_in=16 register_out=16

ACCEPT_INPUTS = ACCEPT_DEF ACCEPT_DB ACCEPT_LEF ACCEPT_GDS ACCEPT_NETLIST ACCEPT_LIB_SS ACCEPT_LIB_TT ACCEPT_LIB_FF \
  ACCEPT_SPEF_SS ACCEPT_SPEF_FF ACCEPT_FUNC_SDC ACCEPT_SHIFT_SDC ACCEPT_SDC_SETTINGS ACCEPT_TOLERANCE ACCEPT_PESSIMISM

.PHONY: acceptance acceptance_cases

# every step runs, and the target fails at the end if one of them failed
acceptance:
	@rm -rf $(ACCEPT_OUT) && mkdir -p $(ACCEPT_OUT)
	@failed=''; \
	$(PYTHON_EXE) scripts/acceptance_abstract.py --def $(ACCEPT_DEF) --lef $(ACCEPT_LEF) --gds $(ACCEPT_GDS) \
	  --lyt $(PLATFORM)/KLayout/asap7.lyt > $(ACCEPT_OUT)/abstract.txt 2>&1 || failed="$$failed abstract"; \
	cat $(ACCEPT_OUT)/abstract.txt; \
	$(PYTHON_EXE) scripts/acceptance_ports.py --netlist $(ACCEPT_NETLIST) --liberty $(ACCEPT_LIB_SS) $(ACCEPT_LIB_TT) $(ACCEPT_LIB_FF) \
	  --test-top tests/acceptance_top.v > $(ACCEPT_OUT)/ports.txt 2>&1 || failed="$$failed ports"; \
	cat $(ACCEPT_OUT)/ports.txt; \
	$(foreach corner,$(ACCEPT_CORNERS),$(foreach sdc,$(ACCEPT_SDC_FILES),\
	  log=$(ACCEPT_OUT)/view_$(corner)_$(basename $(notdir $(sdc))).log; \
	  ACCEPT_CORNER=$(corner) ACCEPT_LEF=$(ACCEPT_LEF) ACCEPT_LIB=$(ACCEPT_LIB_$(corner)) ACCEPT_SDC=$(sdc) ACCEPT_SDC_SETTINGS='$(ACCEPT_SDC_SETTINGS)' \
	    ACCEPT_GROUPS=$(if $(filter $(sdc),$(ACCEPT_FUNC_SDC)),1,0) ACCEPT_REPORT=$(ACCEPT_OUT)/view_$(corner).txt \
	    FLOW_HOME=$(FLOW_HOME) $(PNR) scripts/acceptance.tcl > $$log 2>&1 || failed="$$failed view_$(corner)_$(basename $(notdir $(sdc)))"; \
	  grep -h '^acceptance\|^Error' $$log || tail -5 $$log;)) \
	$(foreach corner,$(ACCEPT_CORNERS),\
	  log=$(ACCEPT_OUT)/block_$(corner).log; \
	  LAYOUT_DB=$(ACCEPT_DB) PORT_SPEF=$(ACCEPT_SPEF_$(corner)) PORT_CORNER=$(corner) \
	    PORT_REPORT=$(ACCEPT_OUT)/block_$(corner).txt FLOW_HOME=$(FLOW_HOME) \
	    $(PNR) scripts/port_timing.tcl > $$log 2>&1 || failed="$$failed block_$(corner)"; \
	  grep -h '^port timing\|^Error' $$log || tail -5 $$log;) \
	$(PYTHON_EXE) scripts/acceptance_timing.py --corners $(ACCEPT_CORNERS) --block $(ACCEPT_OUT)/block_CORNER.txt \
	  --model $(ACCEPT_OUT)/view_CORNER.txt --tolerance $(ACCEPT_TOLERANCE) --pessimism $(ACCEPT_PESSIMISM) \
	  --table $(ACCEPT_OUT)/port_timing.txt \
	  || failed="$$failed port_timing"; \
	if [ -n "$$failed" ]; then echo "acceptance: FAIL in$$failed"; exit 1; fi; \
	echo "acceptance: PASS"

# each case edits one view and must make the check fail with its message
acceptance_cases:
	$(PYTHON_EXE) scripts/acceptance_cases.py --make '$(MAKE)' --work $(ACCEPT_OUT)_cases \
	  $(foreach input,$(ACCEPT_INPUTS),--input '$(input)=$($(input))') tests/cases/acceptance_*.txt
