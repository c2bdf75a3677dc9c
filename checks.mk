# ---------------------------------------------------------------------------
# checks.mk
# Project checks of targets outside sign-off
# ---------------------------------------------------------------------------
# Included by the top-level Makefile after flow/flow.mk and flow/top.mk,
# whose level names, build folders and tool variables it uses.

CHECKS_DIR           := build/checks
ENGINE_STAGE_CHECKED ?= final
TOP_STAGE_CHECKED    ?= final
RUN_TABLE            ?= runs/runs.csv
RUN_NOTE             ?=
RUN_COMMIT           ?=
ENGINE_RUN           ?=
TOP_RUN              ?=

ENGINE_CHAINS        := 2
TOP_CHAINS           := 12
ENGINE_STAGES        ?= synthesis floorplan pdn scan global_place scan_stitch spares detail_place \
                        cts global_route detail_route fill eco
TOP_STAGES           ?= synthesis floorplan pdn scan guides global_place scan_stitch release spares detail_place \
                        cts global_route detail_route fill eco

ENGINE_CHECKS        := $(CHECKS_DIR)/$(ENGINE)
TOP_CHECKS           := $(CHECKS_DIR)/$(TOP)
ENGINE_DB            := $(ENGINE_DIR)/$(ENGINE_STAGE_CHECKED).odb
TOP_DB               := $(TOP_DIR)/$(TOP_STAGE_CHECKED).odb
ENGINE_NETLIST       := $(ENGINE_CHECKS)/$(ENGINE_STAGE_CHECKED).v
TOP_NETLIST          := $(TOP_CHECKS)/$(TOP_STAGE_CHECKED).v

.PHONY: checks check-scan check-scan-engine check-scan-top check-reset-x check-hold check-reset-x-rtl record-runs \
        floorplan-check floorplan-check-engine floorplan-check-top floorplan-check-top-stitch \
        floorplan-check-selftest

# $(call run_each,TARGETS): every target is made, then the call fails if any failed
define run_each
	@failed=0; \
	 for target in $(1); do \
	   $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed=1; \
	 done; \
	 exit $$failed
endef

checks:
	$(call run_each,floorplan-check check-scan check-reset-x check-hold check-flat check-flat-clock \
	                check-rc-fit check-rc-signoff check-antenna-strict check-ir-sources)

# ===========================================================================
# Netlists of the checked stage
# ===========================================================================
# $(call check_netlist,LEVEL): netlist of the level's database in $@
define check_netlist
	@mkdir -p $(@D)
	@FLOW_TECH=$(abspath $(TECH_TCL)) FLOW_SETTINGS=$(abspath flow/$(1)/settings.tcl) \
	 FLOW_SDC=$(abspath constraints/$(1)/func.sdc) FLOW_IN=$(abspath $<) FLOW_OUT=$(abspath $(@D)) \
	 $(LAYOUT) flow/scripts/netlist.tcl > $(@D)/netlist.log 2>&1 \
	 || { tail -20 $(@D)/netlist.log; echo "checks: no netlist of $<"; exit 1; }
endef

$(ENGINE_NETLIST): $(ENGINE_DB) flow/scripts/netlist.tcl
	$(call check_netlist,$(ENGINE))

$(TOP_NETLIST): $(TOP_DB) flow/scripts/netlist.tcl
	$(call check_netlist,$(TOP))

# ===========================================================================
# Scan shift
# ===========================================================================
# Lengths come from each level's stitch report.  The top's chains 0 to 7
# run through the engines, so its simulation holds the engine netlist too.
SCAN_SHIFT_FILES := scripts/scan_chains.py tools/scan_shift.sh tests/scan_shift/scan_shift_tb.sv

check-scan:
	$(call run_each,check-scan-engine check-scan-top)

check-scan-engine: $(ENGINE_CHECKS)/scan_shift.rpt
check-scan-top:    $(TOP_CHECKS)/scan_shift.rpt

$(ENGINE_CHECKS)/scan_shift.rpt: $(ENGINE_NETLIST) $(ENGINE_DIR)/reports/scan_stitch.rpt $(SCAN_SHIFT_FILES)
	@echo "checks: scan shift of $(ENGINE_DB)"
	@python3 scripts/scan_chains.py --chains $(ENGINE_CHAINS) --report $(ENGINE_DIR)/reports/scan_stitch.rpt \
	    --netlist $(ENGINE_NETLIST) -o $(@D)/scan_lengths.f
	@tools/scan_shift.sh $(ENGINE) $(ENGINE_CHAINS) $(@D)/scan_lengths.f $(@D) $(ENGINE_NETLIST)

$(TOP_CHECKS)/scan_shift.rpt: $(TOP_NETLIST) $(ENGINE_NETLIST) $(TOP_DIR)/reports/scan_stitch.rpt \
                              $(ENGINE_DIR)/reports/scan_stitch.rpt $(SCAN_SHIFT_FILES)
	@echo "checks: scan shift of $(TOP_DB) with $(ENGINE_DB)"
	@python3 scripts/scan_chains.py --chains $(TOP_CHAINS) --report $(TOP_DIR)/reports/scan_stitch.rpt \
	    --netlist $(TOP_NETLIST) --block $(ENGINE_DIR)/reports/scan_stitch.rpt:$(ENGINE_NETLIST):0:8 \
	    -o $(@D)/scan_lengths.f
	@tools/scan_shift.sh $(TOP) $(TOP_CHAINS) $(@D)/scan_lengths.f $(@D) $(TOP_NETLIST) $(ENGINE_NETLIST) --fabric

# The check on broken copies of the engine's netlist and stitch report,
# each of which must fail where its case says
.PHONY: check-scan-selftest
SCAN_SELFTEST := $(CHECKS_DIR)/scan_shift_selftest

check-scan-selftest: $(ENGINE_NETLIST) $(ENGINE_DIR)/reports/scan_stitch.rpt $(SCAN_SHIFT_FILES) \
                     tests/scan_shift/scan_shift_cases.sh tests/cases/scan_shift/cases.txt \
                     tests/cases/scan_shift/make_cases.py
	@tests/scan_shift/scan_shift_cases.sh $(ENGINE) $(ENGINE_CHAINS) $(ENGINE_DIR)/reports/scan_stitch.rpt \
	    $(ENGINE_NETLIST) $(SCAN_SELFTEST)

# ===========================================================================
# Known control outputs after reset
# ===========================================================================
# Four-state runs with idle inputs: the top on its RTL and on its netlist
# with the engine's, and the engine on its RTL and on its netlist.
RESET_X_RUNS := $(TOP_CHECKS)/reset_x_rtl.rpt $(TOP_CHECKS)/reset_x_netlist.rpt \
                $(ENGINE_CHECKS)/reset_x_rtl.rpt $(ENGINE_CHECKS)/reset_x_netlist.rpt
