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

# ----------------------------------------------------------------------------
# Testbench build with the sign-off command's options: poppy verilate, C++ at -O1
# ----------------------------------------------------------------------------
# The options are those of the command's own bench build, without its probe
# and with the project's cell models. The C++ make takes no -j of its own and
# shares the jobserver of the make call that runs it.
BENCH_SIM         = $(SIM_TOOL) verilate
BENCH_SIM_OPTIONS = --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
                    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
                    --cc --main --exe --prefix Vbench -o bench \
                    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000
BENCH_CXX_OPTIONS = OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=

# run_bench_build DIR TOP TIMESCALE: sources in DIR/files.f, binary DIR/obj/bench
run_bench_build = $(BENCH_SIM) $(BENCH_SIM_OPTIONS) --timescale $(3) --Mdir $(1)/obj \
    --top-module $(2) -f $(1)/files.f > $(1)/build.log 2>&1 \
  && $(MAKE) -s --no-print-directory -C $(1)/obj -f Vbench.mk $(BENCH_CXX_OPTIONS) > $(1)/compile.log 2>&1

# run_bench DIR PLUSARGS, with the command's limits and seed
run_bench = prlimit --fsize=50000000 --core=0 --stack=1000000000 $(1)/obj/bench +verilator+seed+1 $(2)

# Tool versions as each prints them, for the run records.
tool_versions = { $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version; } 2>&1
