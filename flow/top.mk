# ---------------------------------------------------------------------------
# top.mk
# Top-level flow from RTL to GDS
# ---------------------------------------------------------------------------
# Included by the top-level Makefile after flow/flow.mk, whose stamp and
# technology rules it reuses.  The engine enters as its abstract LEF, its
# Liberty views and its GDS from the engine flow's views target.

TOP             := portolan_tmo
TOP_DIR         := build/$(TOP)
TOP_SETTINGS    := flow/$(TOP)/settings.tcl
TOP_SDC         ?= constraints/$(TOP)/func.sdc
TOP_FLOW_SDC    := flow/$(TOP)/flow.sdc
TOP_STAMPS      := $(TOP_DIR)/stamps

# Engine views: the engine flow's own by default, or a saved set of them
# (make ENGINE_VIEWS=FOLDER), which then is taken as it stands
ENGINE_VIEWS    ?= $(ENGINE_DIR)/views
TOP_VIEWS       := $(ENGINE_VIEWS)/$(ENGINE).lef $(VIEW_CORNERS:%=$(ENGINE_VIEWS)/$(ENGINE)_%.lib)

# The top's own RTL: every unit outside the engine, in dependency order
TOP_RTL         := rtl/portolan_pkg.sv \
                   rtl/reset_sync.sv \
                   rtl/reset_request.sv \
                   rtl/sync_2ff.sv \
                   rtl/clock_gate.sv \
                   rtl/sram_2p_512x32.sv \
                   rtl/cdc_fifo.sv \
                   rtl/spine_slice.sv \
                   rtl/bank_rmw.sv \
                   rtl/grid_arbiter.sv \
                   rtl/grid_sequencer.sv \
                   rtl/config_decoder.sv \
                   rtl/$(TOP).sv

TOP_SCRIPTS     := flow/scripts/common.tcl flow/scripts/corner_rc.tcl $(TOP_SETTINGS) flow/$(TOP)/layer_rc.tcl flow/$(TOP)/clock_margins.tcl \
                   $(TOP_FLOW_SDC)

.PHONY: top-synth top-floorplan top-pdn top-scan top-guides top-spares top-place top-timing top-picture top-ci

# $(call top_layout,STAGE,SCRIPT,INPUT[,VARIABLES]): one layout stage of the top, logged.
# Every stage runs through clock_margins.tcl, which holds each clock to its
# own margin once cells are placed, and reads the functional constraints
# through the layout-only additions of flow.sdc.
define top_layout
	@mkdir -p $(TOP_DIR)/logs
	@echo "layout: $(TOP) $(1)"
	@FLOW_TECH=$(abspath $(TECH_TCL)) FLOW_SETTINGS=$(abspath $(TOP_SETTINGS)) \
	 FLOW_BLOCK_VIEWS=$(abspath $(ENGINE_VIEWS)) \
	 FLOW_SDC=$(abspath $(TOP_FLOW_SDC)) FLOW_FUNC_SDC=$(abspath $(TOP_SDC)) \
	 FLOW_IN=$(abspath $(3)) FLOW_OUT=$(abspath $(TOP_DIR)) \
	 FLOW_STAGE=$(1) FLOW_SCRIPT=$(abspath $(2)) $(4) \
	 $(LAYOUT) flow/$(TOP)/clock_margins.tcl > $(TOP_DIR)/logs/$(1).log 2>&1 \
	 || { grep -E "Error|ERROR" $(TOP_DIR)/logs/$(1).log | head -20; \
	      echo "layout: $(TOP) $(1) failed, see $(TOP_DIR)/logs/$(1).log"; exit 1; }
endef

