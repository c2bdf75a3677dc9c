# ---------------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels
# ---------------------------------------------------------------------------
# Included by the top-level Makefile after flow/flow.mk and flow/top.mk.
# make handoff gathers, for each level, what a chip team integrates:
#
#   LEVEL.gds                        layout (the top's holds the four engines)
#   LEVEL.lef                        abstract, from the slow corner's session
#   LEVEL_{slow,typical,fast}.lib    timing models, one corner a session
#   LEVEL_{slow,typical,fast}.spef   extracted wires of each corner
#   LEVEL.v                          final netlist without fill cells
#   LEVEL_func.sdc, LEVEL_shift.sdc  the sign-off constraints
#   MANIFEST                         commit, origin and SHA-256 of every file
#
# under build/handoff/LEVEL/.  The top's abstract and timing models come
# from its final database with the engines' models loaded, by the same
# script and constraints rule as the engine's (no driving cells).  Each
# corner's SPEF is the one its timing model was written from, in the same
# session of flow/scripts/views.tcl (the engine's views rule in
# flow/flow.mk, the top's below): the final database extracted with the
# platform's OpenRCX rules and the technology LEF's via resistance, its
# capacitance scaled by 1.12 at slow, 1.00 at typical and 0.88 at fast, as
# sign-off does.  These files are build products and are never committed.

HANDOFF_DIR     := build/handoff
TOP_VIEW_DIR    := $(TOP_DIR)/views
HANDOFF_SUFFIX  := .gds .lef $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef) .v _func.sdc _shift.sdc

.PHONY: handoff handoff-engine handoff-top top-views

handoff: handoff-engine handoff-top

handoff-engine: $(HANDOFF_DIR)/$(ENGINE)/MANIFEST
handoff-top:    $(HANDOFF_DIR)/$(TOP)/MANIFEST

# ===========================================================================
# Top views
# ===========================================================================
top-views: $(TOP_VIEW_DIR)/$(TOP).lef $(VIEW_CORNERS:%=$(TOP_VIEW_DIR)/$(TOP)_%.lib)

$(TOP_DIR)/views.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $< > $@

$(TOP_VIEW_DIR)/$(TOP)_%.lib: $(TOP_DIR)/final.odb $(TOP_DIR)/views.sdc flow/scripts/views.tcl \
                              $(VIEW_CORNERS:%=$(ENGINE_VIEWS)/$(ENGINE)_%.lib) $(TOP_SCRIPTS)
	@mkdir -p $(TOP_DIR)/logs $(@D)
	@echo "views: $(TOP) $*"
	@FLOW_TECH=$(abspath $(TECH_TCL)) FLOW_SETTINGS=$(abspath $(TOP_SETTINGS)) \
	 FLOW_BLOCK_VIEWS=$(abspath $(ENGINE_VIEWS)) \
	 FLOW_SDC=$(abspath $(TOP_DIR)/views.sdc) FLOW_IN=$(abspath $(TOP_DIR))/final.odb \
	 FLOW_OUT=$(abspath $(TOP_DIR)) FLOW_CORNER=$* FLOW_ROUTED=1 \
	 FLOW_LEF=$(if $(filter slow,$*),1,0) \
	 $(LAYOUT) flow/scripts/views.tcl > $(TOP_DIR)/logs/views_$*.log 2>&1 \
	 || { grep -E "Error|ERROR" $(TOP_DIR)/logs/views_$*.log | head -20; \
	      echo "views: $(TOP) $* failed, see $(TOP_DIR)/logs/views_$*.log"; exit 1; }

$(TOP_VIEW_DIR)/$(TOP).lef: $(TOP_VIEW_DIR)/$(TOP)_slow.lib
	@test -f $@

# ===========================================================================
# Gathering
# ===========================================================================
# $(call handoff_files,LEVEL,GDS,VIEW FOLDER,BUILD FOLDER): copies under
# build/handoff/LEVEL and writes its manifest last, so that a missing view
# leaves no manifest
define handoff_files
	@rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)
	@cp $(2) $(HANDOFF_DIR)/$(1)/$(1).gds
	@cp $(3)/$(1).lef $(VIEW_CORNERS:%=$(3)/$(1)_%.lib) $(HANDOFF_DIR)/$(1)/
	@for corner in $(VIEW_CORNERS); do \
	   test -s $(3)/$(1)_$$corner.spef \
	   || { echo "handoff: no $(3)/$(1)_$$corner.spef (written by the views of a routed level)"; exit 1; }; \
	   cp $(3)/$(1)_$$corner.spef $(HANDOFF_DIR)/$(1)/; \
	 done
	@cp $(4)/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	@cp constraints/$(1)/func.sdc $(HANDOFF_DIR)/$(1)/$(1)_func.sdc
	@cp constraints/$(1)/shift.sdc $(HANDOFF_DIR)/$(1)/$(1)_shift.sdc
	@cd $(HANDOFF_DIR)/$(1) && for suffix in $(HANDOFF_SUFFIX); do \
	   test -s $(1)$$suffix || { echo "handoff: $(1)$$suffix is missing or empty"; exit 1; }; \
	 done && { \
	   echo "level   $(1)"; \
	   echo "commit  $$(git -C $(CURDIR) rev-parse HEAD 2>/dev/null || echo unknown)$$(git -C $(CURDIR) diff --quiet HEAD -- 2>/dev/null || echo ' (with uncommitted changes)')"; \
	   echo "spef    OpenRCX rules of the platform, via resistance of the technology LEF, capacitance 1.12 slow, 1.00 typical, 0.88 fast"; \
	   sha256sum $(addprefix $(1),$(HANDOFF_SUFFIX)); \
	 } > MANIFEST.new && mv MANIFEST.new MANIFEST
	@echo "handoff: $(HANDOFF_DIR)/$(1)"; cat $(HANDOFF_DIR)/$(1)/MANIFEST
endef

$(HANDOFF_DIR)/$(ENGINE)/MANIFEST: $(ENGINE_DIR)/final.gds $(ENGINE_DIR)/final.v \
                                   $(ENGINE_DIR)/views/$(ENGINE).lef \
                                   $(VIEW_CORNERS:%=$(ENGINE_DIR)/views/$(ENGINE)_%.lib) \
                                   constraints/$(ENGINE)/func.sdc constraints/$(ENGINE)/shift.sdc
	$(call handoff_files,$(ENGINE),$(ENGINE_DIR)/final.gds,$(ENGINE_DIR)/views,$(ENGINE_DIR))

$(HANDOFF_DIR)/$(TOP)/MANIFEST: $(TOP_DIR)/final.gds $(TOP_DIR)/final.v \
                                $(TOP_VIEW_DIR)/$(TOP).lef $(VIEW_CORNERS:%=$(TOP_VIEW_DIR)/$(TOP)_%.lib) \
                                constraints/$(TOP)/func.sdc constraints/$(TOP)/shift.sdc
	$(call handoff_files,$(TOP),$(TOP_DIR)/final.gds,$(TOP_VIEW_DIR),$(TOP_DIR))
