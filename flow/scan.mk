# ============================================================================
# scan.mk  Scan stitch stage and the project's own netlist checks
# ============================================================================

include tools/checks.mk

comma := ,
empty :=
space := $(empty) $(empty)

SCAN = build/scan

.PHONY: stitch scan-flush scan-flush-cases reset-x reset-x-cases check-slvt eqcheck-cases \
        eqcheck eqcheck-synth eqcheck-final

# ============================================================================
# Settings
# ============================================================================
# Chains, the width in um of a serpentine lane inside a chain's strip, and
# the most pins that one net of the scan enable tree may drive
export SCAN_CHAINS        = 32
export SCAN_LANE_WIDTH    = 3
export SCAN_ENABLE_FANOUT = 64
SCAN_THREADS            = 4
SLVT_LIMIT              = 35
EQUIV_REMOVED_PORTS     = scan_out
EQUIV_CONSTANTS         = scan_en: 0
EQUIV_WALL_SECONDS      = 1200

# ============================================================================
# Stitch stage
# ============================================================================
STITCH_VARS = SCAN_CHAINS SCAN_LANE_WIDTH SCAN_ENABLE_FANOUT
STITCH_SCRIPTS = flow/scripts/scan_stitch.tcl flow/scripts/scan_procs.tcl flow/scripts/libraries.tcl flow/scripts/checks.tcl $(LAYOUT_HOOKS)

$(eval $(call stamp_rule,stitch,$(B)/3_place.odb $(FUNC_SDC) $(STITCH_SCRIPTS),$(LIBRARY_VARS) $(STITCH_VARS)))
$(eval $(call layout_stage,stitch,flow/scripts/scan_stitch.tcl,$(B)/3_place.odb,$(B)/3_2_stitch.odb))
$(B)/3_2_stitch.odb: private THREADS = $(SCAN_THREADS)

STITCH_NETLIST  = $(B)/3_2_stitch.v
SCAN_CHAIN_FILE = $(REPORTS)/scan_chains.txt
$(STITCH_NETLIST) $(B)/3_2_stitch.def $(SCAN_CHAIN_FILE): $(B)/3_2_stitch.odb ;

stitch: $(B)/3_2_stitch.odb

# The stitched netlist, which the first proof below reads
LAST_NETLIST = $(STITCH_NETLIST)

# The clock tree stage orders each chain again, leaf by leaf, and writes its
# own chain file. The flush reads the final netlist with that file.
export SCAN_ORDER_FILE = $(REPORTS)/4_cts_scan_chains.txt
FLUSH_NETLIST    = $(B)/6_final.v
FLUSH_CHAIN_FILE = $(SCAN_ORDER_FILE)

# ============================================================================
# Cell models for netlist simulation
# ============================================================================
# The kit models regular Vt cells alone. The other flavours behave alike and
# get renamed copies, made at run time outside the repository.
CELL_MODELS = $(filter-out %/dff.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))

