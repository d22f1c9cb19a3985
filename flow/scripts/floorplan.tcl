# ============================================================================
# floorplan.tcl  Outline, macro placement, pins, rows and taps
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
}
source flow/scripts/libraries.tcl
source flow/scripts/geometry.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================
# The core holds cells, taps and macros at the target utilization. Taps take
# a fixed share of the row area that is left beside the macros. Flip-flops
# count at the area of the scan cells that replace them after the floorplan.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set master [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set tap_share   $::env(TAP_AREA_SHARE)
set core_area   [expr {($cell_area + $macro_area * (1 - $tap_share)) / ($utilization - $tap_share)}]
set aspect      $::env(CORE_ASPECT)
set derived_width  [snap [expr {sqrt($core_area * $aspect)}] $site_width]
set derived_height [snap [expr {$core_area / $derived_width}] $row_height]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, derived core %.2f x %.2f um" \
          $cell_area $macro_area $derived_width $derived_height]

# Frozen outline
set core_width  $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set start_utilization [expr {100.0 * ($cell_area + $macro_area * (1 - $tap_share)) / ($core_width * $core_height) + 100.0 * $tap_share}]
puts [format "floorplan: core %.2f x %.2f um, starting utilization %.2f%%" \
          $core_width $core_height $start_utilization]

