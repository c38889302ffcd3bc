# ============================================================================
# backend.mk : top scan, clock tree, routing and GDS
# ============================================================================

TOP_RESULTS := $(call results,spg_top)
TOP_BACK    := TOP_BACK_END=1

$(BUILD)/spg_top/stamps/cts.sha: FORCE
	$(call stamp,$@,flow/spg_top/backend.cfg.mk flow/spg_top/scan_stitch.tcl flow/spg_top/cts_setup.tcl flow/spg_top/legalize.tcl \
	                 flow/spg_top/trunk.tcl flow/spg_top/cts_repair.tcl flow/spg_top/shift_hold.tcl \
	                 flow/spg_top/grt_setup.tcl)
$(BUILD)/spg_top/stamps/eco.sha: FORCE
	$(call stamp,$@,flow/spg_top/eco.tcl flow/spg_top/eco_route.tcl flow/spg_top/legalize.tcl \
	                 flow/spg_top/grt_setup.tcl constraints/spg_top_flow.sdc constraints/spg_top_func.sdc constraints/spg_top_shift.sdc)
$(BUILD)/spg_top/stamps/route.sha: FORCE
	$(call stamp,$@,flow/spg_top/route.cfg.mk flow/spg_top/grt_setup.tcl flow/spg_top/grt_final.tcl flow/spg_top/grt_trunk.tcl flow/spg_top/legalize.tcl)
$(BUILD)/spg_top/stamps/drt.sha: FORCE
	$(call stamp,$@,flow/spg_top/route_eco.tcl)
$(BUILD)/spg_top/stamps/final.sha: FORCE
	$(call stamp,$@,flow/spg_top/final_names.tcl)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: top-cts top-grt top-route top-eco top-final

top-cts:   $(BUILD)/spg_top/cts.done
top-grt:   $(BUILD)/spg_top/grt.done
top-route: $(BUILD)/spg_top/route.done
top-eco:   $(BUILD)/spg_top/eco.done
top-final: $(BUILD)/spg_top/final.done

$(BUILD)/spg_top/cts.done: $(BUILD)/spg_top/place.done $(BUILD)/spg_top/stamps/cts.sha
	$(call orfs,spg_top) $(TOP_BACK) clean_cts
	$(call orfs,spg_top) $(TOP_BACK) do-cts
	$(call orfs,spg_top) $(TOP_BACK) run RUN_SCRIPT=$(ROOT)/flow/spg_top/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	touch $@

$(BUILD)/spg_top/grt.done: $(BUILD)/spg_top/cts.done $(BUILD)/spg_top/stamps/route.sha
	$(call orfs,spg_top) $(TOP_BACK) clean_route
	$(call orfs,spg_top) $(TOP_BACK) do-5_1_grt
	touch $@

# Detailed route stops after 40 iterations. R18 reached four violations at
# iteration 35, all between two input pins of one cell, and its stubborn-tile
# passes then took up to 18 minutes each without a change. The route ECO
# moves such cells and routes their nets again in the same session.
# At six threads the first pass and the ECO's second took 91 and 47 minutes
# (R19), most of a clean build's time, so the top routes on twelve.
DRT_SETTINGS := DETAILED_ROUTE_END_ITERATION=40 POST_DETAIL_ROUTE_TCL=$(ROOT)/flow/spg_top/route_eco.tcl

$(BUILD)/spg_top/route.done: $(BUILD)/spg_top/grt.done $(BUILD)/spg_top/stamps/drt.sha
	$(call orfs,spg_top) $(TOP_BACK) NUM_CORES=12 $(DRT_SETTINGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Design rules, setup and hold are repaired on the routed database with
# extracted parasitics, in function mode and then in shift mode, each in a
# session of its own with its own SDC, after an extraction session. The route
# session routes the changed nets and their neighbours' nets again, keeps
# every other wire, writes 5_4_eco.odb and then reports the timing on its own
# extraction. Finishing reads the repaired database in place of the route
# stage's 5_route.odb; the repair sessions read 5_3_fillcell.odb, so the
# stage can run again.
ECO_ROUTE := DETAILED_ROUTE_END_ITERATION=40

$(BUILD)/spg_top/eco.done: $(BUILD)/spg_top/route.done $(BUILD)/spg_top/stamps/eco.sha
	$(call orfs,spg_top) $(TOP_BACK) NUM_CORES=12 run ECO_MODE=extract RUN_SCRIPT=$(ROOT)/flow/spg_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(call orfs,spg_top) $(TOP_BACK) NUM_CORES=12 run ECO_MODE=func RUN_SCRIPT=$(ROOT)/flow/spg_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_func
	$(call orfs,spg_top) $(TOP_BACK) NUM_CORES=12 run ECO_MODE=shift RUN_SCRIPT=$(ROOT)/flow/spg_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_shift
	$(call orfs,spg_top) $(TOP_BACK) NUM_CORES=12 $(ECO_ROUTE) run RUN_SCRIPT=$(ROOT)/flow/spg_top/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb
	touch $@

# The lane's GDS is merged into the top's
$(BUILD)/spg_top/final.done: $(BUILD)/spg_top/eco.done $(BUILD)/spg_lane/final.done $(BUILD)/spg_top/stamps/final.sha
	$(call orfs,spg_top) $(TOP_BACK) clean_finish
	$(call orfs,spg_top) $(TOP_BACK) PRE_FINAL_REPORT_TCL=$(ROOT)/flow/spg_top/final_names.tcl do-finish
	$(call orfs,spg_top) $(TOP_BACK) do-gds
	touch $@
