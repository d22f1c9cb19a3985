# ============================================================================
# backend.mk  Clock tree, routing, GDS, hand-off views and sign-off
# ============================================================================

.PHONY: cts grt route final gds clock-report handoff signoff

# ============================================================================
# Clock tree
# ============================================================================
# The tree's wires are estimated on M5, where its trunks run. Buffers are low
# Vt, like the registers. Each macro clock pin gets its own small buffer.
export CTS_WIRE_LAYER       = M5
export CTS_ROOT_BUFFER      = BUFx24_ASAP7_75t_L
export CTS_BUFFERS          = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_MACRO_BUFFER     = BUFx6f_ASAP7_75t_L
export CTS_GATE_BUFFER      = BUFx6f_ASAP7_75t_L
export CTS_GATE_FEED_DISTANCE = 30
export CTS_MAX_SKEW         = 25
export CTS_MAX_SLEW         = 50
export CTS_CLUSTER_SIZE     = 24
export CTS_CLUSTER_DIAMETER = 40
export CTS_SETUP_MARGIN     = 0
export CTS_HOLD_MARGIN      = -1
export HOLD_DELAY_CELLS     = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# The through-bus station gets a branch of its own before the tree is built.
# Afterwards every leaf of a port register whose registers arrive more than
# the tolerance from the mean is moved up its branch or delayed.
export CTS_BRANCHES          = ring_* BUFx16f_ASAP7_75t_L
export CTS_PORT_PATTERNS     = lnk_* rs_* ring_* scan_in* scan_out*
export CTS_BALANCE_TOLERANCE = 12
export CTS_BALANCE_BUFFER    = BUFx4_ASAP7_75t_L
export CTS_BALANCE_ROUNDS    = 3

# ============================================================================
# Global route
# ============================================================================
export GRT_LAYER_ADJUSTMENTS = M2 0.5 M3 0.4 M4 0.3 M5 0.3 M6 0.3 M7 0.2
export GRT_ITERATIONS        = 100
export GRT_SETUP_MARGIN      = 0
export GRT_HOLD_MARGIN       = -1
export ANTENNA_MARGIN        = 10

# Macros whose pins take an M5 blockage along their pin edge, reaching this
# far outside and inside it (um).
export PIN_GUARD_MACROS      = fakeregfile_128x64
export PIN_GUARD_LAYER       = M5
export PIN_GUARD_REACH       = 0.06 0.10

# ============================================================================
# Detailed route, timing ECO and final stage
# ============================================================================
# Routed wires are extracted by OpenRCX. The ECO's margins cover what then
# still differs from sign-off's timing (2.6 ps at a ring input on route-7l).
export EXTRACTION_COMMAND  = openroad -no_init -no_splash -exit
export DRT_END_ITERATION   = 64
export ECO_ROUNDS          = 5
export ECO_SETUP_MARGIN    = 10
export ECO_HOLD_MARGIN     = 1
export ECO_PORT_MARGIN     = 6
# Delay buffers at most ahead of one macro clock pin in a round
export ECO_MACRO_DELAYS    = 3
# Delay cells for input registers, each with its delay at FF and SS in ps
export ECO_PORT_CELLS      = BUFx2_ASAP7_75t_SL 9 19 HB1xp67_ASAP7_75t_L 14 32
export ECO_SLEW_LIMIT      = 60
export ECO_BUFFER_SIZES    = BUFx4 BUFx6f BUFx8 BUFx12f
export ECO_INVERTER_SIZES  = INVx3 INVx4 INVx6 INVx8
# Fill takes the widest spacer cells first: the kit's decap cells of 22 to 4
# sites, then its fillers of 2 and 1. Fillers alone made 2.13 million cells.
FILL_WIDTHS                = DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS          = $(foreach cell,$(FILL_WIDTHS),$(foreach vt,$(VT_TAGS),$(cell)_ASAP7_75t_$(vt)))
export PHYSICAL_ONLY_CELLS = FILLER* TAPCELL* DECAP*

