# ---------------------------------------------------------------------------
# metal_eco.mk
# Metal-only ECO test runs on copies of the signed layouts
# ---------------------------------------------------------------------------
# Included by the top-level Makefile after flow/top.mk, whose level,
# settings and list rules it reuses.  Every run works in
# build/metal_eco/LEVEL on a copy of the level's final database and never
# writes the level's own build folder, its views or the hand-off.

METAL_ECO_DIR   := build/metal_eco
METAL_ECO_CASES := tests/cases/metal_eco
METAL_ECO_JOBS  ?= 8

# Build folder that holds the signed layouts of the levels
METAL_ECO_SIGNED ?= build

# Sign-off checks that judge the changed layout.  The function group and
# the mutants are left out, because the test change alters the function
# that they judge; levels, record and goals judge the release, not the
# test.
METAL_ECO_LOGIC  := frozen,equiv,rtl,structure,crossings
METAL_ECO_LAYOUT := placement,macros,grid,routing,antenna,power,ir
METAL_ECO_DECKS  := drc,lvs
METAL_ECO_TIMING := corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
METAL_ECO_CHECKS ?= $(METAL_ECO_LOGIC),$(METAL_ECO_LAYOUT),$(METAL_ECO_DECKS),$(METAL_ECO_TIMING)

# Level inputs: RTL list, settings, SDC and the layout's extra variables
metal_eco_rtl_$(ENGINE)      := $(ENGINE_RTL)
metal_eco_rtl_$(TOP)         := $(TOP_RTL)
metal_eco_settings_$(ENGINE) := $(ENGINE_SETTINGS)
metal_eco_settings_$(TOP)    := $(TOP_SETTINGS)
metal_eco_sdc_$(ENGINE)      := $(ENGINE_SDC)
metal_eco_sdc_$(TOP)         := $(TOP_SDC)
metal_eco_env_$(ENGINE)      := FLOW_SDC=$(abspath $(ENGINE_SDC))
metal_eco_env_$(TOP)         := FLOW_SDC=$(abspath $(TOP_FLOW_SDC)) FLOW_FUNC_SDC=$(abspath $(TOP_SDC)) \
                                FLOW_BLOCK_VIEWS=$(abspath $(ENGINE_VIEWS))
metal_eco_views_$(ENGINE)    :=
metal_eco_views_$(TOP)       := $(ENGINE)

# Copies, lists and the patched RTL stay for the sign-off run that reads them
.PRECIOUS: $(METAL_ECO_DIR)/%/start.odb $(METAL_ECO_DIR)/%/start.def $(METAL_ECO_DIR)/%/rtl.f \
           $(METAL_ECO_DIR)/%/lef.list $(METAL_ECO_DIR)/%/gds.list $(METAL_ECO_DIR)/%/synth.v \
           $(METAL_ECO_DIR)/%/final.odb $(METAL_ECO_DIR)/%/final.def $(METAL_ECO_DIR)/%/final.v

.PHONY: eco-test-engine eco-test-top eco-refusal-test eco-review-tie eco-untouched-selftest eco-cells-selftest \
        eco-review-equiv eco-access-selftest

