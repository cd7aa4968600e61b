# Protocol models

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
PIPELINE_CONFIGURATIONS := 1 2 3

MODEL_RUNS := messages $(addprefix pipeline_,$(PIPELINE_CONFIGURATIONS))
MODEL_BINARIES := $(addprefix $(MODEL_BUILD)/,$(MODEL_RUNS))

# The bank clock always has a rule to fire, so the pipeline model checks
# progress with its own counters instead of the stuttering deadlock check.
RUMUR_FLAGS_messages :=
RUMUR_FLAGS_pipeline := --deadlock-detection off

.PHONY: model $(addprefix model-,$(MODEL_RUNS))
.SECONDARY: $(addsuffix .m,$(MODEL_BINARIES)) $(addsuffix .c,$(MODEL_BINARIES))

model: $(addprefix model-,$(MODEL_RUNS))

# Copy the message model into the build folder
$(MODEL_BUILD)/messages.m: $(MODEL_SOURCE)/messages.m
	@mkdir -p $(@D)
	cp $< $@

# Set the configuration constant of the pipeline model
$(MODEL_BUILD)/pipeline_%.m: $(MODEL_SOURCE)/pipeline.m
	@mkdir -p $(@D)
	sed 's/^  Configuration: 1;$$/  Configuration: $*;/' $< > $@
	grep -q '^  Configuration: $*;$$' $@

# Generate the verifier
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v rumur > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	rumur --threads $(MODEL_THREADS) $(RUMUR_FLAGS_$(firstword $(subst _, ,$*))) --output $@ $<

# Compile it
$(MODEL_BINARIES): %: %.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run it and pass only on a clean finish
$(addprefix model-,$(MODEL_RUNS)): model-%: $(MODEL_BUILD)/%
	@echo "model: checking $*"
	@timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log; status=$$?; \
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  sed -n '/following is the error trace/,+2p' $(MODEL_BUILD)/$*.log; \
	  echo "model: $* failed (exit $$status), log in $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	fi; \
	echo "model: $* passed"
