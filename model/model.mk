# Murphi models of the ordering protocol, run outside CI with `make model`

MODEL_DIR := model
MODEL_BUILD := build/model
MODELS := lsq_messages lsq_pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

.PHONY: model model-tool
.PRECIOUS: $(MODEL_BUILD)/%.c

model-tool:
	@command -v rumur >/dev/null 2>&1 || apt-get install -y rumur

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tool
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A checker that reports an error, times out or prints no verdict fails the target.
model: $(addprefix $(MODEL_BUILD)/,$(MODELS))
	@status=0; \
	for m in $(MODELS); do \
	  log=$(MODEL_BUILD)/$$m.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$m > $$log 2>&1; rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states' $$log | tail -1); \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "model $$m: pass, $$states, $${seconds} s"; \
	  else \
	    echo "model $$m: FAIL (exit $$rc), $$states, $${seconds} s, see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
