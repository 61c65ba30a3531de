# hand-off views of the final layout, built in $(VIEWS), and the small ones committed in $(HANDOFF)
VIEWS ?= build/views
HANDOFF ?= handoff
FINAL_DB = $(FLOW_RESULTS)/6_final.odb
FINAL_DEF = $(FLOW_RESULTS)/6_final.def
CORNERS = ss tt ff
MODES = func shift

VIEWS_LAYOUT = $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v \
  $(VIEWS)/$(TOP)_chains.txt $(VIEWS)/$(TOP)_chain_cells.txt \
  $(foreach corner,$(CORNERS),$(VIEWS)/$(TOP)_$(corner).spef) \
  $(addprefix $(VIEWS)/,ring_pll.lef ring_pll_ss.lib ring_pll_tt.lib ring_pll_ff.lib ring_pll.sv)
VIEWS_LIB = $(foreach corner,$(CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
VIEWS_SDC = $(foreach mode,$(MODES),$(VIEWS)/$(TOP)_$(mode).sdc)
HANDOFF_FILES = $(TOP).lef $(notdir $(VIEWS_LIB)) $(notdir $(VIEWS_SDC)) $(TOP)_chains.txt

.PHONY: views views_layout views_lib views_sdc handoff views_inputs_changed

views: views_layout views_lib views_sdc
views_layout: $(VIEWS_LAYOUT)
views_lib: $(VIEWS_LIB)
views_sdc: $(VIEWS_SDC)
handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))

# layout and netlist
$(VIEWS)/$(TOP).gds: $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP).v: $(SCAN_NETLIST)
	@mkdir -p $(@D)
	@for port in 'input \[15:0\] scan_in' 'output \[15:0\] scan_out' 'input scan_en' 'input test_mode'; do \
	  grep -Eq "^ *$$port;" $< || { echo "$<: no port '$$port'"; exit 1; }; \
	done
	cp $< $@

# abstract, checked against the def's pins and outline
ABSTRACT_INPUTS = $(FINAL_DB) scripts/write_abstract.tcl scripts/check_abstract.py

$(VIEWS)/abstract.stamp: $(ABSTRACT_INPUTS) views_inputs_changed
	$(call content_stamp,$(ABSTRACT_INPUTS))

$(VIEWS)/$(TOP).lef: $(VIEWS)/abstract.stamp
	RESULTS_DIR=$(FLOW_RESULTS) VIEW_LEF=$@ $(PNR) scripts/write_abstract.tcl > $(VIEWS)/abstract.log 2>&1 \
	  || (tail -20 $(VIEWS)/abstract.log; rm -f $@; exit 1)
	$(PYTHON_EXE) scripts/check_abstract.py $@ $(FINAL_DEF) || (rm -f $@; exit 1)

# scan chains as traced on the final layout
CHAIN_INPUTS = $(FINAL_DB) scripts/scan_chains.tcl

$(VIEWS)/chains.stamp: $(CHAIN_INPUTS) views_inputs_changed
	$(call content_stamp,$(CHAIN_INPUTS))

$(VIEWS)/$(TOP)_chains.txt $(VIEWS)/$(TOP)_chain_cells.txt &: $(VIEWS)/chains.stamp
	SCAN_DB=$(FINAL_DB) SCAN_CHAINS=$(VIEWS)/scan_chains.txt SCAN_LIST=$(VIEWS)/$(TOP)_chains.txt \
	  SCAN_CELLS=$(VIEWS)/$(TOP)_chain_cells.txt $(PNR) scripts/scan_chains.tcl > $(VIEWS)/scan_chains.log 2>&1 \
	  || (tail -20 $(VIEWS)/scan_chains.log; exit 1)
	@grep '^scan chains: [0-9]' $(VIEWS)/scan_chains.log

# parasitics, extracted once from the final def into a folder of their own
SPEF_INPUTS = $(FINAL_DB) $(FINAL_DEF) flow/extract.tcl $(LAYOUT_LEF)
SPEF_NOTE = // written by flow/extract.tcl from 6_final.def. ASAP7 has one set of extraction rules, \
  so the SS, TT and FF files hold the same extraction.

$(VIEWS)/spef.stamp: $(SPEF_INPUTS) views_inputs_changed
	$(call content_stamp,$(SPEF_INPUTS))

