# ---------------------------------------------------------------------------
# flow.mk
# Stripe engine flow from RTL to GDS and views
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

FLOW_SCRIPTS    := flow/scripts/common.tcl flow/scripts/corner_rc.tcl flow/$(ENGINE)/layer_rc.tcl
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
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(1) > $$new && \
	 if cmp -s $$new $@; then rm -f $$new; else chmod 644 $$new && mv -f $$new $@; fi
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

# $(call mode_hold,STAGE,DATABASE): hold of each sign-off mode at both
# corners on the saved stage, one session a mode; a miss fails the stage
define mode_hold
	@for mode in $(HOLD_MODES); do \
	   FLOW_TECH=$(abspath $(TECH_TCL)) FLOW_SETTINGS=$(abspath $(ENGINE_SETTINGS)) \
	   FLOW_SDC=$(abspath $(ENGINE_SDC)) FLOW_IN=$(abspath $(2)) FLOW_OUT=$(abspath $(ENGINE_DIR)) \
	   FLOW_HOLD_STAGE=$(1) FLOW_HOLD_MODE=$$mode FLOW_HOLD_SDC=$(abspath constraints/$(ENGINE))/$$mode.sdc \
	   $(LAYOUT) flow/scripts/mode_hold.tcl > $(ENGINE_DIR)/logs/$(1).hold_$$mode.log 2>&1 \
	   || { grep -E "Error|ERROR" $(ENGINE_DIR)/logs/$(1).hold_$$mode.log | head -20; \
	        echo "layout: $(1) hold in $$mode mode failed, see $(ENGINE_DIR)/logs/$(1).hold_$$mode.log"; exit 1; }; \
	 done
endef

HOLD_MODES := func shift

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
	@new=$$(mktemp $@.XXXXXX) && printf '%s\n' $(abspath $(ENGINE_RTL)) > $$new && \
	 if cmp -s $$new $@; then rm -f $$new; else chmod 644 $$new && mv -f $$new $@; fi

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
engine-spares: $(ENGINE_DIR)/spares.odb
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

# Gate netlist of a saved stage, for the equivalence check
.PHONY: engine-netlist
engine-netlist: $(ENGINE_DIR)/scan_stitch.v

$(ENGINE_DIR)/%.v: $(ENGINE_DIR)/%.odb flow/scripts/netlist.tcl $(FLOW_SCRIPTS)
	$(call layout,netlist,$<)

# Spare cell clusters in the placement's white space
$(STAMPS)/spares.sha256: $(ENGINE_DIR)/scan_stitch.odb flow/scripts/spares.tcl \
                         $(FLOW_SCRIPTS) $(ENGINE_SETTINGS) $(ENGINE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ENGINE_DIR)/spares.odb: $(STAMPS)/spares.sha256
	$(call layout,spares,$(ENGINE_DIR)/scan_stitch.odb)

$(STAMPS)/detail_place.sha256: $(ENGINE_DIR)/spares.odb flow/scripts/detail_place.tcl \
                               $(FLOW_SCRIPTS) $(ENGINE_SETTINGS) $(ENGINE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ENGINE_DIR)/detail_place.odb: $(STAMPS)/detail_place.sha256
	$(call layout,detail_place,$(ENGINE_DIR)/spares.odb)

# ===========================================================================
# Clock tree, routing and final layout
# ===========================================================================
# Each stage after placement loads the slow and the fast corner, so that
# setup and hold are repaired and judged in one session.
BACKEND_SCRIPTS := $(FLOW_SCRIPTS) flow/scripts/corners.tcl flow/scripts/mode_hold.tcl \
                   $(HOLD_MODES:%=constraints/$(ENGINE)/%.sdc)
KLAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)

.PHONY: engine-cts engine-global-route engine-route engine-fill engine-final engine-gds engine-picture \
        engine-all engine-signoff

engine-cts:          $(ENGINE_DIR)/cts.odb
engine-global-route: $(ENGINE_DIR)/global_route.odb
engine-route:        $(ENGINE_DIR)/detail_route.odb
engine-fill:         $(ENGINE_DIR)/fill.odb
engine-final:        $(ENGINE_DIR)/final.odb
engine-gds:          $(ENGINE_DIR)/final.gds
engine-picture:      $(ENGINE_DIR)/final.png

