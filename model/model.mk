# Reference model cases

PYTHON ?= python3
MODEL_BUILD ?= build/model

.PHONY: cases check-cases

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

check-cases:
	rm -rf $(MODEL_BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(MODEL_BUILD)/cases --check tests/cases
