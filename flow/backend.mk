# Homer-ACQ back end from the placed design to GDS and the hand-off views

BACKEND_PLATFORM := $(FLOW_HOME)/platforms/asap7
BACKEND_VIEWS := $(FLOW_BUILD)/views
BACKEND_LEFS := $(addprefix $(BACKEND_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef)
BACKEND_CELL_GDS := $(addprefix $(BACKEND_PLATFORM)/gds/,asap7sc7p5t_28_L_220121a.gds \
  asap7sc7p5t_28_SL_220121a.gds asap7sc7p5t_28_R_220121a.gds)

BACKEND_CTS_INPUTS = $(FLOW_BUILD)/3_place.odb $(FLOW_ROOT)/constraints/func.sdc \
  $(FLOW_ROOT)/constraints/shift.sdc $(call FLOW_SCRIPTS,setup.tcl clock.tcl clock_gates.tcl clock_balance.tcl output_drivers.tcl scan.tcl scan_order.tcl)
BACKEND_ROUTE_INPUTS = $(FLOW_BUILD)/4_cts.odb $(FLOW_ROOT)/constraints/func.sdc \
  $(call FLOW_SCRIPTS,setup.tcl route.tcl)
BACKEND_ECO_INPUTS = $(FLOW_BUILD)/5_route.odb $(FLOW_ROOT)/constraints/func.sdc \
  $(FLOW_ROOT)/constraints/shift.sdc $(call FLOW_SCRIPTS,setup.tcl eco.tcl eco_route.tcl lead.tcl)
BACKEND_ECO_FILES = $(addprefix $(FLOW_BUILD)/,eco_changes_func.txt eco_changes_shift.txt eco_rejected.txt \
  eco_pass_1.txt eco_pass_2.txt eco_pass_3.txt reports/eco_summary.rpt lead_move_ss.txt lead_move_ff.txt eco_moves.txt)
ECO_RUN := openroad -exit -no_init -threads 4
ECO_ROUTE_RUN := openroad -exit -no_init -threads 14
BACKEND_HOLD_INPUTS = $(FLOW_BUILD)/5_eco.odb $(FLOW_BUILD)/eco_final.spef $(FLOW_ROOT)/constraints/func.sdc \
  $(FLOW_ROOT)/constraints/shift.sdc $(call FLOW_SCRIPTS,setup.tcl eco.tcl)
BACKEND_HOLD_FILES = $(addprefix $(FLOW_BUILD)/,hold_changes_func.txt hold_changes_shift.txt hold_rejected.txt \
  hold_pass_1.txt hold_pass_2.txt hold_pass_3.txt reports/hold_summary.rpt)
BACKEND_LEAD_INPUTS = $(FLOW_BUILD)/5_hold.odb $(FLOW_BUILD)/eco_final.spef $(FLOW_ROOT)/constraints/func.sdc \
  $(call FLOW_SCRIPTS,setup.tcl lead.tcl)
BACKEND_FINAL_INPUTS = $(FLOW_BUILD)/5_lead.odb $(FLOW_ROOT)/constraints/func.sdc \
  $(call FLOW_SCRIPTS,setup.tcl finish.tcl backend.mk stream_def.py)

.PHONY: flow-cts flow-route flow-eco flow-hold flow-lead flow-final views
flow-cts: $(FLOW_BUILD)/4_cts.odb
flow-route: $(FLOW_BUILD)/5_route.odb
flow-eco: $(FLOW_BUILD)/5_eco.odb
flow-hold: $(FLOW_BUILD)/5_hold.odb
flow-lead: $(FLOW_BUILD)/5_lead.odb
flow-final: $(FLOW_BUILD)/6_final.gds
views: $(addprefix $(BACKEND_VIEWS)/,homer_acq.gds homer_acq.v homer_acq.lef homer_acq_func.sdc homer_acq_shift.sdc \
  homer_acq_ss.spef homer_acq_tt.spef homer_acq_ff.spef homer_acq_ss.lib homer_acq_ff.lib)

$(FLOW_BUILD)/cts.inputs: $(FLOW_BUILD)/3_place.odb flow-force
	$(call flow_hash,$(BACKEND_CTS_INPUTS),openroad -version)

$(FLOW_BUILD)/route.inputs: $(FLOW_BUILD)/4_cts.odb flow-force
	$(call flow_hash,$(BACKEND_ROUTE_INPUTS),openroad -version)

$(FLOW_BUILD)/eco.inputs: $(FLOW_BUILD)/5_route.odb flow-force
	$(call flow_hash,$(BACKEND_ECO_INPUTS),openroad -version)

$(FLOW_BUILD)/hold.inputs: $(FLOW_BUILD)/5_eco.odb flow-force
	$(call flow_hash,$(BACKEND_HOLD_INPUTS),openroad -version)

$(FLOW_BUILD)/lead.inputs: $(FLOW_BUILD)/5_hold.odb flow-force
	$(call flow_hash,$(BACKEND_LEAD_INPUTS),openroad -version)

$(FLOW_BUILD)/final.inputs: $(FLOW_BUILD)/5_lead.odb flow-force
	$(call flow_hash,$(BACKEND_FINAL_INPUTS),openroad -version; klayout -v)

# Build the tree and repair setup, then repair hold at FF in func and in shift mode
$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/cts.inputs
	$(call flow_run,4_1_cts,3600,$(OPENROAD_RUN) flow/clock.tcl)
	$(call flow_run,4_2_hold_func,3600,env FLOW_CORNER=ff FLOW_MODE=func $(OPENROAD_RUN) flow/clock.tcl)
	$(call flow_run,4_3_hold_shift,1800,env FLOW_CORNER=ff FLOW_MODE=shift $(OPENROAD_RUN) flow/clock.tcl)

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/route.inputs
	$(call flow_run,5_route,10800,$(OPENROAD_RUN) flow/route.tcl)

# Choose swaps and hold buffers at FF in func and in shift, then check each at SS in both modes
define eco_pass
	$(call flow_run,5_3_eco_choose_func_$(1),1800,env FLOW_STEP=choose FLOW_MODE=func FLOW_PASS=$(1) $(ECO_RUN) flow/eco.tcl)
	$(call flow_run,5_3_eco_choose_shift_$(1),1800,env FLOW_STEP=choose FLOW_MODE=shift FLOW_PASS=$(1) $(ECO_RUN) flow/eco.tcl)
	$(call flow_run,5_3_eco_check_func_$(1),1800,env FLOW_STEP=check FLOW_MODE=func FLOW_PASS=$(1) $(ECO_RUN) flow/eco.tcl)
	$(call flow_run,5_3_eco_check_shift_$(1),1800,env FLOW_STEP=check FLOW_MODE=shift FLOW_PASS=$(1) $(ECO_RUN) flow/eco.tcl)
endef

# Repair hold after routing in up to three passes, move the SRAM pin stages whose leads lie
# near a window's edge, route the changed nets and report
# A pass after the first chooses again without the changes that the pass before rejected,
# and ends at once when that pass rejected nothing. The move sessions read the routed leads
# at SS, then try places and sizes of the pin stages at FF and at SS, and choose.
$(FLOW_BUILD)/5_eco.odb: $(FLOW_BUILD)/eco.inputs
	rm -f $(BACKEND_ECO_FILES)
	$(call eco_pass,1)
	$(call eco_pass,2)
	$(call eco_pass,3)
	$(call flow_run,5_4_move_measure_ss,1800,env FLOW_STEP=move_measure FLOW_CORNER=ss FLOW_TRIALS=0 $(ECO_RUN) flow/lead.tcl)
	$(call flow_run,5_4_move_trials_ff,3600,env FLOW_STEP=move_measure FLOW_CORNER=ff FLOW_TRIALS=1 $(ECO_RUN) flow/lead.tcl)
	$(call flow_run,5_4_move_trials_ss,3600,env FLOW_STEP=move_measure FLOW_CORNER=ss FLOW_TRIALS=1 $(ECO_RUN) flow/lead.tcl)
	$(call flow_run,5_4_move_choose,600,env FLOW_STEP=move_choose $(ECO_RUN) flow/lead.tcl)
	$(call flow_run,5_4_eco_route,7200,env FLOW_STEP=route $(ECO_ROUTE_RUN) flow/eco.tcl)
	$(call flow_run,5_5_eco_report_func_ff,1800,env FLOW_STEP=report FLOW_MODE=func FLOW_CORNER=ff $(ECO_RUN) flow/eco.tcl)
	$(call flow_run,5_5_eco_report_shift_ff,1800,env FLOW_STEP=report FLOW_MODE=shift FLOW_CORNER=ff $(ECO_RUN) flow/eco.tcl)
	$(call flow_run,5_5_eco_report_func_ss,1800,env FLOW_STEP=report FLOW_MODE=func FLOW_CORNER=ss $(ECO_RUN) flow/eco.tcl)
	$(call flow_run,5_5_eco_report_shift_ss,1800,env FLOW_STEP=report FLOW_MODE=shift FLOW_CORNER=ss $(ECO_RUN) flow/eco.tcl)
	@cat $(FLOW_BUILD)/reports/eco_summary.rpt

define hold_pass
	$(call flow_run,5_5_hold_choose_func_$(1),1800,env FLOW_ROUND=2 FLOW_STEP=choose FLOW_MODE=func FLOW_PASS=$(1) $(ECO_RUN) flow/eco.tcl)
	$(call flow_run,5_5_hold_choose_shift_$(1),1800,env FLOW_ROUND=2 FLOW_STEP=choose FLOW_MODE=shift FLOW_PASS=$(1) $(ECO_RUN) flow/eco.tcl)
	$(call flow_run,5_5_hold_check_func_$(1),1800,env FLOW_ROUND=2 FLOW_STEP=check FLOW_MODE=func FLOW_PASS=$(1) $(ECO_RUN) flow/eco.tcl)
	$(call flow_run,5_5_hold_check_shift_$(1),1800,env FLOW_ROUND=2 FLOW_STEP=check FLOW_MODE=shift FLOW_PASS=$(1) $(ECO_RUN) flow/eco.tcl)
endef

# Trim hold on the repaired route by threshold-voltage swaps alone, which keep every wire
# The whole-design route of the repair moves the slack of paths that it did not touch, so
# the repair's second round chooses and checks swaps again on the routed result, in up to
# three passes, and reports.
$(FLOW_BUILD)/5_hold.odb: $(FLOW_BUILD)/hold.inputs
	rm -f $(BACKEND_HOLD_FILES)
	$(call hold_pass,1)
	$(call hold_pass,2)
	$(call hold_pass,3)
	$(call flow_run,5_5_hold_apply,1800,env FLOW_ROUND=2 FLOW_STEP=route $(ECO_RUN) flow/eco.tcl)
	$(call flow_run,5_5_hold_report_func_ff,1800,env FLOW_ROUND=2 FLOW_STEP=report FLOW_MODE=func FLOW_CORNER=ff $(ECO_RUN) flow/eco.tcl)
	$(call flow_run,5_5_hold_report_shift_ff,1800,env FLOW_ROUND=2 FLOW_STEP=report FLOW_MODE=shift FLOW_CORNER=ff $(ECO_RUN) flow/eco.tcl)
	$(call flow_run,5_5_hold_report_func_ss,1800,env FLOW_ROUND=2 FLOW_STEP=report FLOW_MODE=func FLOW_CORNER=ss $(ECO_RUN) flow/eco.tcl)
	$(call flow_run,5_5_hold_report_shift_ss,1800,env FLOW_ROUND=2 FLOW_STEP=report FLOW_MODE=shift FLOW_CORNER=ss $(ECO_RUN) flow/eco.tcl)
	@cat $(FLOW_BUILD)/reports/hold_summary.rpt

# Trim the SRAM clock leads on the repaired route by threshold-voltage swaps
$(FLOW_BUILD)/5_lead.odb: $(FLOW_BUILD)/lead.inputs
	rm -f $(addprefix $(FLOW_BUILD)/,lead_ss.txt lead_ff.txt lead_changes.txt)
	$(call flow_run,5_6_lead_measure_ss,1800,env FLOW_STEP=measure FLOW_CORNER=ss $(ECO_RUN) flow/lead.tcl)
	$(call flow_run,5_6_lead_measure_ff,1800,env FLOW_STEP=measure FLOW_CORNER=ff $(ECO_RUN) flow/lead.tcl)
	$(call flow_run,5_6_lead_choose,600,env FLOW_STEP=choose $(ECO_RUN) flow/lead.tcl)
	$(call flow_run,5_6_lead_apply_ff,1800,env FLOW_STEP=apply FLOW_CORNER=ff $(ECO_RUN) flow/lead.tcl)
	$(call flow_run,5_6_lead_apply_ss,1800,env FLOW_STEP=apply FLOW_CORNER=ss $(ECO_RUN) flow/lead.tcl)

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/final.inputs
	$(call flow_run,6_1_final,3600,$(OPENROAD_RUN) flow/finish.tcl)

# Stream the GDS with the platform's layer map
# The LEF paths in the technology file count from the DEF's folder, and a GDS streamed
# with the wrong base loses its vias with warnings only. The SRAM has no layout and stays
# an empty cell. The DEF is streamed from a copy whose short path ends are widened to the
# database's shapes, which KLayout would otherwise cut short.
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(BACKEND_PLATFORM)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --lef-files $(BACKEND_LEFS) --reference-dir $(FLOW_BUILD)
	python3 $(FLOW_ROOT)/flow/stream_def.py $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_stream.def
	$(call flow_run,6_2_gds,1800,env GDS_ALLOW_EMPTY=fakeram_256x128 klayout -zz -rd design_name=homer_acq \
	  -rd in_def=$(FLOW_BUILD)/6_stream.def -rd in_files="$(BACKEND_CELL_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	@grep -q "No orphan cells" $(FLOW_LOGS)/6_2_gds.log || { echo "flow: 6_2_gds left orphan cells"; rm -f $@; exit 1; }

# Write each timing model in a session with its corner alone, from the func view constraints
$(BACKEND_VIEWS)/homer_acq_%.lib: $(FLOW_BUILD)/views.inputs $(BACKEND_VIEWS)/homer_acq_func.sdc
	$(call flow_run,6_3_model_$*,1800,env FLOW_VIEW=model FLOW_CORNER=$* $(VIEWS_RUN) flow/views.tcl)
