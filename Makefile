# ============================================================================
# Makefile : physical flow of spg_lane and spg_top
# ============================================================================

SHELL      := /bin/bash
ROOT       := $(abspath .)
BUILD      := $(ROOT)/build/flow
NUM_CORES  := 4
FLOW_HOME  ?= /opt/orfs/flow

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 and
# DFFLQx4 have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# ORFS's do- targets of one call run in order, so its make never inherits -j
orfs = flock $(BUILD)/.$(1).lock $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
         WORK_HOME=$(BUILD)/$(1) \
         NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS='$(DONT_USE)'

results = $(BUILD)/$(1)/results/asap7/$(1)/base

export TMPDIR := /tmp

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage is redone when the hash of its inputs changes, not their dates.
# stamp(file, inputs) rewrites file only when the hash differs.
define stamp
	@mkdir -p $(dir $(1))
	@cat $(2) | sha256sum > $(1).$$$$; \
	 if cmp -s $(1).$$$$ $(1); then rm -f $(1).$$$$; else mv $(1).$$$$ $(1); fi
endef

.PHONY: FORCE
FORCE:

LANE_RTL  := $(addprefix rtl/, spg_clock_gate.sv spg_lane_if.sv spg_pattern_gen.sv \
               spg_phase_gen.sv spg_bit_slip.sv spg_fir.sv spg_interp.sv spg_lane.sv)
TOP_RTL   := $(addprefix rtl/, spg_sync.sv spg_reset_sync.sv spg_pattern_ram.sv \
               spg_jitter_ram.sv spg_apb.sv spg_reg_bridge.sv spg_regs.sv spg_ssc.sv \
               spg_jitter.sv spg_sequencer.sv spg_pattern_ctrl.sv spg_top.sv)
LANE_SDC  := constraints/spg_lane_flow.sdc constraints/spg_common.tcl
TOP_SDC   := constraints/spg_top_flow.sdc constraints/spg_common.tcl

$(BUILD)/spg_lane/stamps/synth.sha: FORCE
	$(call stamp,$@,$(LANE_RTL) $(LANE_SDC) flow/spg_lane/config.mk flow/common/scan_swap.tcl)
$(BUILD)/spg_lane/stamps/floorplan.sha: FORCE
	$(call stamp,$@,flow/spg_lane/pdn.tcl)
$(BUILD)/spg_lane/stamps/place.sha: FORCE
	$(call stamp,$@,flow/spg_lane/pins.tcl flow/common/connect.tcl)
$(BUILD)/spg_lane/stamps/views.sha: FORCE
	$(call stamp,$@,flow/common/views.tcl)

# The top reads the routed lane's views, and CI's short checks the placed
# lane's, so that CI need not route the lane
LANE_VIEW_DIR ?= views_routed
export LANE_VIEW_DIR
LANE_VIEW := $(BUILD)/spg_lane/$(LANE_VIEW_DIR)

$(BUILD)/spg_top/stamps/synth.sha: FORCE $(BUILD)/spg_lane/$(LANE_VIEW_DIR).done
	$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) flow/spg_top/config.mk flow/common/scan_swap.tcl \
	                 $(LANE_VIEW)/spg_lane.lef $(LANE_VIEW)/spg_lane_stub.v)
$(BUILD)/spg_top/stamps/floorplan.sha: FORCE
	$(call stamp,$@,flow/spg_top/size.tcl flow/spg_top/columns.tcl flow/spg_top/macros.tcl flow/spg_top/pdn.tcl flow/spg_top/pins.tcl)
$(BUILD)/spg_top/stamps/place.sha: FORCE
	$(call stamp,$@,flow/spg_top/pins.tcl flow/spg_top/columns.tcl flow/spg_top/seed.tcl flow/spg_top/column_keep.tcl flow/spg_top/place_repair.tcl \
	                 flow/common/connect.tcl)

# The checker must fail the recipe, so the run's pipe keeps its exit status
CHECK = SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' CHECK_PRE_TCL=$(CHECK_PRE_TCL) \
        RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------
.PHONY: lane-synth lane-floorplan lane-place lane-views lane-check lane-timing

lane-synth:     $(BUILD)/spg_lane/synth.done
lane-floorplan: $(BUILD)/spg_lane/floorplan.done
lane-place:     $(BUILD)/spg_lane/place.done
lane-views:     $(BUILD)/spg_lane/views.done

$(BUILD)/spg_lane/synth.done: $(BUILD)/spg_lane/stamps/synth.sha
	$(call orfs,spg_lane) clean_synth
	$(call orfs,spg_lane) synth
	touch $@

$(BUILD)/spg_lane/floorplan.done: $(BUILD)/spg_lane/synth.done $(BUILD)/spg_lane/stamps/floorplan.sha
	$(call orfs,spg_lane) do-floorplan
	touch $@