$(STAMPS)/cts.sha256: $(ENGINE_DIR)/detail_place.odb flow/scripts/cts.tcl $(BACKEND_SCRIPTS) \
                      $(ENGINE_SETTINGS) $(ENGINE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ENGINE_DIR)/cts.odb: $(STAMPS)/cts.sha256
	$(call layout,cts,$(ENGINE_DIR)/detail_place.odb)
	$(call mode_hold,cts,$(ENGINE_DIR)/cts.odb)

$(STAMPS)/global_route.sha256: $(ENGINE_DIR)/cts.odb flow/scripts/global_route.tcl $(BACKEND_SCRIPTS) \
                               $(ENGINE_SETTINGS) $(ENGINE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ENGINE_DIR)/global_route.odb: $(STAMPS)/global_route.sha256
	$(call layout,global_route,$(ENGINE_DIR)/cts.odb)
	$(call mode_hold,global_route,$(ENGINE_DIR)/global_route.odb)

$(STAMPS)/detail_route.sha256: $(ENGINE_DIR)/global_route.odb flow/scripts/detail_route.tcl \
                               $(BACKEND_SCRIPTS) $(ENGINE_SETTINGS) $(ENGINE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ENGINE_DIR)/detail_route.odb: $(STAMPS)/detail_route.sha256
	$(call layout,detail_route,$(ENGINE_DIR)/global_route.odb)
	$(call mode_hold,detail_route,$(ENGINE_DIR)/detail_route.odb)

# Fill cells on the routed layout
$(STAMPS)/fill.sha256: $(ENGINE_DIR)/detail_route.odb flow/scripts/fill.tcl $(BACKEND_SCRIPTS) \
                       $(ENGINE_SETTINGS) $(ENGINE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ENGINE_DIR)/fill.odb: $(STAMPS)/fill.sha256
	$(call layout,fill,$(ENGINE_DIR)/detail_route.odb)
	$(call mode_hold,fill,$(ENGINE_DIR)/fill.odb)

$(ENGINE_DIR)/fill.def $(ENGINE_DIR)/fill.v $(ENGINE_DIR)/fill.spef: $(ENGINE_DIR)/fill.odb
	@test -f $@

# Sign-off extracts the filled layout from its DEF alone, with no GDS,
# and judges its antennas.  The ECO reads the slow and the fast corner and
# puts a diode at each pin that the antenna check names, so that check may
# fail here, while parasitics must pass.
define eco_inputs_ran
python3 scripts/expect_check.py $(1)/report.json parasitics pass \
&& { python3 scripts/expect_check.py $(1)/report.json antenna pass 2>/dev/null \
     || python3 scripts/expect_check.py $(1)/report.json antenna fail; }
endef

ECO_CORNER_slow := slow_1p08V_125C
ECO_CORNER_fast := fast_1p32V_m40C
ENGINE_ECO_OUT  := build/signoff/$(ENGINE).eco
ENGINE_ECO_SPEF := $(ENGINE_ECO_OUT)/parasitics/$(ECO_CORNER_slow).spef \
                   $(ENGINE_ECO_OUT)/parasitics/$(ECO_CORNER_fast).spef

$(STAMPS)/eco_parasitics.sha256: $(ENGINE_DIR)/fill.def FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(firstword $(ENGINE_ECO_SPEF)): $(STAMPS)/eco_parasitics.sha256
	@mkdir -p $(ENGINE_DIR)/logs
	@echo "parasitics and antennas: $(ENGINE) fill"
	@signoff run $(ENGINE_SIGNOFF) --only parasitics,antenna -D layout=fill -j $(THREADS) --out $(ENGINE_ECO_OUT) \
	    > $(ENGINE_DIR)/logs/eco_parasitics.log 2>&1; \
	 $(call eco_inputs_ran,$(ENGINE_ECO_OUT)) || { tail -20 $(ENGINE_DIR)/logs/eco_parasitics.log; exit 1; }
	@test -f $@

$(lastword $(ENGINE_ECO_SPEF)) $(ENGINE_ECO_OUT)/antenna/antenna.rpt: $(firstword $(ENGINE_ECO_SPEF))
	@test -f $@

