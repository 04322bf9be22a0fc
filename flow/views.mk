# Pumori-SDE fill, final database, GDS and hand-off views

views_dir = $(FLOW_DIR)/views
final_sdc = constraints/pumori_sde_func.sdc
views_sdc = constraints/pumori_sde_views.sdc $(final_sdc)

# Fill
# FILL_SOURCE names the routed database that fill starts from: the timing ECO
# stage's by default, or 5_2_route to leave the ECO out. The ECO swaps cells
# to other threshold voltages on the extracted route and keeps every wire.
export FILL_SOURCE ?= 5_3_eco
ifeq ($(filter $(FILL_SOURCE),5_2_route 5_3_eco),)
$(error FILL_SOURCE must be 5_2_route or 5_3_eco, not $(FILL_SOURCE))
endif
$(eval $(call tcl_stage,6_1_fill,$(FLOW_DIR)/$(FILL_SOURCE).odb,fill))

# Final database, layout, netlist and constraints
final_outputs = $(addprefix $(FLOW_DIR)/6_final.,odb def v sdc spef)

$(FLOW_DIR)/stamps/6_final.sha: $(FLOW_DIR)/6_1_fill.odb flow/final.tcl $(stage_common) $(final_sdc) FORCE
	$(content_stamp)

$(final_outputs) &: $(FLOW_DIR)/stamps/6_final.sha
	$(call run_stage,flow/final.tcl,6_final)

# GDS
$(FLOW_DIR)/stamps/6_gds.sha: $(FLOW_DIR)/6_final.def flow/gds.py FORCE
	$(content_stamp)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/stamps/6_gds.sha
	@echo "flow: running 6_gds"
	@mkdir -p $(FLOW_DIR)/logs
	set -o pipefail; FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/gds.py $(FLOW_DIR)/6_final.def $@ 2>&1 \
		| tee $(FLOW_DIR)/logs/6_gds.log

# Picture of the routed layout
$(FLOW_DIR)/stamps/6_image.sha: $(FLOW_DIR)/6_final.gds flow/routed_image.py flow/layout_image.py FORCE
	$(content_stamp)

$(FLOW_DIR)/6_final.png: $(FLOW_DIR)/stamps/6_image.sha
	$(PYTHON_EXE) flow/routed_image.py $(FLOW_DIR)/6_final.gds $@

# Abstract
$(FLOW_DIR)/stamps/6_abstract.sha: $(FLOW_DIR)/6_final.odb flow/abstract.tcl $(stage_common) FORCE
	$(content_stamp)

$(views_dir)/pumori_sde.lef: $(FLOW_DIR)/stamps/6_abstract.sha
	$(call run_stage,flow/abstract.tcl,6_abstract)

# Timing model and parasitics, one session for each corner
define view_corner
$(FLOW_DIR)/stamps/6_views_$(1).sha: $(FLOW_DIR)/6_final.odb flow/views.tcl $(views_sdc) $(stage_common) FORCE
	$$(content_stamp)

$(views_dir)/pumori_sde_$(1).lib $(views_dir)/pumori_sde_$(1).spef: export VIEW_CORNER = $(1)
$(views_dir)/pumori_sde_$(1).lib $(views_dir)/pumori_sde_$(1).spef &: $(FLOW_DIR)/stamps/6_views_$(1).sha
	$$(call run_stage,flow/views.tcl,6_views_$(1))
endef

$(eval $(call view_corner,ss))
$(eval $(call view_corner,ff))

# Shift constraints on the built tree
$(FLOW_DIR)/stamps/6_shift_sdc.sha: $(FLOW_DIR)/6_final.odb flow/shift_constraints.tcl constraints/pumori_sde_shift.sdc $(stage_common) FORCE
	$(content_stamp)

$(FLOW_DIR)/6_final_shift.sdc: $(FLOW_DIR)/stamps/6_shift_sdc.sha
	$(call run_stage,flow/shift_constraints.tcl,6_shift_sdc)

# Pin order and scan chains
$(FLOW_DIR)/stamps/6_handoff.sha: $(FLOW_DIR)/6_final.odb flow/handoff.tcl $(stage_common) FORCE
	$(content_stamp)

$(views_dir)/pumori_sde_pins.txt $(views_dir)/pumori_sde_chains.txt &: $(FLOW_DIR)/stamps/6_handoff.sha
	$(call run_stage,flow/handoff.tcl,6_handoff)

# Netlist, constraints and GDS as built
$(views_dir)/pumori_sde.%: $(FLOW_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(views_dir)/pumori_sde_func.sdc: $(FLOW_DIR)/6_final.sdc
	@mkdir -p $(@D)
	cp $< $@

$(views_dir)/pumori_sde_shift.sdc: $(FLOW_DIR)/6_final_shift.sdc
	@mkdir -p $(@D)
	cp $< $@

views_files = $(addprefix $(views_dir)/pumori_sde,.lef _ss.lib _ff.lib _ss.spef _ff.spef .v _func.sdc _shift.sdc .gds \
	_pins.txt _chains.txt)

.PHONY: flow-final flow-gds flow-image views
flow-final: $(final_outputs)
flow-gds: $(FLOW_DIR)/6_final.gds
flow-image: $(FLOW_DIR)/6_final.png
views: $(views_files)
