# PROTOCOL MODELS
# Each result file carries a hash of everything that decides it, so a
# change in a model, the fault table or the checker flow reruns that run.

MODEL_DIR := $(BUILD)/model
MODEL_SOURCES := protocol/ipf_messages.m protocol/ipf_resolver.m
MODEL_FLOW := mk/model.mk scripts/check_model.sh
MODEL_FAULTS := tests/cases/model_faults.tsv

model_hash = $(shell cat $(1) $(MODEL_FLOW) | sha256sum | cut -c1-16)
MODEL_PASS := $(foreach m,$(MODEL_SOURCES),$(MODEL_DIR)/$(basename $(notdir $(m)))-$(call model_hash,$(m)).pass)
MODEL_FAULTS_PASS := $(MODEL_DIR)/faults-$(call model_hash,$(MODEL_SOURCES) $(MODEL_FAULTS)).pass

.PHONY: model model-faults rumur-install

model: $(MODEL_PASS)
	@cat $^

model-faults: $(MODEL_FAULTS_PASS)
	@cat $^

rumur-install:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }

$(MODEL_DIR)/%.pass: | rumur-install
	@mkdir -p $(MODEL_DIR)
	scripts/check_model.sh protocol/$(firstword $(subst -, ,$*)).m 0 $(MODEL_DIR) > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

$(MODEL_FAULTS_PASS): | rumur-install
	@mkdir -p $(MODEL_DIR)
	@rm -f $@.tmp
	@grep -v '^#' $(MODEL_FAULTS) | while IFS=$$'\t' read -r name fault finding pattern; do \
	  scripts/check_model.sh protocol/$$name.m $$fault $(MODEL_DIR) "$$pattern" >> $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }; \
	done
	@test $$(wc -l < $@.tmp) -eq $$(grep -vc '^#' $(MODEL_FAULTS)) || { echo "fault table not fully run"; cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
