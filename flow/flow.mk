# ---------------------------------------------------------------------------
# flow.mk
# Stripe engine flow from RTL to placed views
# ---------------------------------------------------------------------------
# Included by the top-level Makefile, from the repository root.  A stage is
# redone when the content of its inputs changes: each stage depends on a
# .sha256 stamp that is rewritten only when the sums of its inputs differ.

include tools/tools.mk

TECH_DIR        := build/tech
TECH_TCL        := $(TECH_DIR)/tech.tcl
ENGINE          := stripe_engine
ENGINE_DIR      := build/$(ENGINE)
ENGINE_RTL      ?= $(sort $(wildcard rtl/*.sv))
ENGINE_SETTINGS := flow/$(ENGINE)/settings.tcl
ENGINE_SDC      := constraints/$(ENGINE)/func.sdc
ENGINE_SIGNOFF  := signoff/$(ENGINE).toml
STAMPS          := $(ENGINE_DIR)/stamps

FLOW_SCRIPTS    := flow/scripts/common.tcl
BLOCK_SCRIPTS   := $(ENGINE_SETTINGS) flow/$(ENGINE)/floorplan.tcl flow/$(ENGINE)/pdn.tcl

# A stage that fails, also on its margin, leaves no output behind
.DELETE_ON_ERROR:

.PHONY: tech engine-synth engine-floorplan engine-pdn engine-scan engine-place engine-views \
        engine-ci engine-early engine-stitch FORCE

# ===========================================================================
# Content stamps
# ===========================================================================
# $(call stamp,FILES): sums of FILES into the target, touched only on change
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# $(call layout,SCRIPT,INPUT[,VARIABLES]): one layout stage, logged
define layout
	@mkdir -p $(ENGINE_DIR)/logs
	@echo "layout: $(1)"
	@FLOW_TECH=$(abspath $(TECH_TCL)) FLOW_SETTINGS=$(abspath $(ENGINE_SETTINGS)) \
	 FLOW_SDC=$(abspath $(ENGINE_SDC)) FLOW_IN=$(abspath $(2)) FLOW_OUT=$(abspath $(ENGINE_DIR)) $(3) \
	 $(LAYOUT) flow/scripts/$(1).tcl > $(ENGINE_DIR)/logs/$(1).log 2>&1 \
	 || { grep -E "Error|ERROR" $(ENGINE_DIR)/logs/$(1).log | head -20; \
	      echo "layout: $(1) failed, see $(ENGINE_DIR)/logs/$(1).log"; exit 1; }
endef

# ===========================================================================
# Technology set-up
# ===========================================================================
tech: $(TECH_TCL)

$(TECH_TCL): FORCE
	@python3 flow/tech/make_tech.py --out $(TECH_DIR) \
	    --macro RM_IHPSG13_1P_512x64_c2_bm_bist \
	    --macro RM_IHPSG13_2P_512x32_c2_bm_bist \
	    --level stripe_engine=Metal1-Metal5:Metal5,TopMetal1 \
	    --level portolan_tmo=Metal1-TopMetal1:TopMetal2

# ===========================================================================
# Synthesis
# ===========================================================================
engine-synth: $(ENGINE_DIR)/synth.v

$(ENGINE_DIR)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(ENGINE_RTL)) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(STAMPS)/synth.sha256: $(ENGINE_DIR)/rtl.f $(ENGINE_RTL) tools/synth.tcl flow/scripts/cell_report.py \
                        $(ENGINE_SETTINGS) $(ENGINE_SDC) $(TECH_TCL) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ENGINE_DIR)/synth.v: $(STAMPS)/synth.sha256
	@mkdir -p $(ENGINE_DIR)/logs $(ENGINE_DIR)/reports
	@echo "synthesis: $(ENGINE)"
	@$(SYNTHESIZE) $(ENGINE) $(TECH_TCL) $(ENGINE_SETTINGS) $(ENGINE_SDC) $(ENGINE_DIR) \
	    $(ENGINE_DIR)/rtl.f > $(ENGINE_DIR)/logs/synth.log 2>&1 \
	 || { tail -20 $(ENGINE_DIR)/logs/synth.log; exit 1; }
	@python3 flow/scripts/cell_report.py $@ $$(cat $(TECH_DIR)/slow.lib.list) > $(ENGINE_DIR)/reports/synth.cells.rpt
	@cat $(ENGINE_DIR)/reports/synth.cells.rpt

# ===========================================================================
# Floorplan, power grid and scan
# ===========================================================================
engine-floorplan: $(ENGINE_DIR)/floorplan.odb
engine-pdn:       $(ENGINE_DIR)/pdn.odb
engine-scan:      $(ENGINE_DIR)/scan.odb

$(STAMPS)/floorplan.sha256: $(ENGINE_DIR)/synth.v flow/scripts/floorplan.tcl $(FLOW_SCRIPTS) \
                            $(BLOCK_SCRIPTS) $(ENGINE_SDC) $(TECH_TCL) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ENGINE_DIR)/floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call layout,floorplan,$(ENGINE_DIR)/synth.v)

$(STAMPS)/pdn.sha256: $(ENGINE_DIR)/floorplan.odb flow/scripts/pdn.tcl $(FLOW_SCRIPTS) \
                      $(BLOCK_SCRIPTS) $(ENGINE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ENGINE_DIR)/pdn.odb: $(STAMPS)/pdn.sha256
	$(call layout,pdn,$(ENGINE_DIR)/floorplan.odb)

$(STAMPS)/scan.sha256: $(ENGINE_DIR)/pdn.odb flow/scripts/scan.tcl $(FLOW_SCRIPTS) \
                       $(ENGINE_SETTINGS) $(ENGINE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ENGINE_DIR)/scan.odb: $(STAMPS)/scan.sha256
	$(call layout,scan,$(ENGINE_DIR)/pdn.odb)

# ===========================================================================
# Placement
# ===========================================================================
engine-place:  $(ENGINE_DIR)/detail_place.odb
engine-stitch: $(ENGINE_DIR)/scan_stitch.odb

$(STAMPS)/global_place.sha256: $(ENGINE_DIR)/scan.odb flow/scripts/global_place.tcl $(FLOW_SCRIPTS) \
                               $(ENGINE_SETTINGS) $(ENGINE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ENGINE_DIR)/global_place.odb: $(STAMPS)/global_place.sha256
	$(call layout,global_place,$(ENGINE_DIR)/scan.odb)

$(STAMPS)/scan_stitch.sha256: $(ENGINE_DIR)/global_place.odb flow/scripts/scan_stitch.tcl \
                              $(FLOW_SCRIPTS) $(ENGINE_SETTINGS) $(ENGINE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ENGINE_DIR)/scan_stitch.odb: $(STAMPS)/scan_stitch.sha256
	$(call layout,scan_stitch,$(ENGINE_DIR)/global_place.odb)

$(STAMPS)/detail_place.sha256: $(ENGINE_DIR)/scan_stitch.odb flow/scripts/detail_place.tcl \
                               $(FLOW_SCRIPTS) $(ENGINE_SETTINGS) $(ENGINE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ENGINE_DIR)/detail_place.odb: $(STAMPS)/detail_place.sha256
	$(call layout,detail_place,$(ENGINE_DIR)/scan_stitch.odb)

# ===========================================================================
# Views for the top
# ===========================================================================
engine-views: $(ENGINE_DIR)/views/$(ENGINE)_slow.lib

$(ENGINE_DIR)/views.sdc: $(ENGINE_SDC)
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $< > $@

$(STAMPS)/views.sha256: $(ENGINE_DIR)/detail_place.odb $(ENGINE_DIR)/views.sdc flow/scripts/views.tcl \
                        $(FLOW_SCRIPTS) $(ENGINE_SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ENGINE_DIR)/views/$(ENGINE)_slow.lib: $(STAMPS)/views.sha256
	$(call layout,views,$(ENGINE_DIR)/detail_place.odb,FLOW_CORNER=slow FLOW_SDC=$(abspath $(ENGINE_DIR)/views.sdc))

# ===========================================================================
# Continuous integration
# ===========================================================================
# The engine through global placement and the chain stitch that follows it,
# then the early sign-off on that DEF.
engine-ci: engine-early

engine-early: $(ENGINE_DIR)/scan_stitch.odb
	signoff run $(ENGINE_SIGNOFF) --early $(ENGINE_DIR)/scan_stitch.def
