# Datapath unit benches

UNIT_DP_BUILD ?= build/rtl_dp/unit
UNIT_RTL_DIR ?= rtl
UNIT_DP_LANES ?= 4 2
UNIT_DP_RTL = $(addprefix $(UNIT_RTL_DIR)/,acq_sram.sv acq_capture.sv acq_sample_store.sv acq_lane.sv \
                acq_correlator.sv acq_metric_store.sv) sim/fakeram_256x128.v
UNIT_DP_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps

# Run a bench into its log, print the log, and pass only on exit status 0 and a last line of UNIT PASS
unit_dp_run = $(1) > $(2) 2>&1; status=$$?; cat $(2); [ $$status -eq 0 ] && \
  grep -v '^- \|\$$finish' $(2) | tail -n 1 | grep -qx 'UNIT PASS'

.PHONY: unit-datapath unit-datapath-lint unit-datapath-sram unit-datapath-lanes unit-datapath-schedule

unit-datapath: unit-datapath-lint unit-datapath-sram unit-datapath-lanes unit-datapath-schedule
	@echo "unit-datapath: all passed"

# Lint every datapath unit at both lane counts
unit-datapath-lint:
	@for top in acq_capture acq_sample_store; do \
	  echo "lint $$top"; \
	  verilator --lint-only -Wall --top-module $$top $(UNIT_DP_RTL) || exit 1; \
	done
	@for lanes in 4 2; do for top in acq_correlator acq_metric_store; do \
	  echo "lint $$top LANES=$$lanes"; \
	  verilator --lint-only -Wall --top-module $$top -GLANES=$$lanes $(UNIT_DP_RTL) || exit 1; \
	done; done

# Check the SRAM model in four-state simulation
unit-datapath-sram:
	@mkdir -p $(UNIT_DP_BUILD)
	@echo "run acq_sram_tb"
	iverilog -g2012 -o $(UNIT_DP_BUILD)/acq_sram_tb rtl/acq_sram.sv sim/fakeram_256x128.v tests/unit/acq_sram_tb.sv
	@$(call unit_dp_run,vvp -n $(UNIT_DP_BUILD)/acq_sram_tb,$(UNIT_DP_BUILD)/acq_sram_tb.log)

# Run captures, passes and accumulation against direct sums at both lane counts
unit-datapath-lanes:
	@mkdir -p $(UNIT_DP_BUILD)
	@for lanes in $(UNIT_DP_LANES); do \
	  echo "build acq_datapath_tb LANES=$$lanes"; \
	  $(UNIT_DP_VERILATOR) --top-module acq_datapath_tb -GLANES=$$lanes --Mdir $(UNIT_DP_BUILD)/datapath_$$lanes \
	    -o acq_datapath_tb $(UNIT_DP_RTL) tests/unit/acq_datapath_tb.sv > $(UNIT_DP_BUILD)/datapath_$$lanes.build.log 2>&1 \
	    || { tail -n 20 $(UNIT_DP_BUILD)/datapath_$$lanes.build.log; exit 1; }; \
	  echo "run acq_datapath_tb LANES=$$lanes"; \
	  $(call unit_dp_run,timeout 120 $(UNIT_DP_BUILD)/datapath_$$lanes/acq_datapath_tb,$(UNIT_DP_BUILD)/datapath_$$lanes.log) \
	    || exit 1; \
	done

# Accept safe gaps between groups and require the bank assertion to fire on a gap of one
unit-datapath-schedule:
	@mkdir -p $(UNIT_DP_BUILD)
	@echo "build acq_metric_conflict_tb"
	@$(UNIT_DP_VERILATOR) --top-module acq_metric_conflict_tb --Mdir $(UNIT_DP_BUILD)/conflict -o acq_metric_conflict_tb \
	  rtl/acq_sram.sv sim/fakeram_256x128.v rtl/acq_metric_store.sv tests/unit/acq_metric_conflict_tb.sv \
	  > $(UNIT_DP_BUILD)/conflict.build.log 2>&1 || { tail -n 20 $(UNIT_DP_BUILD)/conflict.build.log; exit 1; }
	@for gap in 0 2 3; do \
	  $(call unit_dp_run,timeout 60 $(UNIT_DP_BUILD)/conflict/acq_metric_conflict_tb +gap=$$gap,$(UNIT_DP_BUILD)/conflict_$$gap.log) \
	    || exit 1; \
	done
	@echo "run acq_metric_conflict_tb +gap=1, expecting the bank assertion"
	@if timeout 60 $(UNIT_DP_BUILD)/conflict/acq_metric_conflict_tb +gap=1 > $(UNIT_DP_BUILD)/conflict_1.log 2>&1; then \
	  echo "bank assertion did not fire"; exit 1; fi
	@grep 'acq_metric_store.sv.*Assertion failed' $(UNIT_DP_BUILD)/conflict_1.log