# ============================================================================
# GDS
# ============================================================================
# The fakeram macros ship no layout and stay empty cells. The platform's
# technology file maps pins to datatype 251 and drawn metal to 0.
export KLAYOUT_TECH         = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_CELL_FILES       = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY      = fake.*
export GDS_PIN_DATATYPE     = 251
export GDS_DRAWING_DATATYPE = 0

# ============================================================================
# Stages
# ============================================================================
CTS_INPUT    = $(B)/3_2_stitch.odb
CTS_SCRIPTS  = flow/scripts/4_cts.tcl flow/scripts/clock_tree.tcl flow/scripts/scan_order.tcl flow/scripts/scan_procs.tcl \
               flow/scripts/libraries.tcl flow/scripts/checks.tcl $(LAYOUT_HOOKS)
CTS_VARS     = SCAN_CHAINS CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_MACRO_BUFFER CTS_GATE_BUFFER CTS_GATE_FEED_DISTANCE \
               CTS_MAX_SKEW CTS_MAX_SLEW \
               CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_SETUP_MARGIN CTS_HOLD_MARGIN HOLD_DELAY_CELLS \
               CTS_BRANCHES CTS_PORT_PATTERNS CTS_BALANCE_TOLERANCE CTS_BALANCE_BUFFER CTS_BALANCE_ROUNDS
GRT_VARS     = GRT_LAYER_ADJUSTMENTS GRT_ITERATIONS GRT_SETUP_MARGIN GRT_HOLD_MARGIN ANTENNA_MARGIN HOLD_DELAY_CELLS \
               PIN_GUARD_MACROS PIN_GUARD_LAYER PIN_GUARD_REACH REPAIR_AREA_PER_PERIOD REPAIR_EFFORT
ROUTE_VARS   = DRT_END_ITERATION
ECO_VARS     = REPAIR_AREA_PER_PERIOD REPAIR_EFFORT EXTRACTION_COMMAND ECO_ROUNDS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_PORT_MARGIN ECO_MACRO_DELAYS ECO_PORT_CELLS ECO_SLEW_LIMIT ECO_BUFFER_SIZES ECO_INVERTER_SIZES GRT_LAYER_ADJUSTMENTS DRT_END_ITERATION HOLD_DELAY_CELLS
FINAL_VARS   = EXTRACTION_COMMAND FILL_CELLS PHYSICAL_ONLY_CELLS

$(eval $(call stamp_rule,cts,$(CTS_INPUT) $(FUNC_SDC) $(CTS_SCRIPTS),$(LIBRARY_VARS) $(PLACE_VARS) $(CTS_VARS)))
$(eval $(call layout_stage,cts,flow/scripts/4_cts.tcl,$(CTS_INPUT),$(B)/4_cts.odb))

$(SCAN_ORDER_FILE): $(B)/4_cts.odb ;

$(eval $(call stamp_rule,grt,$(B)/4_cts.odb $(FUNC_SDC) flow/scripts/5_1_grt.tcl flow/scripts/libraries.tcl flow/scripts/checks.tcl $(LAYOUT_HOOKS),$(GRT_VARS)))
$(eval $(call layout_stage,grt,flow/scripts/5_1_grt.tcl,$(B)/4_cts.odb,$(B)/5_1_grt.odb))

$(eval $(call stamp_rule,route,$(B)/5_1_grt.odb flow/scripts/5_2_route.tcl,$(ROUTE_VARS)))
$(eval $(call layout_stage,route,flow/scripts/5_2_route.tcl,$(B)/5_1_grt.odb,$(B)/5_2_route.odb))

$(eval $(call stamp_rule,eco,$(B)/5_2_route.odb $(FUNC_SDC) flow/scripts/5_3_eco.tcl flow/scripts/extraction.tcl flow/scripts/rcx.tcl flow/scripts/clock_tree.tcl flow/scripts/libraries.tcl flow/scripts/checks.tcl $(LAYOUT_HOOKS),$(LIBRARY_VARS) ROUTING_LAYERS CLOCK_LAYERS CTS_PORT_PATTERNS CTS_BALANCE_TOLERANCE CTS_BALANCE_BUFFER $(ECO_VARS)))
$(eval $(call layout_stage,eco,flow/scripts/5_3_eco.tcl,$(B)/5_2_route.odb,$(B)/5_3_eco.odb))