$(BUILD)/spg_lane/place.done: $(BUILD)/spg_lane/floorplan.done $(BUILD)/spg_lane/stamps/place.sha
	$(call orfs,spg_lane) do-place
	touch $@

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output
view = CORNER=$(1) VIEW_NAME=$(2) VIEW_STAGE=3_place RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(2)

$(BUILD)/spg_lane/views.done: $(BUILD)/spg_lane/place.done $(BUILD)/spg_lane/stamps/views.sha
	$(call orfs,spg_lane) run $(call view,WC,slow)
	$(call orfs,spg_lane) run $(call view,TC,typical)
	$(call orfs,spg_lane) run $(call view,BC,fast)
	touch $@

# The placed lane with its chains stitched, which must hold chains
lane-check: $(BUILD)/spg_lane/scan.done
	$(call orfs,spg_lane) run $(CHECK) CHECK_STITCHED=1 CHECK_ODB=$(call results,spg_lane)/3_scan.odb

lane-timing: $(BUILD)/spg_lane/place.done
	$(call orfs,spg_lane) run TIMING_ODB=$(call results,spg_lane)/3_place.odb \
	  RUN_SCRIPT=$(ROOT)/flow/common/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
.PHONY: top-synth top-floorplan top-place top-check top-check-place top-timing

top-synth:     $(BUILD)/spg_top/synth.done
top-floorplan: $(BUILD)/spg_top/floorplan.done
top-place:     $(BUILD)/spg_top/place.done

$(BUILD)/spg_top/synth.done: $(BUILD)/spg_top/stamps/synth.sha
	$(call orfs,spg_top) clean_synth
	$(call orfs,spg_top) synth
	touch $@

# Die and macro sites follow the lane view and the top's own cell area
$(BUILD)/spg_top/floorplan.done: $(BUILD)/spg_top/synth.done $(BUILD)/spg_top/stamps/floorplan.sha
	$(call orfs,spg_top) run RUN_SCRIPT=$(ROOT)/flow/spg_top/size.tcl RUN_LOG_NAME_STEM=size
	$(call orfs,spg_top) do-floorplan
	touch $@

$(BUILD)/spg_top/place.done: $(BUILD)/spg_top/floorplan.done $(BUILD)/spg_top/stamps/place.sha
	$(call orfs,spg_top) do-place
	touch $@

top-check: $(BUILD)/spg_top/floorplan.done
	$(call orfs,spg_top) run $(CHECK) CHECK_ODB=$(call results,spg_top)/2_floorplan.odb

top-check-place: $(BUILD)/spg_top/place.done
	$(call orfs,spg_top) run $(CHECK) CHECK_ODB=$(call results,spg_top)/3_place.odb RUN_LOG_NAME_STEM=check_place

top-timing: $(BUILD)/spg_top/place.done
	$(call orfs,spg_top) run TIMING_ODB=$(call results,spg_top)/3_place.odb \
	  RUN_SCRIPT=$(ROOT)/flow/common/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing

# ----------------------------------------------------------------------------
# Sign-off groups and early sign-off
# ----------------------------------------------------------------------------
CI := build/ci

.PHONY: lane-function top-function lane-early top-early

lane-function:
	@mkdir -p $(CI)
	signoff run signoff/spg_lane.toml --only lock,design,bench,coverage,mutants -j 3 --out $(CI)/lane_function

top-function:
	@mkdir -p $(CI)
	signoff run signoff/spg_top.toml --only lock,design,bench,coverage,mutants -j 3 --out $(CI)/top_function

# The functional SDC bounds the chain ports, so early sign-off reads the
# placed lane with its chains stitched
$(BUILD)/spg_lane/scan.done: $(BUILD)/spg_lane/place.done flow/spg_lane/scan_stitch.tcl flow/spg_lane/scan_only.tcl
	$(call orfs,spg_lane) run RUN_SCRIPT=$(ROOT)/flow/spg_lane/scan_only.tcl RUN_LOG_NAME_STEM=3_scan
	touch $@

lane-early: $(BUILD)/spg_lane/scan.done
	signoff run signoff/spg_lane.toml --early $(call results,spg_lane)/3_scan.odb --out $(CI)/lane_early

top-early: $(BUILD)/spg_top/synth.done
	signoff run signoff/spg_top.toml -D lane_view=$(LANE_VIEW_DIR) --early $(call results,spg_top)/1_synth_scan.v --out $(CI)/top_early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The sign-off groups run beside the flow: make -j3 ci
.PHONY: ci ci-physical clean-flow

ci: lane-function top-function ci-physical

ci-physical: lane-check lane-timing lane-early top-check top-early

clean-flow:
	rm -rf $(BUILD)/spg_lane $(BUILD)/spg_top

# ----------------------------------------------------------------------------
# Lane back end
# ----------------------------------------------------------------------------
-include flow/spg_lane/backend.mk
-include flow/spg_top/backend.mk
-include flow/signoff.mk
-include flow/handoff.mk

.PHONY: handoff handoff-check
