# ---------------------------------------------------------------------------
# rc_trace.mk
# Nets behind the estimate's misses against extraction
# ---------------------------------------------------------------------------
# Reads the routed databases as they stand and rebuilds nothing.  Works
# included from the Makefile or given after it with -f.

RC_TRACE_DIR           ?= build/rc_trace
RC_TRACE_ENGINE_ENDS   ?= u_gauss_l0.l1_value[14]$$_DFFE_PP_/D,u_gauss_l0.l1_value[15]$$_DFFE_PP_/D
RC_TRACE_TOP_ENDS      ?= u_config_decoder.status_cfg_errors[6]$$_DFFE_PP0P_/D,u_grid_sequencer.divide_stage[9][84]$$_DFF_P_/D,u_grid_sequencer.divide_stage[9][85]$$_DFF_P_/D,u_grid_sequencer.divide_stage[9][86]$$_DFF_P_/D

.PHONY: rc-trace rc-trace-engine rc-trace-top

rc-trace: rc-trace-engine rc-trace-top

# $(call rc_trace_run,LEVEL,FOLDER,LIBS,ENDPOINTS): both databases' nets,
# the final one's paths, then the report in FOLDER/../LEVEL.rpt
define rc_trace_run
	@mkdir -p $(RC_TRACE_DIR)/$(1)
	@echo "rc-trace: $(1)"
	@for stage in global_route final; do \
	   mode=nets; [ $$stage = final ] && mode=paths; \
	   env TRACE_TECH=$(abspath $(TECH_TCL)) TRACE_LEVEL=$(1) TRACE_DB=$(2)/$$stage.odb TRACE_MODE=$$mode \
	       TRACE_WORK=$(RC_TRACE_DIR)/$(1) TRACE_SDC=constraints/$(1)/func.sdc TRACE_LIBS="$(3)" \
	       TRACE_LAYER_RC=flow/$(1)/layer_rc.tcl TRACE_ENDPOINTS='$(4)' \
	       $(LAYOUT) scripts/rc_trace.tcl > $(RC_TRACE_DIR)/$(1)/$$stage.log 2>&1 \
	   || { grep Error $(RC_TRACE_DIR)/$(1)/$$stage.log; exit 1; }; \
	   grep -q '^rc_trace: ' $(RC_TRACE_DIR)/$(1)/$$stage.log \
	   || { echo "rc-trace: $$stage of $(1) ended without its files"; exit 1; }; \
	 done
	@$(or $(PYTHON),python3) scripts/rc_trace.py --work $(RC_TRACE_DIR)/$(1) --level $(1) \
	    --def $(2)/final.def > $(RC_TRACE_DIR)/$(1).rpt \
	 || { cat $(RC_TRACE_DIR)/$(1).rpt; exit 1; }
	@echo "rc-trace: report $(RC_TRACE_DIR)/$(1).rpt"
endef

rc-trace-engine:
	$(call rc_trace_run,$(ENGINE),$(ENGINE_DIR),,$(RC_TRACE_ENGINE_ENDS))

rc-trace-top:
	$(call rc_trace_run,$(TOP),$(TOP_DIR),$(ENGINE_VIEWS)/$(ENGINE)_slow.lib,$(RC_TRACE_TOP_ENDS))
