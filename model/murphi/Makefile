RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
THREADS := 2
TIME_LIMIT := 300
BUILD := $(abspath $(CURDIR)/../../build/murphi)

CHECKS := pmc_messages pmc_messages_ports pmc_pipeline

.PHONY: all tool clean $(CHECKS:%=run-%)
.SECONDARY:
.NOTPARALLEL:

all: tool $(CHECKS:%=run-%)

tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "error: $(RUMUR) not found; install the Debian package rumur (apt-get install rumur)" >&2; \
	  exit 1; }

$(BUILD):
	mkdir -p $@

$(BUILD)/pmc_messages.m: pmc_messages.m | $(BUILD)
	cp $< $@

# same model at two ports and one slice
$(BUILD)/pmc_messages_ports.m: pmc_messages.m | $(BUILD)
	sed -e 's/^  PORTS: 1;$$/  PORTS: 2;/' -e 's/^  SLICES: 2;$$/  SLICES: 1;/' $< > $@
	grep -q '^  PORTS: 2;$$' $@ && grep -q '^  SLICES: 1;$$' $@

$(BUILD)/pmc_pipeline.m: pmc_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m | tool
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a run past the time limit fails like an error
$(CHECKS:%=run-%): run-%: $(BUILD)/%.bin
	@echo "checking $*"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -v '^[[:space:]]*thread [0-9]*:' $(BUILD)/$*.log > $(BUILD)/$*.summary; \
	if [ $$status -ne 0 ]; then \
	  cat $(BUILD)/$*.summary >&2; \
	  if [ $$status -eq 124 ]; then echo "error: $* ran past $(TIME_LIMIT) s" >&2; fi; \
	  echo "error: $* failed (exit $$status), log in $(BUILD)/$*.log" >&2; \
	  exit 1; \
	fi; \
	grep -q 'No error found' $(BUILD)/$*.summary || { echo "error: $* gave no result" >&2; exit 1; }; \
	grep -A 2 '^State Space Explored' $(BUILD)/$*.summary | tail -n 1

clean:
	rm -rf $(BUILD)
