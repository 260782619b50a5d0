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

# Detailed routing and the ECO stage take the routing threads of the top's
# settings (12) and run alone, under the partitions' route lock
TOP_ROUTE_THREADS := 12

# $(call top_time,name) : wall time and peak memory of a step into name.time
top_time = /usr/bin/time -f '%e s, %M KB peak' -o $(TOP_BUILD)/$(1).time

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

.PHONY: synth-taa_top floorplan-taa_top place-taa_top cts-taa_top grt-taa_top route-taa_top eco-taa_top \
    final-taa_top picture-taa_top

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

TOP_SYNTH_INPUTS = designs/taa_top.json $(TOP_RTL) flow/taa_top/config.mk \
    flow/scripts/top_synth_blackbox.tcl flow/sdc/taa_top.sdc

synth-taa_top:
	$(call top_stage,$(TOP_BUILD)/synth.stamp,$(TOP_SYNTH_INPUTS), \
	    $(TOP_ORFS) do-yosys-canonicalize do-yosys > $(TOP_BUILD)/synth.log 2>&1)

# -----------------------------------------------------------------------------
# Floorplan, pins and power grid
# -----------------------------------------------------------------------------

TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/synth.stamp build/taa_slice/views/taa_slice.lef \
    build/taa_reproj/views/taa_reproj.lef flow/taa_top/settings.tcl \
    flow/scripts/top_floorplan.tcl flow/scripts/top_pins.tcl flow/scripts/top_pdn.tcl

floorplan-taa_top: synth-taa_top views-taa_slice views-taa_reproj
	$(call top_stage,$(TOP_BUILD)/floorplan.stamp,$(TOP_FLOORPLAN_INPUTS), \
	    $(call top_time,2_1_floorplan) $(TOP_OPENROAD) flow/scripts/top_floorplan.tcl > $(TOP_BUILD)/2_1_floorplan.log 2>&1 && \
	    $(call top_time,2_2_pins) $(TOP_OPENROAD) flow/scripts/top_pins.tcl > $(TOP_BUILD)/2_2_pins.log 2>&1 && \
	    $(call top_time,2_3_pdn) $(TOP_OPENROAD) flow/scripts/top_pdn.tcl > $(TOP_BUILD)/2_3_pdn.log 2>&1 && \
	    TAA_LEVEL=taa_top $(call top_time,2_4_scan) $(TOP_OPENROAD) flow/scripts/scan_swap.tcl > $(TOP_BUILD)/2_4_scan.log 2>&1)

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

TOP_VIEWS = $(foreach level,taa_slice taa_reproj,$(foreach corner,slow fast, \
    build/$(level)/views/$(level)_$(corner).lib))

TOP_PLACE_INPUTS = $(TOP_BUILD)/floorplan.stamp flow/scripts/top_place.tcl flow/scripts/place.tcl \
    flow/scripts/libraries.tcl flow/sdc/taa_top.sdc $(TOP_VIEWS)

place-taa_top: floorplan-taa_top
	$(call top_stage,$(TOP_BUILD)/place.stamp,$(TOP_PLACE_INPUTS), \
	    TAA_LEVEL=taa_top $(call top_time,3_place) $(TOP_OPENROAD) flow/scripts/top_place.tcl > $(TOP_BUILD)/3_place.log 2>&1 && \
	    TAA_LEVEL=taa_top $(TOP_OPENROAD) scripts/check_floorplan.tcl \
	        > $(TOP_BUILD)/check_floorplan.log 2>&1)

# -----------------------------------------------------------------------------
# Scan chains, clock tree, routing and layout
# -----------------------------------------------------------------------------

# The partitions' stage scripts serve the top, with its settings. The
# top's own steps go into top-only scripts (top_place.tcl, clock_trunk.tcl,
# clock_report.tcl), since every change to a shared script reruns the
# partitions.
TOP_STAGE = TAA_LEVEL=taa_top TAA_MODE=func $(TOP_OPENROAD)
top_stage_run = TAA_LEVEL=taa_top TAA_MODE=func $(call top_time,$(1)) $(TOP_OPENROAD)