# ===========================================================================
# Start database and changed RTL
# ===========================================================================
# The signed layout is taken as it stands: it is no prerequisite, so that
# a test run never rebuilds it.  The copy is renewed when it differs.
$(METAL_ECO_DIR)/%/start.odb: FORCE
	@test -f $(METAL_ECO_SIGNED)/$*/final.odb -a -f $(METAL_ECO_SIGNED)/$*/final.def \
	 || { echo "metal ECO: $(METAL_ECO_SIGNED)/$* holds no signed layout"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(METAL_ECO_SIGNED)/$*/final.def $(@D)/start.def || cp $(METAL_ECO_SIGNED)/$*/final.def $(@D)/start.def
	@cmp -s $(METAL_ECO_SIGNED)/$*/final.odb $@ \
	 || { echo "metal ECO: $* starts from a copy of $(METAL_ECO_SIGNED)/$*/final.odb"; \
	      cp $(METAL_ECO_SIGNED)/$*/final.odb $@; }

$(METAL_ECO_DIR)/%/start.def: $(METAL_ECO_DIR)/%/start.odb
	@test -f $@

# The patch is written against rtl/ and applied to a copy only
$(METAL_ECO_DIR)/%/rtl.f: $(METAL_ECO_CASES)/%.patch $(sort $(wildcard rtl/*.sv))
	@rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl
	@cp rtl/*.sv $(@D)/rtl/
	@echo "metal ECO: $* RTL patched by $<"
	@patch --quiet --batch --fuzz=0 --no-backup-if-mismatch -d $(@D) -p1 < $<
	@if diff -rq rtl $(@D)/rtl > /dev/null; then echo "metal ECO: $< changes nothing"; exit 1; fi
	@printf '%s\n' $(abspath $(addprefix $(@D)/,$(metal_eco_rtl_$*))) > $@

$(METAL_ECO_DIR)/%/synth.v: $(METAL_ECO_DIR)/%/rtl.f tools/synth.tcl flow/%/settings.tcl constraints/%/func.sdc $(TECH_TCL)
	@mkdir -p $(@D)/logs
	@echo "synthesis: $* with the changed RTL"
	@FLOW_BLOCK_VIEWS=$(abspath $(ENGINE_VIEWS)) \
	 $(SYNTHESIZE) $* $(TECH_TCL) $(metal_eco_settings_$*) $(metal_eco_sdc_$*) $(@D) $< \
	    > $(@D)/logs/synth.log 2>&1 || { tail -20 $(@D)/logs/synth.log; exit 1; }

# ===========================================================================
# ECO, GDS and sign-off
# ===========================================================================
$(METAL_ECO_DIR)/%/final.odb: $(METAL_ECO_DIR)/%/start.odb $(METAL_ECO_CASES)/%.change flow/scripts/metal_eco.tcl \
                              $(BACKEND_SCRIPTS) flow/%/settings.tcl
	@mkdir -p $(@D)/logs
	@echo "layout: $* metal_eco"
	@FLOW_TECH=$(abspath $(TECH_TCL)) FLOW_SETTINGS=$(abspath $(metal_eco_settings_$*)) $(metal_eco_env_$*) \
	 FLOW_IN=$(abspath $<) FLOW_CHANGE=$(abspath $(METAL_ECO_CASES)/$*.change) FLOW_OUT=$(abspath $(@D)) \
	 FLOW_ROUTE_OPTIONS="$(ROUTE_METAL_ONLY)" $(LAYOUT) flow/scripts/metal_eco.tcl > $(@D)/logs/metal_eco.log 2>&1 \
	 || { grep -E "Error|ERROR" $(@D)/logs/metal_eco.log | head -20; \
	      echo "layout: $* metal_eco failed, see $(@D)/logs/metal_eco.log"; exit 1; }
	@sed -n '/^Spares used/,/^Nets changed/p' $(@D)/reports/metal_eco.rpt

$(METAL_ECO_DIR)/%/final.def $(METAL_ECO_DIR)/%/final.v: $(METAL_ECO_DIR)/%/final.odb
	@test -f $@

# GDS merged as the flow merges it, a block's views beside the kit's
$(METAL_ECO_DIR)/%/lef.list: $(TECH_DIR)/lef.list FORCE
	@mkdir -p $(@D)
	@{ cat $<; $(foreach block,$(metal_eco_views_$*),echo $(abspath $(ENGINE_VIEWS)/$(block).lef);) } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(METAL_ECO_DIR)/%/gds.list: $(TECH_DIR)/gds.list FORCE
	@mkdir -p $(@D)
	@{ cat $<; $(foreach block,$(metal_eco_views_$*),echo $(abspath $(ENGINE_VIEWS)/$(block).gds);) } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(METAL_ECO_DIR)/%/final.gds: $(METAL_ECO_DIR)/%/final.def $(METAL_ECO_DIR)/%/lef.list $(METAL_ECO_DIR)/%/gds.list \
                              flow/scripts/merge_gds.py
	@echo "gds: $* after the metal ECO"
	@$(KLAYOUT_PYTHON) flow/scripts/merge_gds.py --def $< \
	    --lef-list $(@D)/lef.list --gds-list $(@D)/gds.list --top $* --out $@ \
	    > $(@D)/logs/gds.log 2>&1 || { tail -20 $(@D)/logs/gds.log; exit 1; }

# $(call metal_eco_test,LEVEL): ECO outputs of LEVEL judged by sign-off,
# with the signed layouts, views and hand-off proved unchanged around it
define metal_eco_test
	@mkdir -p $(METAL_ECO_DIR)
	@python3 scripts/eco_untouched.py record --root . --out $(METAL_ECO_DIR)/$(1).sums
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	    $(addprefix $(METAL_ECO_DIR)/$(1)/,synth.v final.odb final.gds)
	signoff run signoff/$(1).eco_test.toml --only $(METAL_ECO_CHECKS) -j $(METAL_ECO_JOBS) \
	    --out build/signoff/$(1).eco_test; status=$$?; \
	 python3 scripts/eco_untouched.py compare --root . --sums $(METAL_ECO_DIR)/$(1).sums && exit $$status
endef

eco-test-engine:
	$(call metal_eco_test,$(ENGINE))

eco-test-top:
	$(call metal_eco_test,$(TOP))

# ===========================================================================
# Review cases
# ===========================================================================
# Changes that the stage must refuse, each with its own message, leaving
# no database behind: a kind that no spare within reach has, a kind that
# does not exist, and an output folder inside the level's build folder
METAL_ECO_REFUSED := $(METAL_ECO_DIR)/refused

# $(call metal_eco_refused,NAME,CHANGE,OUT,MESSAGE)
define metal_eco_refused
	@rm -rf $(METAL_ECO_REFUSED)/$(1) && mkdir -p $(METAL_ECO_REFUSED)/$(1)
	@if FLOW_TECH=$(abspath $(TECH_TCL)) FLOW_SETTINGS=$(abspath $(ENGINE_SETTINGS)) \
	    $(metal_eco_env_$(ENGINE)) FLOW_IN=$(abspath $(METAL_ECO_DIR)/$(ENGINE)/start.odb) \
	    FLOW_CHANGE=$(abspath $(2)) FLOW_OUT=$(abspath $(3)) \
	    $(LAYOUT) flow/scripts/metal_eco.tcl > $(METAL_ECO_REFUSED)/$(1)/run.log 2>&1; then \
	   echo "metal ECO: $(1) was not refused, see $(METAL_ECO_REFUSED)/$(1)/run.log"; exit 1; \
	 fi
	@grep -q "Error: metal ECO refused: .*$(4)" $(METAL_ECO_REFUSED)/$(1)/run.log \
	 || { tail -5 $(METAL_ECO_REFUSED)/$(1)/run.log; echo "metal ECO: $(1) failed without its refusal"; exit 1; }
	@test ! -e $(3)/final.odb || { echo "metal ECO: $(1) wrote a database"; exit 1; }
	@grep "Error: metal ECO refused" $(METAL_ECO_REFUSED)/$(1)/run.log
	@echo "metal ECO: $(1) refused as expected"
endef

eco-refusal-test: $(METAL_ECO_DIR)/$(ENGINE)/start.odb
	$(call metal_eco_refused,reach,$(METAL_ECO_CASES)/$(ENGINE).reach.change,$(METAL_ECO_REFUSED)/reach,within)
	$(call metal_eco_refused,kind,$(METAL_ECO_CASES)/$(ENGINE).kind.change,$(METAL_ECO_REFUSED)/kind,does not hold)
	$(call metal_eco_refused,folder,$(METAL_ECO_CASES)/$(ENGINE).change,$(ENGINE_DIR)/metal_eco,signed database)
	@test ! -e $(ENGINE_DIR)/metal_eco || { echo "metal ECO: the refused run made $(ENGINE_DIR)/metal_eco"; exit 1; }

# The stage's own check of cells on a route that also moves a tie cell
# must fail, and name the cell
METAL_ECO_MOVED := $(METAL_ECO_DIR)/cells_selftest

eco-cells-selftest: $(METAL_ECO_DIR)/$(ENGINE)/start.odb
	@rm -rf $(METAL_ECO_MOVED) && mkdir -p $(METAL_ECO_MOVED)
	@if FLOW_TECH=$(abspath $(TECH_TCL)) FLOW_SETTINGS=$(abspath $(ENGINE_SETTINGS)) \
	    $(metal_eco_env_$(ENGINE)) FLOW_IN=$(abspath $(METAL_ECO_DIR)/$(ENGINE)/start.odb) \
	    FLOW_CHANGE=$(abspath $(METAL_ECO_CASES)/$(ENGINE).change) FLOW_OUT=$(abspath $(METAL_ECO_MOVED)) \
	    FLOW_ROUTE_OPTIONS="$(ROUTE_METAL_ONLY)" $(LAYOUT) $(METAL_ECO_CASES)/moved_cell.tcl \
	    > $(METAL_ECO_MOVED)/run.log 2>&1; then \
	   echo "metal ECO: a moved cell passed the stage, see $(METAL_ECO_MOVED)/run.log"; exit 1; \
	 fi
	@grep "Error: cell spare_c000_tielo_0 changed" $(METAL_ECO_MOVED)/run.log \
	 || { tail -5 $(METAL_ECO_MOVED)/run.log; echo "metal ECO: the stage failed without naming the moved cell"; exit 1; }
	@echo "metal ECO: the moved cell failed the stage as expected"

# A route that stops on DRT-1231 must be run again with the named net's
# wire destroyed, and the report must list the net
METAL_ECO_ACCESS := $(METAL_ECO_DIR)/access_selftest

eco-access-selftest: $(METAL_ECO_DIR)/$(ENGINE)/start.odb
	@rm -rf $(METAL_ECO_ACCESS) && mkdir -p $(METAL_ECO_ACCESS)
	@FLOW_TECH=$(abspath $(TECH_TCL)) FLOW_SETTINGS=$(abspath $(ENGINE_SETTINGS)) \
	 $(metal_eco_env_$(ENGINE)) FLOW_IN=$(abspath $(METAL_ECO_DIR)/$(ENGINE)/start.odb) \
	 FLOW_CHANGE=$(abspath $(METAL_ECO_CASES)/$(ENGINE).change) FLOW_OUT=$(abspath $(METAL_ECO_ACCESS)) \
	 FLOW_ROUTE_OPTIONS="$(ROUTE_METAL_ONLY)" $(LAYOUT) $(METAL_ECO_CASES)/access_stop.tcl \
	 > $(METAL_ECO_ACCESS)/run.log 2>&1 \
	 || { grep -E "Error|ERROR" $(METAL_ECO_ACCESS)/run.log | head; echo "metal ECO: no route after DRT-1231"; exit 1; }
	@sed -n '/^Nets routed again after DRT-1231/,/^$$/p' $(METAL_ECO_ACCESS)/reports/metal_eco.rpt \
	    > $(METAL_ECO_ACCESS)/retried.txt
	@cat $(METAL_ECO_ACCESS)/retried.txt
	@grep -q "^  u_splat_accum.frame_done$$" $(METAL_ECO_ACCESS)/retried.txt \
	 || { echo "metal ECO: the report does not list the net of DRT-1231"; exit 1; }
	@echo "metal ECO: routed again after DRT-1231 as expected"

# One tie cell taken out of the engine's ECO result must fail frozen on
# base_layers, and only that makes this target pass
METAL_ECO_TIE := $(METAL_ECO_DIR)/review_tie

eco-review-tie: $(METAL_ECO_DIR)/$(ENGINE)/final.odb
	@rm -rf $(METAL_ECO_TIE) && mkdir -p $(METAL_ECO_TIE)
	@cp $(METAL_ECO_DIR)/$(ENGINE)/start.def $(METAL_ECO_DIR)/$(ENGINE)/synth.v $(METAL_ECO_TIE)/
	@FLOW_TECH=$(abspath $(TECH_TCL)) FLOW_SETTINGS=$(abspath $(ENGINE_SETTINGS)) FLOW_SDC=$(abspath $(ENGINE_SDC)) \
	 FLOW_IN=$(abspath $(METAL_ECO_DIR)/$(ENGINE)/final.odb) FLOW_OUT=$(abspath $(METAL_ECO_TIE)) \
	 $(LAYOUT) $(METAL_ECO_CASES)/drop_tie.tcl > $(METAL_ECO_TIE)/drop_tie.log 2>&1 \
	 || { tail -20 $(METAL_ECO_TIE)/drop_tie.log; exit 1; }
	@grep "^dropped" $(METAL_ECO_TIE)/drop_tie.log
	-signoff run signoff/$(ENGINE).eco_test.toml --only frozen -D eco=$(METAL_ECO_TIE) \
	    --out build/signoff/$(ENGINE).eco_review_tie
	@python3 scripts/expect_signoff_fail.py --report build/signoff/$(ENGINE).eco_review_tie/report.json \
	    --check frozen --item base_layers

# The engine's ECO result against the synthesis of the unchanged RTL must
# fail equiv on the registers' next states, which shows that the test
# change reaches the layout
METAL_ECO_EQUIV := $(METAL_ECO_DIR)/review_equiv

eco-review-equiv: $(METAL_ECO_DIR)/$(ENGINE)/final.odb
	@rm -rf $(METAL_ECO_EQUIV) && mkdir -p $(METAL_ECO_EQUIV)
	@cp $(ENGINE_DIR)/synth.v $(METAL_ECO_EQUIV)/synth.v
	@cp $(addprefix $(METAL_ECO_DIR)/$(ENGINE)/,start.def final.def final.gds) $(METAL_ECO_EQUIV)/
	-signoff run signoff/$(ENGINE).eco_test.toml --only equiv -D eco=$(METAL_ECO_EQUIV) \
	    --out build/signoff/$(ENGINE).eco_review_equiv
	@python3 scripts/expect_signoff_fail.py --report build/signoff/$(ENGINE).eco_review_equiv/report.json \
	    --check equiv --item registers

# The untouched check on a copy of the guarded files, one of which is
# changed between its two calls, must fail
METAL_ECO_GUARD := $(METAL_ECO_DIR)/untouched_selftest

eco-untouched-selftest:
	@rm -rf $(METAL_ECO_GUARD) && mkdir -p $(METAL_ECO_GUARD)/build
	@python3 scripts/eco_untouched.py copy --root . --to $(METAL_ECO_GUARD)
	@python3 scripts/eco_untouched.py record --root $(METAL_ECO_GUARD) --out $(METAL_ECO_GUARD)/sums
	@python3 scripts/eco_untouched.py compare --root $(METAL_ECO_GUARD) --sums $(METAL_ECO_GUARD)/sums
	@printf '\n' >> $(METAL_ECO_GUARD)/build/$(ENGINE)/final.def
	@if python3 scripts/eco_untouched.py compare --root $(METAL_ECO_GUARD) --sums $(METAL_ECO_GUARD)/sums \
	      > $(METAL_ECO_GUARD)/bad.log 2>&1; then \
	   cat $(METAL_ECO_GUARD)/bad.log; echo "untouched check: a changed final DEF passed"; exit 1; \
	 fi
	@cat $(METAL_ECO_GUARD)/bad.log
	@grep -q "build/$(ENGINE)/final.def" $(METAL_ECO_GUARD)/bad.log
	@rm -rf $(METAL_ECO_GUARD)/build
	@echo "untouched check: failed on the changed copy as expected"
