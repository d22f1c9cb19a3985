# ============================================================================
# Makefile  Build and check flow of adamite_ca
# ============================================================================

include flow/settings.mk
include tools/tools.mk

SHELL   := /bin/bash
.SHELLFLAGS := -o pipefail -c
B       := build/flow
STAMPS  := $(B)/stamps
LOGS    := $(B)/logs
REPORTS := $(B)/reports
CONFIG  := signoff/$(DESIGN).toml
SIGNOFF_OUT := build/signoff

# RTL sources as design.json lists them.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export RTL_FILES

.PHONY: all synth floorplan pdn scan_swap place ir picture early check-floorplan \
        check-route check-route-cases bench extra-bench extra-bench-cases bench-sweep bench-sweep-cases \
        mutants coverage miss-sizes miss-sizes-cases model ci \
        clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# ============================================================================
# Content stamps
# ============================================================================
# A stage reruns when the content of its inputs or the value of its settings
# changes, never on a date alone: its stamp file is rewritten only then.
# $(call stamp_rule,STAGE,FILES,VARIABLES)
define stamp_rule
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D) $(LOGS) $(REPORTS)
	@{ sha256sum $(2); printf '%s\n' $(foreach v,$(3),'$(v)=$$($(v))'); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

LIBRARY_VARS = TECH_LEF SC_LEF MACRO_LEF_FILES SLOW_LIB_FILES FAST_LIB_FILES MACRO_LIB_FILES \
               DONT_USE_CELLS THREADS

# ============================================================================
# Synthesis
# ============================================================================
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT)
$(eval $(call stamp_rule,synth,$(SYNTH_INPUTS),$(LIBRARY_VARS) SYNTH_DONT_USE_CELLS SYNTH_EFFORT DESIGN))

$(B)/1_synth.v: $(STAMPS)/synth.sha
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files (design.json)"; exit 1; }
	SYNTH_DIR=$(REPORTS) SYNTH_SDC=$(FUNC_SDC) SYNTH_NETLIST=$@ \
	  $(call run_synthesis,$(LOGS)/1_synth.log) || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(LOGS)/1_synth.log

synth: $(B)/1_synth.v

# ============================================================================
# Layout stages
# ============================================================================
# $(call layout_stage,STAGE,SCRIPT,INPUT,OUTPUT)
define layout_stage
$(4): $(STAMPS)/$(1).sha
	STAGE_IN=$(3) STAGE_DB=$(4) STAGE_DEF=$(basename $(4)).def REPORT_DIR=$(REPORTS) \
	  SYNTH_NETLIST=$(B)/1_synth.v \
	  $$(call run_layout,$(LOGS)/$(notdir $(basename $(4))).log,$(2)) \
	  || { grep -E 'ERROR|Error' $(LOGS)/$(notdir $(basename $(4))).log | head -20; exit 1; }
endef

FLOORPLAN_VARS = CORE_UTILIZATION CORE_ASPECT CORE_MARGIN CORE_WIDTH CORE_HEIGHT SITE TAP_CELL TAP_DISTANCE MACRO_HALO \
                 TAP_AREA_SHARE FIELD_COLUMNS FIELD_ROWS WAY_CHANNEL \
                 STATION_CHANNEL COLUMN_GAP ROW_GAP FIELD_EAST_SPACE FIELD_SOUTH_SPACE \
                 DATA_WAY_PATTERN DATA_HALF_PATTERN DATA_WEST_HALF TAG_WAY_PATTERN TAG_CHANNEL TAG_PAIR_GAP \
                 TAG_EAST_SPACE PIN_LAYERS_NS PIN_LAYERS_EW RING_PIN_LAYER \
                 HEAD_PATTERN HEAD_DEPTH HALF_DATA_PATTERN \
                 STATION_PATTERN PORT_REGISTER_REACH PORT_REGION_STEP
PDN_VARS       = PDN_STRAP_PITCH_M5 PDN_STRAP_PITCH_M6 PDN_MESH_PITCH \
                 PDN_MACRO_PITCH_M5 PDN_MACRO_PITCH_M7 PDN_MACRO_PIN_CLEARANCE
PLACE_VARS     = ROUTING_LAYERS ROUTING_ADJUSTMENT CLOCK_LAYERS PLACE_DENSITY HOLD_MARGIN \
                 PORT_REGISTER_REACH CORE_MARGIN REPAIR_AREA_PER_PERIOD REPAIR_EFFORT