$(eval $(call stamp_rule,final,$(B)/5_3_eco.odb $(FUNC_SDC) $(SHIFT_SDC) flow/scripts/6_final.tcl flow/scripts/extraction.tcl flow/scripts/rcx.tcl flow/scripts/libraries.tcl flow/scripts/checks.tcl,$(FINAL_VARS)))
$(eval $(call layout_stage,final,flow/scripts/6_final.tcl,$(B)/5_3_eco.odb,$(B)/6_final.odb))

FINAL_VIEWS = $(B)/6_final.def $(B)/6_final.v $(B)/6_final.sdc $(B)/6_final.spef
$(FINAL_VIEWS): $(B)/6_final.odb ;

cts:   $(B)/4_cts.odb
grt:   $(B)/5_1_grt.odb
route: $(B)/5_2_route.odb
eco:   $(B)/5_3_eco.odb
final: $(B)/6_final.odb

$(B)/6_final.gds: $(B)/6_final.def flow/scripts/gds_merge.py
	GDS_DEF=$< GDS_OUT=$@ python3 flow/scripts/gds_merge.py > $(LOGS)/6_final_gds.log 2>&1 \
	  || { tail -5 $(LOGS)/6_final_gds.log; exit 1; }
	@cat $(LOGS)/6_final_gds.log

gds: $(B)/6_final.gds

# ============================================================================
# Clock report
# ============================================================================
# The report must pass on the routed layout at both corners, and its case
# under tests/cases/clock_report must fail on the port window alone.
CLOCK_REPORT_CASE_FILE = tests/cases/clock_report/port_window_1ps.tcl
clock_report = CLOCK_REPORT_DB=$(B)/6_final.odb CLOCK_REPORT_SPEF=$(B)/6_final.spef \
  CLOCK_REPORT_DATA_MACRO=fakeram7_256x256 CLOCK_REPORT_CORNER=$(1) \
  CLOCK_REPORT_OUT=$(REPORTS)/clock_report_$(1)$(if $(2),_case).txt CLOCK_REPORT_CASE=$(2) \
  $(call run_layout,$(LOGS)/clock_report_$(1)$(if $(2),_case).log,scripts/clock_report.tcl)

clock-report: $(B)/6_final.odb $(B)/6_final.spef scripts/clock_report.tcl flow/scripts/clock_tree.tcl
	$(call clock_report,ss,)
	$(call clock_report,ff,)
	$(call clock_report,ss,$(CLOCK_REPORT_CASE_FILE)); test $$? -eq 1
	test "$$(grep -c '^FAIL' $(REPORTS)/clock_report_ss_case.txt)" -ge 1
	! grep '^FAIL' $(REPORTS)/clock_report_ss_case.txt | grep -v '^FAIL  port window'
	@echo "clock-report: the case port_window_1ps fails on the port window alone, as it must"

# ============================================================================
# Bus report
# ============================================================================
# Layers, repeaters, stations and stage slack of every bus longer than a
# quarter of the long edge. Hold is timed at FF in a session of its own,
# whose figures the SS session merges into the report. It must pass on the
# routed layout. Its case no_such_bus must fail on the bus nets alone, and
# its case hold_uncertainty, timed at FF, on the hold slack alone. Give
# BUS_REPORT_SPEF= to time a placed database on estimated parasitics.
.PHONY: bus-report
BUS_REPORT_DB        ?= $(B)/6_final.odb
BUS_REPORT_SPEF      ?= $(B)/6_final.spef
BUS_REPORT_CASE_FILE  = tests/cases/bus_report/no_such_bus.tcl
BUS_REPORT_HOLD_CASE  = tests/cases/bus_report/hold_uncertainty.tcl
# $(call bus_report,CORNER,CASE)
bus_report = BUS_REPORT_CORNER=$(1) BUS_REPORT_DB=$(BUS_REPORT_DB) BUS_REPORT_SPEF=$(BUS_REPORT_SPEF) \
  BUS_REPORT_COMMIT="$$(git describe --always --dirty)" BUS_REPORT_HOLD=$(REPORTS)/bus_report_ff.dict \
  BUS_REPORT_OUT=$(REPORTS)/bus_report$(if $(filter ff,$(1)),_ff)$(if $(2),_case).txt BUS_REPORT_CASE=$(2) \
  $(call run_layout,$(LOGS)/bus_report$(if $(filter ff,$(1)),_ff)$(if $(2),_case).log,scripts/bus_report.tcl)

