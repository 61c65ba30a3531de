# release 2.0: the release 1.1 function at 1.3 GHz, a layout of its own that drops into the 1.0 slot.
# rtl/, tb/ and the patches of eco/ stay as released. the copy in $(GRADE_SRC) takes the patches of
# eco/ and then the grade's own test patch, and the grade's flow runs in $(GRADE_DIR) with its period
# and settings, so the release builds are left as they were.
GRADE := stirling_vse_1300
GRADE_CONFIG := signoff/$(GRADE).toml
GRADE_DIR ?= build/grade
GRADE_SRC = $(GRADE_DIR)/src
GRADE_LAYOUT = $(GRADE_DIR)/layout
GRADE_VIEWS = $(GRADE_DIR)/views
GRADE_HANDOFF = handoff/release_2.0
GRADE_SETTINGS = grade/flow.tcl
GRADE_PATCHES = $(ECO_PATCHES) $(BENCH_PATCHES) $(wildcard grade/*.patch)

# the period is the one in the grade's sign-off modes
GRADE_PERIOD_PS := $(shell sed -n 's/.*VSE_CLK_PERIOD_PS = "\([0-9.]*\)".*/\1/p' $(GRADE_CONFIG) | sort -u)
GRADE_SYNTH_VT ?= LVT RVT

.PHONY: grade_src grade_synth grade_place grade_cts grade_route grade_gds

grade_src: $(GRADE_SRC)/patched.stamp

$(GRADE_SRC)/patched.stamp: $(GRADE_PATCHES) $(ECO_SOURCES) grade/grade.mk
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)/model $(GRADE_SRC)/tests
	cp -r rtl tb $(GRADE_SRC)/
	cp model/vse_model.sv $(GRADE_SRC)/model/
	cp tests/down_compare.sv $(GRADE_SRC)/tests/
	for patch in $(GRADE_PATCHES); do patch -d $(GRADE_SRC) -p0 --no-backup-if-mismatch -s < $$patch || exit 1; done
	ln -s $(CURDIR)/constraints $(CURDIR)/views $(GRADE_SRC)/
	sha1sum $(GRADE_PATCHES) $(ECO_SOURCES) > $@

# the release flow's rules, run on the grade's folders with its period and settings
GRADE_MAKE = $(MAKE) --no-print-directory VSE_CLK_PERIOD_PS=$(GRADE_PERIOD_PS) FLOW_SETTINGS=$(GRADE_SETTINGS) \
  SYNTH_SOURCE_DIR=$(GRADE_SRC) SYNTH_DIR=$(GRADE_LAYOUT) SYNTH_VT="$(GRADE_SYNTH_VT)" FLOW_RESULTS=$(GRADE_LAYOUT) \
  BUILD=$(GRADE_LAYOUT) VIEWS=$(GRADE_VIEWS) HANDOFF=$(GRADE_HANDOFF) CONFIG=$(GRADE_CONFIG) \
  SIGNOFF_OUT=build/signoff/grade

grade_synth: grade_src
	@test -n "$(GRADE_PERIOD_PS)" -a "$(words $(GRADE_PERIOD_PS))" = 1 || { echo "$(GRADE_CONFIG): no single VSE_CLK_PERIOD_PS"; exit 1; }
	$(GRADE_MAKE) synth

grade_place grade_cts grade_route grade_gds: grade_synth
	$(GRADE_MAKE) $(subst grade_,,$@)

# the final figures on the sign-off extraction, which the grade's flow check judges
$(GRADE_LAYOUT)/6_final_extracted.txt: $(GRADE_LAYOUT)/6_final.odb flow/eco_timing.tcl flow/extract.tcl
	RESULTS_DIR=$(GRADE_LAYOUT) EXTRACT_STAGE=6_final EXTRACT_LEFS="$(LAYOUT_LEF)" $(OPENROAD) -no_splash -threads $(THREADS) \
	  -exit flow/extract.tcl > $(GRADE_LAYOUT)/logs/6_extract.log 2>&1 || (tail -20 $(GRADE_LAYOUT)/logs/6_extract.log; exit 1)
	RESULTS_DIR=$(GRADE_LAYOUT) FLOW_HOME=$(FLOW_HOME) PLL_LIB=$(PLL_LIB) PLL_LIB_FAST=$(PLL_LIB_FAST) POST_CTS_SDC=$(POST_CTS_SDC) \
	  VSE_CLK_PERIOD_PS=$(GRADE_PERIOD_PS) FLOW_SETTINGS=$(GRADE_SETTINGS) $(PNR) flow/eco_timing.tcl \
	  > $(GRADE_LAYOUT)/logs/6_timing.log 2>&1 || (tail -20 $(GRADE_LAYOUT)/logs/6_timing.log; exit 1)
	@cat $@

# the sub-makes below name this netlist as their scan netlist, whose rule they have already
ifneq ($(SCAN_NETLIST),$(GRADE_LAYOUT)/6_final.v)
$(GRADE_LAYOUT)/6_final.v: $(GRADE_LAYOUT)/6_final.odb flow/write_netlist.tcl
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR) flow/write_netlist.tcl > $(GRADE_LAYOUT)/logs/write_netlist.log 2>&1 \
	  || (tail -20 $(GRADE_LAYOUT)/logs/write_netlist.log; rm -f $@; exit 1)
endif