$(VIEWS)/$(TOP)_ss.spef: $(VIEWS)/spef.stamp
	@mkdir -p $(VIEWS)/extract
	ln -sf $(abspath $(FINAL_DEF)) $(VIEWS)/extract/6_final.def
	RESULTS_DIR=$(VIEWS)/extract EXTRACT_STAGE=6_final EXTRACT_LEFS="$(LAYOUT_LEF)" \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/extract.tcl > $(VIEWS)/extract/extract.log 2>&1 \
	  || (tail -20 $(VIEWS)/extract/extract.log; exit 1)
	{ echo '$(SPEF_NOTE)'; cat $(VIEWS)/extract/6_final.spef; } > $@
	rm $(VIEWS)/extract/6_final.spef

$(VIEWS)/$(TOP)_tt.spef $(VIEWS)/$(TOP)_ff.spef: $(VIEWS)/$(TOP)_ss.spef
	cp $< $@

# the pll's own views, as the project wrote them
$(VIEWS)/ring_pll%: views/ring_pll%
	@mkdir -p $(@D)
	cp $< $@

# block timing models: the functional and shift models and the stream arcs, one session a corner and mode
MODEL_INPUTS = $(FINAL_DB) scripts/block_model.tcl $(PLL_LIBS) views/ring_pll_tt.lib tools/router_hooks.tcl \
  $(wildcard constraints/func/*.sdc constraints/shift/*.sdc constraints/*.sdc)

$(VIEWS)/model.stamp: $(MODEL_INPUTS) views_inputs_changed
	$(call content_stamp,$(MODEL_INPUTS))

.PRECIOUS: $(VIEWS)/model/%.done
$(VIEWS)/model/%.done: $(VIEWS)/$(TOP)_%.spef $(VIEWS)/model.stamp
	@mkdir -p $(@D)
	@for mode in $(MODES); do \
	  RESULTS_DIR=$(FLOW_RESULTS) FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$$(echo $* | tr a-z A-Z) VIEW_MODE=$$mode \
	    VIEW_SPEF=$< VIEW_OUT=$(@D) $(PNR) scripts/block_model.tcl > $(@D)/$*_$$mode.log 2>&1 \
	    || { tail -20 $(@D)/$*_$$mode.log; exit 1; }; \
	  grep '^block model:' $(@D)/$*_$$mode.log; \
	done
	touch $@

$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/model/%.done scripts/merge_block_lib.py
	corner=$$(echo $* | tr a-z A-Z); $(PYTHON_EXE) scripts/merge_block_lib.py --corner $$corner \
	  --func $(VIEWS)/model/model_func_$$corner.lib --shift $(VIEWS)/model/model_shift_$$corner.lib \
	  --arcs $(VIEWS)/model/stream_arcs_$$corner.txt --shift-arcs $(VIEWS)/model/shift_arcs_$$corner.txt \
	  --output $@ || (rm -f $@; exit 1)

# constraints by mode as the chip top reads them, with the clock arrivals of every corner
$(VIEWS)/$(TOP)_%.sdc: $(foreach corner,$(CORNERS),$(VIEWS)/model/$(corner).done) scripts/write_handoff_sdc.py
	$(PYTHON_EXE) scripts/write_handoff_sdc.py --mode $* --arcs-dir $(VIEWS)/model --output $@ || (rm -f $@; exit 1)

# a committed view names its generator on its first line and carries no tool's stamp
$(HANDOFF)/%: $(VIEWS)/%
	@mkdir -p $(@D)
	@head -1 $< | grep -q 'scripts/' || { echo "$<: the first line names no generator"; exit 1; }
	@! grep -Eiq '$(TOOL_NAME_PATTERN)' $< || { echo "$<: names a tool"; exit 1; }
	cp $< $@

# delay of the BUFx4 that the measured register and scan arcs take at clk_reg and clk_scan (outside CI)
.PHONY: clock_port_driver
clock_port_driver: $(VIEWS)/clock_port_driver.txt

$(VIEWS)/clock_port_driver.txt: $(VIEWS)/$(TOP)_ss.spef $(FINAL_DB) scripts/clock_port_driver.tcl
	rm -f $@.part
	@for corner in SS TT FF; do for mode in $(MODES); do \
	  RESULTS_DIR=$(FLOW_RESULTS) FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_SPEF=$< \
	    DRIVER_REPORT=$@.part $(PNR) scripts/clock_port_driver.tcl > $(VIEWS)/clock_port_driver_$${corner}_$$mode.log 2>&1 \
	    || { tail -20 $(VIEWS)/clock_port_driver_$${corner}_$$mode.log; exit 1; }; \
	  grep '^clock port driver:' $(VIEWS)/clock_port_driver_$${corner}_$$mode.log; \
	done; done
	{ echo "# corner mode port load arrival_without_driver arrival_with_bufx4 (ps, late, rising)"; cat $@.part; } > $@
	rm $@.part