bus-report: $(BUS_REPORT_DB) $(BUS_REPORT_SPEF) scripts/bus_report.tcl
	@mkdir -p $(REPORTS) $(LOGS)
	rm -f $(REPORTS)/bus_report_ff.dict
	$(call bus_report,ff,) || test -s $(REPORTS)/bus_report_ff.dict
	$(call bus_report,ss,)
	$(call bus_report,ss,$(BUS_REPORT_CASE_FILE)); test $$? -eq 1
	test "$$(grep -c '^FAIL' $(REPORTS)/bus_report_case.txt)" -ge 1
	! grep '^FAIL' $(REPORTS)/bus_report_case.txt | grep -v '^FAIL  bus nets'
	$(call bus_report,ff,$(BUS_REPORT_HOLD_CASE)); test $$? -eq 1
	test "$$(grep -c '^FAIL' $(REPORTS)/bus_report_ff_case.txt)" -ge 1
	! grep '^FAIL' $(REPORTS)/bus_report_ff_case.txt | grep -v '^FAIL  hold slack'
	@echo "bus-report: no_such_bus fails on the bus nets alone and hold_uncertainty on the hold slack alone, as they must"

# ============================================================================
# Hand-off views
# ============================================================================
# Timing views are written one corner a session, from the constraints
# without their input driving cells, which the integrating level supplies.
HANDOFF = build/handoff
HANDOFF_VIEWS = $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef \
                $(HANDOFF)/$(DESIGN)_ss.lib $(HANDOFF)/$(DESIGN)_ff.lib \
                $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).spef $(HANDOFF)/$(DESIGN).sdc \
                $(HANDOFF)/$(DESIGN).shift.sdc

$(HANDOFF)/$(DESIGN).view.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v 'set_driving_cell' $< > $@

$(HANDOFF)/$(DESIGN)_%.lib: $(B)/6_final.odb $(B)/6_final.spef $(HANDOFF)/$(DESIGN).view.sdc flow/scripts/timing_view.tcl
	VIEW_CORNER=$* VIEW_SDC=$(HANDOFF)/$(DESIGN).view.sdc VIEW_DB=$(B)/6_final.odb \
	  VIEW_SPEF=$(B)/6_final.spef VIEW_OUT=$@ \
	  $(call run_layout,$(LOGS)/handoff_lib_$*.log,flow/scripts/timing_view.tcl)

$(HANDOFF)/$(DESIGN).lef: $(B)/6_final.odb flow/scripts/abstract_view.tcl
	@mkdir -p $(@D)
	VIEW_DB=$< VIEW_OUT=$@ $(call run_layout,$(LOGS)/handoff_lef.log,flow/scripts/abstract_view.tcl)

$(HANDOFF)/$(DESIGN).gds: $(B)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/$(DESIGN).v: $(B)/6_final.v
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/$(DESIGN).spef: $(B)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/$(DESIGN).sdc: $(B)/6_final.sdc
	@mkdir -p $(@D)
	cp $< $@

