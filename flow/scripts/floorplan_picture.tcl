# ============================================================================
# floorplan_picture.tcl  Floorplan picture of the routed block
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {length} {
    expr {$length / double($::dbu)}
}

set die    [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# ============================================================================
# Units
# ============================================================================
# Top-level instance, legend name, highlight group and the colour in which
# the GUI draws that group
set units {
    u_lookup    lookup      0  #00ff00
    u_tracker   tracker     1  #ffff00
    u_data_out  {data out}  7  #0000ff
    u_link      {link port} 2  #00ffff
    u_ring      {ring stop} 3  #ff00ff
    u_station   station     4  #ff0000
}
set other_name   {other (data ways, reset, clock tree)}
set other_colour #a0a0a0

set group_of [dict create]
foreach {prefix name group colour} $units {
    dict set group_of $prefix $group
}

# Named cells and macros
set physical_patterns $::env(PHYSICAL_ONLY_CELLS)
set cells  {}
set macros {}
set queue  {}
set named_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set physical 0
    foreach pattern $physical_patterns {
        if {[string match $pattern $master_name]} {
            set physical 1
            break
        }
    }
    if {$physical} {
        continue
    }
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
    set name [string map {\\ {}} [$inst getName]]
    set dot [string first . $name]
    if {$dot > 0} {
        set prefix [string range $name 0 [expr {$dot - 1}]]
        set unit($inst) [expr {[dict exists $group_of $prefix] ? [dict get $group_of $prefix] : "other"}]
        lappend queue $inst
        dict incr named_cells $prefix
    }
}
set seeds [llength $queue]
foreach {prefix name group colour} $units {
    if {![dict exists $named_cells $prefix]} {
        error "picture: no cell is named under $prefix ($name)"
    }
}

# Synthesis and layout leave most logic cells with flat names. Each of them
# takes the unit of the nearest named cell or macro that it feeds, or
# failing that, of the nearest cell that feeds it. Clock nets and scan pins
# are not followed, so the clock tree and the scan-enable tree stay with the
# other cells.
set scan_pins {SE SI}
foreach inst [concat $cells $macros] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set driver($net) $inst
            lappend outputs($inst) $net
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $scan_pins} {
            lappend inputs($inst) $net
            lappend sinks($net) $inst
        }
    }
}

for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    if {![info exists inputs($inst)]} {
        continue
    }
    foreach net $inputs($inst) {
        if {[info exists driver($net)] && ![info exists unit($driver($net))]} {
            set unit($driver($net)) $unit($inst)
            lappend queue $driver($net)
        }
    }
}
set backward [llength $queue]

for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    if {![info exists outputs($inst)]} {
        continue
    }
    foreach net $outputs($inst) {
        if {![info exists sinks($net)]} {
            continue
        }
        foreach sink $sinks($net) {
            if {![info exists unit($sink)]} {
                set unit($sink) $unit($inst)
                lappend queue $sink
            }
        }
    }
}
puts [format "picture: %d cells, %d named, %d by the cells they feed, %d by their drivers, %d by neither" \
          [llength $cells] [expr {$seeds - [llength $macros]}] [expr {$backward - $seeds}] \
          [expr {[llength $queue] - $backward}] [expr {[llength $cells] + [llength $macros] - [llength $queue]}]]

# ============================================================================
# Display
# ============================================================================
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible false
gui::set_display_controls "Blockages/Placement" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Instances/Physical/Welltap" visible false
foreach type {Signal Power Ground Clock} {
    gui::set_display_controls "Nets/$type" visible false
}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        gui::set_display_controls "Layers/[$layer getName]" visible false
    }
}

# Scale, with room for the pin names at the sides and the legend below
set image_width  $::env(PICTURE_WIDTH)
set side_pixels  122
set resolution   [expr {($die_x1 - $die_x0) / ($image_width - 2 * $side_pixels)}]
proc pixels {count} {
    expr {$count * $::resolution}
}
set text_colour #ffffff

