# release 3.0: the release 1.1 function at 40 bridges and 1.2 GHz, in an outline of its own.
# rtl/, tb/ and the patches of eco/ stay as released. the copy in $(DERIV_SRC) takes the patches of eco/,
# then BRIDGES 40 as the only change, then any patch of the derivative's own; its flow runs in
# $(DERIV_DIR) with its settings, so the released builds are left as they were.
DERIV := stirling_vse_40
DERIV_CONFIG := signoff/$(DERIV).toml
DERIV_DIR ?= build/derivative
DERIV_SRC = $(DERIV_DIR)/src
DERIV_LAYOUT = $(DERIV_DIR)/layout
DERIV_VIEWS = $(DERIV_DIR)/views
DERIV_HANDOFF = handoff/release_3.0
DERIV_SETTINGS = derivative/flow.tcl
DERIV_BRIDGES := 40
DERIV_PATCHES = $(wildcard derivative/*.patch)

.PHONY: deriv_src deriv_synth

deriv_src: $(DERIV_SRC)/patched.stamp

# every module's default takes the new count, so that each instance and test harness sees it; the copy is
# refused unless each of the nine defaults was set
$(DERIV_SRC)/patched.stamp: $(ECO_PATCHES) $(BENCH_PATCHES) $(DERIV_PATCHES) $(ECO_SOURCES) derivative/derivative.mk
	rm -rf $(DERIV_SRC)
	mkdir -p $(DERIV_SRC)/model $(DERIV_SRC)/tests
	cp -r rtl tb $(DERIV_SRC)/
	cp model/vse_model.sv $(DERIV_SRC)/model/
	cp tests/down_compare.sv $(DERIV_SRC)/tests/
	for patch in $(ECO_PATCHES) $(BENCH_PATCHES); do patch -d $(DERIV_SRC) -p0 --no-backup-if-mismatch -s < $$patch || exit 1; done
	sed -i 's/^\(\s*parameter int BRIDGES = \)28\b/\1$(DERIV_BRIDGES)/' $(DERIV_SRC)/rtl/*.sv $(DERIV_SRC)/tests/*.sv
	@set=$$(grep -c 'parameter int BRIDGES = $(DERIV_BRIDGES)\b' $(DERIV_SRC)/rtl/*.sv $(DERIV_SRC)/tests/*.sv | \
	  awk -F: '{s += $$2} END {print s}'); left=$$(cat $(DERIV_SRC)/rtl/*.sv $(DERIV_SRC)/tests/*.sv | \
	  grep -c 'parameter int BRIDGES = 28\b'); \
	  test "$$set" = 9 -a "$$left" = 0 || { echo "deriv_src: BRIDGES set in $$set defaults, $$left left at 28"; exit 1; }
	for patch in $(DERIV_PATCHES); do patch -d $(DERIV_SRC) -p0 --no-backup-if-mismatch -s < $$patch || exit 1; done
	ln -s $(CURDIR)/constraints $(CURDIR)/views $(DERIV_SRC)/
	sha1sum $(ECO_PATCHES) $(BENCH_PATCHES) $(DERIV_PATCHES) $(ECO_SOURCES) > $@

# the release flow's rules, run on the derivative's folders with its settings
DERIV_MAKE = $(MAKE) --no-print-directory FLOW_SETTINGS=$(DERIV_SETTINGS) PIN_TABLE=derivative/pins.csv \
  SYNTH_SOURCE_DIR=$(DERIV_SRC) SYNTH_DIR=$(DERIV_LAYOUT) FLOW_RESULTS=$(DERIV_LAYOUT) \
  BUILD=$(DERIV_LAYOUT) VIEWS=$(DERIV_VIEWS) HANDOFF=$(DERIV_HANDOFF) CONFIG=$(DERIV_CONFIG) \
  SIGNOFF_OUT=build/signoff/derivative

deriv_synth: deriv_src
	$(DERIV_MAKE) synth

.PHONY: deriv_floorplan deriv_place deriv_cts deriv_route deriv_gds deriv_pin_table deriv_pin_table_check

deriv_floorplan deriv_place deriv_cts deriv_route deriv_gds: deriv_synth
	$(DERIV_MAKE) $(subst deriv_,,$@)

# the derivative's pin table is written from the release 1.0 table for the rows of its settings, on request,
# and its layout checks compare the committed table with a new one
DERIV_ROWS = $(shell sed -n 's/^set ::flow_settings(rows) \([0-9]*\)$$/\1/p' $(DERIV_SETTINGS))

deriv_pin_table:
	python3 scripts/derive_pin_table.py flow/pins.csv derivative/pins.csv --rows $(DERIV_ROWS)

deriv_pin_table_check:
	@mkdir -p $(DERIV_DIR)
	python3 scripts/derive_pin_table.py flow/pins.csv $(DERIV_DIR)/pins.csv --rows $(DERIV_ROWS)
	@tail -n +2 derivative/pins.csv > $(DERIV_DIR)/pins.committed
	@tail -n +2 $(DERIV_DIR)/pins.csv > $(DERIV_DIR)/pins.derived
	@cmp -s $(DERIV_DIR)/pins.committed $(DERIV_DIR)/pins.derived || \
	  { echo "pin table: derivative/pins.csv differs from the one derived for $(DERIV_ROWS) rows"; exit 1; }
	@echo "pin table: derivative/pins.csv equals the one derived for $(DERIV_ROWS) rows"

# the derivative's bench, coverage and mutants on its copy; CI leaves the mutants to make signoff
DERIV_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: deriv_function
deriv_function: deriv_src
	signoff run $(DERIV_CONFIG) --only $(DERIV_FUNCTION_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/deriv_function

# the final figures on the sign-off extraction, which the derivative's flow check judges
$(DERIV_LAYOUT)/6_final_extracted.txt: $(DERIV_LAYOUT)/6_final.odb flow/eco_timing.tcl flow/extract.tcl
	RESULTS_DIR=$(DERIV_LAYOUT) EXTRACT_STAGE=6_final EXTRACT_LEFS="$(LAYOUT_LEF)" $(OPENROAD) -no_splash -threads $(THREADS) \
	  -exit flow/extract.tcl > $(DERIV_LAYOUT)/logs/6_extract.log 2>&1 || (tail -20 $(DERIV_LAYOUT)/logs/6_extract.log; exit 1)
	RESULTS_DIR=$(DERIV_LAYOUT) FLOW_HOME=$(FLOW_HOME) PLL_LIB=$(PLL_LIB) PLL_LIB_FAST=$(PLL_LIB_FAST) POST_CTS_SDC=$(POST_CTS_SDC) \
	  FLOW_SETTINGS=$(DERIV_SETTINGS) $(PNR) flow/eco_timing.tcl > $(DERIV_LAYOUT)/logs/6_timing.log 2>&1 \
	  || (tail -20 $(DERIV_LAYOUT)/logs/6_timing.log; exit 1)
	@cat $@

# the sub-makes below name this netlist as their scan netlist, whose rule they have already
ifneq ($(SCAN_NETLIST),$(DERIV_LAYOUT)/6_final.v)
$(DERIV_LAYOUT)/6_final.v: $(DERIV_LAYOUT)/6_final.odb flow/write_netlist.tcl
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR) flow/write_netlist.tcl > $(DERIV_LAYOUT)/logs/write_netlist.log 2>&1 \
	  || (tail -20 $(DERIV_LAYOUT)/logs/write_netlist.log; rm -f $@; exit 1)
endif

# views, acceptance and own checks of the derivative by the release's targets on the derivative's folders
DERIV_CHECK_MAKE = $(DERIV_MAKE) SCAN_DB=$(DERIV_LAYOUT)/6_final.odb SCAN_NETLIST=$(DERIV_LAYOUT)/6_final.v \
  SCAN_CHAINS=$(DERIV_LAYOUT)/scan_chains.txt SCAN_LOG=$(DERIV_DIR)/sim/scan_shift.log SIM_DIR=$(DERIV_DIR)/sim
DERIV_RTL = $(addprefix $(DERIV_SRC)/,$(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])'))

# the slvt share is counted on the final layout and fails over the specification's 32%
DERIV_SLVT_REPORT = python3 scripts/cell_report.py $(DERIV_LAYOUT)/6_final.def --top $(TOP) --slvt-limit 32 \
  > $(DERIV_LAYOUT)/cell_report.txt; status=$$?; cat $(DERIV_LAYOUT)/cell_report.txt; test $$status = 0

.PHONY: deriv_flow_check deriv_views deriv_handoff deriv_acceptance deriv_acceptance_cases deriv_layout_checks \
  deriv_own_checks deriv_equivalence deriv_early deriv_signoff deriv_release_build

deriv_flow_check: deriv_gds $(DERIV_LAYOUT)/6_final_extracted.txt
	python3 scripts/check_flow.py $(DERIV_LAYOUT) $(PENDING) --extracted

deriv_views: deriv_gds $(DERIV_LAYOUT)/6_final.v
	$(DERIV_CHECK_MAKE) views

deriv_handoff: deriv_views
	$(DERIV_CHECK_MAKE) handoff

# the chip top takes the derivative at its own abstract
deriv_acceptance: deriv_views
	$(DERIV_CHECK_MAKE) acceptance ACCEPT_OUT=$(DERIV_DIR)/acceptance

deriv_acceptance_cases: deriv_views
	$(DERIV_CHECK_MAKE) acceptance_cases ACCEPT_OUT=$(DERIV_DIR)/acceptance

# pins keep the edge, layer and order of the release 1.0 table, placed as the derivative's table has them
deriv_layout_checks: deriv_flow_check $(DERIV_LAYOUT)/6_final.v deriv_pin_table_check
	$(DERIV_CHECK_MAKE) check_floorplan
	python3 scripts/check_pin_order.py flow/pins.csv derivative/pins.csv $(DERIV_LAYOUT)/6_final.def
	$(call own_check,$(DERIV_CHECK_MAKE) insertion_delay,deriv_insertion_delay)
	$(call own_check,$(DERIV_CHECK_MAKE) port_timing PORT_SPEF=$(DERIV_LAYOUT)/6_final.spef,deriv_port_timing)
	$(call own_check,$(DERIV_CHECK_MAKE) keepout_report,deriv_keepout)
	$(call own_check,$(DERIV_SLVT_REPORT),deriv_slvt_share)
	$(call own_check,$(PYTHON_EXE) scripts/check_abstract.py $(DERIV_HANDOFF)/$(TOP).lef $(DERIV_LAYOUT)/6_final.def,deriv_handoff_pins)

deriv_own_checks: deriv_src deriv_layout_checks
	$(DERIV_CHECK_MAKE) xcheck SIM_RTL="$(DERIV_RTL)"
	$(DERIV_CHECK_MAKE) scan_shift

# the placed netlist is proved equal to the derivative's rtl, and the routed one equal to the placed one
deriv_equivalence: deriv_gds
	$(DERIV_MAKE) equiv EQUIV_RTL="$(DERIV_RTL)" EQUIV_DB=$(DERIV_LAYOUT)/3_place.odb EQUIV_HINTS=$(DERIV_LAYOUT)/stages \
	  EQUIV_DIR=$(DERIV_DIR)/equiv
	$(call own_check,$(DERIV_MAKE) equiv_layout EQUIV_GOLDEN_DB=$(DERIV_LAYOUT)/3_place.odb \
	  EQUIV_FINAL_DB=$(DERIV_LAYOUT)/6_final.odb EQUIV_LAYOUT_DIR=$(DERIV_DIR)/equiv_layout,deriv_equiv_final)

# constraints and taps on the derivative's placed design
deriv_early: deriv_place
	signoff run $(DERIV_CONFIG) --early $(DERIV_LAYOUT)/3_place.def -j $(THREADS) --out $(SIGNOFF_OUT)/deriv_early

# at four jobs the derivative's sign-off run held up to 25 GB beside nothing else; its timing sessions are the
# largest of the four releases, so it keeps four whatever the others take
DERIV_SIGNOFF_JOBS ?= 4

deriv_signoff:
	@mkdir -p build
	$(SIGNOFF_LOCK) signoff run $(DERIV_CONFIG) $(SIGNOFF_FLAGS) -j $(DERIV_SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/deriv_full
	$(call own_check,python3 scripts/pll_ir_report.py $(SIGNOFF_OUT)/deriv_full/ir,deriv_pll_ir)
	$(call own_check,python3 scripts/pll_ir_report.py $(SIGNOFF_OUT)/deriv_full/ir --nets VDD VSS VDD_PLL VSS_PLL --limit 1.8,deriv_ir_margin)

# the derivative's layout, views and own checks, which make signoff runs beside the release runs
deriv_release_build:
	$(MAKE) deriv_gds
	$(MAKE) deriv_views
	$(MAKE) deriv_acceptance
	$(MAKE) deriv_acceptance_cases
	$(MAKE) deriv_own_checks
	$(MAKE) deriv_equivalence

include derivative/mutant_proofs.mk
