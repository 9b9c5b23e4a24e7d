# Idle and full-load power

POWER_BUILD ?= build/power
POWER_THREADS ?= 3
POWER_NETLIST ?= build/flow/6_final.v
POWER_ODB ?= build/flow/6_final.odb
POWER_SPEF ?= build/flow/6_final.spef
POWER_RATIO_MAX_PERCENT := 15
POWER_MIN_ANNOTATED_PERCENT := 90

.PHONY: check-power

# Standard-cell power at idle against full load, from the workload's activity on the netlist.
# Set POWER_SPEF=global to estimate parasitics from the global routes of POWER_ODB instead,
# or POWER_SPEF=placement for the tree stage's estimate from the placement.
check-power:
	@$(if $(value check_run),,echo "check-power: check_run is not defined, include scripts/checks.mk"; \
	  echo "check-power: FAIL"; exit 1)
	@$(call check_run,check-power,$(POWER_BUILD)/check.log,5400,\
	  env POWER_BUILD=$(POWER_BUILD) POWER_THREADS=$(POWER_THREADS) POWER_NETLIST=$(POWER_NETLIST) \
	  POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_RATIO_MAX_PERCENT=$(POWER_RATIO_MAX_PERCENT) \
	  POWER_MIN_ANNOTATED_PERCENT=$(POWER_MIN_ANNOTATED_PERCENT) scripts/check_power.sh)
