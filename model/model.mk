# MODEL CHECKING

MODEL_DIR := build/model
MODEL_LOGS := $(MODEL_DIR)/flow_link.log $(MODEL_DIR)/table_pipeline.log

# NAME=VALUE pairs that change model constants
MODEL_SET ?=
MODEL_EDITS := $(foreach a,$(MODEL_SET),-e 's/^  $(word 1,$(subst =, ,$(a))):[^;]*;/  $(word 1,$(subst =, ,$(a))): $(word 2,$(subst =, ,$(a)));/')

.PHONY: model model-check-tools

model: $(MODEL_LOGS)

model-check-tools:
	@command -v rumur > /dev/null || { echo "make model: rumur is not installed (Debian package rumur)" >&2; exit 1; }
	@command -v gcc > /dev/null || { echo "make model: gcc is not installed" >&2; exit 1; }
	@for a in $(MODEL_SET); do grep -q "^  $${a%%=*}:" model/flow_link.m model/table_pipeline.m || { echo "make model: no model constant $${a%%=*}" >&2; exit 1; }; done
	mkdir -p $(MODEL_DIR)

# Each verifier uses two threads, so the second model waits for the first.
$(MODEL_DIR)/table_pipeline.log: | $(MODEL_DIR)/flow_link.log

$(MODEL_LOGS): $(MODEL_DIR)/%.log: model/%.m model-check-tools
	sed -e '' $(MODEL_EDITS) $< > $(MODEL_DIR)/$*.m
	rumur --quiet --deadlock-detection stuck --threads 2 --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	gcc -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@echo "running $* (at most five minutes)"
	@timeout 300 $(MODEL_DIR)/$* > $@; status=$$?; \
	  grep -A2 -E '^Status:|^State Space Explored:' $@ | grep -v -E '^(--)?$$'; \
	  if [ $$status -eq 124 ]; then echo "make model: $* ran past five minutes" >&2; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "make model: $* found an error, trace in $@" >&2; exit 1; fi
