# MODEL CHECKING
MODEL_BUILD := $(BUILD)/model
MODEL_NAMES := lock_messages bank_pipeline input_buffer reset_and_invalidate lock_bound
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_SOURCES := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)
MODEL_CHECKERS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)

/usr/bin/rumur:
	apt-get update
	apt-get install -y rumur

$(MODEL_SOURCES): $(MODEL_BUILD)/%.c: model/%.m | /usr/bin/rumur
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

# Portable code only: the checkers must also run on CI's machines.
$(MODEL_CHECKERS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A checker exits non-zero on a failed property, a deadlock or an unhit cover.
model: $(MODEL_CHECKERS)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 124 ]; then \
	    result="FAIL (no result in $(MODEL_SECONDS) s)"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q "No error found" $$log; then \
	    result="FAIL (see $$log)"; status=1; \
	  else \
	    result=PASS; \
	  fi; \
	  echo "$$name: $$result"; \
	  grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired" $$log || true; \
	done; \
	exit $$status
