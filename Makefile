# Bodhran-MOW build: model, bench, flow and sign-off.
SHELL := /bin/bash
.DEFAULT_GOAL := ci
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/bodhran_mow.toml

include tb/bench.mk
include flow/flow.mk

# FUNCTION CHECKS
.PHONY: function
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# CONTINUOUS INTEGRATION
.PHONY: ci
ci: model-test function place early check-targets check-targets-fault

.PHONY: clean
clean:
	rm -rf build/*