# The shift mode's constraints, resolved on the routed block like the
# functional mode's in the final stage.
$(HANDOFF)/$(DESIGN).shift.sdc: $(B)/6_final.odb $(B)/6_final.spef $(SHIFT_SDC) flow/scripts/mode_sdc.tcl flow/scripts/libraries.tcl
	@mkdir -p $(@D)
	VIEW_SDC=$(SHIFT_SDC) VIEW_DB=$(B)/6_final.odb VIEW_SPEF=$(B)/6_final.spef VIEW_OUT=$@ \
	  $(call run_layout,$(LOGS)/handoff_shift_sdc.log,flow/scripts/mode_sdc.tcl)

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# ----------------------------------------------------------------------------
# View report
# ----------------------------------------------------------------------------
# Every view is read back once and held to the RTL's ports, the floorplan's
# pin plan and the allowed unread and constant ports. A few ports of each
# interface are timed on the routed block at the Liberty tables' own points,
# one layout session a corner. The views are read as they stand and never
# rebuilt here, so nothing they are made from is a prerequisite.
.PHONY: view-report view-report-cases
VIEW_REPORT_DIR   = build/view_report
# rs_req[24] and ring_e_in[23] have the longest input nets of route-8, where
# the setup tables' step delay on the port's own net is furthest off.
VIEW_SAMPLE_PORTS = lnk_rx_flit[155] lnk_rx_valid lnk_tx_flit[0] lnk_rx_credit[0] \
                    rs_req[0] rs_req[24] rs_rdata_ready rs_rdata[255] rs_req_ready \
                    ring_e_in[23] ring_e_in[171] ring_e_out[171] ring_w_in[0] ring_w_out[287] \
                    scan_in[0] scan_out[31] scan_en rst_n
VIEW_REPORT_INPUTS = $(HANDOFF_VIEWS) $(HANDOFF)/$(DESIGN).view.sdc $(B)/6_final.odb $(B)/6_final.spef \
                     $(B)/6_final.def
quoted_samples = $(foreach port,$(VIEW_SAMPLE_PORTS),'$(port)')
# The report imports the floorplan check's settings reader. Python runs with
# -B so that the import leaves no byte-code cache in scripts/.
view_python = python3 -B scripts/view_report.py

view_timing = $(view_python) points --liberty $(HANDOFF)/$(DESIGN)_$(1).lib \
    --ports $(quoted_samples) --out $(VIEW_REPORT_DIR)/points_$(1).txt && \
  VIEW_CORNER=$(1) VIEW_SDC=$(HANDOFF)/$(DESIGN).view.sdc VIEW_DB=$(B)/6_final.odb \
  VIEW_SPEF=$(B)/6_final.spef VIEW_POINTS=$(VIEW_REPORT_DIR)/points_$(1).txt \
  VIEW_OUT=$(VIEW_REPORT_DIR)/timing_$(1).txt \
  $(call run_layout,$(VIEW_REPORT_DIR)/timing_$(1).log,flow/scripts/view_timing.tcl)

# $(call view_report,LEF,SS_LIBERTY)
view_report = $(view_python) report --design $(DESIGN) --views $(HANDOFF) \
  --commit "$$(git describe --always --dirty)" --rtl rtl/$(DESIGN).sv --settings flow/settings.mk --routed-def $(B)/6_final.def \
  --lef $(1) --liberty ss=$(2) ff=$(HANDOFF)/$(DESIGN)_ff.lib \
  --measured ss=$(VIEW_REPORT_DIR)/timing_ss.txt ff=$(VIEW_REPORT_DIR)/timing_ff.txt \
  --samples $(quoted_samples) --allow $(CONFIG) --view-sdc $(HANDOFF)/$(DESIGN).view.sdc \
  --verilog $(HANDOFF)/$(DESIGN).v --gds $(HANDOFF)/$(DESIGN).gds --spef $(HANDOFF)/$(DESIGN).spef \
  --sdc $(HANDOFF)/$(DESIGN).sdc --shift-sdc $(HANDOFF)/$(DESIGN).shift.sdc

view-report: scripts/view_report.py flow/scripts/view_timing.tcl
	@for file in $(VIEW_REPORT_INPUTS); do \
	  test -f $$file || { echo "view-report: no $$file, which make handoff builds"; exit 1; }; \
	done
	@mkdir -p $(VIEW_REPORT_DIR)
	$(call view_timing,ss)
	$(call view_timing,ff)
	$(call view_report,$(HANDOFF)/$(DESIGN).lef,$(HANDOFF)/$(DESIGN)_ss.lib) | tee $(HANDOFF)/view_report.txt

