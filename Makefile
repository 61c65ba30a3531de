TOP := stirling_vse
CONFIG := signoff/$(TOP).toml
BUILD := build/$(TOP)
SIGNOFF_OUT := build/signoff
PENDING := signoff/pending

# the flow's kit and the python with the layout module, where the shell does not set them
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PYTHON_EXE

include tools/tools.mk
include flow/flow.mk
include tools/equiv.mk
include tools/sim.mk
include scripts/mutant_proofs.mk
include flow/views.mk
include scripts/acceptance.mk
include eco/eco.mk
include grade/grade.mk
include derivative/derivative.mk
-include model/model.mk

.DEFAULT_GOAL := help
.PHONY: help ci lock function early layout_checks own_checks equivalence signoff full_signoff handoff_pins

help:
	@echo "make ci           the checks of every landing: sign-off's function checks, the flow to GDS, the"
	@echo "                  hand-off views and their acceptance, the early sign-off run, the layout checks"
	@echo "                  and the equivalence check"
	@echo "make synth        synthesis"
	@echo "make place        floorplan and placement"
	@echo "make gds          clock tree, routing, finishing and the GDS"
	@echo "make views        the hand-off views of the final layout in build/views (views_layout, views_lib,"
	@echo "                  views_sdc), and make handoff copies the small ones into handoff/"
	@echo "make signoff      every release from a clean build to GDS, the sign-off command and the own checks"
	@echo "make eco_gds      the release 1.1 layout from the patched copy (eco_src first); eco_patch_gds the"
	@echo "                  Link Disable ECO on the 1.0 database, outside the build and CI"
	@echo "make eco_views    the 1.1 hand-off views; eco_acceptance, eco_own_checks, eco_equivalence, eco_signoff"
	@echo "make deriv_gds    the 40-bridge derivative to GDS (deriv_src, deriv_synth first); deriv_views,"
	@echo "                  deriv_acceptance, deriv_own_checks, deriv_equivalence, deriv_signoff; deriv_pin_table"
	@echo "                  writes its pin table, deriv_mutant_proofs proves its survivors (outside CI)"
	@echo "make routing_tests  the bench additions of tests/config_routing.patch on the release 1.0 rtl"
	@echo "make model        the protocol model checks (outside CI)"
	@echo "make mutant_proofs  the equivalence proofs of the surviving mutants (outside CI); eco_mutant_proofs"
	@echo "                  those of the patched copy"
	@echo "make acceptance   the hand-off views read into a test top and checked against the final layout"
	@echo "make acceptance_cases  the acceptance check on edited views, each of which it must refuse"
	@echo "make clock_port_driver  the delay of the clock ports' driver in the measured arcs (outside CI;"
	@echo "                  eco_clock_port_driver on the 1.1 layout)"

lock:
	signoff lock

# testbench, design description, coverage and mutants on the RTL
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/function

# the runs of the bench additions on the release 1.0 rtl, whose own bench stays as released: a copy of the
# bench takes the bench patch of eco/ and the additions, and its runs use the rtl of the build
ROUTING_TEST_DIR = build/routing_tests
ROUTING_TEST_RUNS = config_race self_parent config_stream arrival_order leaf_parent remap_replace msi_write_race
ROUTING_TEST_BENCH = $(addprefix $(ROUTING_TEST_DIR)/,model/vse_model.sv tb/pll_stim_pkg.sv tb/vse_tb_pkg.sv \
  tb/stirling_vse_tb.sv)

