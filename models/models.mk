# Murphi models of the buffer protocol, run with `make model` (not in CI)

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/models
MODEL_THREADS ?= 4
MODEL_NAMES := buffer_ownership read_pipeline

RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model
.SECONDARY:
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --colour off --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Each model must finish within five minutes, so a longer run fails.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout 300 $< > $@.partial 2>&1 || { tail -n 40 $@.partial; exit 1; }
	mv $@.partial $@
	grep -A 3 '^State Space Explored' $@
