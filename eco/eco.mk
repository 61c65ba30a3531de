# release 1.1: the link disable change as an ECO on the release 1.0 layout. rtl/, tb/ and the proof
# wrapper in tests/ stay as released, the patches here are applied to a copy in $(ECO_SRC), and the
# copy is synthesized for the equivalence checks and the ECO's own sign-off.
ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(wildcard eco/*.patch)
# bench additions over the released bench and the patches of eco/, applied to every copy after those
BENCH_PATCHES = tests/config_routing.patch
ECO_SOURCES = $(wildcard rtl/*.sv tb/*.sv) model/vse_model.sv tests/down_compare.sv

.PHONY: eco_src

eco_src: $(ECO_SRC)/patched.stamp

# the copy is made again when a patch or a released source changes content
$(ECO_SRC)/patched.stamp: $(ECO_PATCHES) $(BENCH_PATCHES) $(ECO_SOURCES) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/model $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp model/vse_model.sv $(ECO_SRC)/model/
	cp tests/down_compare.sv $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES) $(BENCH_PATCHES); do patch -d $(ECO_SRC) -p0 --no-backup-if-mismatch -s < $$patch || exit 1; done
	ln -s $(CURDIR)/constraints $(CURDIR)/views $(ECO_SRC)/
	sha1sum $(ECO_PATCHES) $(BENCH_PATCHES) $(ECO_SOURCES) > $@

# the survivors of the ECO's mutant draw, and those of release 1.0, proved on the patched copy (outside CI)
ECO_MUTANT_PROOFS = eco_down_pipe_127 eco_down_pipe_127_reset eco_window_walk_246 eco_config_engine_646 \
  eco_config_engine_646_every

.PHONY: eco_mutant_proofs

eco_mutant_proofs: eco_src
	python3 scripts/mutant_proof.py --work $(ECO_DIR)/mutant_proofs --eco-source $(ECO_SRC) $(ECO_MUTANT_PROOFS)

# synthesis of the patched copy, for the equivalence checks and the ECO's sign-off
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/1_synth.v

.PHONY: eco_synth

eco_synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/1_synth.stamp: $(ECO_SRC)/patched.stamp tools/synth.tcl synth_inputs_changed
	@mkdir -p $(@D)
	@{ sha1sum $(ECO_SRC)/rtl/*.sv tools/synth.tcl; echo '$(SYNTH) $(SYNTH_VT)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/1_synth.stamp
	cd $(ECO_SRC) && $(call synth_in_folder,$(CURDIR)/$(ECO_SYNTH_DIR)) > $(CURDIR)/$(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(CURDIR)/$(ECO_SYNTH_DIR)/synth.log; exit 1)

# The Link Disable ECO on the routed 1.0 database: the patch applied and routed, then repaired on the
# sign-off extraction and finished as the release was. Release 1.1 is now laid out by the release flow
# (below), so these stages run outside the build and CI. At commit 73826f5 they built the 1.1 layout
# from the 1.0 layout of that commit; on the 1.0 layout 753f1e09693d they ended 67.8 ps short of setup at SS.
ECO_PATCH_LAYOUT ?= $(ECO_DIR)/patch_layout
ECO_START ?= $(FLOW_RESULTS)/6_final.odb
ECO_PATCH_FILE ?= $(ECO_DIR)/patch/link_disable.patch
ECO_ENV = RESULTS_DIR=$(ECO_PATCH_LAYOUT) FLOW_HOME=$(FLOW_HOME) PLL_LIB=$(PLL_LIB) PLL_LIB_FAST=$(PLL_LIB_FAST) \
  POST_CTS_SDC=$(POST_CTS_SDC) ROUTE_OPTIONS="$(ROUTE_OPTIONS)"
ECO_PATCH_INPUTS = $(ECO_START) $(ECO_PATCH_FILE) $(PLL_LIBS) $(LATE_SDC) flow/functional_eco.tcl flow/eco_route.tcl flow/libraries.tcl \
  tools/router_hooks.tcl
ECO_REPAIR_SCRIPTS = $(PLL_LIBS) $(LATE_SDC) flow/functional_eco_repair.tcl flow/eco_route.tcl flow/extract.tcl \
  flow/libraries.tcl tools/router_hooks.tcl
ECO_FINAL_INPUTS = $(ECO_PATCH_LAYOUT)/5_eco.odb $(PLL_LIBS) $(LATE_SDC) flow/finish.tcl flow/libraries.tcl tools/router_hooks.tcl

.PHONY: eco_patch_layout eco_patch_gds

eco_patch_layout: $(ECO_PATCH_LAYOUT)/6_final.odb
eco_patch_gds: $(ECO_PATCH_LAYOUT)/6_final.gds

$(ECO_PATCH_LAYOUT)/1_patched.stamp: $(ECO_PATCH_INPUTS) flow_inputs_changed
	$(call content_stamp,$(ECO_PATCH_INPUTS))

$(ECO_PATCH_LAYOUT)/2_repaired.stamp: $(ECO_PATCH_LAYOUT)/1_patched.odb $(ECO_REPAIR_SCRIPTS) flow_inputs_changed
	$(call content_stamp,$(ECO_PATCH_LAYOUT)/1_patched.odb $(ECO_REPAIR_SCRIPTS))

$(ECO_PATCH_LAYOUT)/5_eco.stamp: $(ECO_PATCH_LAYOUT)/2_repaired.odb $(ECO_REPAIR_SCRIPTS) flow_inputs_changed
	$(call content_stamp,$(ECO_PATCH_LAYOUT)/2_repaired.odb $(ECO_REPAIR_SCRIPTS))

$(ECO_PATCH_LAYOUT)/6_final.stamp: $(ECO_FINAL_INPUTS) flow_inputs_changed
	$(call content_stamp,$(ECO_FINAL_INPUTS))

$(ECO_PATCH_LAYOUT)/1_patched.odb: $(ECO_PATCH_LAYOUT)/1_patched.stamp
	@mkdir -p $(ECO_PATCH_LAYOUT)/logs
	$(ECO_ENV) ECO_START_DB=$(ECO_START) ECO_PATCH=$(ECO_PATCH_FILE) $(PNR) flow/functional_eco.tcl \
	  > $(ECO_PATCH_LAYOUT)/logs/1_patched.log 2>&1 || (tail -20 $(ECO_PATCH_LAYOUT)/logs/1_patched.log; exit 1)
	@grep '^functional eco:' $(ECO_PATCH_LAYOUT)/logs/1_patched.log
	@cat $(ECO_PATCH_LAYOUT)/1_patched.txt

# two rounds of repair, each on the sign-off extraction of the stage before it
define eco_repair_round
	RESULTS_DIR=$(ECO_PATCH_LAYOUT) EXTRACT_STAGE=$(1) EXTRACT_LEFS="$(LAYOUT_LEF)" $(OPENROAD) -no_splash -threads $(THREADS) \
	  -exit flow/extract.tcl > $(ECO_PATCH_LAYOUT)/logs/$(1)_extract.log 2>&1 || (tail -20 $(ECO_PATCH_LAYOUT)/logs/$(1)_extract.log; exit 1)
	$(ECO_ENV) ECO_REPAIR_FROM=$(1) ECO_REPAIR_TO=$(2) $(PNR) flow/functional_eco_repair.tcl > $(ECO_PATCH_LAYOUT)/logs/$(2).log 2>&1 \
	  || (tail -20 $(ECO_PATCH_LAYOUT)/logs/$(2).log; exit 1)
	@cat $(ECO_PATCH_LAYOUT)/$(2).txt
endef

$(ECO_PATCH_LAYOUT)/2_repaired.odb: $(ECO_PATCH_LAYOUT)/2_repaired.stamp
	$(call eco_repair_round,1_patched,2_repaired)

$(ECO_PATCH_LAYOUT)/5_eco.odb: $(ECO_PATCH_LAYOUT)/5_eco.stamp
	$(call eco_repair_round,2_repaired,5_eco)

$(ECO_PATCH_LAYOUT)/6_final.odb: $(ECO_PATCH_LAYOUT)/6_final.stamp
	$(ECO_ENV) $(PNR) flow/finish.tcl > $(ECO_PATCH_LAYOUT)/logs/6_final.log 2>&1 \
	  || (tail -20 $(ECO_PATCH_LAYOUT)/logs/6_final.log; exit 1)
	@cat $(ECO_PATCH_LAYOUT)/6_final.txt

# the final figures on the sign-off extraction, which the flow check reads for a layout made by the ECO
$(ECO_PATCH_LAYOUT)/6_final_extracted.txt: $(ECO_PATCH_LAYOUT)/6_final.odb flow/eco_timing.tcl flow/extract.tcl
	RESULTS_DIR=$(ECO_PATCH_LAYOUT) EXTRACT_STAGE=6_final EXTRACT_LEFS="$(LAYOUT_LEF)" $(OPENROAD) -no_splash -threads $(THREADS) \
	  -exit flow/extract.tcl > $(ECO_PATCH_LAYOUT)/logs/6_extract.log 2>&1 || (tail -20 $(ECO_PATCH_LAYOUT)/logs/6_extract.log; exit 1)
	$(ECO_ENV) $(PNR) flow/eco_timing.tcl > $(ECO_PATCH_LAYOUT)/logs/6_timing.log 2>&1 || (tail -20 $(ECO_PATCH_LAYOUT)/logs/6_timing.log; exit 1)
	@cat $@

$(ECO_PATCH_LAYOUT)/6_final.gds: $(ECO_PATCH_LAYOUT)/6_final.odb $(ECO_PATCH_LAYOUT)/6_final_extracted.txt scripts/merge_gds.py $(PLL_LEF)
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_PATCH_LAYOUT)/6_final.def --top stirling_vse \
	  --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(LAYOUT_LEF) --gds $(CELL_GDS) \
	  --black-box '$(BLACK_BOXES)' --output $@

# release 1.1 laid out by the release flow from the patched copy, in its own folders, with the 1.0
# period, pins and outline and the 1.0 settings up to the eco stage
ECO_LAYOUT ?= $(ECO_DIR)/layout
ECO_VIEWS ?= $(ECO_DIR)/views
ECO_SETTINGS = eco/flow.tcl
ECO_FLOW_MAKE = $(MAKE) --no-print-directory SYNTH_SOURCE_DIR=$(ECO_SRC) SYNTH_DIR=$(ECO_LAYOUT) FLOW_RESULTS=$(ECO_LAYOUT) \
  BUILD=$(ECO_LAYOUT) VIEWS=$(ECO_VIEWS) CONFIG=signoff/stirling_vse_eco.toml SIGNOFF_OUT=build/signoff/eco \
  FLOW_SETTINGS=$(ECO_SETTINGS)

.PHONY: eco_place eco_gds eco_flow_check eco_early

eco_place eco_gds: eco_src
	$(ECO_FLOW_MAKE) $(subst eco_,,$@)

eco_flow_check: eco_gds
	python3 scripts/check_flow.py $(ECO_LAYOUT) $(PENDING)

# constraints and taps on the placed design of release 1.1
eco_early: eco_place
	signoff run signoff/stirling_vse_eco.toml --early $(ECO_LAYOUT)/3_place.def -j $(THREADS) --out $(SIGNOFF_OUT)/eco_early

# the functional patch of the routed 1.0 netlist, from the netlist synthesized from the patched RTL. the script checks
# the patch applied to the 1.0 netlist by simulation and proofs, and make equiv_eco proves that patched netlist
# equal to the synthesized one.
ECO_PATCH_DIR ?= $(ECO_DIR)/patch
ECO_PATCH_BASE ?= $(FLOW_RESULTS)/6_final.v
ECO_PATCH_DEF ?= $(FLOW_RESULTS)/6_final.def
ECO_PATCH_NEW ?= $(ECO_SYNTH_NETLIST)
ECO_NETLIST_PATCH = $(ECO_PATCH_DIR)/link_disable.patch
ECO_PATCH_ARGS = --base $(ECO_PATCH_BASE) --new $(ECO_PATCH_NEW) --def $(ECO_PATCH_DEF) --lib $(EQUIV_LIBS)

.PHONY: eco_patch eco_patch_case eco_patch_round

eco_patch: $(ECO_NETLIST_PATCH)

# eco_patch_rounds runs the generator, then proves its patched netlist equal to the synthesized one. A register that
# the proof finds changed, where the generator's patterns and proofs saw none, is named to the generator for the
# next round. Only a proved patch is kept.
$(ECO_NETLIST_PATCH) $(ECO_PATCH_DIR)/patched.v &: $(ECO_PATCH_BASE) $(ECO_PATCH_DEF) $(ECO_PATCH_NEW) scripts/eco_patch.py
	@mkdir -p $(ECO_PATCH_DIR)
	$(MAKE) eco_patch_rounds || { rm -f $(ECO_NETLIST_PATCH); exit 1; }

# one round of the generator; named.txt lists the registers that the proof of an earlier round found changed
eco_patch_round:
	python3 scripts/eco_patch.py $(ECO_PATCH_ARGS) --changed $(ECO_PATCH_DIR)/named.txt \
	  --patch $(ECO_NETLIST_PATCH) --report $(ECO_PATCH_DIR)/link_disable.txt \
	  --netlist $(ECO_PATCH_DIR)/patched.v > $(ECO_PATCH_DIR)/eco_patch.log 2>&1 \
	  || { tail -20 $(ECO_PATCH_DIR)/eco_patch.log; rm -f $(ECO_NETLIST_PATCH); exit 1; }
	@grep -E 'changed endpoints|^ *[0-9.]+ s  patch:|check (passed|failed)' $(ECO_PATCH_DIR)/eco_patch.log

# both checks must refuse the patch with one of its new AND gates made an OR gate
ECO_PATCH_CASE = $(ECO_PATCH_DIR)/case_and_as_or

eco_patch_case: $(ECO_NETLIST_PATCH)
	@mkdir -p $(ECO_PATCH_CASE)
	cell=$$(grep -m1 -E '^cell eco_cell_[0-9]+ AND2x2_ASAP7_75t_[RL]$$' $(ECO_NETLIST_PATCH) | cut -d' ' -f2); \
	  test -n "$$cell" && sed -E "s/^cell $$cell AND2x2_/cell $$cell OR2x2_/" $(ECO_NETLIST_PATCH) > $(ECO_PATCH_CASE)/case.patch
	@status=0; python3 scripts/eco_patch.py $(ECO_PATCH_ARGS) --check-only --patch $(ECO_PATCH_CASE)/case.patch \
	  --report $(ECO_PATCH_CASE)/case.txt --netlist $(ECO_PATCH_CASE)/patched.v > $(ECO_PATCH_CASE)/case.log 2>&1 || status=$$?; \
	  grep -m3 '^check failed' $(ECO_PATCH_CASE)/case.log; \
	  if [ $$status -ne 1 ]; then echo "the patch check did not refuse the case (exit $$status)"; exit 1; fi
	$(MAKE) equiv_eco EQUIV_ECO_GOLDEN=$(ECO_PATCH_NEW) EQUIV_ECO_CANDIDATE=$(ECO_PATCH_CASE)/patched.v \
	  EQUIV_ECO_DIR=$(ECO_PATCH_CASE)/equiv EQUIV_ECO_EXIT=1

# the final netlist of the ECO layout, made here because the sub-makes below take the database as it stands
$(ECO_LAYOUT)/6_final.v: $(ECO_LAYOUT)/6_final.odb flow/write_netlist.tcl
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR) flow/write_netlist.tcl > $(ECO_LAYOUT)/logs/write_netlist.log 2>&1 \
	  || (tail -20 $(ECO_LAYOUT)/logs/write_netlist.log; rm -f $@; exit 1)

# views, acceptance and own checks of release 1.1, by the release's own targets on its folders; -o keeps
# the sub-make from remaking the final database, which eco_gds has built
ECO_FILES = $(ECO_LAYOUT)/6_final.odb $(ECO_LAYOUT)/6_final.gds $(ECO_LAYOUT)/6_final.v
ECO_MAKE = $(MAKE) SYNTH_SOURCE_DIR=$(ECO_SRC) SYNTH_DIR=$(ECO_LAYOUT) FLOW_RESULTS=$(ECO_LAYOUT) BUILD=$(ECO_LAYOUT) VIEWS=$(ECO_VIEWS) \
  SCAN_DB=$(ECO_LAYOUT)/6_final.odb SCAN_NETLIST=$(ECO_LAYOUT)/6_final.v SCAN_CHAINS=$(ECO_LAYOUT)/scan_chains.txt \
  SCAN_LOG=$(ECO_DIR)/sim/scan_shift.log SIM_DIR=$(ECO_DIR)/sim $(addprefix -o ,$(ECO_FILES))
ECO_RTL = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])'))
RELEASE_1_0_LEF = $(HANDOFF)/release_1.0/$(TOP).lef

.PHONY: eco_views eco_handoff eco_acceptance eco_layout_checks eco_own_checks eco_equivalence eco_function eco_signoff

eco_views: eco_gds $(ECO_LAYOUT)/6_final.v
	$(ECO_MAKE) views

.PHONY: eco_clock_port_driver
eco_clock_port_driver: eco_views
	$(ECO_MAKE) clock_port_driver

# the 1.1 hand-off views replace the committed ones; the 1.0 copies stay under handoff/release_1.0
eco_handoff: eco_views
	$(ECO_MAKE) handoff

eco_acceptance: eco_views
	$(ECO_MAKE) acceptance ACCEPT_OUT=$(ECO_DIR)/acceptance

# the release's layout checks, with the pins held to the 1.0 abstract
eco_layout_checks: eco_flow_check $(ECO_LAYOUT)/6_final.v
	$(ECO_MAKE) check_floorplan
	$(call own_check,$(ECO_MAKE) insertion_delay,eco_insertion_delay)
	$(call own_check,$(ECO_MAKE) port_timing,eco_port_timing)
	$(call own_check,$(ECO_MAKE) keepout_report,eco_keepout)
	$(call own_check,python3 scripts/cell_report.py $(ECO_LAYOUT)/6_final.def --top $(TOP) --slvt-limit 32 > $(ECO_LAYOUT)/cell_report.txt,eco_slvt_share)
	$(call own_check,$(PYTHON_EXE) scripts/check_abstract.py $(RELEASE_1_0_LEF) $(ECO_LAYOUT)/6_final.def,eco_handoff_pins)

eco_own_checks: eco_src eco_layout_checks
	$(ECO_MAKE) xcheck SIM_RTL="$(ECO_RTL)"
	$(ECO_MAKE) scan_shift

# the placed netlist is proved equal to the patched rtl, and the routed one equal to the placed one
eco_equivalence: eco_gds
	$(ECO_FLOW_MAKE) equiv EQUIV_RTL="$(ECO_RTL)" EQUIV_DB=$(ECO_LAYOUT)/3_place.odb EQUIV_HINTS=$(ECO_LAYOUT)/stages \
	  EQUIV_DIR=$(ECO_DIR)/equiv
	$(call own_check,$(ECO_FLOW_MAKE) equiv_layout EQUIV_GOLDEN_DB=$(ECO_LAYOUT)/3_place.odb \
	  EQUIV_FINAL_DB=$(ECO_LAYOUT)/6_final.odb EQUIV_LAYOUT_DIR=$(ECO_DIR)/equiv_layout,eco_equiv_final)

# the patched testbench, coverage and mutants on the patched rtl; CI leaves the mutants to make signoff, whose
# sign-off of the ECO runs them
ECO_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

eco_function: eco_src
	signoff run signoff/stirling_vse_eco.toml --only $(ECO_FUNCTION_CHECKS) -j $(THREADS) \
	  --out $(SIGNOFF_OUT)/eco_function

# the functional patch of the 1.0 netlist with its two checks and the case that both must refuse, outside the
# build and CI since release 1.1 is laid out by the release flow
.PHONY: eco_ci
eco_ci: eco_patch
	$(MAKE) equiv_eco EQUIV_ECO_DIR=$(ECO_DIR)/equiv_patch
	$(MAKE) eco_patch_case

eco_signoff:
	@mkdir -p build
	$(SIGNOFF_LOCK) signoff run signoff/stirling_vse_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eco_full
	$(call own_check,python3 scripts/pll_ir_report.py $(SIGNOFF_OUT)/eco_full/ir,eco_pll_ir)