cts-taa_top: place-taa_top
	$(call top_stage,$(TOP_BUILD)/cts.stamp,$(TOP_BUILD)/place.stamp flow/scripts/cts.tcl flow/scripts/clock_taps.tcl \
	    flow/scripts/clock_leaves.tcl flow/scripts/clock_trunk.tcl flow/scripts/top_clock_pins.tcl \
	    flow/scripts/stitch.tcl flow/scripts/hold.tcl flow/taa_top/settings.tcl \
	    build/taa_slice/4_2_stitch.stamp build/taa_reproj/4_2_stitch.stamp, \
	    $(call top_stage_run,4_1_cts) flow/scripts/cts.tcl > $(TOP_BUILD)/4_1_cts.log 2>&1 && \
	    $(call top_stage_run,4_1_clock_pins) flow/scripts/top_clock_pins.tcl > $(TOP_BUILD)/4_1_clock_pins.log 2>&1 && \
	    $(call top_stage_run,4_2_stitch) flow/scripts/stitch.tcl > $(TOP_BUILD)/4_2_stitch.log 2>&1 && \
	    $(call top_stage_run,4_cts) flow/scripts/hold.tcl > $(TOP_BUILD)/4_cts.log 2>&1)

# The tree is judged on the global routes, each corner in a session of its
# own, before detailed routing. Global routing includes pin access, and the
# partitions' clock pins are trimmed on its routes.
grt-taa_top: cts-taa_top
	$(call top_stage,$(TOP_BUILD)/grt.stamp,$(TOP_BUILD)/cts.stamp flow/scripts/grt.tcl \
	    flow/scripts/grt_layers.tcl flow/scripts/clock_report.tcl flow/scripts/clock_taps.tcl \
	    flow/scripts/clock_trunk.tcl flow/scripts/top_pin_trim.tcl, \
	    $(call top_stage_run,5_1_grt) flow/scripts/grt.tcl > $(TOP_BUILD)/5_1_grt.log 2>&1 && \
	    $(call top_stage_run,5_1_pin_trim) flow/scripts/top_pin_trim.tcl > $(TOP_BUILD)/5_1_pin_trim.log 2>&1 && \
	    for corner in slow typical fast; do \
	        TAA_STAGE=5_1_grt TAA_CORNER=$$corner $(call top_stage_run,5_1_clocks_$$corner) \
	            flow/scripts/clock_report.tcl > $(TOP_BUILD)/5_1_clocks_$$corner.log 2>&1 || exit 1; \
	    done)

route-taa_top: grt-taa_top
	$(call top_stage,$(TOP_BUILD)/route.stamp,$(TOP_BUILD)/grt.stamp flow/scripts/drt.tcl, \
	    TAA_LEVEL=taa_top TAA_MODE=func $(ROUTE_LOCK) $(call top_time,5_2_route) \
	        openroad -no_splash -threads $(TOP_ROUTE_THREADS) -exit flow/scripts/drt.tcl \
	        > $(TOP_BUILD)/5_2_route.log 2>&1)

eco-taa_top: route-taa_top
	$(call top_stage,$(TOP_BUILD)/eco.stamp,$(TOP_BUILD)/route.stamp flow/scripts/eco.tcl \
	    flow/sdc/taa_top.sdc flow/scripts/libraries.tcl flow/scripts/grt_layers.tcl, \
	    TAA_LEVEL=taa_top TAA_MODE=func $(ROUTE_LOCK) $(call top_time,5_3_eco) \
	        openroad -no_splash -threads $(TOP_ROUTE_THREADS) -exit flow/scripts/eco.tcl \
	        > $(TOP_BUILD)/5_3_eco.log 2>&1)

final-taa_top: eco-taa_top final-taa_slice final-taa_reproj
	$(call top_stage,$(TOP_BUILD)/final.stamp,$(TOP_BUILD)/eco.stamp flow/scripts/finish.tcl \
	    flow/scripts/gds.sh flow/scripts/gds_partition.py build/taa_slice/final.gds build/taa_reproj/final.gds, \
	    $(call top_stage_run,final) flow/scripts/finish.tcl > $(TOP_BUILD)/final.log 2>&1 && \
	    mkdir -p $(TOP_BUILD)/gds && \
	    for level in taa_slice taa_reproj; do \
	        $(PYTHON_EXE) flow/scripts/gds_partition.py build/$$level/final.gds $(TOP_BUILD)/gds/$$level.gds \
	            >> $(TOP_BUILD)/gds.log 2>&1 || exit 1; \
	    done && \
	    bash flow/scripts/gds.sh taa_top \
	        build/taa_slice/views/taa_slice.lef $(TOP_BUILD)/gds/taa_slice.gds \
	        build/taa_reproj/views/taa_reproj.lef $(TOP_BUILD)/gds/taa_reproj.gds \
	        >> $(TOP_BUILD)/gds.log 2>&1)

picture-taa_top: final-taa_top
	$(PYTHON) flow/scripts/picture.py $(TOP_BUILD)/final.def runs/taa_top.png top
