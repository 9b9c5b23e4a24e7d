# Homer-ACQ

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include model/model.mk
include tests/unit/unit.mk
include tests/unit/unit_ctl.mk
include tb/tb.mk
include flow/flow.mk
include scripts/checks.mk

SIGNOFF_CONFIG := signoff/homer_acq.toml

# Sign-off checks that need only the sources
.PHONY: signoff-function
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/function

# Sign-off checks that CI runs on every landing
.PHONY: signoff-ci
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci

# Continuous integration, the test command
.PHONY: ci
ci:
	$(MAKE) check-cases
	$(MAKE) unit-datapath unit-control
	$(MAKE) bench
	$(MAKE) signoff-ci
	$(MAKE) flow-place
	$(MAKE) flow-check
	$(MAKE) flow-early
	$(MAKE) checks