# $(call top_mode_hold,STAGE,DATABASE): hold of each sign-off mode at both
# corners on the saved stage, one session a mode; a miss fails the stage
define top_mode_hold
	@for mode in $(HOLD_MODES); do \
	   FLOW_TECH=$(abspath $(TECH_TCL)) FLOW_SETTINGS=$(abspath $(TOP_SETTINGS)) \
	   FLOW_BLOCK_VIEWS=$(abspath $(ENGINE_VIEWS)) \
	   FLOW_SDC=$(abspath $(TOP_FLOW_SDC)) FLOW_FUNC_SDC=$(abspath $(TOP_SDC)) \
	   FLOW_IN=$(abspath $(2)) FLOW_OUT=$(abspath $(TOP_DIR)) \
	   FLOW_HOLD_STAGE=$(1) FLOW_HOLD_MODE=$$mode FLOW_HOLD_SDC=$(abspath constraints/$(TOP))/$$mode.sdc \
	   $(LAYOUT) flow/scripts/mode_hold.tcl > $(TOP_DIR)/logs/$(1).hold_$$mode.log 2>&1 \
	   || { grep -E "Error|ERROR" $(TOP_DIR)/logs/$(1).hold_$$mode.log | head -20; \
	        echo "layout: $(TOP) $(1) hold in $$mode mode failed, see $(TOP_DIR)/logs/$(1).hold_$$mode.log"; exit 1; }; \
	 done
endef

# ===========================================================================
# Synthesis
# ===========================================================================
top-synth: $(TOP_DIR)/synth.v

$(TOP_DIR)/rtl.f: FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && printf '%s\n' $(abspath $(TOP_RTL)) > $$new && \
	 if cmp -s $$new $@; then rm -f $$new; else chmod 644 $$new && mv -f $$new $@; fi

$(TOP_STAMPS)/synth.sha256: $(TOP_DIR)/rtl.f $(TOP_RTL) $(TOP_VIEWS) tools/synth.tcl $(TOP_SETTINGS) \
                            $(TOP_SDC) $(TECH_TCL) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/synth.v: $(TOP_STAMPS)/synth.sha256
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "synthesis: $(TOP)"
	@FLOW_BLOCK_VIEWS=$(abspath $(ENGINE_VIEWS)) \
	 $(SYNTHESIZE) $(TOP) $(TECH_TCL) $(TOP_SETTINGS) $(TOP_SDC) $(TOP_DIR) \
	    $(TOP_DIR)/rtl.f > $(TOP_DIR)/logs/synth.log 2>&1 \
	 || { tail -20 $(TOP_DIR)/logs/synth.log; exit 1; }
	@python3 flow/scripts/cell_report.py $@ $$(cat $(TECH_DIR)/slow.lib.list) $(ENGINE_VIEWS)/$(ENGINE)_slow.lib \
	    > $(TOP_DIR)/reports/synth.cells.rpt
	@cat $(TOP_DIR)/reports/synth.cells.rpt

# ===========================================================================
# Floorplan, power grid and scan
# ===========================================================================
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn:       $(TOP_DIR)/pdn.odb
top-scan:      $(TOP_DIR)/scan.odb

$(TOP_STAMPS)/floorplan.sha256: $(TOP_DIR)/synth.v $(TOP_VIEWS) flow/$(TOP)/floorplan.tcl $(TOP_SCRIPTS) \
                                $(TOP_SDC) $(TECH_TCL) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/floorplan.odb: $(TOP_STAMPS)/floorplan.sha256
	$(call top_layout,floorplan,flow/$(TOP)/floorplan.tcl,$(TOP_DIR)/synth.v)