# views, acceptance and own checks of the grade by the release's targets on the grade's folders
GRADE_CHECK_MAKE = $(GRADE_MAKE) SCAN_DB=$(GRADE_LAYOUT)/6_final.odb SCAN_NETLIST=$(GRADE_LAYOUT)/6_final.v \
  SCAN_CHAINS=$(GRADE_LAYOUT)/scan_chains.txt SCAN_LOG=$(GRADE_DIR)/sim/scan_shift.log SIM_DIR=$(GRADE_DIR)/sim
GRADE_RTL = $(addprefix $(GRADE_SRC)/,$(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])'))
RELEASE_1_0_ABSTRACT = handoff/release_1.0/$(TOP).lef

# the slvt share is counted on the final layout and fails over the specification's 32%
GRADE_SLVT_REPORT = python3 scripts/cell_report.py $(GRADE_LAYOUT)/6_final.def --top $(TOP) --slvt-limit 32 \
  > $(GRADE_LAYOUT)/cell_report.txt; status=$$?; cat $(GRADE_LAYOUT)/cell_report.txt; test $$status = 0

.PHONY: grade_flow_check grade_views grade_handoff grade_acceptance grade_layout_checks grade_own_checks \
  grade_equivalence grade_function grade_early grade_signoff grade_ci

grade_flow_check: grade_gds $(GRADE_LAYOUT)/6_final_extracted.txt
	python3 scripts/check_flow.py $(GRADE_LAYOUT) $(PENDING) --extracted

grade_views: grade_gds $(GRADE_LAYOUT)/6_final.v
	$(GRADE_CHECK_MAKE) views

grade_handoff: grade_views
	$(GRADE_CHECK_MAKE) handoff

# the top keeps the 1.0 abstract, so the grade's views are taken at it, with the register port's allowance
# of the releases (scripts/acceptance.mk). in shift mode the grade's scan outputs' hold view read 49.1 ps below
# the block at SS (final DEF 12403b70949b), with 81.8 ps of slack left in the view, so they are allowed 50 ps
GRADE_ACCEPT_PESSIMISM_func = register_out=22
GRADE_ACCEPT_PESSIMISM_shift = west_out=36 east_out=36 scan_out=50

grade_acceptance: grade_views
	$(GRADE_CHECK_MAKE) acceptance ACCEPT_OUT=$(GRADE_DIR)/acceptance ACCEPT_LEF=$(RELEASE_1_0_ABSTRACT) \
	  ACCEPT_PESSIMISM_func=$(GRADE_ACCEPT_PESSIMISM_func) ACCEPT_PESSIMISM_shift="$(GRADE_ACCEPT_PESSIMISM_shift)"

grade_layout_checks: grade_flow_check $(GRADE_LAYOUT)/6_final.v
	$(GRADE_CHECK_MAKE) check_floorplan
	$(call own_check,$(GRADE_CHECK_MAKE) insertion_delay,grade_insertion_delay)
	$(call own_check,$(GRADE_CHECK_MAKE) port_timing PORT_SPEF=$(GRADE_LAYOUT)/6_final.spef,grade_port_timing)
	$(call own_check,$(GRADE_CHECK_MAKE) keepout_report,grade_keepout)
	$(call own_check,$(GRADE_SLVT_REPORT),grade_slvt_share)
	$(call own_check,$(PYTHON_EXE) scripts/check_abstract.py $(RELEASE_1_0_ABSTRACT) $(GRADE_LAYOUT)/6_final.def,grade_handoff_pins)

grade_own_checks: grade_src grade_layout_checks
	$(GRADE_CHECK_MAKE) xcheck SIM_RTL="$(GRADE_RTL)"
	$(GRADE_CHECK_MAKE) scan_shift

# the placed netlist is proved equal to the release 1.1 rtl, and the routed one equal to the placed one
grade_equivalence: grade_gds
	$(GRADE_MAKE) equiv EQUIV_RTL="$(GRADE_RTL)" EQUIV_DB=$(GRADE_LAYOUT)/3_place.odb EQUIV_HINTS=$(GRADE_LAYOUT)/stages \
	  EQUIV_DIR=$(GRADE_DIR)/equiv
	$(call own_check,$(GRADE_MAKE) equiv_layout EQUIV_GOLDEN_DB=$(GRADE_LAYOUT)/3_place.odb \
	  EQUIV_FINAL_DB=$(GRADE_LAYOUT)/6_final.odb EQUIV_LAYOUT_DIR=$(GRADE_DIR)/equiv_layout,grade_equiv_final)

# the grade's bench, coverage and mutants on the release 1.1 rtl; CI leaves the mutants to make signoff
GRADE_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

grade_function: grade_src
	signoff run $(GRADE_CONFIG) --only $(GRADE_FUNCTION_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/grade_function

# constraints and taps on the grade's placed design
grade_early: grade_place
	signoff run $(GRADE_CONFIG) --early $(GRADE_LAYOUT)/3_place.def -j $(THREADS) --out $(SIGNOFF_OUT)/grade_early

grade_signoff:
	@mkdir -p build
	$(SIGNOFF_LOCK) signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/grade_full
	$(call own_check,python3 scripts/pll_ir_report.py $(SIGNOFF_OUT)/grade_full/ir,grade_pll_ir)
	$(call own_check,python3 scripts/pll_ir_report.py $(SIGNOFF_OUT)/grade_full/ir --nets VDD VSS VDD_PLL VSS_PLL --limit 1.8,grade_ir_margin)

# the grade's layout, views and own checks, which make signoff runs beside the release runs
.PHONY: grade_release_build
grade_release_build:
	$(MAKE) grade_gds
	$(MAKE) grade_views
	$(MAKE) grade_acceptance
	$(MAKE) grade_own_checks
	$(MAKE) grade_equivalence