set margin $::env(CORE_MARGIN)
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
initialize_floorplan -site $::env(SITE) \
    -die_area  [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ============================================================================
# Data field, south-east
# ============================================================================
# Every column carries one half of six ways. The half named as the west
# half fills the two columns west of the station channel, ways 0 to 5 in the
# first and 6 to 11 in the second, and the other half fills the two columns
# east of it in the same order. A tile holds one half of ways 2k and 2k+1,
# the even way west (mirrored) and the odd way east, so both pin edges face
# the way channel between them.
set data_master [odb::dbDatabase_findMaster [ord::get_db] fakeram7_256x256]
set data_width  [um [$data_master getWidth]]
set data_height [um [$data_master getHeight]]
set tile_width  [expr {2 * $data_width + $::env(WAY_CHANNEL)}]
set columns     $::env(FIELD_COLUMNS)
set rows        $::env(FIELD_ROWS)
set column_ways [expr {2 * $rows}]
set station_column [expr {$columns / 2}]

set field_width [expr {$columns * $tile_width + ($columns - 2) * $::env(COLUMN_GAP) \
                           + $::env(STATION_CHANNEL)}]
set field_height [expr {$rows * $data_height + ($rows - 1) * $::env(ROW_GAP)}]
set field_x0 [expr {$core_x1 - $::env(FIELD_EAST_SPACE) - $field_width}]
set field_y0 [expr {$core_y0 + $::env(FIELD_SOUTH_SPACE)}]
puts [format "floorplan: data field %.2f x %.2f um at (%.2f, %.2f)" \
          $field_width $field_height $field_x0 $field_y0]

set station_x0 [expr {$field_x0 + $station_column * $tile_width + ($station_column - 1) * $::env(COLUMN_GAP)}]

proc column_x {column} {
    global field_x0 tile_width station_column
    set x [expr {$field_x0 + $column * $tile_width}]
    if {$column >= $station_column} {
        set x [expr {$x + $::env(STATION_CHANNEL) + ($column - 1) * $::env(COLUMN_GAP)}]
    } else {
        set x [expr {$x + $column * $::env(COLUMN_GAP)}]
    }
    return $x
}

set way_pattern  [lindex $::env(DATA_WAY_PATTERN) 0]
set half_pattern [lindex $::env(DATA_HALF_PATTERN) 0]
foreach inst [macros_of fakeram7_256x256] {
    set name  [$inst getName]
    set plain [string map {\\ {}} $name]
    if {![regexp $way_pattern $plain -> way] || ![regexp $half_pattern $plain -> half]} {
        error "floorplan: no way or half in data macro $name"
    }
    set half_index [expr {$half eq $::env(DATA_WEST_HALF) ? 0 : 1}]
    set column [expr {$half_index * $station_column + $way / $column_ways}]
    set row    [expr {($way % $column_ways) / 2}]
    set x [column_x $column]
    set y [expr {$field_y0 + $row * ($data_height + $::env(ROW_GAP))}]
    if {$way % 2 == 0} {
        place_inside $name $x $y MY
    } else {
        set x [expr {$x + $data_width + $::env(WAY_CHANNEL)}]
        place_inside $name $x $y R0
    }
}

# ============================================================================
# Tag row, north edge
# ============================================================================
# Pairs of tag macros face a shared channel, running west from the east end.
# The replacement macro closes the row on the west, its pins facing west into
# the lookup pipeline.
set tag_master [odb::dbDatabase_findMaster [ord::get_db] fakeram_256x64]
set tag_width  [um [$tag_master getWidth]]
set tag_height [um [$tag_master getHeight]]
set pair_width [expr {2 * $tag_width + $::env(TAG_CHANNEL)}]
set tag_y      [expr {$core_y1 - $tag_height}]
set row_x1     [expr {$core_x1 - $::env(TAG_EAST_SPACE)}]

set tag_pattern [lindex $::env(TAG_WAY_PATTERN) 0]
set tags [macros_of fakeram_256x64]
set pairs [expr {[llength $tags] / 2}]
foreach inst $tags {
    set name  [$inst getName]
    set plain [string map {\\ {}} $name]
    if {![regexp $tag_pattern $plain -> way]} {
        error "floorplan: no way in tag macro $name"
    }
    set pair [expr {$way / 2}]
    set x [expr {$row_x1 - ($pairs - $pair) * $pair_width - ($pairs - 1 - $pair) * $::env(TAG_PAIR_GAP)}]
    if {$way % 2 == 0} {
        place_inside $name $x $tag_y MY
    } else {
        set x [expr {$x + $tag_width + $::env(TAG_CHANNEL)}]
        place_inside $name $x $tag_y R0
    }
}
set tag_row_x0 [expr {$row_x1 - $pairs * $pair_width - ($pairs - 1) * $::env(TAG_PAIR_GAP)}]

set repl_master [odb::dbDatabase_findMaster [ord::get_db] fakeregfile_128x64]
set repl_x [expr {$tag_row_x0 - $::env(TAG_PAIR_GAP) - [um [$repl_master getWidth]]}]
set repl_y [expr {$core_y1 - [um [$repl_master getHeight]]}]
foreach inst [macros_of fakeregfile_128x64] {
    place_inside [$inst getName] $repl_x $repl_y R0
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ============================================================================
# Rows and taps
# ============================================================================
# Rows stop a halo short of every macro, which leaves the narrow gaps between
# macros without rows. The way, station and tag channels are wide enough to
# keep rows with taps.
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo

# ============================================================================
# Pins
# ============================================================================
set die_width  [expr {$core_x1 + $margin}]
set die_height [expr {$core_y1 + $margin}]
set west_band  [expr {$field_x0 - $core_x0}]

# Coherent link, west half of the north edge, short of the tag row so that
# the link registers can stand under their pins
set link_x1 [expr {min($die_width / 2, $repl_x) - $halo}]
set link_pins [port_names {lnk_rx_valid lnk_rx_class lnk_rx_flit lnk_rx_credit
                           lnk_tx_valid lnk_tx_class lnk_tx_flit lnk_tx_credit}]
spread_pins $link_pins north $core_x0 $link_x1 $::env(PIN_LAYERS_NS)

# Clock and reset, north centre
spread_pins {clk rst_n} north [expr {$die_width / 2 - 1}] [expr {$die_width / 2 + 1}] \
    $::env(PIN_LAYERS_NS)

# Ring stop, upper half of the west edge, below the corner that the link
# registers take
set ring_stop_pins [port_names {rs_req_valid rs_req_ready rs_req
                                rs_wdata_valid rs_wdata_ready rs_wdata
                                rs_rdata_valid rs_rdata_ready rs_rdata
                                rs_rsp_valid rs_rsp_ready rs_rsp}]
spread_pins $ring_stop_pins west [expr {$die_height / 2}] [expr {$core_y1 - $::env(PORT_REGISTER_REACH)}] \
    $::env(PIN_LAYERS_EW)

# Ring through buses: each bit leaves at the height at which it enters, over
# the middle row of the field and below the middle of the edge, eastbound and
# westbound bits interleaved.
set middle_row_y0 [expr {$field_y0 + ($rows / 2) * ($data_height + $::env(ROW_GAP))}]
set middle_row_y1 [expr {min($middle_row_y0 + $data_height, $die_height / 2)}]
set ring_bits [llength [port_names ring_e_in]]
set ring_step [expr {($middle_row_y1 - $middle_row_y0) / (2 * $ring_bits)}]
set layer $::env(RING_PIN_LAYER)
for {set bit 0} {$bit < $ring_bits} {incr bit} {
    set y_east [expr {$middle_row_y0 + (2 * $bit + 0.5) * $ring_step}]
    set y_west [expr {$y_east + $ring_step}]
    place_edge_pin "ring_e_in\[$bit\]"  west $y_east $layer
    place_edge_pin "ring_e_out\[$bit\]" east $y_east $layer
    place_edge_pin "ring_w_in\[$bit\]"  east $y_west $layer
    place_edge_pin "ring_w_out\[$bit\]" west $y_west $layer
}

# Scan, south edge under the west band
set scan_pins [port_names {scan_en scan_in scan_out}]
spread_pins $scan_pins south [expr {$core_x0 + 4}] [expr {$core_x0 + $west_band - 4}] \
    $::env(PIN_LAYERS_NS)

set unplaced [lmap bterm [$block getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
    error "floorplan: ports without a pin: [lrange $unplaced 0 9]"
}

# ============================================================================
# Register regions
# ============================================================================
# The through-bus station sits in its channel over the middle row, halfway
# along both buses, the column heads and each half's data registers above
# their columns, and every port register stays near its own pins.
set station [lmap inst [$block getInsts] {
    expr {[regexp [lindex $::env(STATION_PATTERN) 0] [$inst getName]] ? $inst : [continue]}
}]
guide_region station [list $station_x0 $middle_row_y0 \
    [expr {$station_x0 + $::env(STATION_CHANNEL)}] [expr {$middle_row_y0 + $data_height}]] $station

# Each column head sits just north of its column's way channel, where the
# column's read chain ends. Left free, the placer drew the heads into the
# inner channels, and their outputs ran back down through the field.
set head_pattern [lindex $::env(HEAD_PATTERN) 0]
set field_y1 [expr {$field_y0 + $field_height}]
for {set column 0} {$column < $columns} {incr column} {
    set heads [lmap inst [$block getInsts] {
        expr {[regexp $head_pattern [$inst getName] -> index] && $index == $column ? $inst : [continue]}
    }]
    set head_x0 [expr {[column_x $column] + $data_width}]
    guide_region column_head_$column [list $head_x0 $field_y1 \
        [expr {$head_x0 + $::env(WAY_CHANNEL)}] [expr {$field_y1 + $::env(HEAD_DEPTH)}]] $heads
}

# The write-data and read-data registers of each half sit between the head
# strips of its two columns. Write data then comes down the channels from
# the north, where it had crossed the macros from the west band on M6, the
# only free horizontal layer over the field.
set half_data_pattern [lindex $::env(HALF_DATA_PATTERN) 0]
foreach {half first_bit} {lower 0 upper 256} {
    set registers [lmap inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        expr {[regexp $half_data_pattern $name -> bit] && $bit >= $first_bit && $bit < $first_bit + 256 ? $inst : [continue]}
    }]
    set column [expr {$half eq $::env(DATA_WEST_HALF) ? 0 : $station_column}]
    set data_x0 [expr {[column_x $column] + $data_width + $::env(WAY_CHANNEL)}]
    set data_x1 [expr {[column_x [expr {$column + 1}]] + $data_width}]
    guide_region ${half}_data [list $data_x0 $field_y1 $data_x1 [expr {$field_y1 + $::env(HEAD_DEPTH)}]] $registers
}

set reach $::env(PORT_REGISTER_REACH)
guide_port_registers link_registers $link_pins north $reach $::env(PORT_REGION_STEP)
guide_port_registers ring_stop_registers $ring_stop_pins west $reach $::env(PORT_REGION_STEP)

# ============================================================================
# Checks and outputs
# ============================================================================
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
}
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: utilization %.2f%% (cells %.0f, taps %.0f, macros %.0f um2 over %.0f um2)" \
          [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] \
          $cell_area $tap_area $macro_area $core_area]

write_db  $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
