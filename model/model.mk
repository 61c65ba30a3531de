# protocol model checks, run by hand with make model (not in CI)
MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT := 300
MODELS := tlp_ordering route_walk

# constants changed in a copy of the model, as NAME=VALUE words, to reproduce a counterexample
MODEL_SET ?=

.PHONY: model $(addprefix model_,$(MODELS))

model: $(addprefix model_,$(MODELS))

# the verifier's exit status alone is not trusted: its summary must say no error was found
$(addprefix model_,$(MODELS)): model_%: model/%.m
	@command -v rumur > /dev/null || { echo "model: rumur is not on PATH (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@cp $< $(MODEL_BUILD)/$*.m
	@for setting in $(MODEL_SET); do \
	  name=$${setting%%=*}; \
	  grep -q "^  $$name: " $(MODEL_BUILD)/$*.m || { echo "model $*: no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $${setting#*=};/" $(MODEL_BUILD)/$*.m; \
	  echo "model $*: $$name set to $${setting#*=}"; \
	done
	rumur --quiet --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, no result within $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -v "^[[:space:]]*thread" $(MODEL_BUILD)/$*.log | grep -m 5 -i -e "error" -e "assertion" -e "deadlock" -e "liveness"; \
	  echo "model $*: FAIL, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: PASS, $$(grep -m 1 "states," $(MODEL_BUILD)/$*.log | sed -e 's/^[[:space:]]*//' -e 's/\.$$//'), $$elapsed s"