FLOORPLAN_SCRIPTS = flow/scripts/floorplan.tcl flow/scripts/geometry.tcl flow/scripts/libraries.tcl

$(eval $(call stamp_rule,floorplan,$(B)/1_synth.v $(FUNC_SDC) $(FLOORPLAN_SCRIPTS),$(LIBRARY_VARS) $(FLOORPLAN_VARS)))
$(eval $(call layout_stage,floorplan,flow/scripts/floorplan.tcl,,$(B)/2_1_floorplan.odb))

$(eval $(call stamp_rule,pdn,$(B)/2_1_floorplan.odb flow/scripts/pdn.tcl,$(PDN_VARS)))
$(eval $(call layout_stage,pdn,flow/scripts/pdn.tcl,$(B)/2_1_floorplan.odb,$(B)/2_2_pdn.odb))

$(eval $(call stamp_rule,scan_swap,$(B)/2_2_pdn.odb flow/scripts/scan_swap.tcl flow/scripts/checks.tcl,))
$(eval $(call layout_stage,scan_swap,flow/scripts/scan_swap.tcl,$(B)/2_2_pdn.odb,$(B)/2_3_scan.odb))

$(eval $(call stamp_rule,place,$(B)/2_3_scan.odb $(FUNC_SDC) flow/scripts/place.tcl flow/scripts/libraries.tcl flow/scripts/checks.tcl $(LAYOUT_HOOKS),$(LIBRARY_VARS) $(PLACE_VARS)))
$(eval $(call layout_stage,place,flow/scripts/place.tcl,$(B)/2_3_scan.odb,$(B)/3_place.odb))

# Static IR drop once the clock tree is built, against the block's 2% share.
# Before the tree a clock gate drives all its registers and draws their whole
# clock current at one point of its rail, which no built layout does.
IR_VARS = IR_ACTIVITY IR_MACRO_MW IR_SUPPLY_V IR_LIMIT_PCT
$(eval $(call stamp_rule,ir,$(B)/4_cts.odb $(FUNC_SDC) flow/scripts/ir.tcl flow/scripts/libraries.tcl,$(LIBRARY_VARS) $(IR_VARS)))
$(REPORTS)/4_ir.txt: $(STAMPS)/ir.sha
	STAGE_IN=$(B)/4_cts.odb REPORT_DIR=$(REPORTS) \
	  $(call run_layout,$(LOGS)/4_ir.log,flow/scripts/ir.tcl) \
	  || { grep -E '^ir:|ERROR|Error' $(LOGS)/4_ir.log | head -20; exit 1; }
	grep '^ir:' $(LOGS)/4_ir.log | tee $@

# Scan stitching after placement and the netlist checks of scan and reset.
include flow/scan.mk
include flow/backend.mk

floorplan: $(B)/2_1_floorplan.odb
pdn:       $(B)/2_2_pdn.odb
scan_swap: $(B)/2_3_scan.odb
place:     $(B)/3_place.odb
ir:        $(REPORTS)/4_ir.txt

# Layout picture from the placed DEF; the router's own tool draws none.
picture: $(B)/3_place.png
$(B)/3_place.png: $(B)/3_place.odb flow/scripts/picture.tcl
	STAGE_DEF=$(B)/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/scripts/picture.tcl > $(LOGS)/picture.log 2>&1

# ============================================================================
# Checks
# ============================================================================
early: $(B)/3_place.odb
	signoff run $(CONFIG) --early $(B)/3_place.def --out $(SIGNOFF_OUT)/early

# The check must pass on the placed layout and fail each case of its own
# under tests/cases/check_floorplan on exactly the rule that the case breaks.
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --def $(B)/3_place.def \
  --start-def $(B)/2_3_scan.def --lef $(SC_LEF) $(MACRO_LEF_FILES)