# ECO on those parasitics: the final database and DEF, and the final netlist
$(STAMPS)/eco.sha256: $(ENGINE_DIR)/fill.odb $(ENGINE_DIR)/fill.spef $(ENGINE_ECO_SPEF) \
                      $(ENGINE_ECO_OUT)/antenna/antenna.rpt flow/scripts/eco.tcl \
                      $(BACKEND_SCRIPTS) $(ENGINE_SETTINGS) $(ENGINE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ENGINE_DIR)/final.odb: $(STAMPS)/eco.sha256
	$(call layout,eco,$(ENGINE_DIR)/fill.odb,$(foreach corner,slow fast, \
	    FLOW_SPEF_$(corner)=$(abspath $(ENGINE_DIR)/fill_$(corner).spef)) \
	    FLOW_ANTENNA=$(abspath $(ENGINE_ECO_OUT)/antenna/antenna.rpt))
	$(call mode_hold,eco,$(ENGINE_DIR)/final.odb)

$(ENGINE_DIR)/final.def $(ENGINE_DIR)/final.v $(ENGINE_DIR)/final.spef: $(ENGINE_DIR)/final.odb
	@test -f $@

# GDS merged by KLayout from the final DEF and the kit's layouts
$(STAMPS)/gds.sha256: $(ENGINE_DIR)/final.def flow/scripts/merge_gds.py $(TECH_DIR)/lef.list \
                      $(TECH_DIR)/gds.list FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ENGINE_DIR)/final.gds: $(STAMPS)/gds.sha256
	@echo "gds: $(ENGINE)"
	@$(KLAYOUT_PYTHON) flow/scripts/merge_gds.py --def $(ENGINE_DIR)/final.def \
	    --lef-list $(TECH_DIR)/lef.list --gds-list $(TECH_DIR)/gds.list --top $(ENGINE) --out $@ \
	    > $(ENGINE_DIR)/logs/gds.log 2>&1 || { tail -20 $(ENGINE_DIR)/logs/gds.log; exit 1; }

# The picture comes from OpenROAD's viewer, which reads the DEF
$(ENGINE_DIR)/final.png: $(ENGINE_DIR)/final.def flow/scripts/picture.tcl
	@echo "picture: $(ENGINE)"
	@FLOW_LEF="$$(cat $(TECH_DIR)/lef.list)" FLOW_IN=$(abspath $(ENGINE_DIR)/final.def) \
	 FLOW_OUT=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	 openroad -exit -no_splash flow/scripts/picture.tcl > $(ENGINE_DIR)/logs/picture.log 2>&1 \
	 || { tail -20 $(ENGINE_DIR)/logs/picture.log; exit 1; }

# RTL to GDS, picture and routed views.  The views are made by a second
# make, which sees the final database and so takes the routed views.
engine-all: $(ENGINE_DIR)/views/$(ENGINE).gds $(ENGINE_DIR)/final.png
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) engine-views

# The full sign-off of the engine
engine-signoff: engine-all
	signoff run $(ENGINE_SIGNOFF) $(SIGNOFF_FLAGS)

# ===========================================================================
# Views for the top
# ===========================================================================
# Views come from the final database once it exists, else from the placed
# one, which lets the top start before the engine is routed.  The stage is
# chosen when the rule runs, not when make reads this file, so that a make
# that has just built the final database takes it (VIEW_STAGE=detail_place
# forces the placed views).  Each corner is written in a session of its own,
# and the slow one writes the LEF.  The top merges the engine's GDS from the
# same folder.
VIEW_STAGE   ?=
VIEW_CORNERS := slow typical fast
view_stage    = $(or $(VIEW_STAGE),$$(test -f $(ENGINE_DIR)/final.odb && echo final || echo detail_place))

engine-views: $(ENGINE_DIR)/views/$(ENGINE).lef $(VIEW_CORNERS:%=$(ENGINE_DIR)/views/$(ENGINE)_%.lib)

$(ENGINE_DIR)/views.sdc: $(ENGINE_SDC)
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $< > $@

