MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_TIMEOUT ?= 300
RUMUR_FLAGS := --deadlock-detection stuck --threads 4 --value-type int32_t
MODEL_CFLAGS := -std=c11 -O2 -mcx16

MODEL_RUNS := replay_messages replay_restart bank_pipeline

.PHONY: model model-tools model-check-tools

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)

model-tools:
	command -v rumur >/dev/null 2>&1 || apt-get install -y rumur

model-check-tools:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed (apt-get install -y rumur, or make -f $(MODEL_DIR)/model.mk model-tools)" >&2; exit 1; }
	@command -v gcc >/dev/null 2>&1 || { echo "model: gcc is not installed" >&2; exit 1; }

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/replay_messages.m: $(MODEL_DIR)/murphi/replay_messages.m | $(MODEL_BUILD)
	cp $< $@

# the capture restart runs on a smaller bank and a one-symbol detection window
$(MODEL_BUILD)/replay_restart.m: $(MODEL_DIR)/murphi/replay_messages.m | $(MODEL_BUILD)
	sed -e 's/^  NSLOT: .*/  NSLOT: 8;/' \
	    -e 's/^  DEPTH: .*/  DEPTH: 7;/' \
	    -e 's/^  DW: .*/  DW: 1;/' \
	    -e 's/^  RESTARTS: .*/  RESTARTS: 1;/' $< > $@
	grep -q '^  RESTARTS: 1;' $@

$(MODEL_BUILD)/bank_pipeline.m: $(MODEL_DIR)/murphi/bank_pipeline.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.m | model-check-tools
	rm -f $@
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $<
	gcc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model: checking $* (log in $(MODEL_BUILD)/$*.log)"
	@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* FAIL, no verdict within $(MODEL_TIMEOUT) s" >&2; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A4 'error trace for' $(MODEL_BUILD)/$*.log >&2; \
	  grep 'not hit' $(MODEL_BUILD)/$*.log >&2; \
	  echo "model: $* FAIL (exit $$status)" >&2; exit 1; \
	fi
	@grep -E '^[[:space:]]+[0-9]+ states' $(MODEL_BUILD)/$*.log
	@echo "model: $* PASS"
	touch $@
