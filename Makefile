# Homer-ACQ

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include model/model.mk
include tests/unit/unit.mk
include tests/unit/unit_ctl.mk
include tb/tb.mk
include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include scripts/checks.mk
include scripts/layout.mk
include scripts/power.mk

SIGNOFF_CONFIG := signoff/homer_acq.toml

# Sign-off checks that need only the sources
.PHONY: signoff-function
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/function

# Sign-off checks that CI runs on every landing. The bench check runs the eleven runs of
# make bench, so CI leaves make bench out.
SIGNOFF_CI_JOBS ?= 6

.PHONY: signoff-ci
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CI_JOBS) --out build/signoff/ci

# Continuous integration, the test command. Two lanes run side by side, each stopping at its
# first failure: the function checks, and the flow through placement with the checks on its
# netlists. Every output line carries the name of its lane.
CI_LANES := ci-function ci-layout

.PHONY: ci ci-function ci-layout
ci:
	@start=$$(date +%s); pids=""; \
	for lane in $(CI_LANES); do \
	  echo "ci: starting $$lane"; \
	  ( set -o pipefail; $(MAKE) --no-print-directory $$lane 2>&1 | sed -u "s/^/$$lane | /" ) & pids="$$pids $$!"; \
	done; \
	passed=0; failed=0; lanes=($(CI_LANES)); index=0; \
	for pid in $$pids; do \
	  if wait $$pid; then echo "ci: $${lanes[$$index]} passed"; passed=$$((passed + 1)); \
	  else echo "ci: $${lanes[$$index]} failed"; failed=$$((failed + 1)); fi; \
	  index=$$((index + 1)); \
	done; \
	echo "ci: lanes done in $$(( $$(date +%s) - start )) s"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-function:
	$(MAKE) check-cases
	$(MAKE) -j 3 unit-datapath unit-control unit-survivors
	$(MAKE) signoff-ci
	$(MAKE) check-xprop

ci-layout:
	$(MAKE) flow-synth
	$(MAKE) -j 3 flow-place check-gating check-reset-gates
	$(MAKE) -j 3 flow-check flow-early check-scan-shift

# Project checks that run on the layout, each a make target. The first group runs beside
# the sign-off command, and check-ir reads its report afterwards.
SIGNOFF_SCRIPTS := flow-check checks check-output-drivers check-clock-tree check-sram-hold check-power check-views
SIGNOFF_REPORT_SCRIPTS := check-ir
SIGNOFF_SCRIPT_VARS := SCAN_NETLIST=build/flow/6_final.v SCAN_CHAINS=build/flow/reports/scan_chains_tree.rpt \
  GATING_NETLIST=build/flow/6_final.v
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=

# Build from the RTL to GDS and the views, run the sign-off command and the project's own
# checks, and print what passed and what failed. Each stage reruns when the content of its
# inputs has changed, so a clean checkout builds everything. A failed step doesn't stop the
# later ones. Only SIGNOFF PASS counts as a pass, because an open or partial run exits with 0.
.PHONY: signoff
signoff:
	rm -rf build/signoff/homer_acq
	mkdir -p build/signoff
	@status=0; results=""; \
	echo "signoff: building the layout and views"; \
	if $(MAKE) flow-final views; then results="$$results\nPASS  layout and views"; \
	else results="$$results\nFAIL  layout and views"; status=1; fi; \
	echo "signoff: running signoff run $(SIGNOFF_CONFIG), log in build/signoff/homer_acq.log"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/homer_acq \
	  > build/signoff/homer_acq.log 2>&1 & signoff_pid=$$!; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  echo "signoff: running make $$script"; \
	  if $(MAKE) $$script $(SIGNOFF_SCRIPT_VARS); then results="$$results\nPASS  $$script"; \
	  else results="$$results\nFAIL  $$script"; status=1; fi; \
	done; \
	echo "signoff: waiting for signoff run"; \
	wait $$signoff_pid; \
	cat build/signoff/homer_acq.log; \
	verdict=$$(grep -o "SIGNOFF [A-Z]*" build/signoff/homer_acq.log | tail -n 1); \
	if [ "$$verdict" = "SIGNOFF PASS" ]; then results="$$results\nPASS  $$verdict"; \
	else results="$$results\nFAIL  $${verdict:-signoff gave no verdict}"; status=1; fi; \
	for script in $(SIGNOFF_REPORT_SCRIPTS); do \
	  echo "signoff: running make $$script"; \
	  if $(MAKE) $$script; then results="$$results\nPASS  $$script"; \
	  else results="$$results\nFAIL  $$script"; status=1; fi; \
	done; \
	printf "signoff: results$$results\n"; \
	exit $$status
