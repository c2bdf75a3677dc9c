# ---------------------------------------------------------------------------
# tools.mk
# Tool commands for synthesis, layout, simulation and equivalence
# ---------------------------------------------------------------------------
# Every rule outside tools/ calls the tools through these variables.

THREADS       := 4

# Synthesis: SYNTHESIZE TOP TECH_TCL SETTINGS SDC OUT_DIR FILE_LIST
SYNTHESIZE    := gatesyn tools/synth.tcl

# Synthesis with units kept, one thread: SYNTHESIZE_UNITS as above, then UNITS..
SYNTHESIZE_UNITS := gatesyn tools/synth_units.tcl

# Layout: LAYOUT SCRIPT, with the stage's inputs in FLOW_* variables
LAYOUT        := laypnr -exit -no_splash -threads $(THREADS)

# Detailed routing of a metal-only ECO (FLOW_ROUTE_OPTIONS): antennas are
# cured by metal bridges alone, so that the router adds no repeater
ROUTE_METAL_ONLY := -bridge_antennas

# Simulation and equivalence, with the word-level reference of the RTL
SIMULATE      := poppy sim
EQUIVALENCE   := eqcheck
REFERENCE     := gatesyn ref

# Versions, for the run records
TOOL_VERSIONS := gatesyn laypnr poppy eqcheck

# ===========================================================================
# Installed tools
# ===========================================================================
# The four tools come with the machine: each must answer with its version.
.PHONY: tools-check
tools-check:
	@for tool in $(TOOL_VERSIONS); do \
	   version=$$($$tool --version 2>&1) || { echo "tools: $$tool is missing or gave no version"; exit 1; }; \
	   printf '%s\n' "$$version" | head -1; \
	 done