# ============================================================================
# Cells
# ============================================================================
# The GUI leaves out cells smaller than a pixel unless they are highlighted,
# and none of its highlight colours is neutral. The other cells are drawn as
# regions of their own outline instead, in this copy of the database, which
# is never written. The floorplan's own regions are removed first.
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
gui::set_display_controls "Misc/Regions" color $other_colour

set counts [dict create]
set index 0
foreach inst $cells {
    set group [expr {[info exists unit($inst)] ? $unit($inst) : "other"}]
    dict incr counts $group
    if {$group eq "other"} {
        set box [$inst getBBox]
        set region [odb::dbRegion_create $block cell_[incr index]]
        odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    } else {
        gui::highlight_inst [$inst getName] $group
    }
}
foreach {prefix name group colour} $units {
    puts [format "picture: %-10s %6d cells" $name [dict get $counts $group]]
}
puts [format "picture: %-10s %6d cells" other [dict get $counts other]]

# ============================================================================
# Macros
# ============================================================================
# Data macros by way and half, tag macros by way, and the replacement macro
set macro_boxes {}
foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[regexp {u_way_(\d+)\.u_(lower|upper)\.} $name -> way half]} {
        gui::add_label $x [expr {$y + [pixels 7]}] "W$way" center $text_colour 16
        gui::add_label $x [expr {$y - [pixels 9]}] $half center $text_colour 10
    } elseif {[regexp {u_tag_(\d+)\.} $name -> way]} {
        gui::add_label $x $y "T$way" center $text_colour 10
    } elseif {[regexp {u_repl\.} $name]} {
        gui::add_label $x $y R center $text_colour 10
    } else {
        error "picture: macro $name is no data, tag or replacement macro"
    }
}
puts "picture: [llength $macro_boxes] macros"

# ============================================================================
# Station channel
# ============================================================================
# The channel is the gap between the macros on either side of the station's
# cells, marked at the top of those cells.
set station_x {}
set station_y {}
foreach inst $cells {
    if {[string match u_station.* [$inst getName]]} {
        set box [$inst getBBox]
        lappend station_x [um [$box xMin]] [um [$box xMax]]
        lappend station_y [um [$box yMin]] [um [$box yMax]]
    }
}
if {![llength $station_x]} {
    error "picture: no station cells"
}
set station_x [lsort -real $station_x]
set station_y [lsort -real $station_y]
set middle_x  [expr {([lindex $station_x 0] + [lindex $station_x end]) / 2}]
set middle_y  [expr {([lindex $station_y 0] + [lindex $station_y end]) / 2}]
set channel_x0 $die_x0
set channel_x1 $die_x1
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 > $middle_y || $y1 < $middle_y} {
        continue
    }
    if {$x1 <= $middle_x} {
        set channel_x0 [expr {max($channel_x0, $x1)}]
    } elseif {$x0 >= $middle_x} {
        set channel_x1 [expr {min($channel_x1, $x0)}]
    }
}
set ruler_y [expr {[lindex $station_y end] + [pixels 3]}]
gui::add_ruler $channel_x0 $ruler_y $channel_x1 $ruler_y "station channel" station
puts [format "picture: station channel %.2f to %.2f um" $channel_x0 $channel_x1]

