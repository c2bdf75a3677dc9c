# ---------------------------------------------------------------------------
# top.mk
# Top-level flow from RTL to placed design
# ---------------------------------------------------------------------------
# Included by the top-level Makefile after flow/flow.mk, whose stamp and
# technology rules it reuses.  The engine enters as its abstract LEF and
# slow-corner Liberty view from the engine flow's views target.

TOP             := portolan_tmo
TOP_DIR         := build/$(TOP)
TOP_SETTINGS    := flow/$(TOP)/settings.tcl
TOP_SDC         ?= constraints/$(TOP)/func.sdc
TOP_STAMPS      := $(TOP_DIR)/stamps
TOP_VIEWS       := $(ENGINE_DIR)/views/$(ENGINE).lef $(ENGINE_DIR)/views/$(ENGINE)_slow.lib

# The top's own RTL: every unit outside the engine, in dependency order
TOP_RTL         := rtl/portolan_pkg.sv \
                   rtl/reset_sync.sv \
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

TOP_SCRIPTS     := flow/scripts/common.tcl $(TOP_SETTINGS) flow/$(TOP)/floorplan.tcl \
                   flow/$(TOP)/pdn.tcl flow/$(TOP)/clock_margins.tcl

.PHONY: top-synth top-floorplan top-pdn top-scan top-channels top-place top-timing top-picture top-ci

# $(call top_layout,STAGE,SCRIPT,INPUT): one layout stage of the top, logged.
# Placed stages run through clock_margins.tcl, which holds each clock to
# its own margin after the shared stage script.
define top_layout
	@mkdir -p $(TOP_DIR)/logs
	@echo "layout: $(TOP) $(1)"
	@FLOW_TECH=$(abspath $(TECH_TCL)) FLOW_SETTINGS=$(abspath $(TOP_SETTINGS)) \
	 FLOW_SDC=$(abspath $(TOP_SDC)) FLOW_IN=$(abspath $(3)) FLOW_OUT=$(abspath $(TOP_DIR)) \
	 FLOW_STAGE=$(1) FLOW_SCRIPT=$(abspath $(2)) \
	 $(LAYOUT) flow/$(TOP)/clock_margins.tcl > $(TOP_DIR)/logs/$(1).log 2>&1 \
	 || { grep -E "Error|ERROR" $(TOP_DIR)/logs/$(1).log | head -20; \
	      echo "layout: $(TOP) $(1) failed, see $(TOP_DIR)/logs/$(1).log"; exit 1; }
endef

# ===========================================================================
# Synthesis
# ===========================================================================
top-synth: $(TOP_DIR)/synth.v

$(TOP_DIR)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(TOP_RTL)) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(TOP_STAMPS)/synth.sha256: $(TOP_DIR)/rtl.f $(TOP_RTL) $(TOP_VIEWS) tools/synth.tcl $(TOP_SETTINGS) \
                            $(TOP_SDC) $(TECH_TCL) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/synth.v: $(TOP_STAMPS)/synth.sha256
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "synthesis: $(TOP)"
	@$(SYNTHESIZE) $(TOP) $(TECH_TCL) $(TOP_SETTINGS) $(TOP_SDC) $(TOP_DIR) \
	    $(TOP_DIR)/rtl.f > $(TOP_DIR)/logs/synth.log 2>&1 \
	 || { tail -20 $(TOP_DIR)/logs/synth.log; exit 1; }
	@python3 flow/scripts/cell_report.py $@ $$(cat $(TECH_DIR)/slow.lib.list) $(ENGINE_DIR)/views/$(ENGINE)_slow.lib \
	    > $(TOP_DIR)/reports/synth.cells.rpt
	@cat $(TOP_DIR)/reports/synth.cells.rpt

# ===========================================================================
# Floorplan, power grid and scan
# ===========================================================================
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn:       $(TOP_DIR)/pdn.odb
top-scan:      $(TOP_DIR)/scan.odb

$(TOP_STAMPS)/floorplan.sha256: $(TOP_DIR)/synth.v $(TOP_VIEWS) $(TOP_SCRIPTS) $(TOP_SDC) $(TECH_TCL) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/floorplan.odb: $(TOP_STAMPS)/floorplan.sha256
	$(call top_layout,floorplan,flow/$(TOP)/floorplan.tcl,$(TOP_DIR)/synth.v)

$(TOP_STAMPS)/pdn.sha256: $(TOP_DIR)/floorplan.odb flow/scripts/pdn.tcl $(TOP_SCRIPTS) $(TOP_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/pdn.odb: $(TOP_STAMPS)/pdn.sha256
	$(call top_layout,pdn,flow/scripts/pdn.tcl,$(TOP_DIR)/floorplan.odb)

$(TOP_STAMPS)/scan.sha256: $(TOP_DIR)/pdn.odb flow/scripts/scan.tcl $(TOP_SCRIPTS) $(TOP_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/scan.odb: $(TOP_STAMPS)/scan.sha256
	$(call top_layout,scan,flow/scripts/scan.tcl,$(TOP_DIR)/pdn.odb)

# ===========================================================================
# Write legs and placement
# ===========================================================================
top-channels: $(TOP_DIR)/rmw_channels.odb
top-place: $(TOP_DIR)/detail_place.odb

$(TOP_STAMPS)/rmw_channels.sha256: $(TOP_DIR)/scan.odb flow/$(TOP)/rmw_channels.tcl $(TOP_SCRIPTS) $(TOP_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/rmw_channels.odb: $(TOP_STAMPS)/rmw_channels.sha256
	$(call top_layout,rmw_channels,flow/$(TOP)/rmw_channels.tcl,$(TOP_DIR)/scan.odb)

$(TOP_STAMPS)/global_place.sha256: $(TOP_DIR)/rmw_channels.odb flow/scripts/global_place.tcl $(TOP_SCRIPTS) \
                                   $(TOP_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/global_place.odb: $(TOP_STAMPS)/global_place.sha256
	$(call top_layout,global_place,flow/scripts/global_place.tcl,$(TOP_DIR)/rmw_channels.odb)

$(TOP_STAMPS)/scan_stitch.sha256: $(TOP_DIR)/global_place.odb flow/scripts/scan_stitch.tcl $(TOP_SCRIPTS) \
                                  $(TOP_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/scan_stitch.odb: $(TOP_STAMPS)/scan_stitch.sha256
	$(call top_layout,scan_stitch,flow/scripts/scan_stitch.tcl,$(TOP_DIR)/global_place.odb)

$(TOP_STAMPS)/detail_place.sha256: $(TOP_DIR)/scan_stitch.odb flow/scripts/detail_place.tcl $(TOP_SCRIPTS) \
                                   $(TOP_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/detail_place.odb: $(TOP_STAMPS)/detail_place.sha256
	$(call top_layout,detail_place,flow/scripts/detail_place.tcl,$(TOP_DIR)/scan_stitch.odb)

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
	@FLOW_LEF="$$(cat $(TECH_DIR)/lef.list) $(ENGINE_DIR)/views/$(ENGINE).lef" \
	 FLOW_IN=$(abspath $(TOP_DIR)/detail_place.def) FLOW_OUT=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	 openroad -exit -no_splash flow/$(TOP)/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1 \
	 || { tail -20 $(TOP_DIR)/logs/picture.log; exit 1; }

# ===========================================================================
# Continuous integration
# ===========================================================================
# The top through the chain stitch that follows global placement, then the
# early sign-off on that DEF.
top-ci: $(TOP_DIR)/scan_stitch.odb
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/scan_stitch.def
