# Homer-ACQ hand-off views from the final database

VIEWS_RUN := openroad -exit -no_init -threads 4
VIEWS_INPUTS = $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef $(FLOW_ROOT)/constraints/func.sdc \
  $(FLOW_ROOT)/constraints/shift.sdc $(call FLOW_SCRIPTS,setup.tcl views.tcl)
VIEWS_COMMITTED := homer_acq.lef homer_acq_ss.lib homer_acq_ss_early.lib homer_acq_ff.lib homer_acq_ff_early.lib
VIEWS_CHECK_BUILD ?= build/views_check
VIEWS_CHECK_DIR ?= build/flow/views
VIEWS_CHECK_TOLERANCE_PS ?= 1.0
VIEWS_CHECK_PESSIMISM_PS ?= 15.0

.PHONY: views-commit check-views

# The model session of a corner writes the early library beside the late one
views: $(BACKEND_VIEWS)/homer_acq_ss_early.lib $(BACKEND_VIEWS)/homer_acq_ff_early.lib
$(BACKEND_VIEWS)/homer_acq_%_early.lib: $(BACKEND_VIEWS)/homer_acq_%.lib
	@test -f $@ || { echo "views: $@ was not written"; exit 1; }

$(FLOW_BUILD)/views.inputs: $(FLOW_BUILD)/6_final.odb flow-force
	$(call flow_hash,$(VIEWS_INPUTS),openroad -version)

# Copy the layout, netlist and parasitics under the block's name
# The kit has one set of extraction rules, so the parasitics are the same at SS, TT and FF.
$(BACKEND_VIEWS)/homer_acq.gds: $(FLOW_BUILD)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(BACKEND_VIEWS)/homer_acq.v: $(FLOW_BUILD)/6_final.odb
	mkdir -p $(@D)
	cp $(FLOW_BUILD)/6_final.v $@

$(BACKEND_VIEWS)/homer_acq_%.spef: $(FLOW_BUILD)/6_final.odb
	mkdir -p $(@D)
	cp $(FLOW_BUILD)/6_final.spef $@

$(BACKEND_VIEWS)/homer_acq.lef: $(FLOW_BUILD)/views.inputs
	$(call flow_run,6_3_abstract,900,env FLOW_VIEW=abstract $(VIEWS_RUN) flow/views.tcl)

$(BACKEND_VIEWS)/homer_acq_func.sdc $(BACKEND_VIEWS)/homer_acq_shift.sdc: $(BACKEND_VIEWS)/homer_acq_%.sdc: $(FLOW_BUILD)/views.inputs
	$(call flow_run,6_3_constraints_$*,1800,env FLOW_VIEW=constraints FLOW_MODE=$* $(VIEWS_RUN) flow/views.tcl)

# Commit the abstract and the timing models of this build into views/
views-commit: views
	mkdir -p $(FLOW_ROOT)/views
	rm -f $(FLOW_ROOT)/views/homer_acq_*.lib
	cd $(BACKEND_VIEWS) && cp $(VIEWS_COMMITTED) $(FLOW_ROOT)/views/
	@echo "views-commit: copied $(VIEWS_COMMITTED) into views/, commit them with the run's name"

# Read the views back at SS and FF and compare the models' port arcs with flat timing
check-views:
	@$(call check_run,check-views,$(VIEWS_CHECK_BUILD)/check.log,3600,\
	  env CHECK_BUILD=$(VIEWS_CHECK_BUILD) CHECK_VIEWS=$(VIEWS_CHECK_DIR) \
	  CHECK_TOLERANCE_PS=$(VIEWS_CHECK_TOLERANCE_PS) CHECK_PESSIMISM_PS=$(VIEWS_CHECK_PESSIMISM_PS) \
	  scripts/check_views.sh)