$(SCAN)/cells/models.f: $(CELL_MODELS)
	@mkdir -p $(@D)
	@test -n "$(CELL_MODELS)" || { echo "cell models: none under $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	for flavour in $(VT_TAGS); do \
	  for model in $(CELL_MODELS); do \
	    copy=$(@D)/$${flavour}_$$(basename $$model); \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $$copy || exit 1; \
	    echo $$copy; \
	  done; \
	done > $@

# ============================================================================
# Scan flush
# ============================================================================
# $(call flush_files,CHAIN_FILE,NETLIST,DIR): probe include and file list
flush_files = python3 scripts/scan_chain_probe.py $(1) -o $(3)/scan_chains.svh \
  && { echo +incdir+$(3); cat $(SCAN)/cells/models.f; ls macros/*.sv; echo $(2); echo tb/tb_scan_flush.sv; } \
  > $(3)/files.f

FLUSH_INPUTS = $(FLUSH_NETLIST) $(FLUSH_CHAIN_FILE) $(SCAN)/cells/models.f \
               tb/tb_scan_flush.sv scripts/scan_chain_probe.py

scan-flush: $(FLUSH_INPUTS)
	@mkdir -p $(SCAN)/flush
	$(call flush_files,$(FLUSH_CHAIN_FILE),$(FLUSH_NETLIST),$(SCAN)/flush)
	$(call run_sim_netlist,$(SCAN)/flush/files.f,tb_scan_flush,$(SCAN)/flush/sim.log) \
	  || { tail -25 $(SCAN)/flush/sim.log; exit 1; }
	grep '^scan-flush:' $(SCAN)/flush/sim.log
	grep -qx 'scan-flush: PASS' $(SCAN)/flush/sim.log

# Each case edits the chain file (*.chains.awk) or the netlist
# (*.netlist.awk) and must fail the flush with mismatches.
SCAN_CASES = $(wildcard tests/cases/scan/*.awk)

scan-flush-cases: $(FLUSH_INPUTS) $(SCAN_CASES)
	@test -n "$(SCAN_CASES)" || { echo "scan-flush-cases: no cases"; exit 1; }
	@for case in $(SCAN_CASES); do \
	  name=$$(basename $$case .awk); \
	  dir=$(SCAN)/case_$$name; \
	  mkdir -p $$dir; \
	  chains=$(FLUSH_CHAIN_FILE); \
	  netlist=$(FLUSH_NETLIST); \
	  case $$case in \
	    *.chains.awk)  chains=$$dir/scan_chains.txt; awk -f $$case $(FLUSH_CHAIN_FILE) > $$chains ;; \
	    *.netlist.awk) netlist=$$dir/netlist.v; awk -f $$case $(FLUSH_CHAIN_FILE) $(FLUSH_NETLIST) > $$netlist ;; \
	    *) false ;; \
	  esac || { echo "scan-flush-cases: $$name could not be applied"; exit 1; }; \
	  $(call flush_files,$$chains,$$netlist,$$dir) || exit 1; \
	  if $(call run_sim_netlist,$$dir/files.f,tb_scan_flush,$$dir/sim.log); then \
	    echo "scan-flush-cases: $$name passed the flush, but must fail"; exit 1; \
	  fi; \
	  grep -q '^scan-flush: mismatch' $$dir/sim.log && grep -q 'scan-flush: FAIL' $$dir/sim.log \
	    || { echo "scan-flush-cases: $$name did not fail on a mismatch"; tail -5 $$dir/sim.log; exit 1; }; \
	  echo "scan-flush-cases: $$name fails as it must: $$(grep -m1 '^scan-flush: mismatch' $$dir/sim.log)"; \
	done

# ============================================================================
# Reset from an unknown start
# ============================================================================
RESET_X_FILES = $(wildcard macros/*.sv) $(wildcard tb/cells/*.sv) tb/tb_reset_x.sv

reset-x: $(RTL_FILES) $(RESET_X_FILES)
	@mkdir -p $(SCAN)/reset_x
	printf '%s\n' $(RTL_FILES) $(RESET_X_FILES) > $(SCAN)/reset_x/files.f
	$(call run_sim_four_state,$(SCAN)/reset_x/files.f,tb_reset_x,$(SCAN)/reset_x/sim.log) \
	  || { tail -25 $(SCAN)/reset_x/sim.log; exit 1; }
	grep '^reset-x:' $(SCAN)/reset_x/sim.log
	grep -qx 'reset-x: PASS' $(SCAN)/reset_x/sim.log

# Each patch is applied to a copy of the RTL and must make the check fail.
RESET_X_CASES = $(wildcard tests/cases/reset_x/*.patch)

reset-x-cases: $(RTL_FILES) $(RESET_X_FILES) $(RESET_X_CASES)
	@test -n "$(RESET_X_CASES)" || { echo "reset-x-cases: no cases"; exit 1; }
	@for case in $(RESET_X_CASES); do \
	  name=$$(basename $$case .patch); \
	  dir=$(SCAN)/reset_x_$$name; \
	  rm -rf $$dir; \
	  mkdir -p $$dir; \
	  cp -r rtl $$dir/ && patch -s -p1 -d $$dir < $$case \
	    || { echo "reset-x-cases: $$name does not apply"; exit 1; }; \
	  { printf '%s\n' $(RTL_FILES) | sed "s|^|$$dir/|"; printf '%s\n' $(RESET_X_FILES); } > $$dir/files.f; \
	  if $(call run_sim_four_state,$$dir/files.f,tb_reset_x,$$dir/sim.log); then \
	    echo "reset-x-cases: $$name passed, but must fail"; exit 1; \
	  fi; \
	  grep -q 'reset-x: FAIL, control outputs unknown' $$dir/sim.log \
	    || { echo "reset-x-cases: $$name did not fail on an unknown output"; tail -5 $$dir/sim.log; exit 1; }; \
	  echo "reset-x-cases: $$name fails as it must: $$(grep -m1 '^reset-x: .* control' $$dir/sim.log)"; \
	done

# ============================================================================
# SLVT share
# ============================================================================
# The share is that of the routed layout, after every repair and the ECO.
SLVT_DEF = $(B)/6_final.def
check-slvt: $(SLVT_DEF) scripts/check_slvt.py
	python3 scripts/check_slvt.py --limit $(SLVT_LIMIT) $(SLVT_DEF) | tee $(REPORTS)/check_slvt.txt
	python3 scripts/check_slvt.py --limit $(SLVT_LIMIT) tests/cases/slvt/over_limit.def \
	  > $(REPORTS)/check_slvt_over_limit.txt; test $$? -eq 1
	grep -q '^FAIL  SLVT share' $(REPORTS)/check_slvt_over_limit.txt
	@echo "check-slvt: the case over_limit fails, as it must"

# ============================================================================
# Equivalence with the RTL
# ============================================================================
# The scan enable is held low and the scan outputs are taken off both sides.
# The proof is guided by the stages of the synthesis run.
SYNTH_STAGES = $(REPORTS)/stages

EQUIV_INPUTS = scripts/strip_ports.py $(RTL_FILES)

eqcheck eqcheck-synth eqcheck-final eqcheck-cases: export EQUIV_JOB = $(call equiv_job,inputs/reference.v,inputs/netlist.v,inputs/stages)

eqcheck-synth: $(B)/1_synth.v $(EQUIV_INPUTS)
	$(call equiv_setup,$(B)/1_synth.v,$(SCAN)/equiv_synth)
	$(call equiv_run,$(SCAN)/equiv_synth) || { tail -5 $(SCAN)/equiv_synth/run.log; exit 1; }
	$(call equiv_verdict,$(SCAN)/equiv_synth)

eqcheck: $(LAST_NETLIST) $(EQUIV_INPUTS)
	$(call equiv_setup,$(LAST_NETLIST),$(SCAN)/equiv)
	$(call equiv_run,$(SCAN)/equiv) || { tail -5 $(SCAN)/equiv/run.log; exit 1; }
	$(call equiv_verdict,$(SCAN)/equiv)

# The routed netlist, without fill and taps, as the final stage writes it
FINAL_NETLIST = $(B)/6_final.v

eqcheck-final: $(FINAL_NETLIST) $(EQUIV_INPUTS)
	$(call equiv_setup,$(FINAL_NETLIST),$(SCAN)/equiv_final)
	$(call equiv_run,$(SCAN)/equiv_final) || { tail -5 $(SCAN)/equiv_final/run.log; exit 1; }
	$(call equiv_verdict,$(SCAN)/equiv_final)

# Each case edits the last netlist and must be found not equivalent
# (exit 1), not merely left without an answer.
EQUIV_CASES = $(wildcard tests/cases/eqcheck/*.awk)

eqcheck-cases: $(LAST_NETLIST) $(EQUIV_INPUTS) $(EQUIV_CASES)
	@test -n "$(EQUIV_CASES)" || { echo "eqcheck-cases: no cases"; exit 1; }
	@for case in $(EQUIV_CASES); do \
	  name=$$(basename $$case .awk); \
	  dir=$(SCAN)/equiv_case_$$name; \
	  $(call equiv_setup,$(LAST_NETLIST),$$dir) || exit 1; \
	  awk -f $$case $$dir/inputs/netlist.v > $$dir/inputs/edited.v \
	    && mv $$dir/inputs/edited.v $$dir/inputs/netlist.v \
	    || { echo "eqcheck-cases: $$name could not be applied"; exit 1; }; \
	  $(call equiv_run,$$dir); status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "eqcheck-cases: $$name ended with exit $$status, but must be found not equivalent"; exit 1; \
	  fi; \
	  echo "eqcheck-cases: $$name fails as it must: $$($(call equiv_difference,$$dir) | cut -c1-160)"; \
	done
