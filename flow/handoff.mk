# =============================================================================
# handoff.mk : hand-off views of every finished level
# =============================================================================

# Every view is written from the level's finished database and read back.
# A stage holds the hash of its inputs' content, as the top's stages do, and
# never names the flow's own targets, so a hand-off never starts a level's
# flow again.

HANDOFF          := build/handoff
HANDOFF_OPENROAD := openroad -no_splash -threads 4 -exit -no_init
HANDOFF_RULES    := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_RUN      ?= handoff-$(shell git rev-parse --short HEAD)

.PHONY: $(foreach level,$(LEVELS),handoff-$(level)) handoff-manifest

# $(call handoff_stage,stamp,inputs,commands)
define handoff_stage
	@for file in $(2); do \
	    [ -f $$file ] || { echo "handoff: $$file is missing" >&2; exit 1; }; \
	done
	@mkdir -p $(dir $(1))
	@hash=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(1) 2>/dev/null)" ]; then \
	    echo "$(1): up to date"; \
	else \
	    rm -f $(1); \
	    ( $(3) ) && echo $$hash > $(1); \
	fi
endef

# -----------------------------------------------------------------------------
# Steps of one level
# -----------------------------------------------------------------------------

# $(1) level
define handoff_rules

$(1)_HANDOFF  := $(HANDOFF)/$(1)
$(1)_FINAL    := build/$(1)/final.odb build/$(1)/final.spef
$(1)_BLOCKS   := $$(if $$(filter taa_top,$(1)),$$(foreach block,taa_slice taa_reproj, \
    $$(foreach corner,slow typical fast,build/$$(block)/views/$$(block)_$$(corner).lib)))

handoff-$(1):
	@mkdir -p $$($(1)_HANDOFF)/logs

	$$(call handoff_stage,$$($(1)_HANDOFF)/layout.stamp, \
	    $$($(1)_FINAL) build/$(1)/final.v build/$(1)/final.gds $(HANDOFF_RULES) flow/scripts/handoff_layout.sh, \
	    bash flow/scripts/handoff_layout.sh $(1) $$($(1)_HANDOFF))

	$$(call handoff_stage,$$($(1)_HANDOFF)/views.stamp, \
	    $$($(1)_FINAL) flow/scripts/views.tcl flow/sdc/views.sdc flow/scripts/libraries.tcl $$($(1)_BLOCKS), \
	    for corner in slow typical fast; do \
	        TAA_LEVEL=$(1) TAA_CORNER=$$$$corner TAA_VIEW_DIR=$$($(1)_HANDOFF) \
	            $(HANDOFF_OPENROAD) flow/scripts/views.tcl > $$($(1)_HANDOFF)/logs/views_$$$$corner.log 2>&1 \
	            || { tail -20 $$($(1)_HANDOFF)/logs/views_$$$$corner.log; exit 1; }; \
	    done)

	$$(call handoff_stage,$$($(1)_HANDOFF)/sdc.stamp, \
	    $$($(1)_FINAL) flow/sdc/$(1).sdc /opt/signoff/sdc.tcl flow/scripts/handoff_sdc.tcl flow/scripts/libraries.tcl \
	    $$($(1)_BLOCKS), \
	    for mode in func bist shift; do \
	        TAA_LEVEL=$(1) TAA_MODE=$$$$mode TAA_VIEW_DIR=$$($(1)_HANDOFF) \
	            $(HANDOFF_OPENROAD) flow/scripts/handoff_sdc.tcl > $$($(1)_HANDOFF)/logs/sdc_$$$$mode.log 2>&1 \
	            || { tail -20 $$($(1)_HANDOFF)/logs/sdc_$$$$mode.log; exit 1; }; \
	    done)

	$$(call handoff_stage,$$($(1)_HANDOFF)/readback.stamp, \
	    $$($(1)_HANDOFF)/layout.stamp $$($(1)_HANDOFF)/views.stamp $$($(1)_HANDOFF)/sdc.stamp \
	    flow/scripts/handoff_readback.tcl flow/scripts/handoff_readback.sh, \
	    bash flow/scripts/handoff_readback.sh $(1) $$($(1)_HANDOFF))

endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# -----------------------------------------------------------------------------
# All levels and the manifest
# -----------------------------------------------------------------------------

# Every level is tried, and the target fails at the end if one failed
handoff:
	status=0; \
	for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory handoff-$$level || status=1; \
	done; \
	$(PYTHON) scripts/handoff_manifest.py --run $(HANDOFF_RUN) --output $(HANDOFF)/manifest.tsv || status=1; \
	exit $$status

handoff-manifest:
	$(PYTHON) scripts/handoff_manifest.py --run $(HANDOFF_RUN) --output runs/handoff_manifest.tsv \
	    $(if $(HANDOFF_NOTE),--note '$(HANDOFF_NOTE)')
