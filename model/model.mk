# Tunja-RTR models

MODEL_BUILD := build/model
MODEL_MURPHI := link allocator escape
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_TIMEOUT := 300

.PHONY: model model-cases
.PRECIOUS: $(MODEL_BUILD)/%.c

# check the protocol models, then the reference model
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_MURPHI))
	@set -e; for name in $(MODEL_MURPHI); do \
	  echo "model: checking $$name"; \
	  if ! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    tail -40 $(MODEL_BUILD)/$$name.log; \
	    echo "model: $$name FAILED (log in $(MODEL_BUILD)/$$name.log)"; \
	    exit 1; \
	  fi; \
	  grep 'states,' $(MODEL_BUILD)/$$name.log; \
	done
	python3 model/test_model.py

# rewrite the committed test cases
model-cases:
	python3 model/gen_cases.py

# Generate each verifier with two threads to stay within the core budget.
$(MODEL_BUILD)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads 2 --deadlock-detection stuck --colour off --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
