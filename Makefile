# Bangor-BAE

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

# Physical design
include flow/flow.mk

# Checks
SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff
CHECK_CORES ?= $(NUM_THREADS)

.PHONY: ci model-test bench bench-channel mutants early-channel early-top
model-test:
	python3 -m pytest -q model

bench:
	$(SIGNOFF) run signoff/bangor_bae.toml --only lock,design,bench,mutants,coverage -j $(CHECK_CORES) --out $(SIGNOFF_OUT)/ci-bangor_bae

bench-channel:
	$(SIGNOFF) run signoff/bae_channel.toml --only lock,design,bench,coverage -j $(CHECK_CORES) --out $(SIGNOFF_OUT)/ci-bae_channel

early-channel: $(FLOW_DIR)/$(PARTITION)/4_global_place.odb
	$(SIGNOFF) run signoff/bae_channel.toml --early $< -j $(CHECK_CORES) --out $(SIGNOFF_OUT)/early-bae_channel

early-top: $(FLOW_DIR)/$(TOP)/synth.v
	$(SIGNOFF) run signoff/bangor_bae.toml --early $< -j $(CHECK_CORES) --out $(SIGNOFF_OUT)/early-bangor_bae

# the README's test command
ci: model-test bench bench-channel ci-place early-channel early-top
