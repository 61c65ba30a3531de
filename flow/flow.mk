ifeq ($(filter tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif

# the netlist is synthesis's $(SYNTH_NETLIST), from tools/tools.mk
OPENROAD ?= openroad
FLOW_RESULTS ?= build/stirling_vse
PLL_LEF ?= views/ring_pll.lef
PLL_LIB ?= views/ring_pll_ss.lib
PLL_LIB_FAST ?= views/ring_pll_ff.lib
PLL_LIBS = $(PLL_LIB) $(PLL_LIB_FAST)
PLACE_SDC ?= constraints/flow.sdc
PIN_TABLE ?= flow/pins.csv

# a speed grade adds its clock period and its own flow settings, which the release flows leave out
FLOW_SETTINGS ?=
GRADE_ENV = $(if $(VSE_CLK_PERIOD_PS), VSE_CLK_PERIOD_PS=$(VSE_CLK_PERIOD_PS))$(if $(FLOW_SETTINGS), FLOW_SETTINGS=$(FLOW_SETTINGS))
FLOW_ENV = RESULTS_DIR=$(FLOW_RESULTS) SYNTH_NETLIST=$(SYNTH_NETLIST) PLL_LEF=$(PLL_LEF) \
  PLL_LIB=$(PLL_LIB) PLL_LIB_FAST=$(PLL_LIB_FAST) SDC_FILE=$(PLACE_SDC) ROUTE_OPTIONS="$(ROUTE_OPTIONS)"$(GRADE_ENV)

FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(PLL_LEF) $(PLL_LIBS) flow/floorplan.tcl flow/libraries.tcl tools/router_hooks.tcl \
  flow/scan_swap.tcl flow/pdn.tcl $(PIN_TABLE) $(FLOW_SETTINGS)
PLACE_INPUTS = $(FLOW_RESULTS)/2_floorplan.odb $(PLL_LIBS) $(PLACE_SDC) \
  $(wildcard constraints/func/*.sdc constraints/*.sdc) flow/place.tcl flow/libraries.tcl tools/router_hooks.tcl \
  flow/scan_stitch.tcl $(FLOW_SETTINGS)

.PHONY: floorplan place cts route eco final gds check_floorplan insertion_delay port_timing keepout_report layout_picture \
  flow_inputs_changed pin_table

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
eco: $(FLOW_RESULTS)/5_eco.odb
final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds

# the pin table is written from the committed abstract only on request, since a new abstract is made
# from the layout that the table places
PIN_ABSTRACT ?= handoff/release_1.0/stirling_vse.lef

pin_table:
	$(PYTHON_EXE) scripts/pin_table.py $(PIN_ABSTRACT) $(PIN_TABLE)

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
	$(FLOW_ENV) PIN_TABLE=$(PIN_TABLE) $(PNR) flow/floorplan.tcl > $(FLOW_RESULTS)/logs/2_floorplan.log 2>&1 \
	  || (tail -20 $(FLOW_RESULTS)/logs/2_floorplan.log; exit 1)
	@grep '^floorplan:' $(FLOW_RESULTS)/logs/2_floorplan.log

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_place.stamp
	@mkdir -p $(FLOW_RESULTS)/logs
	$(FLOW_ENV) $(PNR) flow/place.tcl > $(FLOW_RESULTS)/logs/3_place.log 2>&1 \
	  || (tail -20 $(FLOW_RESULTS)/logs/3_place.log; exit 1)
	@grep '^scan: [0-9]' $(FLOW_RESULTS)/logs/3_place.log
	@cat $(FLOW_RESULTS)/3_place.txt

# the stages after placement time the built tree with the constraints read again
POST_CTS_SDC ?= constraints/after_cts.tcl
LATE_SDC = $(POST_CTS_SDC) $(PLACE_SDC) $(wildcard constraints/func/*.sdc constraints/*.sdc) $(FLOW_SETTINGS)
CTS_INPUTS = $(FLOW_RESULTS)/3_place.odb $(PLL_LIBS) $(LATE_SDC) flow/cts.tcl flow/libraries.tcl tools/router_hooks.tcl \
  flow/port_buffers.tcl
ROUTE_INPUTS = $(FLOW_RESULTS)/4_cts.odb $(PLL_LIBS) $(LATE_SDC) flow/route.tcl flow/libraries.tcl tools/router_hooks.tcl \
  flow/port_buffers.tcl
ECO_INPUTS = $(FLOW_RESULTS)/5_route.odb $(PLL_LIBS) $(LATE_SDC) flow/eco.tcl flow/extract.tcl flow/libraries.tcl \
  tools/router_hooks.tcl flow/port_buffers.tcl
FINAL_INPUTS = $(FLOW_RESULTS)/5_eco.odb $(PLL_LIBS) $(LATE_SDC) flow/finish.tcl flow/libraries.tcl tools/router_hooks.tcl

$(FLOW_RESULTS)/4_cts.stamp: $(CTS_INPUTS) flow_inputs_changed
	$(call content_stamp,$(CTS_INPUTS))

$(FLOW_RESULTS)/5_route.stamp: $(ROUTE_INPUTS) flow_inputs_changed
	$(call content_stamp,$(ROUTE_INPUTS))

$(FLOW_RESULTS)/5_eco.stamp: $(ECO_INPUTS) flow_inputs_changed
	$(call content_stamp,$(ECO_INPUTS))

$(FLOW_RESULTS)/6_final.stamp: $(FINAL_INPUTS) flow_inputs_changed
	$(call content_stamp,$(FINAL_INPUTS))

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/4_cts.stamp
	@mkdir -p $(FLOW_RESULTS)/logs
	$(FLOW_ENV) POST_CTS_SDC=$(POST_CTS_SDC) $(PNR) flow/cts.tcl > $(FLOW_RESULTS)/logs/4_cts.log 2>&1 \
	  || (tail -20 $(FLOW_RESULTS)/logs/4_cts.log; exit 1)
	@grep '^cts:' $(FLOW_RESULTS)/logs/4_cts.log
	@cat $(FLOW_RESULTS)/4_cts.txt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_route.stamp
	@mkdir -p $(FLOW_RESULTS)/logs
	$(FLOW_ENV) POST_CTS_SDC=$(POST_CTS_SDC) $(PNR) flow/route.tcl > $(FLOW_RESULTS)/logs/5_route.log 2>&1 \
	  || (tail -20 $(FLOW_RESULTS)/logs/5_route.log; exit 1)
	@cat $(FLOW_RESULTS)/5_global.txt $(FLOW_RESULTS)/5_route.txt

$(FLOW_RESULTS)/5_eco.odb: $(FLOW_RESULTS)/5_eco.stamp
	@mkdir -p $(FLOW_RESULTS)/logs
	RESULTS_DIR=$(FLOW_RESULTS) EXTRACT_STAGE=5_route EXTRACT_LEFS="$(LAYOUT_LEF)" $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/extract.tcl \
	  > $(FLOW_RESULTS)/logs/5_extract.log 2>&1 || (tail -20 $(FLOW_RESULTS)/logs/5_extract.log; exit 1)
	$(FLOW_ENV) POST_CTS_SDC=$(POST_CTS_SDC) $(PNR) flow/eco.tcl > $(FLOW_RESULTS)/logs/5_eco.log 2>&1 \
	  || (tail -20 $(FLOW_RESULTS)/logs/5_eco.log; exit 1)
	@cat $(FLOW_RESULTS)/5_eco.txt

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.stamp
	@mkdir -p $(FLOW_RESULTS)/logs
	$(FLOW_ENV) POST_CTS_SDC=$(POST_CTS_SDC) $(PNR) flow/finish.tcl > $(FLOW_RESULTS)/logs/6_final.log 2>&1 \
	  || (tail -20 $(FLOW_RESULTS)/logs/6_final.log; exit 1)
	@cat $(FLOW_RESULTS)/6_final.txt

# layout: the kit's cells from their gds, the srams and the pll as black boxes
PYTHON_EXE ?= python3
PLATFORM = $(FLOW_HOME)/platforms/asap7
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_LEF = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram7_256x32.lef $(PLATFORM)/lef/fakeregfile_128x64.lef $(PLL_LEF)
BLACK_BOXES = fakeram7_256x32|fakeregfile_128x64|ring_pll

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb scripts/merge_gds.py $(PLL_LEF)
	$(PYTHON_EXE) scripts/merge_gds.py --def $(FLOW_RESULTS)/6_final.def --top stirling_vse \
	  --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(LAYOUT_LEF) --gds $(CELL_GDS) \
	  --black-box '$(BLACK_BOXES)' --output $@

# the specification's insertion delay and pll keep-out, on the final layout
insertion_delay: $(FLOW_RESULTS)/6_final.odb
	RESULTS_DIR=$(FLOW_RESULTS) PLL_LIB=$(PLL_LIB) PLL_LIB_FAST=$(PLL_LIB_FAST) $(PNR) scripts/insertion_delay.tcl

# stream and path-loss ports against the forwarded clocks, one corner to a session
port_timing: $(FLOW_RESULTS)/6_final.odb
	@for corner in SS TT FF; do \
	  RESULTS_DIR=$(FLOW_RESULTS) FLOW_HOME=$(FLOW_HOME) PORT_CORNER=$$corner PORT_REPORT=$(FLOW_RESULTS)/port_timing_$$corner.txt \
	    $(PNR) scripts/port_timing.tcl > $(FLOW_RESULTS)/logs/port_timing_$$corner.log 2>&1; status=$$?; \
	  grep '^port timing' $(FLOW_RESULTS)/logs/port_timing_$$corner.log || tail -5 $(FLOW_RESULTS)/logs/port_timing_$$corner.log; \
	  test $$status = 0 || exit 1; \
	done
	@cat $(FLOW_RESULTS)/port_timing_SS.txt $(FLOW_RESULTS)/port_timing_TT.txt $(FLOW_RESULTS)/port_timing_FF.txt | grep -v ' clk_'

keepout_report: $(FLOW_RESULTS)/6_final.odb
	RESULTS_DIR=$(FLOW_RESULTS) $(PNR) scripts/keepout_report.tcl

check_floorplan: $(FLOW_RESULTS)/3_place.odb
	RESULTS_DIR=$(FLOW_RESULTS) FLOW_DIR=flow TOP_RTL=$(SYNTH_SOURCE_DIR)/rtl/stirling_vse.sv $(PNR) scripts/check_floorplan.tcl

# floorplan picture of a placed or routed layout without its wiring, for any DEF of the block
LAYOUT_DEF ?= $(FLOW_RESULTS)/6_final.def
LAYOUT_PNG ?= $(FLOW_RESULTS)/layout.png
LAYOUT_WIDTH ?= 1000
LAYOUT_TITLE ?=

layout_picture:
	$(PYTHON_EXE) scripts/layout_picture.py --def $(LAYOUT_DEF) --lef $(LAYOUT_LEF) --output $(LAYOUT_PNG) \
	  --width $(LAYOUT_WIDTH) --title '$(LAYOUT_TITLE)' $(if $(LAYOUT_MARK),--mark $(LAYOUT_MARK) --mark-label '$(LAYOUT_MARK_LABEL)')
