# poppy runs in four states unless told otherwise; every run here keeps that
SIM_DIR ?= build/sim
SIM_TIMEOUT_S ?= 1800
SIM_RUN = timeout $(SIM_TIMEOUT_S) $(SIM) --threads 1 --build-threads $(THREADS) --seed 1

design_field = $(shell python3 -c 'import json; design = json.load(open("design.json")); print(*$(1))')
SIM_RTL ?= $(call design_field,design["files"])
SIM_MODELS = $(sort $(wildcard views/*.sv)) tests/models/asap7_cells.sv
BENCH_TOP = $(call design_field,[design["bench"]["top"]])
BENCH_FILES = $(call design_field,design["bench"]["files"])
BENCH_PLUSARGS = $(call design_field,("~".join(run.split()) for run in design["bench"]["plusargs"]))

.PHONY: sim xcheck scan_shift

# no control output may be unknown after reset
xcheck:
	@mkdir -p $(SIM_DIR)
	$(SIM_RUN) --top reset_x_tb $(SIM_RTL) tb/pll_stim_pkg.sv $(SIM_MODELS) tests/reset_x_tb.sv \
	  > $(SIM_DIR)/reset_x.log 2>&1 || { tail -20 $(SIM_DIR)/reset_x.log; exit 1; }
	@grep '^RESET X CHECK PASS' $(SIM_DIR)/reset_x.log || { tail -20 $(SIM_DIR)/reset_x.log; exit 1; }

# one run per plusargs entry; a run passes when it exits 0 and its last verdict is BENCH PASS
sim:
	@mkdir -p $(SIM_DIR)
	@test -n "$(BENCH_PLUSARGS)" || { echo "design.json names no bench run"; exit 1; }
	@passed=0; failed=0; \
	for run in $(BENCH_PLUSARGS); do \
	  args=$$(echo $$run | tr '~' ' '); \
	  log=$(SIM_DIR)/bench_$$(echo $$run | sed 's/+test=//; s/[^A-Za-z0-9]\+/_/g').log; \
	  $(SIM_RUN) --top $(BENCH_TOP) $(SIM_RTL) $(BENCH_FILES) $(SIM_MODELS) $$args > $$log 2>&1; status=$$?; \
	  if [ $$status = 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "pass  $$args"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$args (exit $$status, $$log)"; \
	  fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$failed = 0

# scan shift through every chain of the final netlist, which is also the scan netlist handed off
SCAN_DB ?= build/stirling_vse/6_final.odb
SCAN_NETLIST ?= build/stirling_vse/6_final.v
SCAN_CHAINS ?= build/stirling_vse/scan_chains.txt
SCAN_LOG ?= $(SIM_DIR)/scan_shift.log
SCAN_TIMEOUT_S ?= 600

$(SCAN_NETLIST): $(SCAN_DB) flow/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$(SCAN_DB) NETLIST_OUT=$@ timeout $(SCAN_TIMEOUT_S) $(PNR) flow/write_netlist.tcl \
	  > $(@D)/write_netlist.log 2>&1 \
	  || (tail -20 $(@D)/write_netlist.log; rm -f $@; exit 1)

scan_shift: $(SCAN_NETLIST)
	@mkdir -p $(dir $(SCAN_CHAINS)) $(dir $(SCAN_LOG))
	SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) timeout $(SCAN_TIMEOUT_S) $(PNR) scripts/scan_chains.tcl \
	  > $(SCAN_LOG) 2>&1 \
	  || { tail -20 $(SCAN_LOG); exit 1; }
	@grep '^scan chains: [0-9]' $(SCAN_LOG)
	$(SIM_RUN) --top scan_shift_tb tb/pll_stim_pkg.sv $(SIM_MODELS) $(SCAN_NETLIST) tests/scan_shift_tb.sv \
	  +chains=$(SCAN_CHAINS) >> $(SCAN_LOG) 2>&1 || { tail -20 $(SCAN_LOG); exit 1; }
	@grep '^SCAN SHIFT PASS' $(SCAN_LOG) || { tail -20 $(SCAN_LOG); exit 1; }
