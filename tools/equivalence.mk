# ---------------------------------------------------------------------------
# equivalence.mk
# Stitched engine netlist proved equal to its RTL
# ---------------------------------------------------------------------------
# Included by flow/flow.mk after the engine's stage rules.

EQUIV_DIR       := $(ENGINE_DIR)/equiv
EQUIV_NETLIST   ?= $(ENGINE_DIR)/scan_stitch.v
EQUIV_HINTS     := $(ENGINE_DIR)/stages
EQUIV_JOB       := tools/eqcheck_job.py

# SRAMs are compared at their pins
EQUIV_BOXES     := RM_IHPSG13_1P_512x64_c2_bm_bist \
                   RM_IHPSG13_2P_512x32_c2_bm_bist

# Functional mode: scan enable and test mode held low.  The RTL ties the
# scan outputs low and the netlist drives them from the chains, so they
# leave both designs.
EQUIV_CLOCKS    := core_clk
EQUIV_CONSTANTS := scan_en=0 test_mode=0
EQUIV_REMOVED   := scan_out
EQUIV_WALL_S    := 900

.PHONY: engine-equiv
engine-equiv: $(EQUIV_DIR)/equiv.rpt
engine-ci: engine-equiv

# ===========================================================================
# Reference from the synthesized file list
# ===========================================================================
$(STAMPS)/equiv_ref.sha256: $(ENGINE_DIR)/rtl.f $(ENGINE_RTL) $(TECH_TCL) tools/equivalence.mk FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(EQUIV_DIR)/in/ref.v: $(STAMPS)/equiv_ref.sha256
	@mkdir -p $(@D)
	@echo "equivalence: reference of $(ENGINE)"
	@$(REFERENCE) --top $(ENGINE) --threads $(THREADS) \
	    $(addprefix --lib ,$(shell cat $(TECH_DIR)/slow.lib.list)) \
	    $(addprefix --blackbox ,$(EQUIV_BOXES)) \
	    $(addprefix --remove-port ,$(EQUIV_REMOVED)) \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $@ $$(cat $(ENGINE_DIR)/rtl.f) \
	    > $(EQUIV_DIR)/ref.log 2>&1 \
	 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# ===========================================================================
# Netlist copy and job
# ===========================================================================
$(EQUIV_DIR)/in/net.v: $(EQUIV_NETLIST) $(EQUIV_JOB)
	@mkdir -p $(@D)
	@python3 $(EQUIV_JOB) netlist $< $@ --remove-port $(EQUIV_REMOVED)

$(EQUIV_DIR)/job.yaml: $(EQUIV_JOB) $(TECH_TCL) $(ENGINE_DIR)/synth.v FORCE \
                        | $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v
	@mkdir -p $(@D)
	@python3 $(EQUIV_JOB) job -o $@ --top $(ENGINE) \
	    --golden $(EQUIV_DIR)/in/ref.v --candidate $(EQUIV_DIR)/in/net.v \
	    --boxes $(EQUIV_DIR)/in/ref.v.boxes --lib $$(cat $(TECH_DIR)/slow.lib.list) \
	    --clock $(EQUIV_CLOCKS) --constant $(EQUIV_CONSTANTS) --hints $(EQUIV_HINTS) \
	    --threads $(THREADS) --wall $(EQUIV_WALL_S)

# ===========================================================================
# Check
# ===========================================================================
# Only exit 0 passes.  Exit 1 is a difference; 2 (no answer, also a spent
# budget) to 5 (refused or could not run) fail as well.
$(EQUIV_DIR)/equiv.rpt: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/job.yaml
	@echo "equivalence: $(ENGINE) $(notdir $(EQUIV_NETLIST)) against its RTL"
	@rm -f $@ $(EQUIV_DIR)/report.json $(EQUIV_DIR)/eqcheck.log
	@start=$$(date +%s); \
	 ( cd "$$(realpath $(EQUIV_DIR))" && $(EQUIVALENCE) --config job.yaml ) > $(EQUIV_DIR)/run.log 2>&1; \
	 status=$$?; \
	 { echo "netlist   $(EQUIV_NETLIST)"; \
	   echo "exit      $$status"; \
	   echo "wall_s    $$(( $$(date +%s) - start ))"; \
	   grep -h 'Verdict:' $(EQUIV_DIR)/run.log | sed 's/.*Verdict: /verdict   /'; } > $@; \
	 cat $@; \
	 case $$status in \
	   0) grep -q '^verdict   EQUIVALENT' $@ || { echo "equivalence: exit 0 without a verdict line"; exit 1; } ;; \
	   1) echo "equivalence: not equivalent, see $(EQUIV_DIR)/run.log"; exit 1 ;; \
	   *) echo "equivalence: no verdict (exit $$status), see $(EQUIV_DIR)/run.log"; exit 1 ;; \
	 esac