# ============================================================================
# Pins
# ============================================================================
# Interface, port pattern and label lines of each group of pins. The side
# and span of each group come from its pins.
set interfaces {
    link       {^lnk_}                    {{link port (lnk_)}}
    clock      {^(clk|rst_n)$}            {{clk, rst_n}}
    ring_stop  {^rs_}                     {{ring stop} {(rs_)}}
    ring_west  {^ring_(e_in|w_out)\[}     {{ring through} ring_e_in ring_w_out}
    ring_east  {^ring_(e_out|w_in)\[}     {{ring through} ring_e_out ring_w_in}
    scan       {^scan_}                   {{scan (scan_)}}
}
set bar_width  [pixels 4]
set bar_gap    [pixels 2]
set line_step  [pixels 18]
foreach {interface pattern lines} $interfaces {
    set spans [dict create]
    foreach bterm [$block getBTerms] {
        if {![regexp $pattern [$bterm getName]]} {
            continue
        }
        set box [$bterm getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set distances [list [expr {$die_y1 - $y}] north [expr {$y - $die_y0}] south \
                           [expr {$die_x1 - $x}] east [expr {$x - $die_x0}] west]
        set side [lindex [lsort -real -stride 2 -index 0 $distances] 1]
        set position [expr {$side in {north south} ? $x : $y}]
        if {[dict exists $spans $side]} {
            lassign [dict get $spans $side] low high
            dict set spans $side [list [expr {min($low, $position)}] [expr {max($high, $position)}]]
        } else {
            dict set spans $side [list $position $position]
        }
    }
    if {![dict size $spans]} {
        error "picture: no pins of $interface"
    }

    dict for {side span} $spans {
        lassign $span low high
        puts [format "picture: %-10s pins %-5s %7.2f to %7.2f um" $interface $side $low $high]
        set middle [expr {($low + $high) / 2}]
        set reach  [expr {max(($high - $low) / 2 - [pixels 2], [pixels 3])}]
        set low    [expr {$middle - $reach}]
        set high   [expr {$middle + $reach}]
        switch $side {
            north {
                set bar [list $low [expr {$die_y1 + $bar_gap}] $high [expr {$die_y1 + $bar_gap + $bar_width}]]
                gui::add_label $middle [expr {$die_y1 + 2 * $bar_gap + $bar_width}] [join $lines] \
                    "bottom center" $text_colour 12
            }
            south {
                set bar [list $low [expr {$die_y0 - $bar_gap - $bar_width}] $high [expr {$die_y0 - $bar_gap}]]
                gui::add_label $middle [expr {$die_y0 - 2 * $bar_gap - $bar_width}] [join $lines] \
                    "top center" $text_colour 12
            }
            east - west {
                if {$side eq "east"} {
                    set bar [list [expr {$die_x1 + $bar_gap}] $low [expr {$die_x1 + $bar_gap + $bar_width}] $high]
                    set label_x [expr {$die_x1 + 2 * $bar_gap + $bar_width}]
                    set anchor "left center"
                } else {
                    set bar [list [expr {$die_x0 - $bar_gap - $bar_width}] $low [expr {$die_x0 - $bar_gap}] $high]
                    set label_x [expr {$die_x0 - 2 * $bar_gap - $bar_width}]
                    set anchor "right center"
                }
                set label_y [expr {$middle + ([llength $lines] - 1) * $line_step / 2}]
                foreach line $lines {
                    gui::add_label $label_x $label_y $line $anchor $text_colour 12
                    set label_y [expr {$label_y - $line_step}]
                }
            }
        }
        set region [odb::dbRegion_create $block pins_${interface}_$side]
        odb::dbBox_create $region {*}[lmap value $bar {expr {round($value * $dbu)}}]
    }
}

# ============================================================================
# Legend and title
# ============================================================================
set legend_top  [expr {$die_y0 - [pixels 40]}]
set column_step [pixels 195]
set entries {}
foreach {prefix name group colour} $units {
    lappend entries $name $colour
}
lappend entries $other_name $other_colour
set index 0
foreach {name colour} $entries {
    set x [expr {$die_x0 + ($index % 4) * $column_step}]
    set y [expr {$legend_top - ($index / 4) * $line_step}]
    gui::add_label $x $y "\u2588" "left center" $colour 12
    gui::add_label [expr {$x + [pixels 16]}] $y $name "left center" $text_colour 12
    incr index
}
set key_y [expr {$legend_top - (($index + 3) / 4) * $line_step}]
gui::add_label $die_x0 $key_y \
    "W4: data macro of way 4 (lower or upper 256 bits)    T4: tag macro of way 4    R: replacement state" \
    "left center" $text_colour 12
gui::add_label $die_x1 [expr {$die_y1 + [pixels 14]}] \
    "$::env(DESIGN), run $::env(PICTURE_RUN)" "right center" $text_colour 14

set area [list [expr {$die_x0 - [pixels $side_pixels]}] [expr {$key_y - [pixels 14]}] \
              [expr {$die_x1 + [pixels $side_pixels]}] [expr {$die_y1 + [pixels 26]}]]
save_image -resolution $resolution -area $area $::env(PICTURE)
puts "picture: $::env(PICTURE)"
