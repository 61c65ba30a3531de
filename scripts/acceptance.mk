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

# outputs whose budgets count from a register inside the block: the block's own timing credits the clock path
# that the launching registers share with that register, which a view at the pins cannot carry, so their view
# may fall below the block by this much. on the register port in functional mode the views read up to 19.4 ps
# below the block at SS (release 1.1, final DEF 14ea50d8b41a; 13.3 to 13.7 ps on 1.0, the grade and the
# derivative), and in shift mode, where every budget counts from the mean arrival of clk_scan, up to 34.3 ps
# (1.1's scan outputs' setup at SS). the view is never allowed to be more optimistic than the tolerance above.
ACCEPT_PESSIMISM_func ?= register_out=22
ACCEPT_PESSIMISM_shift ?= west_out=36 east_out=36 scan_out=36

# the mode of a hand-off constraints file
accept_mode = $(if $(filter $(1),$(ACCEPT_FUNC_SDC)),func,shift)

ACCEPT_INPUTS = ACCEPT_DEF ACCEPT_DB ACCEPT_LEF ACCEPT_GDS ACCEPT_NETLIST ACCEPT_LIB_SS ACCEPT_LIB_TT ACCEPT_LIB_FF \
  ACCEPT_SPEF_SS ACCEPT_SPEF_FF ACCEPT_FUNC_SDC ACCEPT_SHIFT_SDC ACCEPT_SDC_SETTINGS ACCEPT_TOLERANCE ACCEPT_PESSIMISM_func ACCEPT_PESSIMISM_shift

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
	    ACCEPT_GROUPS=1 ACCEPT_MODE=$(call accept_mode,$(sdc)) ACCEPT_REPORT=$(ACCEPT_OUT)/view_$(corner)_$(call accept_mode,$(sdc)).txt \
	    FLOW_HOME=$(FLOW_HOME) $(PNR) scripts/acceptance.tcl > $$log 2>&1 || failed="$$failed view_$(corner)_$(basename $(notdir $(sdc)))"; \
	  grep -h '^acceptance\|^Error' $$log || tail -5 $$log;)) \
	$(foreach corner,$(ACCEPT_CORNERS),$(foreach mode,func shift,\
	  log=$(ACCEPT_OUT)/block_$(corner)_$(mode).log; \
	  LAYOUT_DB=$(ACCEPT_DB) PORT_SPEF=$(ACCEPT_SPEF_$(corner)) PORT_CORNER=$(corner) PORT_MODE=$(mode) \
	    PORT_REPORT=$(ACCEPT_OUT)/block_$(corner)_$(mode).txt FLOW_HOME=$(FLOW_HOME) \
	    $(PNR) scripts/port_timing.tcl > $$log 2>&1 || failed="$$failed block_$(corner)_$(mode)"; \
	  grep -h '^port timing\|^Error' $$log || tail -5 $$log;)) \
	$(foreach mode,func shift,\
	  echo "$(mode) mode:"; \
	  $(PYTHON_EXE) scripts/acceptance_timing.py --corners $(ACCEPT_CORNERS) --block $(ACCEPT_OUT)/block_CORNER_$(mode).txt \
	    --model $(ACCEPT_OUT)/view_CORNER_$(mode).txt --tolerance $(ACCEPT_TOLERANCE) \
	    --pessimism $(ACCEPT_PESSIMISM_$(mode)) --table $(ACCEPT_OUT)/port_timing_$(mode).txt \
	    || failed="$$failed port_timing_$(mode)";) \
	if [ -n "$$failed" ]; then echo "acceptance: FAIL in$$failed"; exit 1; fi; \
	echo "acceptance: PASS"

# each case edits one view and must make the check fail with its message
acceptance_cases:
	$(PYTHON_EXE) scripts/acceptance_cases.py --make '$(MAKE)' --work $(ACCEPT_OUT)_cases \
	  $(foreach input,$(ACCEPT_INPUTS),--input '$(input)=$($(input))') tests/cases/acceptance_*.txt