RTL_FILES    := $(sort $(wildcard rtl/*.sv)) tb/models/sg13g2_slgcp_1.v

check-reset-x:
	$(call run_each,$(RESET_X_RUNS))

# The RTL runs alone, which need no layout, for CI
check-reset-x-rtl:
	$(call run_each,$(TOP_CHECKS)/reset_x_rtl.rpt $(ENGINE_CHECKS)/reset_x_rtl.rpt)

$(TOP_CHECKS)/reset_x_rtl.rpt: tests/reset_x/$(TOP)_reset_tb.sv tools/reset_x.sh $(RTL_FILES)
	@echo "checks: reset X of $(TOP) RTL"
	@tools/reset_x.sh $< $@ rtl

$(TOP_CHECKS)/reset_x_netlist.rpt: tests/reset_x/$(TOP)_reset_tb.sv tools/reset_x.sh $(TOP_NETLIST) $(ENGINE_NETLIST)
	@echo "checks: reset X of $(TOP_DB) with $(ENGINE_DB)"
	@tools/reset_x.sh $< $@ netlist $(TOP_NETLIST) $(ENGINE_NETLIST)

$(ENGINE_CHECKS)/reset_x_rtl.rpt: tests/reset_x/$(ENGINE)_reset_tb.sv tools/reset_x.sh $(RTL_FILES)
	@echo "checks: reset X of $(ENGINE) RTL"
	@tools/reset_x.sh $< $@ rtl

$(ENGINE_CHECKS)/reset_x_netlist.rpt: tests/reset_x/$(ENGINE)_reset_tb.sv tools/reset_x.sh $(ENGINE_NETLIST)
	@echo "checks: reset X of $(ENGINE_DB)"
	@tools/reset_x.sh $< $@ netlist $(ENGINE_NETLIST)

# ===========================================================================
# Floorplan and scan targets
# ===========================================================================
# Each level is judged at detailed placement, and in CI the top at the
# stitch, the last stage it reaches there, where only rows are held to the
# keep-out.  The top reads the engine's abstract as its flow does.
floorplan-check:
	$(call run_each,floorplan-check-engine floorplan-check-top)

floorplan-check-engine:     $(ENGINE_CHECKS)/floorplan_detail_place.rpt
floorplan-check-top:        $(TOP_CHECKS)/floorplan_detail_place.rpt
floorplan-check-top-stitch: $(TOP_CHECKS)/floorplan_scan_stitch.rpt

# $(call floorplan,LEVEL,DIR,SETTINGS[,OPTIONS]): check of the stage's DEF in $@
define floorplan
	@mkdir -p $(@D)
	@echo "checks: floorplan of $(2)/$*.def"
	@python3 scripts/check_floorplan.py $(1) --tech $(TECH_TCL) --def $(2)/$*.def \
	    --netlist $(2)/synth.v --settings $(3) $(4) > $@.new; status=$$?; \
	 cat $@.new; [ $$status -eq 0 ] && mv $@.new $@
endef

$(ENGINE_CHECKS)/floorplan_%.rpt: $(ENGINE_DIR)/%.odb $(ENGINE_SETTINGS) $(TECH_TCL) scripts/check_floorplan.py
	$(call floorplan,$(ENGINE),$(ENGINE_DIR),$(ENGINE_SETTINGS))

$(TOP_CHECKS)/floorplan_%.rpt: $(TOP_DIR)/%.odb $(TOP_SETTINGS) $(TECH_TCL) scripts/check_floorplan.py
	$(call floorplan,$(TOP),$(TOP_DIR),$(TOP_SETTINGS),--lef $(firstword $(TOP_VIEWS)))

# The check on its own cases, each of which must fail on the check it
# was written for
floorplan-check-selftest: $(TECH_TCL)
	@scripts/check_floorplan_cases.sh $(TECH_TCL) $(CHECKS_DIR)/floorplan_cases

# ===========================================================================
# Hold cell share
# ===========================================================================
# Hold repair names its buffers and delay cells hold<N>, and the top's
# write-leg padding names its delay cells leg_hold<N>.  Delay cells count
# whatever their name, since they appear only as hold fixes.
HOLD_LIMIT      := 0.10
HOLD_NAMES      := ^hold[0-9]+$$ ^leg_hold[0-9]+$$
HOLD_CELLS      := sg13g2_dlygate*

check-hold:
	$(call run_each,$(ENGINE_CHECKS)/hold_share.rpt $(TOP_CHECKS)/hold_share.rpt)

# hold_share: share of the database $< in $@
define hold_share
	@mkdir -p $(@D)
	@echo "checks: hold cell share of $<"
	@CHECK_DB=$(abspath $<) CHECK_REPORT=$(abspath $@).new CHECK_LIMIT=$(HOLD_LIMIT) \
	 CHECK_HOLD_NAMES='$(HOLD_NAMES)' CHECK_HOLD_CELLS='$(HOLD_CELLS)' \
	 $(LAYOUT) scripts/hold_share.tcl > $(@D)/hold_share.log 2>&1; status=$$?; \
	 cat $@.new 2>/dev/null; grep Error $(@D)/hold_share.log; \
	 [ $$status -eq 0 ] && grep -q '^result *pass' $@.new && mv $@.new $@
endef

$(ENGINE_CHECKS)/hold_share.rpt: $(ENGINE_DB) scripts/hold_share.tcl
	$(hold_share)

$(TOP_CHECKS)/hold_share.rpt: $(TOP_DB) scripts/hold_share.tcl
	$(hold_share)

# ===========================================================================
# Run table
# ===========================================================================
# One row for each stage that a level's run reached, with the margins that
# the stage enforces; a missed margin adds the rows and then fails.
# ENGINE_RUN and TOP_RUN name the runs (engine-full-9, top-full-7); a run
# without a name gets the next number.  RUN_COMMIT names the commit that
# built the layouts when the clone has moved on since.
record-runs:
	@python3 scripts/stage_figures.py --level $(ENGINE) --reports $(ENGINE_DIR)/reports \
	    --stages "$(ENGINE_STAGES)" --table $(RUN_TABLE) --run "$(ENGINE_RUN)" --note "$(RUN_NOTE)" --commit "$(RUN_COMMIT)"; engine=$$?; \
	 python3 scripts/stage_figures.py --level $(TOP) --reports $(TOP_DIR)/reports \
	    --stages "$(TOP_STAGES)" --table $(RUN_TABLE) --run "$(TOP_RUN)" --note "$(RUN_NOTE)" --commit "$(RUN_COMMIT)"; top=$$?; \
	 [ $$engine -eq 0 ] && [ $$top -eq 0 ]

# ===========================================================================
# Flat timing across the hierarchy
# ===========================================================================
# Both levels' final netlists and SPEF are copied first, since either flow
# may rewrite them while the check runs.  Every mode at every corner is a
# session of its own, with the one corner's libraries loaded.
FLAT_DIR           := build/flat
FLAT_INPUTS        := $(FLAT_DIR)/inputs
FLAT_CASES         := tests/cases/flat_timing
FLAT_MODES         := func shift
FLAT_CORNERS       := slow fast
FLAT_INSTANCES     := u_engine0 u_engine1 u_engine2 u_engine3
FLAT_MIN_ANNOTATED := 0.95
FLAT_TOP_NETLIST   ?= $(TOP_DIR)/final.v
FLAT_BLOCK_NETLIST ?= $(ENGINE_DIR)/final.v
# Each corner's own parasitics, the extraction scaled as sign-off scales it
FLAT_TOP_SPEF      ?= $(TOP_DIR)/final_%.spef
FLAT_BLOCK_SPEF    ?= $(ENGINE_DIR)/final_%.spef
FLAT_SPEF_CORNERS  := slow fast
FLAT_COPIES        := $(FLAT_INPUTS)/$(TOP).v $(FLAT_INPUTS)/$(ENGINE).v \
                      $(foreach corner,$(FLAT_SPEF_CORNERS),$(FLAT_INPUTS)/$(TOP)_$(corner).spef \
                          $(FLAT_INPUTS)/$(ENGINE)_$(corner).spef)

.PHONY: check-flat check-flat-selftest flat-inputs

# $(call flat_run,MODE,CORNER,SDC,REPORT[,VARIABLES]): one session, logged
# beside its report; VARIABLES replace inputs for the self-test
define flat_run
env CHECK_TECH=$(abspath $(TECH_TCL)) CHECK_CORNER=$(2) CHECK_MODE=$(1) CHECK_SDC=$(3) \
CHECK_TOP=$(TOP) CHECK_TOP_NETLIST=$(FLAT_INPUTS)/$(TOP).v CHECK_TOP_SPEF=$(FLAT_INPUTS)/$(TOP)_$(2).spef \
CHECK_BLOCK=$(ENGINE) CHECK_BLOCK_NETLIST=$(FLAT_INPUTS)/$(ENGINE).v \
CHECK_BLOCK_SPEF=$(FLAT_INPUTS)/$(ENGINE)_$(2).spef CHECK_BLOCK_INSTANCES="$(FLAT_INSTANCES)" \
CHECK_MIN_ANNOTATED=$(FLAT_MIN_ANNOTATED) CHECK_REPORT=$(4) $(5) \
$(LAYOUT) scripts/flat_timing.tcl > $(4:.rpt=).log 2>&1
endef

flat-inputs:
	@mkdir -p $(FLAT_INPUTS)
	@for file in $(FLAT_TOP_NETLIST) $(FLAT_BLOCK_NETLIST) \
	   $(foreach corner,$(FLAT_SPEF_CORNERS),$(subst %,$(corner),$(FLAT_TOP_SPEF) $(FLAT_BLOCK_SPEF))); do \
	   test -s $$file || { echo "check-flat: no input $$file"; exit 1; }; \
	 done
	@cp $(FLAT_TOP_NETLIST) $(FLAT_INPUTS)/$(TOP).v
	@cp $(FLAT_BLOCK_NETLIST) $(FLAT_INPUTS)/$(ENGINE).v
	@$(foreach corner,$(FLAT_SPEF_CORNERS),cp $(subst %,$(corner),$(FLAT_TOP_SPEF)) $(FLAT_INPUTS)/$(TOP)_$(corner).spef && \
	   cp $(subst %,$(corner),$(FLAT_BLOCK_SPEF)) $(FLAT_INPUTS)/$(ENGINE)_$(corner).spef &&) true
	@{ echo "# copied from $(FLAT_TOP_NETLIST) $(FLAT_BLOCK_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_BLOCK_SPEF)"; \
	   sha256sum $(FLAT_COPIES); } > $(FLAT_INPUTS)/SHA256SUMS

# Each section must end in its result line, so a session that stopped
# early leaves its section missing and fails the check.
check-flat: $(TECH_TCL) flat-inputs
	@echo "checks: flat timing of $(TOP) with $(FLAT_INSTANCES)"
	@rm -f $(FLAT_DIR)/*.rpt
	@failed=0; report=$(FLAT_DIR)/flat_timing.rpt; \
	 cat $(FLAT_INPUTS)/SHA256SUMS > $$report; \
	 for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	   section=$(FLAT_DIR)/$$mode.$$corner.rpt; \
	   $(call flat_run,$$mode,$$corner,constraints/$(TOP)/$$mode.sdc,$(FLAT_DIR)/$$mode.$$corner.rpt); status=$$?; \
	   if ! tail -1 $$section 2>/dev/null | grep -Eq '^result +(pass|FAIL)$$'; then \
	     echo "check-flat: no report section for $$mode at $$corner (exit $$status)"; \
	     grep Error $(FLAT_DIR)/$$mode.$$corner.log; failed=1; continue; \
	   fi; \
	   { echo; cat $$section; } >> $$report; \
	   awk -v section="$$mode $$corner" '/_wns_ns/ { line = line " " $$1 "_" $$2 "=" $$3 } \
	     /^result/ { line = line " result=" $$2 } \
	     END { print "check-flat:", section line }' $$section; \
	   if [ $$status -ne 0 ] || ! tail -1 $$section | grep -q pass; then \
	     grep Error $(FLAT_DIR)/$$mode.$$corner.log; failed=1; \
	   fi; \
	 done; done; \
	 echo "check-flat: report $$report"; \
	 exit $$failed

# Every bad input must stop the check with its own message: clocks cut to
# 1 ns, a block SPEF whose names match no net, a block netlist without the
# block, and a missing SPEF.
FLAT_SELFTEST := $(FLAT_DIR)/selftest

check-flat-selftest: $(TECH_TCL) flat-inputs
	@mkdir -p $(FLAT_SELFTEST)
	@sed -E '/^\*PORTS/,$$!s/^(\*[0-9]+) /\1 mismatch_/' $(FLAT_INPUTS)/$(ENGINE)_slow.spef \
	    > $(FLAT_SELFTEST)/mismatch.spef
	@failed=0; \
	 run_case() { \
	   name=$$1; expected=$$2; shift 2; \
	   rm -f $(FLAT_SELFTEST)/$$name.*; \
	   $(call flat_run,func,slow,constraints/$(TOP)/func.sdc,$(FLAT_SELFTEST)/$$name.rpt,"$$@"); status=$$?; \
	   if [ $$status -ne 0 ] && grep -q "^Error: .*$$expected" $(FLAT_SELFTEST)/$$name.log; then \
	     echo "check-flat-selftest: $$name fails as expected ($$expected)"; \
	   else \
	     echo "check-flat-selftest: $$name MISS (exit $$status, expected '$$expected')"; \
	     grep Error $(FLAT_SELFTEST)/$$name.log; failed=1; \
	   fi; \
	 }; \
	 run_case short_clock "fails on setup slack" CHECK_SDC=$(FLAT_CASES)/short_clock.sdc; \
	 run_case spef_mismatch "of drivers annotated" CHECK_BLOCK_SPEF=$(FLAT_SELFTEST)/mismatch.spef; \
	 run_case no_block "does not link" CHECK_BLOCK_NETLIST=$(FLAT_CASES)/no_block.v; \
	 run_case missing_spef "no file" CHECK_BLOCK_SPEF=$(FLAT_SELFTEST)/absent.spef; \
	 exit $$failed

# ===========================================================================
# Clock insertion across the hierarchy
# ===========================================================================
# The flat timing check's inputs, one corner a session.  Limits are the
# specification's (Portolan-TMO specification, section 8.5).  The window of
# the stream ports' registers is derived there from the port budgets.
FLAT_CLOCK_DIR      := build/flat_clock
FLAT_CLOCK_CASES    := tests/cases/flat_clock
FLAT_CLOCK_CORNERS  := slow fast
FLAT_MAX_INSERTION  := 5.1
FLAT_MAX_SKEW       := 0.6
FLAT_WEST_PORTS     := rd*_axis_*
FLAT_EAST_PORTS     := wr*_axis_*

.PHONY: check-flat-clock check-flat-clock-selftest

# $(call flat_clock_run,CORNER,STEM[,VARIABLES]): one session, its report in
# STEM.rpt and its log in STEM.log; VARIABLES replace inputs for the self-test
define flat_clock_run
env CHECK_TECH=$(abspath $(TECH_TCL)) CHECK_CORNER=$(1) CHECK_SDC=constraints/$(TOP)/func.sdc \
CHECK_TOP=$(TOP) CHECK_TOP_NETLIST=$(FLAT_INPUTS)/$(TOP).v CHECK_TOP_SPEF=$(FLAT_INPUTS)/$(TOP)_$(1).spef \
CHECK_BLOCK=$(ENGINE) CHECK_BLOCK_NETLIST=$(FLAT_INPUTS)/$(ENGINE).v \
CHECK_BLOCK_SPEF=$(FLAT_INPUTS)/$(ENGINE)_$(1).spef CHECK_BLOCK_INSTANCES="$(FLAT_INSTANCES)" \
CHECK_MIN_ANNOTATED=$(FLAT_MIN_ANNOTATED) CHECK_CORE_CLOCK=core_clk CHECK_FABRIC_CLOCK=fabric_clk \
CHECK_MAX_INSERTION=$(FLAT_MAX_INSERTION) CHECK_MAX_SKEW=$(FLAT_MAX_SKEW) \
CHECK_WEST_PORTS='$(FLAT_WEST_PORTS)' CHECK_EAST_PORTS='$(FLAT_EAST_PORTS)' CHECK_REPORT=$(2).rpt $(3) \
$(LAYOUT) scripts/flat_clock.tcl > $(2).log 2>&1
endef

# Each corner's section must end in its result line, as in check-flat
check-flat-clock: $(TECH_TCL) flat-inputs
	@echo "checks: clock insertion of $(TOP) with $(FLAT_INSTANCES)"
	@mkdir -p $(FLAT_CLOCK_DIR)
	@rm -f $(FLAT_CLOCK_DIR)/*.rpt
	@failed=0; report=$(FLAT_CLOCK_DIR)/flat_clock.rpt; \
	 cat $(FLAT_INPUTS)/SHA256SUMS > $$report; \
	 for corner in $(FLAT_CLOCK_CORNERS); do \
	   section=$(FLAT_CLOCK_DIR)/$$corner.rpt; \
	   $(call flat_clock_run,$$corner,$(FLAT_CLOCK_DIR)/$$corner); status=$$?; \
	   if ! tail -1 $$section 2>/dev/null | grep -Eq '^result +(pass|FAIL)$$'; then \
	     echo "check-flat-clock: no report section for $$corner (exit $$status)"; \
	     grep Error $(FLAT_CLOCK_DIR)/$$corner.log; failed=1; continue; \
	   fi; \
	   { echo; cat $$section; } >> $$report; \
	   awk -v corner=$$corner '/^core_(insertion|skew)_ns|_margin_ns/ { line = line " " $$1 "=" $$2 } \
	     /^result/ { line = line " result=" $$2 } \
	     END { print "check-flat-clock:", corner line }' $$section; \
	   if [ $$status -ne 0 ] || ! tail -1 $$section | grep -q pass; then \
	     grep Error $(FLAT_CLOCK_DIR)/$$corner.log; failed=1; \
	   fi; \
	 done; \
	 echo "check-flat-clock: report $$report"; \
	 exit $$failed

# Every bad input must stop the check with its own message: a skew limit
# of 0.1 ns, under any skew measured so far (0.24 to 0.37 ns; half the
# 0.6 ns limit stopped failing once the skew fell to 0.24 ns), one engine's
# tree slowed, a read budget that leaves no window, and a missing SPEF.
FLAT_CLOCK_SELFTEST := $(FLAT_CLOCK_DIR)/selftest

check-flat-clock-selftest: $(TECH_TCL) flat-inputs
	@mkdir -p $(FLAT_CLOCK_SELFTEST)
	@failed=0; \
	 run_case() { \
	   name=$$1; expected=$$2; shift 2; \
	   rm -f $(FLAT_CLOCK_SELFTEST)/$$name.*; \
	   $(call flat_clock_run,slow,$(FLAT_CLOCK_SELFTEST)/$$name,"$$@"); status=$$?; \
	   if [ $$status -ne 0 ] && grep -q "^Error: .*$$expected" $(FLAT_CLOCK_SELFTEST)/$$name.log; then \
	     echo "check-flat-clock-selftest: $$name fails as expected ($$expected)"; \
	   else \
	     echo "check-flat-clock-selftest: $$name MISS (exit $$status, expected '$$expected')"; \
	     grep Error $(FLAT_CLOCK_SELFTEST)/$$name.log; failed=1; \
	   fi; \
	 }; \
	 run_case tight_skew "core_clk skew" CHECK_MAX_SKEW=0.1; \
	 run_case engine_late "core_clk skew" CHECK_SDC=$(FLAT_CLOCK_CASES)/engine_late.sdc; \
	 run_case long_read_budget "west port window closed" CHECK_SDC=$(FLAT_CLOCK_CASES)/long_read_budget.sdc; \
	 run_case missing_spef "no file" CHECK_TOP_SPEF=$(FLAT_CLOCK_SELFTEST)/absent.spef; \
	 exit $$failed

# ===========================================================================
# Layer RC of the estimates
# ===========================================================================
# Each routed level at the slow corner in functional mode.  A judged
# layer's estimate value must lie within 15% of its least-squares fit to
# extraction, because sign-off's slow and fast parasitics already stand
# about 12% from nominal and an estimate further off than that steers
# repair by more than the corners do.  Layers with under 1% of the routed
# length are listed but not judged, since their fit rests on too few
# wires.  Every one of the worst 200 setup endpoints of either run must
# agree within 4% of its clock's period.  The report also gives the slack
# that the vias carry on those paths, which is not judged.
RC_FIT_DIR          := build/rc_fit
RC_FIT_CASES        := tests/cases/rc_fit
RC_FIT_ERROR        := 0.15
RC_FIT_LAYER_SHARE  := 0.01
RC_FIT_PATHS        := 200
RC_FIT_SLACK_SHARE  := 0.04

.PHONY: check-rc-fit check-rc-fit-selftest

# $(call rc_fit_run,LEVEL,DATABASE,LIBS,STEM[,VARIABLES]): one session, its
# report in STEM.rpt, its log in STEM.log and its SPEF and wire lengths in
# STEM/; VARIABLES replace inputs for the self-test
define rc_fit_run
env CHECK_TECH=$(abspath $(TECH_TCL)) CHECK_LEVEL=$(1) CHECK_DB=$(2) CHECK_SDC=constraints/$(1)/func.sdc \
CHECK_LIBS="$(3)" CHECK_SET_RC= CHECK_LAYER_RC=flow/$(1)/layer_rc.tcl CHECK_RCX_RULES= \
CHECK_MAX_FIT_ERROR=$(RC_FIT_ERROR) \
CHECK_MIN_LAYER_SHARE=$(RC_FIT_LAYER_SHARE) CHECK_PATHS=$(RC_FIT_PATHS) \
CHECK_MAX_SLACK_SHARE=$(RC_FIT_SLACK_SHARE) CHECK_WORK=$(4) CHECK_REPORT=$(4).rpt $(5) \
$(LAYOUT) scripts/rc_fit.tcl > $(4).log 2>&1
endef

check-rc-fit: $(TECH_TCL)
	@echo "checks: layer RC of $(ENGINE_DB) and $(TOP_DB)"
	@mkdir -p $(RC_FIT_DIR)
	@rm -f $(RC_FIT_DIR)/*.rpt
	@failed=0; \
	 for level in $(ENGINE) $(TOP); do \
	   if [ $$level = $(ENGINE) ]; then db=$(ENGINE_DB); libs=; \
	   else db=$(TOP_DB); libs=$(ENGINE_VIEWS)/$(ENGINE)_slow.lib; fi; \
	   report=$(RC_FIT_DIR)/$$level.rpt; \
	   $(call rc_fit_run,$$level,$$db,$$libs,$(RC_FIT_DIR)/$$level); status=$$?; \
	   if ! tail -1 $$report 2>/dev/null | grep -Eq '^result +(pass|FAIL)$$'; then \
	     echo "check-rc-fit: no report for $$level (exit $$status)"; \
	     grep Error $(RC_FIT_DIR)/$$level.log; failed=1; continue; \
	   fi; \
	   awk -v level=$$level '/^(global_route_[cr]_ratio|within_bound|compared_endpoints)/ { line = line " " $$1 "=" $$2 } \
	     /^worst_difference_ns/ { line = line " " $$1 "=" $$2 } /^result/ { line = line " result=" $$2 } \
	     END { print "check-rc-fit:", level line }' $$report; \
	   if [ $$status -ne 0 ] || ! tail -1 $$report | grep -q pass; then \
	     grep Error $(RC_FIT_DIR)/$$level.log; failed=1; \
	   fi; \
	 done; \
	 echo "check-rc-fit: reports $(RC_FIT_DIR)/$(ENGINE).rpt $(RC_FIT_DIR)/$(TOP).rpt"; \
	 exit $$failed

# Every bad input must stop the check on the engine with its own message:
# Metal3 capacitance doubled, Metal3 resistance doubled, a slack bound of a
# tenth, the clock factor halved, and a missing database.
RC_FIT_SELFTEST := $(RC_FIT_DIR)/selftest

check-rc-fit-selftest: $(TECH_TCL)
	@mkdir -p $(RC_FIT_SELFTEST)
	@failed=0; \
	 run_case() { \
	   name=$$1; expected=$$2; shift 2; \
	   rm -rf $(RC_FIT_SELFTEST)/$$name $(RC_FIT_SELFTEST)/$$name.*; \
	   $(call rc_fit_run,$(ENGINE),$(ENGINE_DB),,$(RC_FIT_SELFTEST)/$$name,"$$@"); status=$$?; \
	   if [ $$status -ne 0 ] && grep -q "^Error: .*$$expected" $(RC_FIT_SELFTEST)/$$name.log; then \
	     echo "check-rc-fit-selftest: $$name fails as expected ($$expected)"; \
	   else \
	     echo "check-rc-fit-selftest: $$name MISS (exit $$status, expected '$$expected')"; \
	     grep Error $(RC_FIT_SELFTEST)/$$name.log; failed=1; \
	   fi; \
	 }; \
	 run_case metal3_doubled "Metal3 C factor" CHECK_SET_RC=$(RC_FIT_CASES)/metal3_doubled.tcl CHECK_LAYER_RC=; \
	 run_case metal3_r_doubled "Metal3 R factor" CHECK_SET_RC=$(RC_FIT_CASES)/metal3_r_doubled.tcl CHECK_LAYER_RC=; \
	 run_case tight_slack "endpoints outside the slack bound" CHECK_MAX_SLACK_SHARE=0.004; \
	 run_case clock_factor_halved "clock C factor" CHECK_LAYER_RC=$(RC_FIT_CASES)/clock_factor_halved.tcl; \
	 run_case missing_db "no file" CHECK_DB=$(RC_FIT_SELFTEST)/absent.odb; \
	 exit $$failed

# ===========================================================================
# Global-route estimate against sign-off's slack
# ===========================================================================
# The estimate that check-rc-fit judges, timed at the slow corner in
# functional mode, against the slack of sign-off's own timing check on its
# own extraction and Liberty, endpoint by endpoint.  Every one of the worst
# 200 setup endpoints of either side must agree within 4% of its clock's
# period.  Each endpoint's Liberty share (the estimate under the kit's
# Liberty minus under sign-off's copy) is reported, not judged.  Sign-off's
# run must have read the layout file of the checked stage and the same
# functional SDC, so run its timing group on the same layouts first, into
# ENGINE_RC_SIGNOFF_OUT and TOP_RC_SIGNOFF_OUT.
RC_SIGNOFF_DIR        := build/rc_signoff
RC_SIGNOFF_CASES      := tests/cases/rc_signoff
RC_SIGNOFF_PATHS      := 200
RC_SIGNOFF_SHARE      := 0.04
ENGINE_RC_SIGNOFF_OUT ?= $(SIGNOFF_OUT)/$(ENGINE)
TOP_RC_SIGNOFF_OUT    ?= $(SIGNOFF_OUT)/$(TOP)

.PHONY: check-rc-signoff check-rc-signoff-selftest

# $(call rc_signoff_run,LEVEL,DATABASE,LIBS,STEM[,VARIABLES]): the estimate's
# endpoint table in STEM.estimate.tsv, its log in STEM.log
define rc_signoff_run
env CHECK_TECH=$(abspath $(TECH_TCL)) CHECK_LEVEL=$(1) CHECK_DB=$(2) CHECK_SDC=constraints/$(1)/func.sdc \
CHECK_LIBS="$(3)" CHECK_SET_RC= CHECK_LAYER_RC=flow/$(1)/layer_rc.tcl CHECK_ALT_LIB=$(SIGNOFF_STD_LIB) \
CHECK_WORK=$(4) CHECK_TABLE=$(4).estimate.tsv $(5) \
$(LAYOUT) scripts/rc_signoff.tcl > $(4).log 2>&1
endef

# $(call rc_signoff_judge,LEVEL,ESTIMATE TABLE,SIGN-OFF FOLDER,LAYOUT,REPORT[,PATHS[,OPTIONS]])
define rc_signoff_judge
python3 scripts/rc_signoff.py --level $(1) --estimate $(2) \
  --signoff $(3)/timing/func/$(SIGNOFF_SLOW)/sta.tsv --signed $(3)/report.json --layout $(4) $(7) \
  --paths $(or $(6),$(RC_SIGNOFF_PATHS)) --share $(RC_SIGNOFF_SHARE) --out $(5)
endef

check-rc-signoff: $(TECH_TCL)
	@echo "checks: global-route estimate of $(ENGINE_DB) and $(TOP_DB) against sign-off"
	@mkdir -p $(RC_SIGNOFF_DIR)
	@rm -f $(RC_SIGNOFF_DIR)/*.rpt $(RC_SIGNOFF_DIR)/*.estimate.tsv
	@failed=0; \
	 for level in $(ENGINE) $(TOP); do \
	   if [ $$level = $(ENGINE) ]; then \
	     db=$(ENGINE_DB); libs=; out=$(ENGINE_RC_SIGNOFF_OUT); layout=$(ENGINE_DIR)/$(ENGINE_STAGE_CHECKED).def; \
	   else \
	     db=$(TOP_DB); libs=$(ENGINE_VIEWS)/$(ENGINE)_slow.lib; out=$(TOP_RC_SIGNOFF_OUT); \
	     layout=$(TOP_DIR)/$(TOP_STAGE_CHECKED).def; \
	   fi; \
	   stem=$(RC_SIGNOFF_DIR)/$$level; \
	   if ! $(call rc_signoff_run,$$level,$$db,$$libs,$$stem); then \
	     grep Error $$stem.log; echo "check-rc-signoff: no estimate table for $$level"; failed=1; continue; \
	   fi; \
	   $(call rc_signoff_judge,$$level,$$stem.estimate.tsv,$$out,$$layout,$$stem.rpt,,--same constraints/$$level/func.sdc) \
	     > $$stem.judge.log 2>&1; \
	   status=$$?; \
	   if ! tail -1 $$stem.rpt 2>/dev/null | grep -Eq '^result +(pass|FAIL)$$'; then \
	     cat $$stem.judge.log; echo "check-rc-signoff: no report for $$level (exit $$status)"; failed=1; continue; \
	   fi; \
	   awk -v level=$$level '/^(compared_endpoints|outside_bound|between_3_4_pct|outside_rest_within_bound) / \
	     { line = line " " $$1 "=" $$2 } /^worst_difference_(ns|pct_period)/ { line = line " " $$1 "=" $$2 } \
	     /^result/ { line = line " result=" $$2 } END { print "check-rc-signoff:", level line }' $$stem.rpt; \
	   if [ $$status -ne 0 ]; then cat $$stem.judge.log; failed=1; fi; \
	 done; \
	 echo "check-rc-signoff: reports $(RC_SIGNOFF_DIR)/$(ENGINE).rpt $(RC_SIGNOFF_DIR)/$(TOP).rpt"; \
	 exit $$failed

# The judge on the written tables of tests/cases/rc_signoff, worst 4
# endpoints: the good pair must pass, and one endpoint's sign-off slack
# moved by 0.5 ns, a missing endpoint, an unparsed line, a cut table, a
# layout that sign-off did not read and a missing table must fail with
# their own messages.  The good pair holds one endpoint between 3% and 4%
# of the period, and the moved endpoint's Liberty share brings its rest
# inside the bound; both reports must count them.  The estimate script must
# stop on a missing database and a missing Liberty copy.
RC_SIGNOFF_SELFTEST := $(RC_SIGNOFF_DIR)/selftest

check-rc-signoff-selftest: $(TECH_TCL)
	@rm -rf $(RC_SIGNOFF_SELFTEST) && mkdir -p $(RC_SIGNOFF_SELFTEST)
	@failed=0; \
	 judge_case() { \
	   name=$$1; expected=$$2; table=$$3; signed=$$4; figure=$$5; \
	   mkdir -p $(RC_SIGNOFF_SELFTEST)/$$name/timing/func/$(SIGNOFF_SLOW); \
	   cp $(RC_SIGNOFF_CASES)/$$signed $(RC_SIGNOFF_SELFTEST)/$$name/report.json; \
	   [ -z "$$table" ] || cp $(RC_SIGNOFF_CASES)/$$table $(RC_SIGNOFF_SELFTEST)/$$name/timing/func/$(SIGNOFF_SLOW)/sta.tsv; \
	   $(call rc_signoff_judge,case,$(RC_SIGNOFF_CASES)/estimate.tsv,$(RC_SIGNOFF_SELFTEST)/$$name,$(RC_SIGNOFF_CASES)/layout_stub.def,$(RC_SIGNOFF_SELFTEST)/$$name.rpt,4) \
	     > $(RC_SIGNOFF_SELFTEST)/$$name.log 2>&1; status=$$?; \
	   if [ -n "$$figure" ] && ! grep -Eq "^$$figure$$" $(RC_SIGNOFF_SELFTEST)/$$name.rpt 2>/dev/null; then \
	     echo "check-rc-signoff-selftest: $$name MISS (no line '$$figure' in its report)"; failed=1; \
	   elif [ -z "$$expected" ] && [ $$status -eq 0 ]; then \
	     echo "check-rc-signoff-selftest: $$name passes as expected$${figure:+ ($$figure)}"; \
	   elif [ -n "$$expected" ] && [ $$status -ne 0 ] && grep -q "^Error: .*$$expected" $(RC_SIGNOFF_SELFTEST)/$$name.log; then \
	     echo "check-rc-signoff-selftest: $$name fails as expected ($$expected$${figure:+; $$figure})"; \
	   else \
	     echo "check-rc-signoff-selftest: $$name MISS (exit $$status, expected '$$expected')"; \
	     cat $(RC_SIGNOFF_SELFTEST)/$$name.log; failed=1; \
	   fi; \
	 }; \
	 estimate_case() { \
	   name=$$1; expected=$$2; shift 2; \
	   $(call rc_signoff_run,$(ENGINE),$(ENGINE_DB),,$(RC_SIGNOFF_SELFTEST)/$$name,"$$@"); status=$$?; \
	   if [ $$status -ne 0 ] && grep -q "^Error: .*$$expected" $(RC_SIGNOFF_SELFTEST)/$$name.log; then \
	     echo "check-rc-signoff-selftest: $$name fails as expected ($$expected)"; \
	   else \
	     echo "check-rc-signoff-selftest: $$name MISS (exit $$status, expected '$$expected')"; \
	     grep Error $(RC_SIGNOFF_SELFTEST)/$$name.log; failed=1; \
	   fi; \
	 }; \
	 judge_case good "" signoff_good.tsv signed.json "between_3_4_pct +1"; \
	 judge_case moved_slack "1 endpoints outside the slack bound" signoff_moved_slack.tsv signed.json \
	   "outside_rest_within_bound +1"; \
	 judge_case missing_endpoint "missing from one side" signoff_missing_endpoint.tsv signed.json; \
	 judge_case unparsed_line "unparsed line" signoff_unparsed_line.tsv signed.json; \
	 judge_case cut_table "no end row" signoff_cut_table.tsv signed.json; \
	 judge_case other_layout "is not the layout" signoff_good.tsv other_layout.json; \
	 judge_case missing_table "no sign-off endpoint table" "" signed.json; \
	 estimate_case missing_db "no file" CHECK_DB=$(RC_SIGNOFF_SELFTEST)/absent.odb; \
	 estimate_case missing_alt_lib "no file" CHECK_ALT_LIB=$(RC_SIGNOFF_SELFTEST)/absent.lib; \
	 exit $$failed

# ===========================================================================
# Stricter antenna check of the top's merged GDS
# ===========================================================================
# The kit's antenna deck takes a net as protected when any diffusion joins
# it, even through a higher metal than the one being etched.  A net that
# crosses an engine's edge is joined to its driver only at the top, so an
# engine's gate can be charged by the top's lower metals with no diode; the
# router's own antenna check reads the engine's abstract, which has no gate
# area.  scripts/antenna_strict.py derives a stricter deck from the kit's at
# run time and judges its markers (Ant.b up to 1.1 times its limit stands).
ANTENNA_DIR     := build/antenna_strict
ANTENNA_CASES   := tests/cases/antenna_strict
ANTENNA_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_THREADS ?= 4
KLAYOUT         ?= klayout

.PHONY: check-antenna-strict check-antenna-strict-selftest

$(ANTENNA_DIR)/strict.drc: scripts/antenna_strict.py
	@mkdir -p $(@D)
	@python3 scripts/antenna_strict.py deck $(ANTENNA_KIT) $@

# $(call antenna_run,GDS,TOP CELL,STEM): the deck's report in STEM.lyrdb,
# its log in STEM.log; a log with an error or no report fails the run
define antenna_run
rm -f $(3).lyrdb; \
$(KLAYOUT) -b -r $(abspath $(ANTENNA_DIR)/strict.drc) -rd input=$(abspath $(1)) -rd topcell=$(2) \
  -rd report=$(abspath $(3)).lyrdb -rd threads=$(ANTENNA_THREADS) > $(3).log 2>&1 \
  && ! grep -q 'ERROR' $(3).log && [ -s $(3).lyrdb ]
endef

check-antenna-strict: $(ANTENNA_DIR)/$(TOP).rpt

$(ANTENNA_DIR)/$(TOP).rpt: $(TOP_DIR)/final.gds $(ANTENNA_DIR)/strict.drc
	@echo "checks: stricter antenna rules on $<"
	@$(call antenna_run,$<,$(TOP),$(ANTENNA_DIR)/$(TOP)) \
	 || { grep -m5 ERROR $(ANTENNA_DIR)/$(TOP).log; echo "check-antenna-strict: the deck did not end"; exit 1; }
	@python3 scripts/antenna_strict.py judge $(ANTENNA_DIR)/$(TOP).lyrdb $@.new && mv $@.new $@

# Each drawn case (tests/cases/antenna_strict/make_cases.py) is run through
# the deck: a gate under a 10 um plate must fail, one over the limit but
# within the margin and a clean one must pass.  A report that is no report
# database and a kit deck that the edits do not match must stop the check.
ANTENNA_SELFTEST := $(ANTENNA_DIR)/selftest

check-antenna-strict-selftest: $(ANTENNA_DIR)/strict.drc
	@rm -rf $(ANTENNA_SELFTEST) && mkdir -p $(ANTENNA_SELFTEST)
	@$(KLAYOUT_PYTHON) $(ANTENNA_CASES)/make_cases.py $(ANTENNA_SELFTEST)
	@failed=0; \
	 for case in over_limit:1 in_margin:0 clean:0; do \
	   name=$${case%:*}; expected=$${case#*:}; stem=$(ANTENNA_SELFTEST)/$$name; \
	   if ! { $(call antenna_run,$$stem.gds,antenna_case,$$stem); }; then \
	     echo "check-antenna-strict-selftest: $$name: the deck did not end"; failed=1; continue; \
	   fi; \
	   python3 scripts/antenna_strict.py judge $$stem.lyrdb $$stem.rpt > /dev/null; status=$$?; \
	   if [ $$status -eq $$expected ]; then echo "check-antenna-strict-selftest: $$name $$(awk '/^result/ {print $$2}' $$stem.rpt) as expected"; \
	   else echo "check-antenna-strict-selftest: $$name MISS (exit $$status, expected $$expected)"; failed=1; fi; \
	 done; \
	 if python3 scripts/antenna_strict.py judge $(ANTENNA_CASES)/not_a_report.lyrdb $(ANTENNA_SELFTEST)/bad.rpt \
	      2>&1 | grep -q '^Error: .*no report database'; then \
	   echo "check-antenna-strict-selftest: not_a_report stops the check as expected"; \
	 else echo "check-antenna-strict-selftest: not_a_report MISS"; failed=1; fi; \
	 if python3 scripts/antenna_strict.py deck $(ANTENNA_CASES)/not_a_deck.drc $(ANTENNA_SELFTEST)/bad.drc \
	      2>&1 | grep -q '^Error: the edit'; then \
	   echo "check-antenna-strict-selftest: not_a_deck stops the check as expected"; \
	 else echo "check-antenna-strict-selftest: not_a_deck MISS"; failed=1; fi; \
	 exit $$failed

# ===========================================================================
# Size by unit
# ===========================================================================
# Each level is synthesized again with its units kept as modules, by the
# flow's own script, and set beside the flow's flat netlist.  make
# unit-sizes writes both tables into the specification (Portolan-TMO
# specification, section 1.1), and make unit-sizes-check holds the
# committed tables to a new run.  The top reads the engine's timing view,
# as its synthesis does (make ENGINE_VIEWS=FOLDER takes a saved set).
UNIT_SIZES_DIR          := build/unit_sizes
UNIT_SIZES_UNITS        := flow/unit_sizes.csv
UNIT_SIZES_DOC          := doc/specification.rst
UNIT_FLAT_stripe_engine ?= $(ENGINE_DIR)/synth.v
UNIT_FLAT_portolan_tmo  ?= $(TOP_DIR)/synth.v
UNITS_stripe_engine     := input_stage log_convert line_buffer_l0 gauss_l0 line_buffer_l1 expand_l1 \
                           splat_accum slice_cache slice_interp tone_blend output_stage
UNITS_portolan_tmo      := cdc_fifo config_decoder grid_arbiter bank_rmw grid_sequencer spine_slice \
                           reset_sync reset_request sync_2ff
UNIT_SIZES_TABLES       := $(UNIT_SIZES_DIR)/$(ENGINE).rst $(UNIT_SIZES_DIR)/$(TOP).rst

# The table names the last commit of its sources, so that writing it into
# the specification does not change the commit it names
UNIT_SIZES_SOURCES      := rtl constraints flow tools

.PHONY: unit-sizes unit-sizes-check unit-sizes-selftest

# $(call unit_table,LEVEL,FILE LIST,SETTINGS,SDC,ENVIRONMENT,LIBERTY AND BLOCKS): the
# level's synthesis with units kept, then its table in $@
define unit_table
	@mkdir -p $(UNIT_SIZES_DIR)/$(1)
	@echo "synthesis: $(1) with its units kept"
	@$(5) $(SYNTHESIZE_UNITS) $(1) $(TECH_TCL) $(3) $(4) $(UNIT_SIZES_DIR)/$(1) $(2) $(UNITS_$(1)) \
	    > $(UNIT_SIZES_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(UNIT_SIZES_DIR)/$(1)/synth.log; exit 1; }
	@python3 flow/scripts/unit_sizes.py table --level $(1) --units $(UNIT_SIZES_UNITS) \
	    --netlist $(UNIT_SIZES_DIR)/$(1)/synth.v --flat $(UNIT_FLAT_$(1)) \
	    --commit "$$(git log -1 --format=%h -- $(UNIT_SIZES_SOURCES))$$(git diff --quiet HEAD -- \
	                $(UNIT_SIZES_SOURCES) || echo ' with changes')" $(6) > $@.new
	@mv $@.new $@
endef

$(UNIT_SIZES_DIR)/$(ENGINE).rst: $(ENGINE_DIR)/rtl.f $(UNIT_FLAT_$(ENGINE)) $(ENGINE_DIR)/final.v $(TECH_TCL) FORCE
	$(call unit_table,$(ENGINE),$(ENGINE_DIR)/rtl.f,$(ENGINE_SETTINGS),$(ENGINE_SDC),,\
	    --spares $(ENGINE_DIR)/final.v $$(cat $(TECH_DIR)/slow.lib.list))

$(UNIT_SIZES_DIR)/$(TOP).rst: $(TOP_DIR)/rtl.f $(UNIT_FLAT_$(TOP)) $(TOP_DIR)/final.v $(TOP_VIEWS) $(TECH_TCL) FORCE
	$(call unit_table,$(TOP),$(TOP_DIR)/rtl.f,$(TOP_SETTINGS),$(TOP_SDC),\
	    FLOW_BLOCK_VIEWS=$(abspath $(ENGINE_VIEWS)),\
	    --spares $(TOP_DIR)/final.v --block $(ENGINE) $$(cat $(TECH_DIR)/slow.lib.list) $(ENGINE_VIEWS)/$(ENGINE)_slow.lib)

unit-sizes: $(UNIT_SIZES_TABLES)
	@for level in $(ENGINE) $(TOP); do \
	   python3 flow/scripts/unit_sizes.py splice --level $$level --table $(UNIT_SIZES_DIR)/$$level.rst \
	       --document $(UNIT_SIZES_DOC) || exit 1; \
	 done
	@echo "unit-sizes: tables written into $(UNIT_SIZES_DOC)"

unit-sizes-check: $(UNIT_SIZES_TABLES)
	$(call run_each,$(addprefix unit-sizes-check-,$(ENGINE) $(TOP)))

unit-sizes-check-%:
	@python3 flow/scripts/unit_sizes.py splice --check --level $* --table $(UNIT_SIZES_DIR)/$*.rst \
	    --document $(UNIT_SIZES_DOC)

# Bad inputs on the engine's tables, each of which must stop the script
# with its own message: a unit left out of the units file, and a figure of
# the specification's table changed by one
UNIT_SIZES_SELFTEST := $(UNIT_SIZES_DIR)/selftest

unit-sizes-selftest: $(UNIT_SIZES_DIR)/$(ENGINE).rst
	@mkdir -p $(UNIT_SIZES_SELFTEST)
	@grep -v '^$(ENGINE),slice_interp,' $(UNIT_SIZES_UNITS) > $(UNIT_SIZES_SELFTEST)/no_slice_interp.csv
	@sed '/^\.\. unit-sizes $(ENGINE) begin/,/^\.\. unit-sizes $(ENGINE) end/ s/^slice_interp \(.*\) 7,/slice_interp \1 8,/' \
	    $(UNIT_SIZES_DOC) > $(UNIT_SIZES_SELFTEST)/changed_figure.rst
	@failed=0; \
	 if python3 flow/scripts/unit_sizes.py table --level $(ENGINE) --units $(UNIT_SIZES_SELFTEST)/no_slice_interp.csv \
	      --netlist $(UNIT_SIZES_DIR)/$(ENGINE)/synth.v --flat $(UNIT_FLAT_$(ENGINE)) --commit selftest \
	      $$(cat $(TECH_DIR)/slow.lib.list) 2>&1 >/dev/null | grep -q '^Error: .*u_slice_interp .* matches 0 rows'; then \
	   echo "unit-sizes-selftest: no_slice_interp fails as expected"; \
	 else echo "unit-sizes-selftest: no_slice_interp MISS"; failed=1; fi; \
	 if cmp -s $(UNIT_SIZES_DOC) $(UNIT_SIZES_SELFTEST)/changed_figure.rst; then \
	   echo "unit-sizes-selftest: changed_figure MISS (no figure changed)"; failed=1; \
	 elif python3 flow/scripts/unit_sizes.py splice --check --level $(ENGINE) --table $(UNIT_SIZES_DIR)/$(ENGINE).rst \
	      --document $(UNIT_SIZES_SELFTEST)/changed_figure.rst 2>&1 | grep -q '^Error: .*differs from'; then \
	   echo "unit-sizes-selftest: changed_figure fails as expected"; \
	 else echo "unit-sizes-selftest: changed_figure MISS"; failed=1; fi; \
	 exit $$failed

# ===========================================================================
# Supply feed points
# ===========================================================================
# Sign-off's static drop of each level is fed at the points in
# signoff/LEVEL.sources.toml: an engine where the top's TopMetal2 straps
# cross its TopMetal1 pins, the top where the chip's ring meets the ends of
# its TopMetal2 straps.  The files are generated from the final layouts
# (make ir-sources) and must match them.
IR_SOURCES_ENGINE := signoff/$(ENGINE).sources.toml
IR_SOURCES_TOP    := signoff/$(TOP).sources.toml
ir_sources         = python3 flow/scripts/ir_sources.py --top-def $(TOP_DIR)/final.def \
                         --engine-def $(ENGINE_DIR)/final.def --top-out $(IR_SOURCES_TOP) \
                         --engine-out $(IR_SOURCES_ENGINE)

.PHONY: ir-sources check-ir-sources

ir-sources:
	@$(ir_sources)

check-ir-sources:
	@echo "checks: feed points of $(IR_SOURCES_ENGINE) and $(IR_SOURCES_TOP)"
	@$(ir_sources) --check

# ===========================================================================
# Hand-off views
# ===========================================================================
# Each check reads the views as make handoff gathered them.  The pin check
# holds the LEF, every Liberty corner and the netlist to the same signal
# pins and directions, bus bits one by one.  The corner check holds every
# clock-to-output entry at fast to at most 0.8 of slow, with typical
# between: cells take 2.27 to 2.29 times as long at slow as at fast
# (sign-off's corners check, runs engine-full-8 and top-full-6) and wires
# stand 0.88 against 1.12, so a view that took another corner's figures
# gives a ratio of 1 and fails.
VIEW_CHECK_DIR    := build/checks/views
VIEW_CASES        := tests/cases/views
VIEW_LEVELS       := $(ENGINE) $(TOP)
VIEW_CORNERS_ALL  := slow typical fast
VIEW_FAST_RATIO   := 0.80

.PHONY: check-views check-view-pins check-view-corners check-view-flat check-view-flat-signoff \
        check-view-exceptions check-views-selftest

check-views:
	$(call run_each,check-view-pins check-view-corners check-view-flat check-view-flat-signoff \
	                check-view-exceptions)

# $(call view_file,LEVEL,SUFFIX): one file of the level's hand-off
view_file = $(HANDOFF_DIR)/$(1)/$(1)$(2)

check-view-pins:
	@mkdir -p $(VIEW_CHECK_DIR)
	@failed=0; for level in $(VIEW_LEVELS); do \
	   echo "checks: view pins of $$level"; \
	   python3 scripts/view_check.py pins --level $$level --lef $(call view_file,$${level},.lef) \
	       --netlist $(call view_file,$${level},.v) \
	       --liberty $(foreach corner,$(VIEW_CORNERS_ALL),$(call view_file,$${level},_$(corner).lib)) \
	       --report $(VIEW_CHECK_DIR)/$$level.pins.rpt || failed=1; \
	 done; exit $$failed

check-view-corners:
	@mkdir -p $(VIEW_CHECK_DIR)
	@failed=0; for level in $(VIEW_LEVELS); do \
	   echo "checks: view corners of $$level"; \
	   python3 scripts/view_check.py corners --level $$level --max-fast-ratio $(VIEW_FAST_RATIO) \
	       $(foreach corner,$(VIEW_CORNERS_ALL),--$(corner) $(call view_file,$${level},_$(corner).lib)) \
	       --report $(VIEW_CHECK_DIR)/$$level.corners.rpt || failed=1; \
	 done; exit $$failed

# Each level's model against flat timing of the level, the top with the
# four engines, on the hand-off's netlists and each corner's SPEF.  Both
# sessions of a corner get the same probe constraints
# (scripts/view_timing.tcl), so a port's setup and hold slacks differ only
# by the model.  The top is compared at its stream ports, the engine at
# every port but its clock and held test ports.  Every slack must agree
# within 0.05 ns at slow and at fast.  The model holds each arc at a few
# slews and loads, between which the timer interpolates (0.013 ns at most
# in run views-1), and 0.05 ns is under a quarter of the SDC's setup
# uncertainty (0.23 ns on fabric_clk, 0.26 ns on core_clk), so a model
# within it stays well inside the margin that the chip's own run keeps.
# VIEW_SPEF_DIR=FOLDER (LEVEL/LEVEL_CORNER.spef) times flat with another
# extraction, such as sign-off's.
VIEW_FLAT_LEVELS          := $(ENGINE) $(TOP)
VIEW_FLAT_CORNERS         := slow fast
VIEW_FLAT_DIR             := $(VIEW_CHECK_DIR)/flat
VIEW_SPEF_DIR             ?= $(HANDOFF_DIR)
VIEW_PORTS_$(TOP)         := rd*_axis_* wr*_axis_*
VIEW_PORT_CLOCK_$(TOP)    := fabric_clk
VIEW_BLOCKS_$(TOP)        := $(FLAT_INSTANCES)
VIEW_PORTS_$(ENGINE)      := *
VIEW_PORT_CLOCK_$(ENGINE) := core_clk
VIEW_BLOCKS_$(ENGINE)     :=
VIEW_SLEW                 := 0.1
VIEW_LOAD                 := 0.010
VIEW_FLAT_BOUND           ?= 0.05

# Clocks with their periods, derates and held test ports of a level's
# functional SDC
view_sdc    = constraints/$(1)/func.sdc
view_clocks = $(shell awk '$$1 == "set" { value["$$" $$2] = $$3 } \
                $$1 == "create_clock" { for (i = 2; i < NF; i++) { if ($$i == "-name") name = $$(i + 1); \
                                        if ($$i == "-period") period = $$(i + 1) } \
                                        if (period in value) period = value[period]; print name, period }' \
                $(call view_sdc,$(1)))
view_derate = $(shell awk '$$1 == "set_timing_derate" && $$4 == "-cell_delay" { value[$$2] = $$3 } \
                END { print value["-early"], value["-late"] }' $(call view_sdc,$(1)))
view_case   = $(shell awk '$$1 == "set_case_analysis" { gsub(/[][]/, "", $$4); print $$4, $$2 }' \
                $(call view_sdc,$(1)))

# $(call view_timing_run,SIDE,CORNER,STEM,LEVEL[,VARIABLES]): one session,
# its slacks in STEM.txt and its log in STEM.log
define view_timing_run
env CHECK_TECH=$(abspath $(TECH_TCL)) CHECK_CORNER=$(2) CHECK_SIDE=$(1) CHECK_CLOCKS='$(call view_clocks,$(4))' \
CHECK_PORT_CLOCK=$(VIEW_PORT_CLOCK_$(4)) CHECK_PORTS='$(VIEW_PORTS_$(4))' CHECK_CASE='$(call view_case,$(4))' \
CHECK_DERATE='$(call view_derate,$(4))' CHECK_SLEW=$(VIEW_SLEW) CHECK_LOAD=$(VIEW_LOAD) \
CHECK_TOP=$(4) CHECK_TOP_NETLIST=$(call view_file,$(4),.v) CHECK_TOP_SPEF=$(VIEW_SPEF_DIR)/$(4)/$(4)_$(2).spef \
CHECK_BLOCK=$(ENGINE) CHECK_BLOCK_NETLIST=$(call view_file,$(ENGINE),.v) \
CHECK_BLOCK_SPEF=$(VIEW_SPEF_DIR)/$(ENGINE)/$(ENGINE)_$(2).spef CHECK_BLOCK_INSTANCES="$(VIEW_BLOCKS_$(4))" \
CHECK_MODEL_LIB=$(call view_file,$(4),_$(2).lib) CHECK_WRAPPER=$(VIEW_FLAT_DIR)/$(4)_wrapper_$(2).v \
CHECK_WRAPPER_TOP=$(4)_view CHECK_REPORT=$(3).txt $(5) \
$(LAYOUT) scripts/view_timing.tcl > $(3).log 2>&1
endef

# $(call view_flat_level,LEVEL): both corners of one level, setting failed
define view_flat_level
echo "checks: timing model of $(1) against flat timing"; \
for corner in $(VIEW_FLAT_CORNERS); do \
  stem=$(VIEW_FLAT_DIR)/$(1); \
  python3 scripts/view_check.py wrapper --level $(1) --liberty $(call view_file,$(1),_$$corner.lib) \
      --module $(1)_view --output $(VIEW_FLAT_DIR)/$(1)_wrapper_$$corner.v || { failed=1; continue; }; \
  for side in flat model; do \
    rm -f $$stem.$$side.$$corner.txt; \
    $(call view_timing_run,$$side,$$corner,$$stem.$$side.$$corner,$(1)) \
    || { grep Error $$stem.$$side.$$corner.log; echo "check-view-flat: no $$side slacks of $(1) at $$corner"; }; \
  done; \
  python3 scripts/view_check.py flat --corner $$corner --flat $$stem.flat.$$corner.txt \
      --model $$stem.model.$$corner.txt --bound $(VIEW_FLAT_BOUND) \
      --inputs $(call view_file,$(1),_$$corner.lib) $(VIEW_SPEF_DIR)/$(1)/$(1)_$$corner.spef \
               $(if $(VIEW_BLOCKS_$(1)),$(VIEW_SPEF_DIR)/$(ENGINE)/$(ENGINE)_$$corner.spef) \
      --report $$stem.$$corner.rpt || failed=1; \
done;
endef

check-view-flat: $(TECH_TCL)
	@mkdir -p $(VIEW_FLAT_DIR)
	@rm -f $(VIEW_FLAT_DIR)/*.rpt
	@failed=0; $(foreach level,$(VIEW_FLAT_LEVELS),$(call view_flat_level,$(level))) exit $$failed

# The same comparison against sign-off's own extraction of each corner
# (its parasitics folder), which its timing read.  Each level's sign-off
# report must name the final DEF that the hand-off came from.
VIEW_SIGNOFF_DIR ?= build/signoff

check-view-flat-signoff: $(TECH_TCL)
	@rm -rf $(VIEW_CHECK_DIR)/signoff_spef
	@for level in $(ENGINE) $(TOP); do \
	   python3 scripts/view_check.py signoff-spef --level $$level \
	       --signoff-report $(VIEW_SIGNOFF_DIR)/$$level/report.json --def-key build/$$level/final.def \
	       --def-file build/$$level/final.def --parasitics $(VIEW_SIGNOFF_DIR)/$$level/parasitics \
	       --corners $(VIEW_FLAT_CORNERS) --out $(VIEW_CHECK_DIR)/signoff_spef || exit 1; \
	 done
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-view-flat \
	    VIEW_SPEF_DIR=$(VIEW_CHECK_DIR)/signoff_spef VIEW_FLAT_DIR=$(VIEW_CHECK_DIR)/flat_signoff

# Timing models leave out every exception given with -to or -through.  Each
# flat level is timed with the functional SDC, from which its models are
# written, as it stands and without those exceptions: no port's setup or
# hold slack may change, so the exceptions that the models lose touch no
# path that a model holds.
VIEW_EXCEPTION_DIR := $(VIEW_CHECK_DIR)/exceptions

# $(call view_exception_run,SDC,STEM,LEVEL): port slacks of the flat level
# at every flat corner with one SDC, the exceptions in STEM.dropped.rpt, the
# SDC without them in STEM.reduced.sdc, the comparison in STEM.CORNER.rpt
define view_exception_run
python3 scripts/view_check.py exceptions --sdc $(1) --output $(2).reduced.sdc --report $(2).dropped.rpt \
&& for corner in $(VIEW_FLAT_CORNERS); do \
     for version in full reduced; do \
       if [ $$version = full ]; then sdc=$(1); else sdc=$(2).reduced.sdc; fi; \
       $(call view_timing_run,sdc,$$corner,$(2).$$version.$$corner,$(3),CHECK_SDC=$$sdc) \
       || { grep Error $(2).$$version.$$corner.log; exit 1; }; \
     done; \
     python3 scripts/view_check.py ports --corner $$corner --full $(2).full.$$corner.txt \
         --reduced $(2).reduced.$$corner.txt --bound 0.0001 --report $(2).$$corner.rpt || exit 1; \
   done
endef

check-view-exceptions: $(TECH_TCL)
	@rm -rf $(VIEW_EXCEPTION_DIR) && mkdir -p $(VIEW_EXCEPTION_DIR)
	@failed=0; \
	 $(foreach level,$(VIEW_FLAT_LEVELS),echo "checks: exceptions that the timing models of $(level) leave out"; \
	   ($(call view_exception_run,$(call view_sdc,$(level)),$(VIEW_EXCEPTION_DIR)/$(level),$(level))) || failed=1;) \
	 exit $$failed

# Every bad input (tests/cases/views, each a sed edit of a hand-off file or
# an addition to the SDC) must stop its check with its own message, and so
# must a missing file and a sign-off report of another layout.
VIEW_SELFTEST := $(VIEW_CHECK_DIR)/selftest

check-views-selftest: $(TECH_TCL)
	@rm -rf $(VIEW_SELFTEST) && mkdir -p $(VIEW_SELFTEST)
	@failed=0; top=$(call view_file,$(TOP),); work=$(VIEW_SELFTEST); \
	 expect() { \
	   name=$$1; expected=$$2; shift 2; \
	   "$$@" > $$work/$$name.log 2>&1; status=$$?; \
	   if [ $$status -ne 0 ] && grep -q "^Error: .*$$expected" $$work/$$name.log; then \
	     echo "check-views-selftest: $$name fails as expected ($$expected)"; \
	   else \
	     echo "check-views-selftest: $$name MISS (exit $$status, expected '$$expected')"; \
	     grep Error $$work/$$name.log; failed=1; \
	   fi; \
	 }; \
	 edit() { sed -f $(VIEW_CASES)/$$1.sed $$2 > $$work/$$1.$${2##*.}; }; \
	 pins() { \
	   python3 scripts/view_check.py pins --level $(TOP) --lef $$1 --netlist $$2 \
	       --liberty $$3 $${top}_typical.lib $${top}_fast.lib --report $$work/pins.rpt; \
	 }; \
	 corners() { \
	   python3 scripts/view_check.py corners --level $(TOP) --max-fast-ratio $(VIEW_FAST_RATIO) \
	       --slow $${top}_slow.lib --typical $${top}_typical.lib --fast $$1 --report $$work/corners.rpt; \
	 }; \
	 $(foreach level,$(VIEW_FLAT_LEVELS),flat_$(level)() { \
	   corner=$$1; stem=$$work/$$2; shift 2; \
	   python3 scripts/view_check.py wrapper --level $(level) --liberty $(call view_file,$(level),_slow.lib) \
	       --module $(level)_view --output $$stem.wrapper.v || return 1; \
	   for side in model flat; do \
	     $(call view_timing_run,$$side,$$corner,$$stem.$$side,$(level),CHECK_WRAPPER=$$stem.wrapper.v "$$@") \
	     || { grep Error $$stem.$$side.log; return 1; }; \
	   done; \
	   python3 scripts/view_check.py flat --corner $$corner --flat $$stem.flat.txt --model $$stem.model.txt \
	       --bound $(VIEW_FLAT_BOUND) --report $$stem.rpt; \
	 };) \
	 edit lef_direction $${top}.lef; \
	 expect lef_direction "pin differences" pins $$work/lef_direction.lef $${top}.v $${top}_slow.lib; \
	 edit liberty_pin_name $${top}_slow.lib; \
	 expect liberty_pin_name "pin differences" pins $${top}.lef $${top}.v $$work/liberty_pin_name.lib; \
	 edit liberty_bus_range $${top}_slow.lib; \
	 expect liberty_bus_range "outside the range of bus" pins $${top}.lef $${top}.v $$work/liberty_bus_range.lib; \
	 edit netlist_bus $${top}.v; \
	 expect netlist_bus "pin differences" pins $${top}.lef $$work/netlist_bus.v $${top}_slow.lib; \
	 edit liberty_cut $${top}_slow.lib; \
	 expect liberty_cut "the file ends" pins $${top}.lef $${top}.v $$work/liberty_cut.lib; \
	 expect missing_lef "no file" pins $$work/absent.lef $${top}.v $${top}_slow.lib; \
	 edit fast_from_slow $${top}_slow.lib; \
	 expect fast_from_slow "corners do not differ" corners $$work/fast_from_slow.lib; \
	 expect missing_fast "no file" corners $$work/absent.lib; \
	 expect fast_model_from_slow "differ from flat timing" flat_$(TOP) fast fast_model_from_slow \
	     CHECK_MODEL_LIB=$$work/fast_from_slow.lib; \
	 sed -f $(VIEW_CASES)/fast_from_slow.sed $(call view_file,$(ENGINE),_slow.lib) > $$work/engine_fast_from_slow.lib; \
	 expect engine_fast_model_from_slow "differ from flat timing" flat_$(ENGINE) fast engine_fast_model_from_slow \
	     CHECK_MODEL_LIB=$$work/engine_fast_from_slow.lib; \
	 edit spef_double_c $(VIEW_SPEF_DIR)/$(TOP)/$(TOP)_slow.spef; \
	 expect spef_double_c "differ from flat timing" flat_$(TOP) slow spef_double_c \
	     CHECK_TOP_SPEF=$$work/spef_double_c.spef; \
	 expect missing_spef "no file" flat_$(TOP) slow missing_spef CHECK_BLOCK_SPEF=$$work/absent.spef; \
	 expect signoff_other_def "was made from another" python3 scripts/view_check.py signoff-spef \
	     --level $(TOP) --signoff-report $(VIEW_SIGNOFF_DIR)/$(TOP)/report.json \
	     --def-key build/$(TOP)/final.def --def-file $(VIEW_CASES)/port_exception.sdc \
	     --parasitics $(VIEW_SIGNOFF_DIR)/$(TOP)/parasitics --corners slow --out $$work/signoff_spef; \
	 exceptions() { ($(call view_exception_run,$$1,$$2,$(TOP))); }; \
	 cat $(call view_sdc,$(TOP)) $(VIEW_CASES)/port_exception.sdc > $$work/port_exception.sdc; \
	 expect port_exception "port slacks change" exceptions $$work/port_exception.sdc $$work/port_exception; \
	 exit $$failed

# ===========================================================================
# Spare cells
# ===========================================================================
# Sign-off's checks that the spare flops touch, on the routed layouts of
# both levels, each run in a folder of its own
SPARES_CHECKS   := constrained,clocks,crossings,equiv,rtl
SPARES_TEST_DIR := build/spares_unclocked

.PHONY: spares-trial spares-trial-engine spares-trial-top spares-unclocked-selftest

spares-trial:
	$(call run_each,spares-trial-engine spares-trial-top)

spares-trial-engine: engine-all
	signoff run $(ENGINE_SIGNOFF) --only $(SPARES_CHECKS) -j 8 --out $(SIGNOFF_OUT)/$(ENGINE).spares

spares-trial-top: engine-all top-all
	signoff run signoff/$(TOP).toml --only $(SPARES_CHECKS) -j 8 --out $(SIGNOFF_OUT)/$(TOP).spares

# Spare flops with their clock pins left open, from the engine's spare
# stage, then the early run on that DEF.  Sign-off must fail the constraint
# check on registers with no clock.
spares-unclocked-selftest: $(ENGINE_DIR)/spares.odb
	@rm -rf $(SPARES_TEST_DIR) && mkdir -p $(SPARES_TEST_DIR)/logs
	@FLOW_IN=$(abspath $<) FLOW_OUT=$(abspath $(SPARES_TEST_DIR)) \
	 $(LAYOUT) tests/cases/spares/open_clocks.tcl > $(SPARES_TEST_DIR)/logs/open_clocks.log 2>&1 \
	 || { tail -20 $(SPARES_TEST_DIR)/logs/open_clocks.log; exit 1; }
	@signoff run $(ENGINE_SIGNOFF) --early $(SPARES_TEST_DIR)/open_clocks.def --out $(SIGNOFF_OUT)/$(ENGINE).unclocked \
	    > $(SPARES_TEST_DIR)/logs/early.log 2>&1; \
	 python3 scripts/expect_check.py $(SIGNOFF_OUT)/$(ENGINE).unclocked/report.json constrained fail \
	     --item 'clock/*' --text 'register clock pins have no clock'

# ===========================================================================
# Full DRC of the top
# ===========================================================================
# Every deck of the kit, the extra rules included, on the top's final GDS,
# once a release.  The layout must be the one that the top's sign-off run
# judged: its GDS and DEF are compared with that run's inputs before the
# run starts, and the GDS with the full run's own inputs after it ends.
DRC_FULL_SIGNED ?= $(SIGNOFF_OUT)/$(TOP)/report.json
DRC_FULL_OUT    := $(SIGNOFF_OUT)/$(TOP).drc_full
DRC_FULL_DIR    := build/drc_full

.PHONY: drc-full-top drc-full-top-selftest

drc-full-top:
	@python3 scripts/same_layout.py --signed $(DRC_FULL_SIGNED) $(TOP_DIR)/final.gds $(TOP_DIR)/final.def
	@git log -1 --format='drc-full-top: commit %H' ; git diff --quiet HEAD -- || echo 'drc-full-top: with uncommitted changes'
	signoff run signoff/$(TOP).drc_full.toml --only drc -j 4 --out $(DRC_FULL_OUT); status=$$?; \
	 python3 scripts/same_layout.py --signed $(DRC_FULL_SIGNED) --run $(DRC_FULL_OUT)/report.json \
	     $(TOP_DIR)/final.gds || exit 1; \
	 exit $$status

# The comparison must refuse a signed report whose GDS sum is another's
drc-full-top-selftest:
	@rm -rf $(DRC_FULL_DIR) && mkdir -p $(DRC_FULL_DIR)
	@python3 -c "import json, sys; report = json.load(open(sys.argv[1])); \
	    report['inputs'][sys.argv[2]] = '0' * 64; json.dump(report, open(sys.argv[3], 'w'))" \
	    $(DRC_FULL_SIGNED) $(TOP_DIR)/final.gds $(DRC_FULL_DIR)/other_layout.json
	@if python3 scripts/same_layout.py --signed $(DRC_FULL_DIR)/other_layout.json $(TOP_DIR)/final.gds; then \
	   echo "drc-full-top-selftest: a GDS that the signed run did not judge was taken"; exit 1; \
	 else echo "drc-full-top-selftest: refused, as expected"; fi

# ===========================================================================
# Liberty revision against sign-off
# ===========================================================================
# The flow's routed setup slack with the kit's standard-cell Liberty and
# with sign-off's copy, joined with sign-off's own endpoint table of the
# normal run (make signoff-engine and signoff-top first).  A report, not a
# pass or fail: build/liberty_share/LEVEL.joined.rpt.
LIBERTY_SHARE_DIR := build/liberty_share
SIGNOFF_STD_LIB   ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SIGNOFF_SLOW      := slow_1p08V_125C

.PHONY: liberty-share

liberty-share: $(TECH_TCL)
	@mkdir -p $(LIBERTY_SHARE_DIR)
	@for level in $(ENGINE) $(TOP); do \
	   libs=; [ $$level = $(TOP) ] && libs=$(ENGINE_VIEWS)/$(ENGINE)_slow.lib; \
	   stem=$(LIBERTY_SHARE_DIR)/$$level; \
	   env CHECK_TECH=$(abspath $(TECH_TCL)) CHECK_DB=build/$$level/final.odb \
	       CHECK_SDC=constraints/$$level/func.sdc CHECK_SPEF=build/$$level/final_slow.spef \
	       CHECK_LIBS="$$libs" CHECK_ALT_LIB=$(SIGNOFF_STD_LIB) CHECK_PATHS=20 CHECK_REPORT=$$stem.rpt \
	       $(LAYOUT) scripts/liberty_share.tcl > $$stem.log 2>&1 \
	   || { grep Error $$stem.log; echo "liberty-share: $$level failed, see $$stem.log"; exit 1; }; \
	   python3 scripts/liberty_share.py --flow $$stem.endpoints.tsv \
	       --signoff $(SIGNOFF_OUT)/$$level/timing/func/$(SIGNOFF_SLOW)/sta.tsv --paths 20 \
	       --out $$stem.joined.rpt || exit 1; \
	   grep -E '^wns' $$stem.joined.rpt | sed "s/^/liberty-share: $$level /"; \
	 done

# ===========================================================================
# Mutants hidden at the ports
# ===========================================================================
# Sign-off's proof cannot settle a mutant whose effect two asynchronous
# clocks mask. The bench's whole run list on a copy of the RTL with such a
# mutant stands in: every run must pass. The self-test's mutant, a core
# reset request that never reaches the fabric side, must be caught.
MUTANT_CASES   := tests/cases/mutants
MUTANT_HIDDEN  := reset_request_stage2
MUTANT_OUT     := build/mutant_ports

.PHONY: check-mutant-ports check-mutant-ports-selftest

check-mutant-ports:
	@failed=0; \
	 for mutant in $(MUTANT_HIDDEN); do \
	   scripts/mutant_ports.sh $(MUTANT_CASES)/$$mutant.patch $(MUTANT_OUT)/$$mutant all || failed=1; \
	 done; \
	 exit $$failed

check-mutant-ports-selftest:
	@scripts/mutant_ports.sh $(MUTANT_CASES)/reset_request_ignored.patch $(MUTANT_OUT)/selftest reset_core; \
	 status=$$?; \
	 if [ $$status -eq 1 ]; then echo "check-mutant-ports-selftest: caught as expected"; \
	 else echo "check-mutant-ports-selftest: MISS (exit $$status, expected 1)"; exit 1; fi
