# Protocol models

MODEL_DIR ?= build/model
MODEL_THREADS ?= 8
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
RUMUR ?= rumur
RUMUR_FLAGS ?= --deadlock-detection stuck --threads $(MODEL_THREADS)

MODELS := link landing

.PHONY: model model-selftest model-tools

model-tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found; install the Debian package rumur" >&2; exit 1; }
	@command -v $(MODEL_CC) >/dev/null 2>&1 || { echo "model: $(MODEL_CC) not found" >&2; exit 1; }

# Generate the verifier and compile it
$(MODEL_DIR)/%: $(MODEL_DIR)/%.m | model-tools
	$(RUMUR) $(RUMUR_FLAGS) --output $@.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread

$(MODEL_DIR)/%.m: protocol/%.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

# Run every model; a model passes only on rumur's own closing line
model: $(addprefix $(MODEL_DIR)/,$(MODELS))
	@for name in $(MODELS); do \
	  echo "model: checking $$name"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_DIR)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "model: $$name passed in $$seconds s: $$states"; \
	  else \
	    echo "model: $$name FAILED (exit $$status after $$seconds s), see $(MODEL_DIR)/$$name.log" >&2; \
	    grep -A2 'error trace for\|violated' $(MODEL_DIR)/$$name.log | head -6 >&2; \
	    exit 1; \
	  fi; \
	done

# Plant one bug in a copy of each model and expect the check to fail.
# link: the commit ignores the stream permit. landing: the streamer ignores
# same-row collisions.
LINK_BUG := s/^    return !isundefined(p.taken_seq)$$/    return true | !isundefined(p.taken_seq)/
LANDING_BUG := s/^        collision := true;$$/        collision := false;/

$(MODEL_DIR)/link_bug.m: protocol/link.m
	@mkdir -p $(MODEL_DIR)
	sed '$(LINK_BUG)' $< > $@
	@! cmp -s $< $@ || { echo "model-selftest: bug not planted in link" >&2; rm -f $@; exit 1; }

$(MODEL_DIR)/landing_bug.m: protocol/landing.m
	@mkdir -p $(MODEL_DIR)
	sed '$(LANDING_BUG)' $< > $@
	@! cmp -s $< $@ || { echo "model-selftest: bug not planted in landing" >&2; rm -f $@; exit 1; }

model-selftest: $(MODEL_DIR)/link_bug $(MODEL_DIR)/landing_bug
	@for name in link_bug landing_bug; do \
	  echo "model-selftest: checking $$name, which must fail"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then \
	    echo "model-selftest: $$name timed out" >&2; exit 1; \
	  elif [ $$status -ne 0 ] && grep -q 'error trace for\|violated' $(MODEL_DIR)/$$name.log; then \
	    echo "model-selftest: $$name failed as planted:"; \
	    grep -A2 'error trace for' $(MODEL_DIR)/$$name.log | sed -n 3p; \
	  else \
	    echo "model-selftest: $$name was not caught (exit $$status)" >&2; exit 1; \
	  fi; \
	done
