# eqcheck: the last netlist of the layout flow against the rtl
EQUIV_DB ?= build/stirling_vse/3_place.odb
EQUIV_DIR ?= build/equiv
EQUIV_LAYOUT_NETLIST = $(EQUIV_DIR)/$(notdir $(EQUIV_DB:.odb=.v))
EQUIV_NETLIST ?= $(EQUIV_LAYOUT_NETLIST)
EQUIV_WALL_S ?= 1800

# the inner stages of the synthesis run that made the netlist; without them the search for
# a relation between rtl and scan-swapped registers runs out of time
EQUIV_HINTS ?= $(SYNTH_DIR)/stages

, := ,
EQUIV_RTL = rtl/vse_pkg.sv $(filter-out rtl/vse_pkg.sv,$(sort $(wildcard rtl/*.sv)))
EQUIV_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(EQUIV_NLDM)/asap7sc7p5t_, \
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
	$(EQUIV_NLDM)/fakeram7_256x32.lib $(EQUIV_NLDM)/fakeregfile_128x64.lib $(realpath views/ring_pll_ss.lib)

# the pll clock is no top input, so it is named as a clock pin of its box
# out-of-range reads of the bridge tables are x in the reference and any value in the netlist
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: stirling_vse
verilog_design2_top: stirling_vse
liberty_files: [$(subst $() ,$(,) ,$(strip $(EQUIV_LIBS)))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk_reg, clk_ref, clk_scan]
box_controls: [ring_pll/clk_out]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
budget_wall_s: $(EQUIV_WALL_S)
threads: $(THREADS)
hints: [$(realpath $(EQUIV_HINTS))]
report_json: report.json
log_file: eqcheck.log
endef

# the copy is made on every run, since another netlist may be named
.PHONY: equiv $(EQUIV_DIR)/in/net.v

$(EQUIV_LAYOUT_NETLIST): $(EQUIV_DB) flow/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$(EQUIV_DB) NETLIST_OUT=$@ $(PNR) flow/write_netlist.tcl > $(EQUIV_DIR)/write_netlist.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/write_netlist.log; exit 1)

# reference without the scan outputs, which the rtl ties off
$(EQUIV_DIR)/in/ref.v: $(EQUIV_RTL) tools/equiv.mk
	@mkdir -p $(@D)
	$(SYNTH) ref --top stirling_vse $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --threads $(THREADS) --findings $(EQUIV_DIR)/ref_findings.txt -o $@ $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)

# netlist copy without the scan outputs
$(EQUIV_DIR)/in/net.v: $(EQUIV_NETLIST)
	@mkdir -p $(@D)
	sed -e '1,/;/s/\<scan_out *, *//' -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' $< > $@
	@if grep -q 'output.*\<scan_out\>' $@ || ! grep -q 'wire \[15:0\] scan_out;' $@; then \
	  echo "scan_out left in $@"; rm -f $@; exit 1; fi

# only a proof passes: 1 is a difference, 2 no answer, higher a refused input or setup
equiv: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v
	@test -d "$(EQUIV_HINTS)" || { echo "no synthesis stages in $(EQUIV_HINTS)"; exit 1; }
	$(file >$(EQUIV_DIR)/job.yaml,$(EQUIV_JOB))
	@status=0; cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	  grep -h Verdict eqcheck.out || tail -5 eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "equivalence check failed, exit $$status"; exit 1; fi

# eqcheck: the routed netlist against the placed one, register by register. the placed netlist is
# proved against the rtl above, so the two proofs together take the routed netlist to the rtl.
# the tree's copies of clock gates are allowed and each library clock gate may stand for its enable,
# since the copies that the tree and the repairs make have no partner otherwise. the scan logic is
# compared as it stands.
EQUIV_GOLDEN_DB ?= build/stirling_vse/3_place.odb
EQUIV_FINAL_DB ?= build/stirling_vse/6_final.odb
EQUIV_LAYOUT_DIR ?= build/equiv_layout

define EQUIV_LAYOUT_JOB
input_paths: [in/golden.v, in/candidate.v]
verilog_design1_top: stirling_vse
verilog_design2_top: stirling_vse
liberty_files: [$(subst $() ,$(,) ,$(strip $(EQUIV_LIBS)))]
registers: paired
cloned_gates: allow
clock_gates: as_enables
clock: [clk_reg, clk_ref, clk_scan]
box_controls: [ring_pll/clk_out]
control_rule: off
budget_wall_s: $(EQUIV_WALL_S)
threads: $(THREADS)
report_json: report.json
log_file: eqcheck.log
endef

$(EQUIV_LAYOUT_DIR)/in:
	mkdir -p $@

.PHONY: equiv_layout
equiv_layout: $(EQUIV_GOLDEN_DB) $(EQUIV_FINAL_DB) flow/write_netlist.tcl | $(EQUIV_LAYOUT_DIR)/in
	NETLIST_DB=$(EQUIV_GOLDEN_DB) NETLIST_OUT=$(EQUIV_LAYOUT_DIR)/in/golden.v $(PNR) flow/write_netlist.tcl \
	  > $(EQUIV_LAYOUT_DIR)/write_golden.log 2>&1 || (tail -20 $(EQUIV_LAYOUT_DIR)/write_golden.log; exit 1)
	NETLIST_DB=$(EQUIV_FINAL_DB) NETLIST_OUT=$(EQUIV_LAYOUT_DIR)/in/candidate.v $(PNR) flow/write_netlist.tcl \
	  > $(EQUIV_LAYOUT_DIR)/write_candidate.log 2>&1 || (tail -20 $(EQUIV_LAYOUT_DIR)/write_candidate.log; exit 1)
	$(file >$(EQUIV_LAYOUT_DIR)/job.yaml,$(EQUIV_LAYOUT_JOB))
	@status=0; cd "$$(realpath $(EQUIV_LAYOUT_DIR))" && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	  grep -h Verdict eqcheck.out || tail -5 eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "equivalence check failed, exit $$status"; exit 1; fi

# eqcheck: the patched netlist of a functional ECO against the netlist synthesized from the changed rtl, register by
# register, with the clock gates and their tree copies as in equiv_layout. that netlist has no scan, so scan_en and
# test_mode are held at 0 and the scan outputs come off both copies. the lockup latches pass only scan data and have
# no partner there, so the candidate's copy has them as buffers; the script refuses any other latch.
EQUIV_ECO_GOLDEN ?= build/eco/synth/1_synth.v
EQUIV_ECO_CANDIDATE ?= build/eco/patch/patched.v
EQUIV_ECO_DIR ?= build/equiv_eco
# only a proof passes; a case that must be refused sets 1, a difference found
EQUIV_ECO_EXIT ?= 0

define EQUIV_ECO_JOB
input_paths: [in/golden.v, in/candidate.v]
verilog_design1_top: stirling_vse
verilog_design2_top: stirling_vse
liberty_files: [$(subst $() ,$(,) ,$(strip $(EQUIV_LIBS)))]
registers: paired
cloned_gates: allow
clock_gates: as_enables
clock: [clk_reg, clk_ref, clk_scan]
box_controls: [ring_pll/clk_out]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
budget_wall_s: $(EQUIV_WALL_S)
threads: $(THREADS)
report_json: report.json
log_file: eqcheck.log
endef

$(EQUIV_ECO_DIR)/in:
	mkdir -p $@

.PHONY: equiv_eco
equiv_eco: $(EQUIV_ECO_GOLDEN) $(EQUIV_ECO_CANDIDATE) | $(EQUIV_ECO_DIR)/in
	sed -e '1,/;/s/\<scan_out *, *//' -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' \
	  $(EQUIV_ECO_GOLDEN) > $(EQUIV_ECO_DIR)/in/golden.v
	python3 scripts/lockup_buffers.py $(EQUIV_ECO_CANDIDATE) $(EQUIV_ECO_DIR)/in/candidate_buffers.v
	sed -e '1,/;/s/\<scan_out *, *//' -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' \
	  $(EQUIV_ECO_DIR)/in/candidate_buffers.v > $(EQUIV_ECO_DIR)/in/candidate.v
	rm $(EQUIV_ECO_DIR)/in/candidate_buffers.v
	@for copy in golden candidate; do \
	  if grep -q '^ *output.*\<scan_out\>' $(EQUIV_ECO_DIR)/in/$$copy.v || ! grep -q 'wire \[15:0\] scan_out;' $(EQUIV_ECO_DIR)/in/$$copy.v; \
	  then echo "scan_out left in the $$copy copy"; exit 1; fi; done
	@if grep -q '^ *DLL' $(EQUIV_ECO_DIR)/in/candidate.v; then echo "a latch other than a lockup latch in the candidate"; exit 1; fi
	$(file >$(EQUIV_ECO_DIR)/job.yaml,$(EQUIV_ECO_JOB))
	@status=0; cd "$$(realpath $(EQUIV_ECO_DIR))" && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	  grep -h Verdict eqcheck.out || tail -5 eqcheck.out; \
	  if [ $$status -ne $(EQUIV_ECO_EXIT) ]; then echo "equivalence check: exit $$status, not $(EQUIV_ECO_EXIT)"; exit 1; fi

# rounds of the functional ECO patch: the generator, then eqcheck on its patched netlist. A register that eqcheck
# finds different is named to the next round of the generator, up to five rounds, and the registers named are
# kept in the patch folder for the record.
.PHONY: eco_patch_rounds
eco_patch_rounds:
	@: > $(ECO_PATCH_DIR)/named.txt; for round in 1 2 3 4 5; do \
	  $(MAKE) -s eco_patch_round || exit 1; \
	  status=0; $(MAKE) -s equiv_eco EQUIV_ECO_CANDIDATE=$(ECO_PATCH_DIR)/patched.v EQUIV_ECO_DIR=$(ECO_PATCH_DIR)/proof \
	    > $(ECO_PATCH_DIR)/proof.log 2>&1 || status=$$?; \
	  if [ $$status = 0 ]; then \
	    grep -h Verdict $(ECO_PATCH_DIR)/proof/eqcheck.out; echo "eco patch: proved in round $$round"; exit 0; fi; \
	  sed -n 's/.*Found difference for PO: \(.*\):data.*/\1/p' $(ECO_PATCH_DIR)/proof/eqcheck.out > $(ECO_PATCH_DIR)/found.txt; \
	  if [ ! -s $(ECO_PATCH_DIR)/found.txt ]; then tail -5 $(ECO_PATCH_DIR)/proof.log; \
	    echo "eco patch: the proof failed and named no register"; exit 1; fi; \
	  echo "eco patch: round $$round, the proof found $$(cat $(ECO_PATCH_DIR)/found.txt) changed"; \
	  cat $(ECO_PATCH_DIR)/found.txt >> $(ECO_PATCH_DIR)/named.txt; \
	done; echo "eco patch: not proved after five rounds"; exit 1