# The case drops a LEF pin and moves another to the wrong edge, strips the
# arcs of one SS input and corrupts a sample's setup table. It must fail on
# exactly the four rules in its expect file.
VIEW_CASE     = tests/cases/view_report
VIEW_CASE_DIR = $(VIEW_REPORT_DIR)/case
view-report-cases: view-report $(VIEW_CASE)/lef.sed $(VIEW_CASE)/liberty_ss.sed $(VIEW_CASE)/expect
	@rm -rf $(VIEW_CASE_DIR) && mkdir -p $(VIEW_CASE_DIR)
	sed -f $(VIEW_CASE)/lef.sed $(HANDOFF)/$(DESIGN).lef > $(VIEW_CASE_DIR)/$(DESIGN).lef
	sed -f $(VIEW_CASE)/liberty_ss.sed $(HANDOFF)/$(DESIGN)_ss.lib > $(VIEW_CASE_DIR)/$(DESIGN)_ss.lib
	$(call view_report,$(VIEW_CASE_DIR)/$(DESIGN).lef,$(VIEW_CASE_DIR)/$(DESIGN)_ss.lib) \
	  > $(VIEW_CASE_DIR)/view_report.txt; test $$? -eq 1
	grep '^FAIL' $(VIEW_CASE_DIR)/view_report.txt | cut -c7-32 | sed 's/ *$$//' | sort > $(VIEW_CASE_DIR)/failed
	sort $(VIEW_CASE)/expect | diff - $(VIEW_CASE_DIR)/failed
	@grep '^FAIL' $(VIEW_CASE_DIR)/view_report.txt | cut -c1-150
	@echo "view-report-cases: the case fails on exactly the rules of its expect file, as it must"

# ============================================================================
# Sign-off
# ============================================================================
# The run starts from a fresh clone of the committed tree, with a build of
# its own, so that nothing left uncommitted can pass for a source. The lock
# is compared in this tree, since the clone has no locked files beside it.
CHECKOUT     = build/checkout
# Six tools at a time. Sessions on the routed database still run one after
# another, because the sign-off command's memory estimate for its own process
# and one such session fills this 47 GB machine.
SIGNOFF_JOBS = 6
# Extra arguments of the sign-off run, such as --record after a change that
# moves its figures (the table is then copied back from the checkout)
SIGNOFF_ARGS ?=

signoff:
	signoff lock
	rm -rf $(CHECKOUT)
	git clone --quiet --no-local . $(CHECKOUT)
	$(MAKE) -C $(CHECKOUT) gds
	mkdir -p $(CHECKOUT)/build/signoff
	cd $(CHECKOUT) && { signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) | tee build/signoff/verdict.txt; \
	  status=$${PIPESTATUS[0]}; \
	  $(MAKE) -k scan-flush scan-flush-cases reset-x check-slvt clock-report check-floorplan check-route bus-report eqcheck-final || status=1; \
	  exit $$status; }

# ============================================================================
# Layout picture of the routed design
# ============================================================================
# doc/layout.png is the floorplan of the routed layout, committed beside its
# generator. The DEF is read as it stands and is no prerequisite, so that
# drawing the picture never reruns a layout stage.
.PHONY: final-picture
FINAL_PICTURE_DEF   = $(B)/6_final.def
FINAL_PICTURE_RUN   = route-25
FINAL_PICTURE_WIDTH = 1000
PICTURE_DIR         = build/picture

final-picture: flow/scripts/floorplan_picture.tcl
	@test -f $(FINAL_PICTURE_DEF) || { echo "final-picture: no $(FINAL_PICTURE_DEF)"; exit 1; }
	@mkdir -p $(PICTURE_DIR)
	rm -f $(PICTURE_DIR)/layout.png
	PICTURE_DEF=$(FINAL_PICTURE_DEF) PICTURE=$(PICTURE_DIR)/layout.png \
	  PICTURE_RUN=$(FINAL_PICTURE_RUN) PICTURE_WIDTH=$(FINAL_PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -threads 2 -exit flow/scripts/floorplan_picture.tcl \
	  > $(PICTURE_DIR)/final_picture.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(PICTURE_DIR)/final_picture.log | head -5; exit 1; }
	test -s $(PICTURE_DIR)/layout.png
	cp $(PICTURE_DIR)/layout.png doc/layout.png
	@grep '^picture:' $(PICTURE_DIR)/final_picture.log