check-floorplan: $(B)/3_place.odb
	$(CHECK_FLOORPLAN) --settings flow/settings.mk | tee $(REPORTS)/check_floorplan.txt
	$(CHECK_FLOORPLAN) --settings flow/settings.mk tests/cases/check_floorplan/signal_on_m8.mk \
	  > $(REPORTS)/check_floorplan_signal_on_m8.txt; test $$? -eq 1
	grep -c '^FAIL' $(REPORTS)/check_floorplan_signal_on_m8.txt | grep -qx 1
	grep -q '^FAIL  routing layers' $(REPORTS)/check_floorplan_signal_on_m8.txt
	@echo "check-floorplan: the case signal_on_m8 fails on routing layers alone, as it must"

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------
# Router markers, nets without wire, opens of the wiring, antennas and the
# worst slack of each mode fail unless signoff/pending lists them. The
# timing ECO routes last, so its database, report and log are judged.
ROUTED        = $(B)/5_3_eco
ROUTED_WIRING = $(REPORTS)/5_3_eco_wiring.txt
$(ROUTED_WIRING): $(ROUTED).odb
	$(call run_wiring_check,$<,$@,$(LOGS)/5_3_eco_wiring.log)
	@cat $@

CHECK_ROUTE = python3 scripts/check_route.py --design $(DESIGN)
check-route: $(B)/6_final.odb $(ROUTED_WIRING) check-route-cases
	$(CHECK_ROUTE) --drc $(REPORTS)/5_3_eco_drc.rpt --stage-log $(LOGS)/5_3_eco.log \
	  --wiring $(ROUTED_WIRING) --def $(ROUTED).def \
	  --slack func=$(REPORTS)/6_final_wns.txt --slack shift=$(REPORTS)/6_final_wns_shift.txt \
	  --pending signoff/pending | tee $(REPORTS)/check_route.txt

