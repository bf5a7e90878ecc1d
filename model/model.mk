MODEL_DIR := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300

# correct models, expected to pass
MODEL_PASS := lookup_pipeline line_errors line_fabric_reset line_gpu_reset

model_source_lookup_pipeline := model/lookup_pipeline.m
model_source_line_errors := model/line_protocol.m
model_edits_line_errors := -f model/budgets/errors.sed
model_source_line_fabric_reset := model/line_protocol.m
model_edits_line_fabric_reset := -f model/budgets/fabric_reset.sed
model_source_line_gpu_reset := model/line_protocol.m
model_edits_line_gpu_reset := -f model/budgets/gpu_reset.sed

# variants with one protection removed, expected to give a counterexample
MODEL_FAIL := $(basename $(notdir $(wildcard model/variants/*.sed)))

$(foreach run,$(filter lookup_%,$(MODEL_FAIL)),$(eval model_source_$(run) := model/lookup_pipeline.m))
$(foreach run,$(filter line_%,$(MODEL_FAIL)),$(eval model_source_$(run) := model/line_protocol.m))
$(foreach run,$(MODEL_FAIL),$(eval model_edits_$(run) := -f model/variants/$(run).sed))
$(foreach run,$(MODEL_PASS),$(eval model_expect_$(run) := pass))
$(foreach run,$(MODEL_FAIL),$(eval model_expect_$(run) := counterexample))

# these variants need a reset to reach their fault
model_edits_line_cancel_drops_reads += -f model/budgets/fabric_reset.sed
model_edits_line_no_reissue += -f model/budgets/fabric_reset.sed
model_edits_line_no_drain += -f model/budgets/gpu_reset.sed

.PHONY: model

# one run at a time, so the checker never uses more than MODEL_THREADS
.NOTPARALLEL: model

model: $(patsubst %,$(MODEL_DIR)/%.done,$(MODEL_PASS) $(MODEL_FAIL))
	@cat $(patsubst %,$(MODEL_DIR)/%.result,$(MODEL_PASS) $(MODEL_FAIL))

$(MODEL_DIR)/%.done: $(wildcard model/*.m model/variants/*.sed model/budgets/*.sed)
	@test -n "$(model_source_$*)" || { echo "$*: no such model run"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@rm -f $@
	$(if $(model_edits_$*),sed $(model_edits_$*),cat) $(model_source_$*) > $(MODEL_DIR)/$*.m
	@test -z "$(model_edits_$*)" || ! cmp -s $(model_source_$*) $(MODEL_DIR)/$*.m || { echo "$*: the edits change nothing"; exit 1; }
	rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; code=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -A2 '^State Space Explored' $(MODEL_DIR)/$*.log | tail -n 1 | awk '{print $$1}'); \
	if [ $$code -eq 124 ]; then result=timeout; \
	elif [ $$code -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$*.log; then result=pass; \
	elif [ $$code -eq 1 ] && grep -q 'error(s) found' $(MODEL_DIR)/$*.log; then \
	  result=counterexample; \
	  trace=", \"$$(grep -A2 'error trace for the error' $(MODEL_DIR)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//')\" after $$(grep -c '^Rule ' $(MODEL_DIR)/$*.log) steps"; \
	else result="no result (exit $$code)"; fi; \
	echo "$*: $$result, expected $(model_expect_$*), $${states:-no} states, $$seconds s$$trace" | tee $(MODEL_DIR)/$*.result; \
	test "$$result" = "$(model_expect_$*)"
	@touch $@
