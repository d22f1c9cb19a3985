# ============================================================================
# checks.mk  Tool commands of the netlist and layout checks
# ============================================================================

# ----------------------------------------------------------------------------
# Simulation: poppy
# ----------------------------------------------------------------------------
# run_sim_netlist FILES TOP LOG
# A netlist starts from X with the kit's cell models, their timing off.
run_sim_netlist = $(SIM_TOOL) sim -nospecify --threads $(SCAN_THREADS) -f $(1) --top $(2) --seed 1 > $(3) 2>&1

# run_sim_four_state FILES TOP LOG
# Registers start at X, with the RTL's own assertions on
run_sim_four_state = $(SIM_TOOL) sim --threads $(SCAN_THREADS) -f $(1) --top $(2) --seed 1 > $(3) 2>&1

# ----------------------------------------------------------------------------
# Equivalence: gatesyn writes the reference, eqcheck proves the netlist
# ----------------------------------------------------------------------------
# run_equiv_reference OUTPUT LOG
run_equiv_reference = $(SYNTH_TOOL) ref --top $(DESIGN) \
  $(foreach lib,$(SLOW_LIB_FILES) $(MACRO_LIB_FILES),--lib $(lib)) \
  $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) \
  --findings $(1).findings -o $(1) $(RTL_FILES) > $(2) 2>&1

# equiv_job REFERENCE NETLIST STAGES: job file lines, paths relative to the
# run folder. The stages of the synthesis run guide the proof. Without them
# the stitched netlist got no answer in 9 minutes, against 35 s with them.
define equiv_job
input_paths:
  - ['$(1)', '$(1).boxes']
  - ['$(2)', '$(1).boxes']
hints: ['$(3)']
verilog_design1_top: $(DESIGN)
verilog_design2_top: $(DESIGN)
liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIB_FILES) $(MACRO_LIB_FILES)))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk]
constants: {$(EQUIV_CONSTANTS)}
report_json: report.json
log_file: equiv.log
budget_wall_s: $(EQUIV_WALL_SECONDS)
endef

# equiv_setup NETLIST DIR: reference, stages, netlist copy and job file.
# eqcheck refuses linked paths and inputs in its own folder, so all of them
# are copied one folder below the run folder.
equiv_setup = test -f $(SYNTH_STAGES)/ladder.txt \
    || { echo "eqcheck: no stages of the synthesis run in $(SYNTH_STAGES)"; exit 1; }; \
  rm -rf $(2) && mkdir -p $(2)/inputs \
  && cp -r $(SYNTH_STAGES) $(2)/inputs/stages \
  && { $(call run_equiv_reference,$(2)/inputs/reference.v,$(2)/reference.log) \
       || { tail -20 $(2)/reference.log; exit 1; }; } \
  && python3 scripts/strip_ports.py $(1) --top $(DESIGN) $(addprefix --port ,$(EQUIV_REMOVED_PORTS)) \
       -o $(2)/inputs/netlist.v \
  && printf '%s\n' "$$EQUIV_JOB" > $(2)/job.yaml

# equiv_run DIR: exit 0 equivalent, 1 not equivalent, 2 no answer
equiv_run = (cd $$(realpath $(1)) && $(call run_equiv,job.yaml) > run.log 2>&1)

# Lines of the run log: the verdict, and the first point that differs
equiv_verdict    = grep -m1 'Verdict' $(1)/run.log
equiv_difference = grep -m1 'Found difference' $(1)/run.log

# ----------------------------------------------------------------------------
# Wiring: laypnr's check_wiring on the routed database
# ----------------------------------------------------------------------------
# run_wiring_check DB REPORT LOG
# Opens, dead ends, rings and joints by metal alone. The report gets one
# line, "wiring: N faults", and the log lists each fault. A report left
# from an earlier run is removed first, so a crash leaves none.
run_wiring_check = rm -f $(2) && printf '%s\n' 'read_db $(1)' 'set faults [check_wiring -verbose]' \
    'set report [open $(2) w]' 'puts $$report "wiring: $$faults faults"' 'close $$report' > $(2).tcl \
  && $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(SCAN_THREADS) -log $(3) $(2).tcl > /dev/null