.PHONY: routing_tests
routing_tests:
	rm -rf $(ROUTING_TEST_DIR)
	mkdir -p $(ROUTING_TEST_DIR)/model
	cp -r tb $(ROUTING_TEST_DIR)/
	cp model/vse_model.sv $(ROUTING_TEST_DIR)/model/
	for patch in eco/tb.patch $(BENCH_PATCHES); do \
	  patch -d $(ROUTING_TEST_DIR) -p0 --no-backup-if-mismatch -s < $$patch || exit 1; done
	@failed=0; for run in $(ROUTING_TEST_RUNS); do \
	  log=$(ROUTING_TEST_DIR)/$$run.log; \
	  $(SIM_RUN) --top $(BENCH_TOP) $(SIM_RTL) $(ROUTING_TEST_BENCH) $(SIM_MODELS) +test=$$run > $$log 2>&1; status=$$?; \
	  if [ $$status = 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "pass  $$run"; else failed=$$((failed + 1)); echo "FAIL  $$run (exit $$status, $$log)"; fi; \
	done; test $$failed = 0

# constraints and taps on the placed design
early: $(BUILD)/3_place.odb
	signoff run $(CONFIG) --early $(BUILD)/3_place.def -j $(THREADS) --out $(SIGNOFF_OUT)/early

# an own check whose key signoff/pending lists may fail without stopping the run
own_check = $(1) || { grep -q "^$(2)[[:space:]]" $(PENDING) && echo "$(2): open, listed in $(PENDING)"; }

layout_checks: $(BUILD)/6_final.gds
	python3 scripts/check_flow.py $(BUILD) $(PENDING)
	$(MAKE) check_floorplan
	$(call own_check,$(MAKE) insertion_delay,insertion_delay)
	$(call own_check,$(MAKE) port_timing,port_timing)
	$(call own_check,$(MAKE) keepout_report,keepout)
	$(call own_check,python3 scripts/cell_report.py $(BUILD)/6_final.def --top $(TOP) --slvt-limit 32 > $(BUILD)/cell_report.txt,slvt_share)
	$(call own_check,$(MAKE) handoff_pins,handoff_pins)

# the outline and pins stay as handed off: the committed abstract against the final def
handoff_pins: $(BUILD)/6_final.def
	$(PYTHON_EXE) scripts/check_abstract.py $(HANDOFF)/$(TOP).lef $(BUILD)/6_final.def

own_checks: layout_checks xcheck scan_shift

# the placed netlist is proved equal to the RTL, and the routed one equal to the placed one
equivalence:
	$(MAKE) equiv EQUIV_DB=$(BUILD)/3_place.odb
	$(call own_check,$(MAKE) equiv_layout,equiv_final)

# the function checks and flows of the four releases run side by side, each at its own thread count
ci: lock
	$(MAKE) -j 7 function gds eco_gds eco_function grade_gds grade_function deriv_gds deriv_function routing_tests \
	  ECO_FUNCTION_CHECKS=lock,design,bench,coverage GRADE_FUNCTION_CHECKS=lock,design,bench,coverage \
	  DERIV_FUNCTION_CHECKS=lock,design,bench,coverage
	$(MAKE) -j 2 ci_release_checks ci_layout_checks

# the checks of release 1.0, and the flow and early checks of releases 1.1, 2.0 and 3.0, in two lines side by side
.PHONY: ci_release_checks ci_layout_checks
ci_release_checks:
	$(MAKE) -j 1 views acceptance acceptance_cases early layout_checks xcheck scan_shift equivalence

ci_layout_checks:
	$(MAKE) -j 1 eco_flow_check eco_early grade_flow_check grade_early deriv_flow_check deriv_early

# the whole sign-off from a clean build, with the release bars
SIGNOFF_FLAGS ?= --release
SIGNOFF_FLAGS_1_0 ?= $(SIGNOFF_FLAGS)
SIGNOFF_JOBS ?= $(THREADS)

# release 1.0 is rebuilt and signed off, while releases 1.1, 2.0 and 3.0 are built beside it and signed off
# once the 1.0 run has ended; the sign-off runs themselves take turns, the derivative's last
signoff:
	rm -rf build/stirling_vse build/equiv build/equiv_layout build/sim build/views $(SIGNOFF_OUT)/full \
	  $(ECO_DIR) $(SIGNOFF_OUT)/eco_full $(GRADE_DIR) $(SIGNOFF_OUT)/grade_full $(DERIV_DIR) $(SIGNOFF_OUT)/deriv_full
	$(MAKE) gds
	$(MAKE) views
	$(MAKE) acceptance
	$(MAKE) own_checks
	$(MAKE) equivalence
	$(MAKE) -j 4 signoff_1_1 signoff_2_0 signoff_3_0

# the sign-off of release 1.0 runs beside the making of the ECO and the other layouts
.PHONY: signoff_1_0 signoff_1_1 signoff_2_0 signoff_3_0
signoff_1_0:
	$(MAKE) full_signoff
	$(call own_check,python3 scripts/pll_ir_report.py $(SIGNOFF_OUT)/full/ir,pll_ir)

signoff_2_0: signoff_1_0 grade_release_build
	$(MAKE) grade_signoff

signoff_3_0: signoff_2_0 signoff_1_1 deriv_release_build
	$(MAKE) deriv_signoff

signoff_1_1:
	$(MAKE) eco_gds
	$(MAKE) eco_views
	$(MAKE) eco_acceptance
	$(MAKE) eco_own_checks
	$(MAKE) eco_equivalence
	$(MAKE) eco_signoff

# one whole sign-off run at a time: with its parallel timing sessions one run took up to 30 GB, and two beside
# the flows ran the 47 GB machine out of memory
SIGNOFF_LOCK = flock $(CURDIR)/build/.signoff.lock

full_signoff:
	@mkdir -p build
	$(SIGNOFF_LOCK) signoff run $(CONFIG) $(SIGNOFF_FLAGS_1_0) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/full