$(STAMPS)/views.sha256: $(ENGINE_DIR)/detail_place.odb $(ENGINE_DIR)/views.sdc flow/scripts/views.tcl \
                        $(FLOW_SCRIPTS) $(ENGINE_SETTINGS) FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(ENGINE_DIR)/$(view_stage).odb $(filter-out FORCE,$^) > $$new && \
	 if cmp -s $$new $@; then rm -f $$new; else chmod 644 $$new && mv -f $$new $@; fi

$(ENGINE_DIR)/views/$(ENGINE)_%.lib: $(STAMPS)/views.sha256
	@mkdir -p $(ENGINE_DIR)/logs
	@stage=$(view_stage); echo "views: $(ENGINE) $* from $$stage"; \
	 FLOW_TECH=$(abspath $(TECH_TCL)) FLOW_SETTINGS=$(abspath $(ENGINE_SETTINGS)) \
	 FLOW_SDC=$(abspath $(ENGINE_DIR)/views.sdc) FLOW_IN=$(abspath $(ENGINE_DIR))/$$stage.odb \
	 FLOW_OUT=$(abspath $(ENGINE_DIR)) FLOW_CORNER=$* FLOW_ROUTED=$$(test $$stage = final && echo 1 || echo 0) \
	 FLOW_LEF=$(if $(filter slow,$*),1,0) \
	 $(LAYOUT) flow/scripts/views.tcl > $(ENGINE_DIR)/logs/views_$*.log 2>&1 \
	 || { grep -E "Error|ERROR" $(ENGINE_DIR)/logs/views_$*.log | head -20; \
	      echo "views: $* failed, see $(ENGINE_DIR)/logs/views_$*.log"; exit 1; }

$(ENGINE_DIR)/views/$(ENGINE).lef: $(ENGINE_DIR)/views/$(ENGINE)_slow.lib
	@test -f $@

$(ENGINE_DIR)/views/$(ENGINE).gds: $(ENGINE_DIR)/final.gds
	@mkdir -p $(@D)
	@cp $< $@

# ===========================================================================
# Layer R and C of each level
# ===========================================================================
# flow/LEVEL/layer_rc.tcl is generated from the fits that the RC fit check
# (make check-rc-fit) made on routed layouts, kept in runs/layer_rc_fits.csv
# (add a run's with flow/tech/fit_layer_rc.py add).  Each level takes the
# mean of the runs named here.
LAYER_RC_TABLE               := runs/layer_rc_fits.csv
LAYER_RC_RUNS_stripe_engine  := engine-rc-1,engine-rc-2,engine-crc-1
LAYER_RC_RUNS_portolan_tmo   := top-rc-1,top-rc-2,top-crc-1
LAYER_RC_LEVELS              := stripe_engine portolan_tmo

.PHONY: layer-rc layer-rc-check

# $(call layer_rc,LEVEL,OUT): the level's values from the table into OUT
define layer_rc
python3 flow/tech/fit_layer_rc.py write --table $(LAYER_RC_TABLE) --level $(1) \
    --runs $(LAYER_RC_RUNS_$(1)) --out $(2)
endef

layer-rc:
	@$(foreach level,$(LAYER_RC_LEVELS),$(call layer_rc,$(level),flow/$(level)/layer_rc.tcl) &&) true

# The committed files must be what the generator gives from the table
layer-rc-check:
	@mkdir -p build/layer_rc
	@$(foreach level,$(LAYER_RC_LEVELS),$(call layer_rc,$(level),build/layer_rc/$(level).tcl) \
	   && diff -u flow/$(level)/layer_rc.tcl build/layer_rc/$(level).tcl &&) true

# ===========================================================================
# Continuous integration
# ===========================================================================
# The engine through global placement and the chain stitch that follows it,
# then the early sign-off on that DEF.
engine-ci: engine-early

# EARLY_OUT moves the early run's reports from sign-off's own folder
engine-early: $(ENGINE_DIR)/scan_stitch.odb
	signoff run $(ENGINE_SIGNOFF) --early $(ENGINE_DIR)/scan_stitch.def $(if $(EARLY_OUT),--out $(EARLY_OUT))

# Equivalence of the stitched netlist with the RTL
include tools/equivalence.mk
