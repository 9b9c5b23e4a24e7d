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
