# Homer-ACQ implementation flow through global placement

FLOW_ROOT := $(patsubst %/flow/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_BUILD := $(FLOW_ROOT)/build/flow
FLOW_LOGS := $(FLOW_BUILD)/logs
OPENROAD_RUN := openroad -exit -no_init -threads 8
PYTHON_EXE ?= python3

FLOW_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/,$(1))
FLOW_SYNTH_INPUTS = $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)) $(call FLOW_SCRIPTS,setup.tcl synth.tcl)
FLOW_FLOORPLAN_INPUTS = $(FLOW_BUILD)/1_synth.v $(FLOW_ROOT)/constraints/func.sdc \
  $(call FLOW_SCRIPTS,setup.tcl floorplan.tcl pins.tcl pdn.tcl scan.tcl)
FLOW_GLOBAL_INPUTS = $(FLOW_BUILD)/2_floorplan.odb $(FLOW_ROOT)/constraints/func.sdc \
  $(call FLOW_SCRIPTS,setup.tcl place.tcl scan.tcl)
FLOW_PLACE_INPUTS = $(FLOW_BUILD)/3_1_global.odb $(FLOW_ROOT)/constraints/func.sdc \
  $(FLOW_ROOT)/constraints/shift.sdc $(call FLOW_SCRIPTS,setup.tcl repair.tcl check_shift.tcl image.py)

.PHONY: flow-synth flow-floorplan flow-place flow-check flow-early flow-force
flow-synth: $(FLOW_BUILD)/1_synth.v
flow-floorplan: $(FLOW_BUILD)/2_floorplan.odb
flow-place: $(FLOW_BUILD)/3_place.odb

# Rebuild a stage when the content of its inputs or the tool versions change, not their dates
define flow_hash
	@mkdir -p $(FLOW_LOGS)
	@{ sha256sum $(1) | sed 's| $(FLOW_ROOT)/| |'; $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run a step with a time limit, keep its log, and fail and remove the target with the tool
define flow_run
	@echo "flow: $(1) started, log in $(FLOW_LOGS)/$(1).log"
	@date +%s > $(FLOW_LOGS)/$(1).start
	@( cd $(FLOW_ROOT) && timeout $(2) $(3); echo $$? > $(FLOW_LOGS)/$(1).rc ) 2>&1 | tee $(FLOW_LOGS)/$(1).log
	@rc=$$(cat $(FLOW_LOGS)/$(1).rc); if [ "$$rc" != 0 ]; then echo "flow: $(1) failed with exit code $$rc"; rm -f $@; exit 1; fi
	@echo "flow: $(1) done in $$(( $$(date +%s) - $$(cat $(FLOW_LOGS)/$(1).start) )) s"
endef

$(FLOW_BUILD)/synth.inputs: flow-force
	$(call flow_hash,$(FLOW_SYNTH_INPUTS),yosys -V)

$(FLOW_BUILD)/floorplan.inputs: $(FLOW_BUILD)/1_synth.v flow-force
	$(call flow_hash,$(FLOW_FLOORPLAN_INPUTS),openroad -version)

$(FLOW_BUILD)/global.inputs: $(FLOW_BUILD)/2_floorplan.odb flow-force
	$(call flow_hash,$(FLOW_GLOBAL_INPUTS),openroad -version)

$(FLOW_BUILD)/place.inputs: $(FLOW_BUILD)/3_1_global.odb flow-force
	$(call flow_hash,$(FLOW_PLACE_INPUTS),openroad -version; klayout -v)

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.inputs
	$(call flow_run,1_synth,3600,yosys -q -l $(FLOW_LOGS)/1_synth.yosys.log -c flow/synth.tcl)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.inputs
	$(call flow_run,2_floorplan,1800,$(OPENROAD_RUN) flow/floorplan.tcl)

$(FLOW_BUILD)/3_1_global.odb: $(FLOW_BUILD)/global.inputs
	$(call flow_run,3_1_global,5400,$(OPENROAD_RUN) flow/place.tcl)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/place.inputs
	$(call flow_run,3_2_repair,1800,$(OPENROAD_RUN) flow/repair.tcl)
	$(call flow_run,3_3_shift,900,$(OPENROAD_RUN) flow/check_shift.tcl)
	$(call flow_run,3_4_image,600,$(PYTHON_EXE) flow/image.py build/flow/3_place.def build/flow/reports/3_place.png)

flow-check: $(FLOW_BUILD)/3_place.odb
	$(call flow_run,check_floorplan,900,$(OPENROAD_RUN) scripts/check_floorplan.tcl)

flow-early: $(FLOW_BUILD)/3_place.odb
	cd $(FLOW_ROOT) && signoff run signoff/homer_acq.toml --early build/flow/3_place.odb

flow-force:
