# ============================================================================
# tools.mk  Tool commands for synthesis, layout, simulation and equivalence
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis: gatesyn, driven by tools/synth.tcl and the exported settings
# ----------------------------------------------------------------------------
SYNTH_TOOL    = gatesyn
SYNTH_SCRIPT  = tools/synth.tcl
run_synthesis = $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1) 2>&1

# ----------------------------------------------------------------------------
# Layout: laypnr, which runs the OpenROAD scripts of flow/scripts
# ----------------------------------------------------------------------------
# run_layout LOG SCRIPT
LAYOUT_TOOL   = laypnr
run_layout    = $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(THREADS) -log $(1) $(2) > /dev/null

# Procedures that hold laypnr's own commands, which the layout scripts call
export LAYOUT_HOOKS = tools/layout_hooks.tcl

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------
SIM_TOOL      = poppy
run_sim       = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)
EQUIV_TOOL    = eqcheck
run_equiv     = $(EQUIV_TOOL) --config $(1)

# Tool versions as each prints them, for the run records.
tool_versions = { $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version; } 2>&1
