# Murphi models of the frame bank pipeline (rumur), run by make model

MURPHI_DIR := model/murphi
MURPHI_BUILD ?= build/model
RUMUR ?= rumur
MURPHI_CC ?= cc
MURPHI_CFLAGS := -O2 -mcx16 -std=c11
MURPHI_THREADS ?= 4
MURPHI_TIMEOUT ?= 300

MURPHI_MODELS := bank_pipeline bank_schedule

.PHONY: model
model: $(addprefix $(MURPHI_BUILD)/,$(addsuffix .pass,$(MURPHI_MODELS))) $(MURPHI_BUILD)/bank_pipeline_write_only.fail

.SECONDARY: $(addprefix $(MURPHI_BUILD)/,$(addsuffix .verifier,$(MURPHI_MODELS) bank_pipeline_write_only))

$(MURPHI_BUILD)/%.c: $(MURPHI_DIR)/%.m
	@mkdir -p $(MURPHI_BUILD)
	$(RUMUR) --threads $(MURPHI_THREADS) --output $@ $<

# Forwarding from the write register alone must fail on the sequential
# result (the lost write of the design review's finding DR-1, case B).
$(MURPHI_BUILD)/bank_pipeline_write_only.m: $(MURPHI_DIR)/bank_pipeline.m
	@mkdir -p $(MURPHI_BUILD)
	sed 's/^  PREV_FORWARD: true;/  PREV_FORWARD: false;/' $< > $@
	grep -q '^  PREV_FORWARD: false;' $@

$(MURPHI_BUILD)/bank_pipeline_write_only.c: $(MURPHI_BUILD)/bank_pipeline_write_only.m
	$(RUMUR) --threads $(MURPHI_THREADS) --output $@ $<

$(MURPHI_BUILD)/%.verifier: $(MURPHI_BUILD)/%.c
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $@ $< -lpthread

$(MURPHI_BUILD)/%.pass: $(MURPHI_BUILD)/%.verifier
	timeout $(MURPHI_TIMEOUT) $< > $(MURPHI_BUILD)/$*.log 2>&1 || { tail -40 $(MURPHI_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MURPHI_BUILD)/$*.log
	grep 'states, .* rules fired' $(MURPHI_BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /' | tee $@

$(MURPHI_BUILD)/%.fail: $(MURPHI_BUILD)/%.verifier
	timeout $(MURPHI_TIMEOUT) $< > $(MURPHI_BUILD)/$*.log 2>&1; test $$? -eq 1
	grep -q 'invariant "write register holds the sequential result" failed' $(MURPHI_BUILD)/$*.log
	echo "$*: fails as expected, trace of $$(grep -c '^Rule .* fired' $(MURPHI_BUILD)/$*.log) edges" | tee $@
