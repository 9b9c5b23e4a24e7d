# Project checks beside sign-off

SHELL := /bin/bash

CHECKS_BUILD ?= build/checks
CHECKS_THREADS ?= 4

.PHONY: checks check-gating check-xprop check-reset-gates check-scan-shift check-output-drivers

checks: check-gating check-xprop check-reset-gates check-scan-shift

# Run a check under a time limit and judge it by its exit code and its last line.
# Arguments: check name, log file, time limit in seconds, command.
define check_run
mkdir -p $(dir $(2)); \
set -o pipefail; \
timeout $(3) $(4) 2>&1 | tee $(2); \
status=$$?; \
last=$$(tail -1 $(2)); \
if [ $$status -eq 124 ]; then echo "$(1): timed out after $(3) s"; fi; \
if [ $$status -ne 0 ] || [ "$$last" != "$(1): PASS" ]; then \
  echo "$(1): FAIL (exit $$status, log $(2))"; exit 1; \
fi
endef

# Share of gated flops and of SLVT cells
GATING_NETLIST ?= build/flow/1_synth.v
GATING_MIN_PERCENT := 90
SLVT_MAX_PERCENT := 28

check-gating:
	@command -v sta > /dev/null || { echo "check-gating: sta not found"; echo "check-gating: FAIL"; exit 1; }
	@$(call check_run,check-gating,$(CHECKS_BUILD)/gating/check.log,900,\
	  env CHECK_NETLIST=$(GATING_NETLIST) CHECK_GATED_MIN_PERCENT=$(GATING_MIN_PERCENT) \
	  CHECK_SLVT_MAX_PERCENT=$(SLVT_MAX_PERCENT) \
	  sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/check_gating.tcl)

# No unknown control output after reset, four-state
check-xprop:
	@$(call check_run,check-xprop,$(CHECKS_BUILD)/xprop/check.log,1200,\
	  env CHECK_BUILD=$(CHECKS_BUILD)/xprop scripts/check_xprop.sh)

# Reset values behind clock gates whose functional enable is forced off, two-state
check-reset-gates:
	@$(call check_run,check-reset-gates,$(CHECKS_BUILD)/reset_gates/check.log,1800,\
	  env CHECK_BUILD=$(CHECKS_BUILD)/reset_gates CHECK_THREADS=$(CHECKS_THREADS) scripts/check_reset_gates.sh)

# Shift through all sixteen chains of the placed netlist at 200 MHz
SCAN_NETLIST ?=
SCAN_CHAINS ?= build/flow/reports/scan_chains.rpt

check-scan-shift:
	@$(call check_run,check-scan-shift,$(CHECKS_BUILD)/scan_shift/check.log,1800,\
	  env CHECK_BUILD=$(CHECKS_BUILD)/scan_shift CHECK_NETLIST=$(SCAN_NETLIST) CHECK_CHAINS=$(SCAN_CHAINS) \
	  scripts/check_scan_shift.sh)

# Each output port driven by a cell of its own: no output pin's net feeds another output port
OUTPUT_DRIVERS_NETLIST ?= build/flow/6_final.v

check-output-drivers:
	@$(call check_run,check-output-drivers,$(CHECKS_BUILD)/output_drivers/check.log,600,\
	  python3 scripts/check_output_drivers.py $(OUTPUT_DRIVERS_NETLIST))
