# =============================================================================
# top.mk : top-level flow through placement, and partition views
# =============================================================================

# Each stage runs again only when the content of its inputs changes. A
# stage's stamp holds the hash of its inputs, the upstream stamps among
# them, and is written only after the stage has succeeded.

PYTHON      ?= python3
TOP_BUILD   := build/taa_top
TOP_THREADS := 4
TOP_OPENROAD = openroad -no_splash -threads $(TOP_THREADS) -exit

# ORFS runs the top's synthesis only, into the top's build folder. DFFHQx4
# has no scan twin, and the platform overwrites a setting made elsewhere.
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/taa_top/config.mk \
    WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs \
    RESULTS_DIR=$(CURDIR)/$(TOP_BUILD)/orfs/results \
    LOG_DIR=$(CURDIR)/$(TOP_BUILD)/orfs/logs \
    REPORTS_DIR=$(CURDIR)/$(TOP_BUILD)/orfs/reports \
    OBJECTS_DIR=$(CURDIR)/$(TOP_BUILD)/orfs/objects \
    NUM_CORES=$(TOP_THREADS) \
    'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

TOP_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/taa_top.json"))["files"]))')

# $(call top_stage,stamp,inputs,commands)
define top_stage
	@mkdir -p $(TOP_BUILD)
	@hash=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(1) 2>/dev/null)" ]; then \
	    echo "$(1): up to date"; \
	else \
	    rm -f $(1); \
	    ( $(3) ) && echo $$hash > $(1); \
	fi
endef

.PHONY: synth-taa_top floorplan-taa_top place-taa_top picture-taa_top views-taa_slice views-taa_reproj

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

TOP_SYNTH_INPUTS = designs/taa_top.json $(TOP_RTL) flow/taa_top/config.mk \
    flow/scripts/top_synth_blackbox.tcl flow/sdc/taa_top.sdc

synth-taa_top:
	$(call top_stage,$(TOP_BUILD)/synth.stamp,$(TOP_SYNTH_INPUTS), \
	    $(TOP_ORFS) do-yosys-canonicalize do-yosys > $(TOP_BUILD)/synth.log 2>&1)

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------

# Abstract and Liberty of each partition from its placed database, one
# corner to a session
define top_views
views-$(1): place-$(1)
	$$(call top_stage,build/$(1)/views/views.stamp,build/$(1)/3_place.odb flow/scripts/top_views.tcl, \
	    mkdir -p build/$(1)/views && \
	    for corner in slow typical fast; do \
	        TAA_LEVEL=$(1) TAA_CORNER=$$$$corner $$(TOP_OPENROAD) flow/scripts/top_views.tcl \
	            > build/$(1)/views/$$$$corner.log 2>&1 || exit 1; \
	    done)
endef
$(foreach level,taa_slice taa_reproj,$(eval $(call top_views,$(level))))

# -----------------------------------------------------------------------------
# Floorplan, pins and power grid
# -----------------------------------------------------------------------------

TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/synth.stamp build/taa_slice/views/views.stamp \
    build/taa_reproj/views/views.stamp flow/taa_top/settings.tcl \
    flow/scripts/top_floorplan.tcl flow/scripts/top_pins.tcl flow/scripts/top_pdn.tcl

floorplan-taa_top: synth-taa_top views-taa_slice views-taa_reproj
	$(call top_stage,$(TOP_BUILD)/floorplan.stamp,$(TOP_FLOORPLAN_INPUTS), \
	    $(TOP_OPENROAD) flow/scripts/top_floorplan.tcl > $(TOP_BUILD)/2_1_floorplan.log 2>&1 && \
	    $(TOP_OPENROAD) flow/scripts/top_pins.tcl > $(TOP_BUILD)/2_2_pins.log 2>&1 && \
	    $(TOP_OPENROAD) flow/scripts/top_pdn.tcl > $(TOP_BUILD)/2_3_pdn.log 2>&1)

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

TOP_PLACE_INPUTS = $(TOP_BUILD)/floorplan.stamp flow/scripts/top_place.tcl \
    flow/sdc/taa_top.sdc

place-taa_top: floorplan-taa_top
	$(call top_stage,$(TOP_BUILD)/place.stamp,$(TOP_PLACE_INPUTS), \
	    $(TOP_OPENROAD) flow/scripts/top_place.tcl > $(TOP_BUILD)/3_place.log 2>&1 && \
	    TAA_LEVEL=taa_top $(TOP_OPENROAD) scripts/check_floorplan.tcl \
	        > $(TOP_BUILD)/check_floorplan.log 2>&1)

picture-taa_top: place-taa_top
	$(PYTHON) flow/scripts/picture.py $(TOP_BUILD)/3_place.def runs/taa_top_place.png top