# Each case replaces files of the clean set in base/ (and removes those
# that its expect file names) and must fail on exactly the rule that it
# expects, or be passed as open where a row of its pending file lists it.
ROUTE_CASES = $(filter-out base,$(notdir $(wildcard tests/cases/check_route/*)))
ROUTE_CASE_DIR = $(REPORTS)/check_route_cases

check-route-cases: scripts/check_route.py
	@rm -rf $(ROUTE_CASE_DIR) && mkdir -p $(ROUTE_CASE_DIR)
	@test -n "$(ROUTE_CASES)" || { echo "check-route-cases: no cases"; exit 1; }
	@for name in base $(ROUTE_CASES); do \
	  dir=$(ROUTE_CASE_DIR)/$$name; \
	  cp -r tests/cases/check_route/base $$dir || exit 1; \
	  expect="pass"; \
	  if [ $$name != base ]; then \
	    cp tests/cases/check_route/$$name/* $$dir/ || exit 1; \
	    expect=$$(head -1 $$dir/expect); \
	    for file in $$(sed -n 's/^remove //p' $$dir/expect); do rm $$dir/$$file || exit 1; done; \
	  fi; \
	  (cd $$dir && python3 $(CURDIR)/scripts/check_route.py --design $(DESIGN) --drc drc.rpt \
	    --stage-log route.log --wiring wiring.txt --def route.def \
	    --slack func=func.txt --slack shift=shift.txt --pending pending) > $$dir/report.txt; \
	  status=$$?; \
	  fails=$$(grep '^FAIL' $$dir/report.txt); \
	  case "$$expect" in \
	    pass)   test $$status -eq 0 -a -z "$$fails" ;; \
	    fail\ *) test $$status -eq 1 -a "$$(grep -c '^FAIL' $$dir/report.txt)" -eq 1 \
	              && grep -q "^FAIL  $${expect#fail }  *" $$dir/report.txt ;; \
	    open\ *) test $$status -eq 0 -a -z "$$fails" \
	              && grep -q "^OPEN  $${expect#open }  *" $$dir/report.txt ;; \
	    *)      false ;; \
	  esac || { echo "check-route-cases: $$name did not end as '$$expect' (exit $$status)"; \
	            cat $$dir/report.txt; exit 1; }; \
	  echo "check-route-cases: $$name ends as '$$expect': $$(grep -m1 -E '^(FAIL|OPEN)' $$dir/report.txt \
	    || tail -1 $$dir/report.txt)"; \
	done

# ----------------------------------------------------------------------------
# Sign-off groups
# ----------------------------------------------------------------------------
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

# ----------------------------------------------------------------------------
# Directed cases
# ----------------------------------------------------------------------------
# The bench of the configuration's [[extra_bench]] table, built as sign-off
# builds the testbench and run once for each of its plusargs entries. A run
# passes on exit 0 with BENCH PASS and no error line.
EXTRA          = build/extra_bench
EXTRA_TIMEOUT  = 60
EXTRA_MODELS   = $(wildcard macros/*.sv) $(wildcard tb/cells/*.sv)
EXTRA_PERIOD   = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
extra_table    = $(shell python3 -c 'import tomllib; table = tomllib.load(open("$(CONFIG)", "rb"))["extra_bench"][0]; print($(1))')
EXTRA_TOP       = $(call extra_table,table["top"])
EXTRA_SOURCES   = $(call extra_table," ".join(table["files"]))
EXTRA_INC       = $(call extra_table," ".join(table.get("inc") or []))
EXTRA_TIMESCALE = $(call extra_table,table.get("timescale") or "1ns/1ps")
EXTRA_RUNS      = $(call extra_table,";".join(table["plusargs"]))

$(EXTRA)/obj/bench: $(RTL_FILES) $(EXTRA_MODELS) $(EXTRA_SOURCES) $(wildcard tests/bench/*.svh) $(CONFIG)
	rm -rf $(EXTRA) && mkdir -p $(EXTRA)
	printf '%s\n' $(addprefix +incdir+,$(EXTRA_INC)) $(RTL_FILES) $(EXTRA_MODELS) $(EXTRA_SOURCES) \
	  > $(EXTRA)/files.f
	$(call run_bench_build,$(EXTRA),$(EXTRA_TOP),$(EXTRA_TIMESCALE)) \
	  || { tail -20 $(EXTRA)/build.log $(EXTRA)/compile.log; exit 1; }

# $(call extra_run,PLUSARGS,LOG): the run's exit status
extra_run = timeout --kill-after=10 $(EXTRA_TIMEOUT) \
  $(call run_bench,$(EXTRA),$(1) +period_ns=$(EXTRA_PERIOD)) > $(2) 2>&1

extra-bench: $(EXTRA)/obj/bench
	@test -n "$(EXTRA_RUNS)" || { echo "extra-bench: no runs in $(CONFIG)"; exit 1; }
	@IFS=';' read -ra runs <<< '$(EXTRA_RUNS)'; failed=0; \
	for run in "$${runs[@]}"; do \
	  log=$(EXTRA)/$$(echo "$$run" | tr -d '+' | tr ' =' ',-').log; \
	  $(call extra_run,$$run,$$log); status=$$?; \
	  grep '^FIGURE ' $$log; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -qE '^ERROR|BENCH FAIL' $$log; then \
	    echo "extra-bench: $$run passed"; \
	  else \
	    grep -E '^ERROR|BENCH FAIL|%Error|%Fatal' $$log | head -20; \
	    echo "extra-bench: $$run FAILED (exit $$status, log $$log)"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# Each case gives plusargs on its first line that make one check of the
# bench wrong, and on its second the text that every error line of the run
# must hold. The run must fail, on that check alone.
EXTRA_CASES = $(wildcard tests/cases/extra_bench/*.txt)

extra-bench-cases: $(EXTRA)/obj/bench
	@test -n "$(EXTRA_CASES)" || { echo "extra-bench-cases: no cases"; exit 1; }
	@for case in $(EXTRA_CASES); do \
	  name=$$(basename $$case .txt); log=$(EXTRA)/case_$$name.log; \
	  plusargs=$$(sed -n 1p $$case); expected=$$(sed -n 2p $$case); \
	  $(call extra_run,$$plusargs,$$log); status=$$?; \
	  errors=$$(grep -c '^ERROR' $$log); matching=$$(grep '^ERROR' $$log | grep -cF -- "$$expected"); \
	  if [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $$log && [ $$errors -gt 0 ] && [ $$errors -eq $$matching ]; then \
	    echo "extra-bench-cases: $$name fails as it must, $$errors errors: $$(grep -m1 '^ERROR' $$log)"; \
	  else \
	    echo "extra-bench-cases: $$name did not fail on '$$expected' alone (exit $$status, $$matching of $$errors errors)"; \
	    grep -E '^ERROR|BENCH' $$log | head -10; exit 1; \
	  fi; \
	done

# ----------------------------------------------------------------------------
# Miss bandwidth across the tracker sizes
# ----------------------------------------------------------------------------
# The workload run at each size, built as sign-off builds the testbench. The
# testbench instantiates the top without parameters, and the simulator sets
# parameters of the testbench's own top alone, so each size is built from a
# copy of the top whose TRACKER_ENTRIES default is replaced. A size that
# misses the target fails unless signoff/pending lists miss_bandwidth_SIZE.
SIZES           = build/sizes
MISS_SIZES      = 8 16 32 40
SIZES_JOBS      = 4
SIZES_TIMEOUT   = 60
SIZES_MODELS    = $(wildcard macros/*.sv) $(wildcard tb/cells/*.sv)
BENCH_TOP       = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_TIMESCALE = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"].get("timescale") or "1ns/1ps")')

miss-sizes:
	rm -rf $(MISS_SIZES:%=$(SIZES)/entries_%)
	$(MAKE) --no-print-directory -j $(SIZES_JOBS) $(MISS_SIZES:%=$(SIZES)/entries_%/workload.status)
	python3 scripts/miss_sizes.py judge --pending signoff/pending \
	  $(foreach size,$(MISS_SIZES),--size $(size)=$(SIZES)/entries_$(size)) | tee $(SIZES)/miss_sizes.txt

# The run's own exit status is kept for the table, which judges it.
$(SIZES)/entries_%/workload.status:
	python3 scripts/miss_sizes.py prepare --size $* --dir $(@D) $(addprefix --model ,$(SIZES_MODELS))
	$(call run_bench_build,$(@D),$(BENCH_TOP),$(BENCH_TIMESCALE)) \
	  || { tail -20 $(@D)/build.log $(@D)/compile.log; exit 1; }
	timeout --kill-after=10 $(SIZES_TIMEOUT) $(call run_bench,$(@D),$$(cat $(@D)/plusargs)) \
	  > $(@D)/workload.log 2>&1; echo $$? > $@

# The case's runs must pass with its own pending list, and fail on size 40
# alone when that list lacks the row.
MISS_CASE      = tests/cases/miss_sizes
MISS_CASE_RUNS = $(foreach folder,$(wildcard $(MISS_CASE)/entries_*),--size $(subst entries_,,$(notdir $(folder)))=$(folder))
miss-sizes-cases: scripts/miss_sizes.py
	@mkdir -p $(SIZES)/cases
	python3 scripts/miss_sizes.py judge --pending $(MISS_CASE)/pending $(MISS_CASE_RUNS) \
	  > $(SIZES)/cases/listed.txt
	grep -q '^40 .* missed, listed as miss_bandwidth_40' $(SIZES)/cases/listed.txt
	python3 scripts/miss_sizes.py judge --pending $(MISS_CASE)/pending_missing_row $(MISS_CASE_RUNS) \
	  > $(SIZES)/cases/missing_row.txt; test $$? -eq 1
	grep -c 'FAIL' $(SIZES)/cases/missing_row.txt | grep -qx 1
	grep -q '^40 .* FAIL missed, miss_bandwidth_40 not listed' $(SIZES)/cases/missing_row.txt
	@echo "miss-sizes-cases: the case missing_row fails on size 40 alone, as it must"

# ----------------------------------------------------------------------------
# Seed sweep of the random and stress runs, outside CI
# ----------------------------------------------------------------------------
# Sign-off runs three random seeds and one stress seed. The sweep builds the
# testbench once at the shipped size and runs both over many seeds. A run
# that fails must be listed in signoff/pending as sweep_TEST_SEED.
SWEEP       = build/sweep
SWEEP_SEEDS = 200
SWEEP_JOBS  = 6
BENCH_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

bench-sweep:
	rm -rf $(SWEEP)
	python3 scripts/miss_sizes.py prepare --size 8 --dir $(SWEEP) $(addprefix --model ,$(SIZES_MODELS))
	$(call run_bench_build,$(SWEEP),$(BENCH_TOP),$(BENCH_TIMESCALE)) \
	  || { tail -20 $(SWEEP)/build.log $(SWEEP)/compile.log; exit 1; }
	for test in random stress; do seq 1 $(SWEEP_SEEDS) | sed "s/^/$$test /"; done \
	  | xargs -P $(SWEEP_JOBS) -L 1 sh -c 'timeout --kill-after=10 $(SIZES_TIMEOUT) \
	      $(call run_bench,$(SWEEP),+test=$$0 +seed=$$1 +period_ns=$(BENCH_PERIOD)) \
	      > $(SWEEP)/$$0_$$1.log 2>&1; echo $$? > $(SWEEP)/$$0_$$1.status'
	python3 scripts/bench_sweep.py --dir $(SWEEP) --pending signoff/pending --seeds $(SWEEP_SEEDS) \
	  > $(SWEEP)/sweep.txt; status=$$?; cat $(SWEEP)/sweep.txt; exit $$status

# The case's runs must pass with its own pending list and fail on the one
# failing run when that list lacks its row.
SWEEP_CASE = tests/cases/bench_sweep

bench-sweep-cases: scripts/bench_sweep.py
	@mkdir -p $(SWEEP)-cases
	python3 scripts/bench_sweep.py --dir $(SWEEP_CASE) --pending $(SWEEP_CASE)/pending --seeds 2 \
	  > $(SWEEP)-cases/listed.txt
	grep -q '^stress_2 .*missed, listed as sweep_stress_2' $(SWEEP)-cases/listed.txt
	python3 scripts/bench_sweep.py --dir $(SWEEP_CASE) --pending $(SWEEP_CASE)/pending_missing_row --seeds 2 \
	  > $(SWEEP)-cases/missing_row.txt; test $$? -eq 1
	grep -c 'FAIL' $(SWEEP)-cases/missing_row.txt | grep -qx 1
	@echo "bench-sweep-cases: the case missing_row fails on stress_2 alone, as it must"

# Protocol models, outside CI.
include model/model.mk

# ============================================================================
# CI
# ============================================================================
# Every step runs in order, as a make call of its own. A step whose
# NAME:NEEDED step did not pass is counted as failed without being started,
# so a stage that failed is not rebuilt by each check behind it.
# The scan flush comes after the final stage, so that it can read the
# final netlist with the chain order of the clock tree stage.
CI_STEPS = bench: extra-bench: extra-bench-cases:extra-bench mutants: coverage: miss-sizes: miss-sizes-cases: reset-x: \
           place: early:place check-floorplan:place \
           stitch:place eqcheck:stitch \
           cts:stitch grt:cts route:grt eco:route final:eco \
           scan-flush:final scan-flush-cases:final check-slvt:final check-route:final clock-report:final eqcheck-final:final \
           bus-report:final handoff:final view-report-cases:handoff

# The early sign-off of the placed layout takes about ten minutes, so it
# runs beside the later stages and is counted at the end. Its make call
# must neither rebuild nor restamp the placed layout, which the stages'
# own make calls are reading at the same time.
CI_BESIDE       = early
CI_BESIDE_FLAGS = -o $(B)/3_place.odb

ci:
	@passed=0; failed=0; done=" "; beside=""; \
	for entry in $(CI_STEPS); do \
	  step=$${entry%%:*}; needed=$${entry#*:}; \
	  if [ -n "$$needed" ] && [[ "$$done" != *" $$needed "* ]]; then \
	    echo "=== $$step: FAILED, not run because $$needed did not pass"; \
	    failed=$$((failed + 1)); continue; \
	  fi; \
	  start=$$(date +%s); \
	  if [[ " $(CI_BESIDE) " == *" $$step "* ]]; then \
	    mkdir -p $(LOGS); \
	    $(MAKE) --no-print-directory $(CI_BESIDE_FLAGS) $$step > $(LOGS)/ci_$$step.log 2>&1 & \
	    beside="$$beside $$!:$$step:$$start"; \
	    echo "=== $$step: started beside the next steps, log in $(LOGS)/ci_$$step.log"; \
	    continue; \
	  fi; \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "=== $$step: passed in $$(( $$(date +%s) - start )) s"; \
	    passed=$$((passed + 1)); done="$$done$$step "; \
	  else \
	    echo "=== $$step: FAILED after $$(( $$(date +%s) - start )) s"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	for job in $$beside; do \
	  pid=$${job%%:*}; step=$${job#*:}; start=$${step#*:}; step=$${step%%:*}; \
	  wait $$pid; status=$$?; \
	  echo "=== $$step (beside)"; \
	  cat $(LOGS)/ci_$$step.log; \
	  took=$$(( $$(stat -c %Y $(LOGS)/ci_$$step.log) - start )); \
	  if [ $$status -eq 0 ]; then \
	    echo "=== $$step: passed in $$took s"; passed=$$((passed + 1)); \
	  else \
	    echo "=== $$step: FAILED after $$took s"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean-flow:
	rm -rf $(B)
