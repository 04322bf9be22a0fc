# Pumori-SDE physical flow

FLOW_DIR ?= build/flow
FLOW_RTL_DIR ?= rtl
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
OPENROAD ?= openroad
PYTHON_EXE ?= python3

orfs_work = $(abspath $(FLOW_DIR))/orfs
orfs_results = $(orfs_work)/results/asap7/pumori_sde/base
orfs_reports = $(orfs_work)/reports/asap7/pumori_sde/base
orfs_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(orfs_work) \
	RTL_DIR=$(abspath $(FLOW_RTL_DIR)) NUM_CORES=$(NUM_CORES)

# The platform lists its own dont-use cells, so the whole list is given here.
# DFFHQx4 has no scan twin, and leaving it out maps every flop to DFFHQN.
synth_dont_use = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

flow_rtl = $(wildcard $(FLOW_RTL_DIR)/*.sv)
stage_common = flow/setup.tcl flow/settings.tcl
flow_sdc = constraints/pumori_sde_flow.sdc constraints/pumori_sde_func.sdc

# Rewrite a stamp only when the content of its inputs changes
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

# Run one Tcl script of the flow in openroad, with its own log
define run_stage
	@echo "flow: running $(2)"
	@mkdir -p $(FLOW_DIR)/logs
	FLOW_DIR=$(FLOW_DIR) NUM_CORES=$(NUM_CORES) $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) \
		-log $(FLOW_DIR)/logs/$(2).log -exit $(1)
endef

.PHONY: FORCE
FORCE:

# Synthesis
$(FLOW_DIR)/stamps/1_synth.sha: $(flow_rtl) flow/config.mk constraints/pumori_sde_func.sdc FORCE
	$(content_stamp)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/stamps/1_synth.sha
	@echo "flow: synthesizing $(FLOW_RTL_DIR) with ORFS"
	@mkdir -p $(FLOW_DIR)/logs
	$(orfs_make) clean_synth
	$(orfs_make) DONT_USE_CELLS="$(synth_dont_use)" synth
	cp $(orfs_results)/1_2_yosys.v $@
	cp $(orfs_reports)/synth_stat.txt $(FLOW_DIR)/1_synth.stat
	@grep -m1 -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(FLOW_DIR)/1_synth.stat | sed 's/^ */flow: synthesized cells: /'

.PHONY: flow-synth
flow-synth: $(FLOW_DIR)/1_synth.v

# Tcl stages, each from the database of the one before. Only the timing-driven
# stages take the constraints as inputs, the others read them for their checks.
define tcl_stage
$(FLOW_DIR)/stamps/$(1).sha: $(2) flow/$(3).tcl $(stage_common) FORCE
	$$(content_stamp)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/stamps/$(1).sha
	$$(call run_stage,flow/$(3).tcl,$(1))

.PHONY: flow-$(3)
flow-$(3): $(FLOW_DIR)/$(1).odb
endef

$(eval $(call tcl_stage,2_1_floorplan,$(FLOW_DIR)/1_synth.v,floorplan))
$(eval $(call tcl_stage,2_2_macros,$(FLOW_DIR)/2_1_floorplan.odb,macros))
$(eval $(call tcl_stage,2_3_pins,$(FLOW_DIR)/2_2_macros.odb,pins))
$(eval $(call tcl_stage,2_4_pdn,$(FLOW_DIR)/2_3_pins.odb,pdn))
$(eval $(call tcl_stage,2_5_taps,$(FLOW_DIR)/2_4_pdn.odb,taps))
$(eval $(call tcl_stage,2_6_scan,$(FLOW_DIR)/2_5_taps.odb,scan))
$(eval $(call tcl_stage,3_1_global,$(FLOW_DIR)/2_6_scan.odb $(flow_sdc),global_place))
$(eval $(call tcl_stage,3_2_stitch,$(FLOW_DIR)/3_1_global.odb flow/scan_order.tcl,scan_stitch))
$(eval $(call tcl_stage,3_3_place,$(FLOW_DIR)/3_2_stitch.odb flow/clone_registers.tcl $(flow_sdc),place))

# Back-end stages, which share their own settings
$(eval $(call tcl_stage,3_5_clone,$(FLOW_DIR)/3_3_place.odb flow/backend.tcl flow/clone_registers.tcl flow/scan_order.tcl $(flow_sdc),clone))
$(eval $(call tcl_stage,4_1_cts,$(FLOW_DIR)/3_5_clone.odb flow/backend.tcl $(flow_sdc),cts))
$(eval $(call tcl_stage,5_1_grt,$(FLOW_DIR)/4_1_cts.odb flow/backend.tcl $(flow_sdc),global_route))
$(eval $(call tcl_stage,5_2_route,$(FLOW_DIR)/5_1_grt.odb flow/backend.tcl $(flow_sdc),route))

# Extraction of the detailed route, for the timing ECO
$(FLOW_DIR)/stamps/5_2_extract.sha: $(FLOW_DIR)/5_2_route.odb flow/extract.tcl $(stage_common) FORCE
	$(content_stamp)

$(FLOW_DIR)/5_2_route.spef: $(FLOW_DIR)/stamps/5_2_extract.sha
	$(call run_stage,flow/extract.tcl,5_2_extract)

$(eval $(call tcl_stage,5_3_eco,$(FLOW_DIR)/5_2_route.odb $(FLOW_DIR)/5_2_route.spef flow/backend.tcl $(flow_sdc),eco))

PLACED_ODB ?= $(FLOW_DIR)/3_3_place.odb

# Report and picture
$(FLOW_DIR)/stamps/3_4_report.sha: $(FLOW_DIR)/3_3_place.odb flow/report.tcl flow/layout_image.py $(stage_common) $(flow_sdc) FORCE
	$(content_stamp)

$(FLOW_DIR)/3_3_place.rpt: $(FLOW_DIR)/stamps/3_4_report.sha
	$(call run_stage,flow/report.tcl,3_4_report)
	$(PYTHON_EXE) flow/layout_image.py $(FLOW_DIR)/3_3_place.def $(FLOW_DIR)/3_3_place.png

.PHONY: flow-report place place-global
flow-report: $(FLOW_DIR)/3_3_place.rpt
place: flow-report
place-global: $(FLOW_DIR)/3_2_stitch.odb

# Floorplan and scan check
check_floorplan = FLOW_DIR=$(FLOW_DIR) $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-fails
check-floorplan: $(FLOW_DIR)/3_3_place.odb
	$(check_floorplan)

# Flip one line buffer in a copy of the placed database and expect the check to fail on it
check-floorplan-fails: $(FLOW_DIR)/3_3_place.odb
	@mkdir -p $(FLOW_DIR)/bad
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) -no_init -no_splash -exit flow/flip_macro.tcl
	@if PLACED_DB=$(FLOW_DIR)/bad/3_3_flipped.odb $(check_floorplan) > $(FLOW_DIR)/bad/check.log 2>&1; then \
		echo "check-floorplan-fails: FAIL, the check passed a flipped macro"; exit 1; fi
	@grep "VIOLATION" $(FLOW_DIR)/bad/check.log
	@grep -q "VIOLATION lb_left1 is MY, planned R0" $(FLOW_DIR)/bad/check.log
	@echo "check-floorplan-fails: PASS, the check failed on the flipped macro"

# Fill, GDS and hand-off views
include flow/views.mk
