# Project checks on the placed and routed layout

LAYOUT_BUILD ?= build/layout
LAYOUT_THREADS ?= 3
LAYOUT_PLACED ?= build/flow/3_place.odb
LAYOUT_ROUTED ?= build/flow/6_final.odb
LAYOUT_PARASITICS ?= build/flow/6_final.spef
LAYOUT_REPORT ?= build/signoff/homer_acq/report.json

LAYOUT_ENV = CHECK_BUILD=$(LAYOUT_BUILD) CHECK_THREADS=$(LAYOUT_THREADS) CHECK_PLACED=$(LAYOUT_PLACED) \
  CHECK_ROUTED=$(LAYOUT_ROUTED) CHECK_PARASITICS=$(LAYOUT_PARASITICS)

.PHONY: layout-checks check-clock-tree check-sram-hold check-ir

layout-checks: check-clock-tree check-sram-hold check-ir

# Utilization, clock latency and skew, port registers and SRAM clock lead at SS and FF
check-clock-tree:
	@$(call check_run,check-clock-tree,$(LAYOUT_BUILD)/clock_tree/check.log,3600,\
	  env $(LAYOUT_ENV) scripts/check_layout.sh check-clock-tree)

# Hold slack of the SRAM inputs at FF in func and shift mode
check-sram-hold:
	@$(call check_run,check-sram-hold,$(LAYOUT_BUILD)/sram_hold/check.log,3000,\
	  env $(LAYOUT_ENV) scripts/check_layout.sh check-sram-hold)

# Static drop of each rail from the sign-off report, against 12.6 mV
check-ir:
	@command -v python3 > /dev/null || { echo "check-ir: python3 not found"; echo "check-ir: FAIL"; exit 1; }
	@$(call check_run,check-ir,$(LAYOUT_BUILD)/ir/check.log,120,\
	  env CHECK_REPORT=$(LAYOUT_REPORT) CHECK_ROUTED=$(LAYOUT_ROUTED) python3 scripts/check_ir.py)
