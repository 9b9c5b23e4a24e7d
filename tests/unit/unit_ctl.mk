# Unit benches of the control and compute units

UNIT_CTL_DIR     ?= build/rtl_ctl
UNIT_CTL_JOBS    ?= 4
UNIT_CTL_LANES   ?= 4 2
UNIT_RTL_DIR     ?= rtl
KIT_CELL_MODEL   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNIT_CTL_VFLAGS  := --binary --timing -j $(UNIT_CTL_JOBS) -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --timescale 1ns/1ps

.PHONY: unit-control unit-control-lint unit-control-peak unit-control-sequencer unit-survivors

unit-control: unit-control-lint unit-control-peak unit-control-sequencer
	@echo "unit-control: all benches passed"

# Lint every unit and the top at both lane counts
unit-control-lint:
	@test -f $(KIT_CELL_MODEL) || { echo "missing clock gate model $(KIT_CELL_MODEL)"; exit 1; }
	@for lanes in 4 2; do \
	  echo "lint homer_acq, LANES=$$lanes"; \
	  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -GLANES=$$lanes --top-module homer_acq \
	    tests/unit/kit_models.vlt rtl/*.sv sim/fakeram_256x128.v -v $(KIT_CELL_MODEL) || exit 1; \
	done

# Peak and refine against the reference model, at both lane counts
unit-control-peak:
	@mkdir -p $(UNIT_CTL_DIR)
	@echo "generating peak cases"
	python3 tests/unit/acq_peak_cases.py $(UNIT_CTL_DIR)/peak
	@for lanes in $(UNIT_CTL_LANES); do \
	  echo "building acq_peak_tb, LANES=$$lanes"; \
	  verilator $(UNIT_CTL_VFLAGS) -GLANES=$$lanes --top-module acq_peak_tb -Mdir $(UNIT_CTL_DIR)/obj_peak_$$lanes \
	    tests/unit/acq_peak_tb.sv $(addprefix $(UNIT_RTL_DIR)/,acq_peak.sv acq_refine.sv acq_clock_gate.sv) $(KIT_CELL_MODEL) \
	    > $(UNIT_CTL_DIR)/build_peak_$$lanes.log 2>&1 || { cat $(UNIT_CTL_DIR)/build_peak_$$lanes.log; exit 1; }; \
	  echo "running acq_peak_tb, LANES=$$lanes"; \
	  timeout 120 $(UNIT_CTL_DIR)/obj_peak_$$lanes/Vacq_peak_tb +cases=$(UNIT_CTL_DIR)/peak \
	    > $(UNIT_CTL_DIR)/peak_$$lanes.log 2>&1; \
	  grep -v "^-" $(UNIT_CTL_DIR)/peak_$$lanes.log | tail -2; \
	  grep -q "^UNIT PASS acq_peak" $(UNIT_CTL_DIR)/peak_$$lanes.log || { grep FAIL $(UNIT_CTL_DIR)/peak_$$lanes.log | head -20; exit 1; }; \
	done

# Sequencer and register file with a stub datapath
unit-control-sequencer:
	@mkdir -p $(UNIT_CTL_DIR)
	@echo "building acq_sequencer_tb"
	@verilator $(UNIT_CTL_VFLAGS) --top-module acq_sequencer_tb -Mdir $(UNIT_CTL_DIR)/obj_sequencer \
	  tests/unit/acq_sequencer_tb.sv $(addprefix $(UNIT_RTL_DIR)/,acq_sequencer.sv acq_axi_regs.sv acq_clock_gate.sv) \
	  $(KIT_CELL_MODEL) \
	  > $(UNIT_CTL_DIR)/build_sequencer.log 2>&1 || { cat $(UNIT_CTL_DIR)/build_sequencer.log; exit 1; }
	@echo "running acq_sequencer_tb"
	@timeout 120 $(UNIT_CTL_DIR)/obj_sequencer/Vacq_sequencer_tb > $(UNIT_CTL_DIR)/sequencer.log 2>&1; \
	  cat $(UNIT_CTL_DIR)/sequencer.log | grep -v "^-"; \
	  grep -q "^UNIT PASS acq_sequencer" $(UNIT_CTL_DIR)/sequencer.log

# Apply each survivor of the sign-off mutants to a copy of the RTL, and pass only when its unit bench fails
unit-survivors:
	@tests/unit/survivors.sh
