# ============================================================================
# settings.mk  Flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------------
export DESIGN          = adamite_ca
export FLOW_HOME      ?= /opt/orfs/flow
export PLATFORM_DIR    = $(FLOW_HOME)/platforms/asap7
export THREADS         = 8
export SDC_HELPER_DIR  = /opt/signoff
export FUNC_SDC        = constraints/adamite_ca.func.sdc
export SHIFT_SDC       = constraints/adamite_ca.shift.sdc

LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

# Threshold flavours: low Vt carries the registers and the clock tree, super
# low Vt is taken on late paths, regular Vt holds the instantiated clock gates.
VT_TAGS = L SL R

lib_group = $(foreach vt,$(2),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

export MACROS          = fakeram7_256x256 fakeram_256x64 fakeregfile_128x64
export SLOW_LIB_FILES  = $(call lib_group,SS,$(VT_TAGS))
export FAST_LIB_FILES  = $(call lib_group,FF,$(VT_TAGS))
export MACRO_LIB_FILES = $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
export TECH_LEF        = $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEF          = $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEF_FILES = $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

# Cells kept out of every stage: the platform's smallest drives, flip-flops
# without a scan twin (DFFHQx4, falling edge, asynchronous set and reset),
# latches, and clock gates, which only the RTL places. Synthesis also leaves
# out the scan cells, which the scan step puts in and layout may then resize.
export DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* \
                         DHL* DLL* ICG*
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) SDF*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_EFFORT    = medium

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core from cells, taps and macros at this utilization, in this aspect ratio
# (width over height), with the die this far outside the core. The outline
# was frozen with the release 1.0 RTL (73,393 cells at 56%), and later
# netlists keep it, so the core is given here and the derived one is only
# reported.
export CORE_UTILIZATION = 56
export CORE_ASPECT      = 1.4
export CORE_MARGIN      = 2.16
export CORE_WIDTH       = 473.85
export CORE_HEIGHT      = 338.58
export SITE             = asap7sc7p5t
export TAP_CELL         = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE     = 25
export MACRO_HALO       = 1.08
export TAP_AREA_SHARE   = 0.0053

# Data field: 4 columns by 3 rows of tiles in the south-east corner. A
# column carries one 256-bit half of six ways, and a tile is that half of two
# neighbouring ways with their pins facing a shared channel.
export FIELD_COLUMNS    = 4
export FIELD_ROWS       = 3
export WAY_CHANNEL      = 15.12
export STATION_CHANNEL  = 15.12
export COLUMN_GAP       = 1.08
# Stacked macros stand two rows apart: abutted, the lowest data pin of the
# upper macro breaks M4 spacing to the lower one's supply stripe.
export ROW_GAP          = 0.54
export FIELD_EAST_SPACE = 16.2
export FIELD_SOUTH_SPACE = 0

# Instance names: the way and half of each data macro, the half that fills
# the columns west of the station channel, and the way of each tag macro.
export DATA_WAY_PATTERN  = {u_way_(\d+)\.}
export DATA_HALF_PATTERN = {u_(lower|upper)\.}
export DATA_WEST_HALF    = lower
export TAG_WAY_PATTERN   = {u_tag_(\d+)\.}

# Registers drawn to their places: the station into its channel, the column
# heads and the write and read data of each half into a strip this deep above
# their columns, and port registers to within this reach of their edge.
export STATION_PATTERN   = {^u_station\.}
export HEAD_PATTERN      = {^u_data_array\.(?:column_head_|u_head_gate_)(\d+)}
export HEAD_DEPTH        = 10.8
export HALF_DATA_PATTERN = {^u_(?:lookup\.array_write|data_array\.read)_data\[(\d+)\]}
export PORT_REGISTER_REACH = 20
export PORT_REGION_STEP  = 12

# Tag row along the north edge, east end, in mirrored pairs.
export TAG_CHANNEL      = 15.12
export TAG_PAIR_GAP     = 1.08
export TAG_EAST_SPACE   = 16.2

# Pins: edge segments as fractions of the edge, layers by interface.
export PIN_LAYERS_NS    = M5 M7
export PIN_LAYERS_EW    = M4 M6
export RING_PIN_LAYER   = M6
export PIN_LENGTH       = 0.5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
export PDN_STRAP_PITCH_M5 = 5.4
export PDN_STRAP_PITCH_M6 = 5.4
export PDN_MESH_PITCH     = 21.6

# Extra straps over the north macros: the M5 lattice of each master, M7 pairs
# between the mesh's, and the distance that M5 keeps from a macro's pin edge.
export PDN_MACRO_PITCH_M5      = fakeregfile_128x64 1.08 fakeram_256x64 1.8
export PDN_MACRO_PITCH_M7      = 5.4
export PDN_MACRO_PIN_CLEARANCE = 0.5

# Static drop under the clock tree at the slow corner, fed at the M9 pins, with
# the block's 2% share of the specification's 3% per rail. Each macro draws
# what sign-off's power group gave it on the workload of release 1.1 (its own
# power with the specification's allowance), so that the replacement macro's
# 7.5 mW shows here as it does there.
export IR_ACTIVITY      = 0.1
export IR_MACRO_MW      = fakeram7_256x256 6.6 fakeram_256x64 4.5 fakeregfile_128x64 7.5
export IR_SUPPLY_V      = 0.63
export IR_LIMIT_PCT     = 2.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export ROUTING_LAYERS   = M2-M7
export ROUTING_ADJUSTMENT = 0.3
export CLOCK_LAYERS     = M4-M7
export PLACE_DENSITY    = 0.60
export HOLD_MARGIN      = 0

# Every repair from placement on may spend this much area, in percent, for
# each 1% of the period that it gains. The core keeps about 40% free, so
# area is cheap here, and the default price stopped the routed repair with
# paths still failing.
export REPAIR_AREA_PER_PERIOD = 20
export REPAIR_EFFORT          = normal
