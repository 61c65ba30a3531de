ifeq ($(filter tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif

# the netlist is synthesis's $(SYNTH_NETLIST), from tools/tools.mk
FLOW_RESULTS ?= build/stirling_vse
PLL_LEF ?= views/ring_pll.lef
PLL_LIB ?= views/ring_pll_ss.lib
PLACE_SDC ?= constraints/flow.sdc

FLOW_ENV = RESULTS_DIR=$(FLOW_RESULTS) SYNTH_NETLIST=$(SYNTH_NETLIST) PLL_LEF=$(PLL_LEF) \
  PLL_LIB=$(PLL_LIB) SDC_FILE=$(PLACE_SDC)

FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(PLL_LEF) $(PLL_LIB) flow/floorplan.tcl flow/libraries.tcl \
  flow/scan_swap.tcl flow/pdn.tcl
PLACE_INPUTS = $(FLOW_RESULTS)/2_floorplan.odb $(PLL_LIB) $(PLACE_SDC) \
  $(wildcard constraints/func/*.sdc constraints/*.sdc) flow/place.tcl flow/libraries.tcl \
  flow/scan_stitch.tcl

.PHONY: floorplan place check_floorplan layout_picture flow_inputs_changed

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb

# a stage's stamp is rewritten only when the content of its inputs or its command changes,
# so a stage reruns on a real change and not on a new time stamp
define content_stamp
	@mkdir -p $(@D)
	@{ sha1sum $(1); echo '$(PNR) $(FLOW_ENV)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_RESULTS)/2_floorplan.stamp: $(FLOORPLAN_INPUTS) flow_inputs_changed
	$(call content_stamp,$(FLOORPLAN_INPUTS))

$(FLOW_RESULTS)/3_place.stamp: $(PLACE_INPUTS) flow_inputs_changed
	$(call content_stamp,$(PLACE_INPUTS))

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_floorplan.stamp
	@mkdir -p $(FLOW_RESULTS)/logs
	$(FLOW_ENV) $(PNR) flow/floorplan.tcl > $(FLOW_RESULTS)/logs/2_floorplan.log 2>&1 \
	  || (tail -20 $(FLOW_RESULTS)/logs/2_floorplan.log; exit 1)
	@grep '^floorplan:' $(FLOW_RESULTS)/logs/2_floorplan.log

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_place.stamp
	@mkdir -p $(FLOW_RESULTS)/logs
	$(FLOW_ENV) $(PNR) flow/place.tcl > $(FLOW_RESULTS)/logs/3_place.log 2>&1 \
	  || (tail -20 $(FLOW_RESULTS)/logs/3_place.log; exit 1)
	@grep '^scan: [0-9]' $(FLOW_RESULTS)/logs/3_place.log
	@cat $(FLOW_RESULTS)/3_place.txt

check_floorplan: $(FLOW_RESULTS)/3_place.odb
	RESULTS_DIR=$(FLOW_RESULTS) FLOW_DIR=flow $(PNR) scripts/check_floorplan.tcl

LAYOUT_DEF ?= $(FLOW_RESULTS)/3_place.def
LAYOUT_PNG ?= $(FLOW_RESULTS)/layout.png

OPENROAD ?= openroad

layout_picture:
	LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_PNG=$(LAYOUT_PNG) PLL_LEF=$(PLL_LEF) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl < /dev/null