$(TOP_STAMPS)/pdn.sha256: $(TOP_DIR)/floorplan.odb flow/scripts/pdn.tcl flow/$(TOP)/pdn.tcl $(TOP_SCRIPTS) \
                          $(TOP_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/pdn.odb: $(TOP_STAMPS)/pdn.sha256
	$(call top_layout,pdn,flow/scripts/pdn.tcl,$(TOP_DIR)/floorplan.odb)

$(TOP_STAMPS)/scan.sha256: $(TOP_DIR)/pdn.odb flow/scripts/scan.tcl $(TOP_SCRIPTS) $(TOP_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/scan.odb: $(TOP_STAMPS)/scan.sha256
	$(call top_layout,scan,flow/scripts/scan.tcl,$(TOP_DIR)/pdn.odb)

# ===========================================================================
# Placement guides and placement
# ===========================================================================
top-guides: $(TOP_DIR)/guides.odb
top-place:  $(TOP_DIR)/detail_place.odb
top-spares: $(TOP_DIR)/spares.odb

$(TOP_STAMPS)/guides.sha256: $(TOP_DIR)/scan.odb flow/$(TOP)/guides.tcl $(TOP_SCRIPTS) $(TOP_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/guides.odb: $(TOP_STAMPS)/guides.sha256
	$(call top_layout,guides,flow/$(TOP)/guides.tcl,$(TOP_DIR)/scan.odb)

$(TOP_STAMPS)/global_place.sha256: $(TOP_DIR)/guides.odb flow/scripts/global_place.tcl $(TOP_SCRIPTS) \
                                   $(TOP_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/global_place.odb: $(TOP_STAMPS)/global_place.sha256
	$(call top_layout,global_place,flow/scripts/global_place.tcl,$(TOP_DIR)/guides.odb)

$(TOP_STAMPS)/scan_stitch.sha256: $(TOP_DIR)/global_place.odb flow/scripts/scan_stitch.tcl $(TOP_SCRIPTS) \
                                  $(TOP_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/scan_stitch.odb: $(TOP_STAMPS)/scan_stitch.sha256
	$(call top_layout,scan_stitch,flow/scripts/scan_stitch.tcl,$(TOP_DIR)/global_place.odb)

$(TOP_STAMPS)/release.sha256: $(TOP_DIR)/scan_stitch.odb flow/$(TOP)/release.tcl $(TOP_SCRIPTS) $(TOP_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/release.odb: $(TOP_STAMPS)/release.sha256
	$(call top_layout,release,flow/$(TOP)/release.tcl,$(TOP_DIR)/scan_stitch.odb)

# Spare cell clusters in the placement's white space
$(TOP_STAMPS)/spares.sha256: $(TOP_DIR)/release.odb flow/scripts/spares.tcl $(TOP_SCRIPTS) $(TOP_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/spares.odb: $(TOP_STAMPS)/spares.sha256
	$(call top_layout,spares,flow/scripts/spares.tcl,$(TOP_DIR)/release.odb)

$(TOP_STAMPS)/detail_place.sha256: $(TOP_DIR)/spares.odb flow/scripts/detail_place.tcl $(TOP_SCRIPTS) \
                                   $(TOP_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/detail_place.odb: $(TOP_STAMPS)/detail_place.sha256
	$(call top_layout,detail_place,flow/scripts/detail_place.tcl,$(TOP_DIR)/spares.odb)

# ===========================================================================
# Placed timing report and picture
# ===========================================================================
top-timing: $(TOP_DIR)/reports/timing.summary.rpt

$(TOP_DIR)/reports/timing.summary.rpt: $(TOP_DIR)/detail_place.odb flow/$(TOP)/timing.tcl $(TOP_SCRIPTS) $(TOP_SDC)
	$(call top_layout,timing,flow/$(TOP)/timing.tcl,$(TOP_DIR)/detail_place.odb)
	@cat $@

# The picture comes from OpenROAD's viewer, which reads the DEF
top-picture: $(TOP_DIR)/place.png

$(TOP_DIR)/place.png: $(TOP_DIR)/detail_place.odb flow/$(TOP)/picture.tcl
	@FLOW_LEF="$$(cat $(TECH_DIR)/lef.list) $(ENGINE_VIEWS)/$(ENGINE).lef" \
	 FLOW_IN=$(abspath $(TOP_DIR)/detail_place.def) FLOW_OUT=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	 openroad -exit -no_splash flow/$(TOP)/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1 \
	 || { tail -20 $(TOP_DIR)/logs/picture.log; exit 1; }

# ===========================================================================
# Continuous integration
# ===========================================================================
# The top through the chain stitch that follows global placement, then the
# early sign-off on that DEF, with the same engine views as the layout.
TOP_EARLY_OUT ?= build/signoff/$(TOP).early

.PHONY: top-early
top-ci: top-early

# The early check reads the engine's view at every corner
top-early: $(TOP_DIR)/scan_stitch.odb $(VIEW_CORNERS:%=$(ENGINE_VIEWS)/$(ENGINE)_%.lib)
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/scan_stitch.def -D engine_views=$(ENGINE_VIEWS) \
	    --out $(TOP_EARLY_OUT)

# ===========================================================================
# Clock tree, routing and final layout
# ===========================================================================
# The engine's stage scripts, each loading the slow and the fast corner.
# The engine's layout lies beside its views, as sign-off also reads it.
TOP_BACKEND := $(TOP_SCRIPTS) flow/scripts/corners.tcl flow/scripts/mode_hold.tcl \
               $(HOLD_MODES:%=constraints/$(TOP)/%.sdc)
ENGINE_GDS  ?= $(ENGINE_VIEWS)/$(ENGINE).gds

.PHONY: top-cts top-global-route top-route top-fill top-final top-gds top-all

top-cts:          $(TOP_DIR)/cts.odb
top-global-route: $(TOP_DIR)/global_route.odb
top-route:        $(TOP_DIR)/detail_route.odb
top-fill:         $(TOP_DIR)/fill.odb
top-final:        $(TOP_DIR)/final.odb
top-gds:          $(TOP_DIR)/final.gds
top-all:          $(TOP_DIR)/final.gds $(TOP_DIR)/final.png

$(TOP_STAMPS)/cts.sha256: $(TOP_DIR)/detail_place.odb flow/scripts/cts.tcl $(TOP_BACKEND) $(TOP_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/cts.odb: $(TOP_STAMPS)/cts.sha256
	$(call top_layout,cts,flow/scripts/cts.tcl,$(TOP_DIR)/detail_place.odb)
	$(call top_mode_hold,cts,$(TOP_DIR)/cts.odb)

$(TOP_STAMPS)/global_route.sha256: $(TOP_DIR)/cts.odb flow/scripts/global_route.tcl $(TOP_BACKEND) $(TOP_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/global_route.odb: $(TOP_STAMPS)/global_route.sha256
	$(call top_layout,global_route,flow/scripts/global_route.tcl,$(TOP_DIR)/cts.odb)
	$(call top_mode_hold,global_route,$(TOP_DIR)/global_route.odb)

$(TOP_STAMPS)/detail_route.sha256: $(TOP_DIR)/global_route.odb flow/scripts/detail_route.tcl $(TOP_BACKEND) \
                                   $(TOP_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/detail_route.odb: $(TOP_STAMPS)/detail_route.sha256
	$(call top_layout,detail_route,flow/scripts/detail_route.tcl,$(TOP_DIR)/global_route.odb)
	$(call top_mode_hold,detail_route,$(TOP_DIR)/detail_route.odb)

# Fill cells on the routed layout
$(TOP_STAMPS)/fill.sha256: $(TOP_DIR)/detail_route.odb flow/scripts/fill.tcl $(TOP_BACKEND) $(TOP_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/fill.odb: $(TOP_STAMPS)/fill.sha256
	$(call top_layout,fill,flow/scripts/fill.tcl,$(TOP_DIR)/detail_route.odb)
	$(call top_mode_hold,fill,$(TOP_DIR)/fill.odb)

$(TOP_DIR)/fill.def $(TOP_DIR)/fill.v $(TOP_DIR)/fill.spef: $(TOP_DIR)/fill.odb
	@test -f $@

# Sign-off's parasitics of the filled top, with the engines as the layout
# reads them
TOP_ECO_OUT  := build/signoff/$(TOP).eco
TOP_ECO_SPEF := $(TOP_ECO_OUT)/parasitics/$(ECO_CORNER_slow).spef \
                $(TOP_ECO_OUT)/parasitics/$(ECO_CORNER_fast).spef

$(TOP_STAMPS)/eco_parasitics.sha256: $(TOP_DIR)/fill.def $(TOP_VIEWS) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(firstword $(TOP_ECO_SPEF)): $(TOP_STAMPS)/eco_parasitics.sha256
	@mkdir -p $(TOP_DIR)/logs
	@echo "parasitics and antennas: $(TOP) fill"
	@signoff run signoff/$(TOP).toml --only parasitics,antenna -D layout=fill -D engine_views=$(ENGINE_VIEWS) \
	    -j $(THREADS) --out $(TOP_ECO_OUT) > $(TOP_DIR)/logs/eco_parasitics.log 2>&1; \
	 $(call eco_inputs_ran,$(TOP_ECO_OUT)) || { tail -20 $(TOP_DIR)/logs/eco_parasitics.log; exit 1; }
	@test -f $@

$(lastword $(TOP_ECO_SPEF)) $(TOP_ECO_OUT)/antenna/antenna.rpt: $(firstword $(TOP_ECO_SPEF))
	@test -f $@

# ECO on those parasitics: the final database and DEF, and the final netlist
$(TOP_STAMPS)/eco.sha256: $(TOP_DIR)/fill.odb $(TOP_DIR)/fill.spef $(TOP_ECO_SPEF) $(TOP_ECO_OUT)/antenna/antenna.rpt \
                          flow/scripts/eco.tcl \
                          $(TOP_BACKEND) $(TOP_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/final.odb: $(TOP_STAMPS)/eco.sha256
	$(call top_layout,eco,flow/scripts/eco.tcl,$(TOP_DIR)/fill.odb,$(foreach corner,slow fast, \
	    FLOW_SPEF_$(corner)=$(abspath $(TOP_DIR)/fill_$(corner).spef)) \
	    FLOW_ANTENNA=$(abspath $(TOP_ECO_OUT)/antenna/antenna.rpt))
	$(call top_mode_hold,eco,$(TOP_DIR)/final.odb)

$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb
	@test -f $@

# GDS merged by KLayout from the final DEF, the kit's layouts and the engine's
$(TOP_DIR)/lef.list: $(TECH_DIR)/lef.list FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && { cat $<; echo $(abspath $(ENGINE_VIEWS)/$(ENGINE).lef); } > $$new && \
	 if cmp -s $$new $@; then rm -f $$new; else chmod 644 $$new && mv -f $$new $@; fi

$(TOP_DIR)/gds.list: $(TECH_DIR)/gds.list FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && { cat $<; echo $(abspath $(ENGINE_GDS)); } > $$new && \
	 if cmp -s $$new $@; then rm -f $$new; else chmod 644 $$new && mv -f $$new $@; fi

$(TOP_STAMPS)/gds.sha256: $(TOP_DIR)/final.def flow/scripts/merge_gds.py $(TOP_DIR)/lef.list $(TOP_DIR)/gds.list \
                          $(ENGINE_GDS) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/final.gds: $(TOP_STAMPS)/gds.sha256
	@echo "gds: $(TOP)"
	@$(KLAYOUT_PYTHON) flow/scripts/merge_gds.py --def $(TOP_DIR)/final.def \
	    --lef-list $(TOP_DIR)/lef.list --gds-list $(TOP_DIR)/gds.list --top $(TOP) --out $@ \
	    > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }

# Picture of the routed top, engines as their abstracts
$(TOP_DIR)/final.png: $(TOP_DIR)/final.def $(TOP_DIR)/lef.list flow/scripts/picture.tcl
	@echo "picture: $(TOP)"
	@FLOW_LEF="$$(cat $(TOP_DIR)/lef.list)" FLOW_IN=$(abspath $(TOP_DIR)/final.def) \
	 FLOW_OUT=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	 openroad -exit -no_splash flow/scripts/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1 \
	 || { tail -20 $(TOP_DIR)/logs/picture.log; exit 1; }
