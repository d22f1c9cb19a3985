# ============================================================================
# geometry.tcl  Queries and pin helpers for the floorplan
# ============================================================================

foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $::env(SITE)]
    if {$site_master ne "NULL"} break
}
set site_dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width  [expr {[$site_master getWidth] / double($site_dbu)}]
set row_height  [expr {[$site_master getHeight] / double($site_dbu)}]

# Microns of a database length.
proc um {length} {
    expr {$length / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# A length rounded up to whole steps.
proc snap {length step} {
    expr {ceil($length / $step - 1e-9) * $step}
}

# Instances of one macro master, sorted by name.
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Port names of the given buses and scalars, each bus from bit 0 up.
proc port_names {bases} {
    set names {}
    foreach base $bases {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {$name eq $base} {
                lappend bits [list -1 $name]
            } elseif {[regexp "^[string map {[ \\[ ] \\]} $base]\\\[(\\d+)\\\]$" $name -> bit]} {
                lappend bits [list $bit $name]
            }
        }
        if {![llength $bits]} {
            error "port_names: no port $base"
        }
        foreach pair [lsort -integer -index 0 $bits] {
            lappend names [lindex $pair 1]
        }
    }
    return $names
}

# One pin at a point of an edge; the pin goes to the nearest free track.
proc place_edge_pin {name edge position layer} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    switch $edge {
        north { set location [list $position [um [$die yMax]]] }
        south { set location [list $position [um [$die yMin]]] }
        east  { set location [list [um [$die xMax]] $position] }
        west  { set location [list [um [$die xMin]] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# Pins spread evenly over a stretch of an edge, taking the layers in turn.
proc spread_pins {names edge from to layers} {
    set count [llength $names]
    set step  [expr {($to - $from) / double($count)}]
    set index 0
    foreach name $names {
        set position [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        place_edge_pin $name $edge $position $layer
        incr index
    }
}

# A macro at a point, which place_macro moves onto the tracks. Where that
# move crosses the core edge, the macro goes back inside by the overshoot.
proc place_inside {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set inst  [$block findInst $name]
    set bbox  [$inst getBBox]
    set dx [expr {min(0, [$core xMax] - [$bbox xMax]) + max(0, [$core xMin] - [$bbox xMin])}]
    set dy [expr {min(0, [$core yMax] - [$bbox yMax]) + max(0, [$core yMin] - [$bbox yMin])}]
    if {$dx != 0 || $dy != 0} {
        set x [expr {$x + [um $dx] + ($dx < 0 ? -0.05 : ($dx > 0 ? 0.05 : 0))}]
        set y [expr {$y + [um $dy] + ($dy < 0 ? -0.05 : ($dy > 0 ? 0.05 : 0))}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    }
}

# Registers that a port reaches directly or through one buffer or inverter.
proc port_registers {names} {
    set block [ord::get_db_block]
    set found {}
    foreach name $names {
        set net [[$block findBTerm $name] getNet]
        set nets [list $net]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$master isSequential] && [llength [lsearch -all -inline \
                    [lmap m [$master getMTerms] {$m getSigType}] SIGNAL]] == 2} {
                foreach other [[$iterm getInst] getITerms] {
                    if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne $net} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
        foreach each $nets {
            foreach iterm [$each getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                    dict set found [$inst getName] $inst
                }
            }
        }
    }
    dict values $found
}

# A region that draws the given instances into a box, which other cells may
# share.
# A region's edges are drawn on the site and row grid, or legalization may
# leave a cell standing over its edge.
proc guide_region {name box insts} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    set core   [$block getCoreArea]
    set site   [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    foreach {variable origin pitch} [list x0 [$core xMin] $site_width x1 [$core xMin] $site_width \
                                         y0 [$core yMin] $row_height y1 [$core yMin] $row_height] {
        set $variable [expr {$origin + round(double([set $variable] - $origin) / $pitch) * $pitch}]
    }
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "floorplan: region %s holds %d registers in (%.1f %.1f) (%.1f %.1f)" \
              $name [llength $insts] {*}$box]
}

# The end of a stretch along an edge, pulled back to the first box of a
# region of another edge that the stretch's strip reaches.
proc earlier_region_start {name edge low high depth} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    switch $edge {
        north { set strip [list [expr {[um [$core yMax]] - $depth}] [um [$core yMax]]] }
        south { set strip [list [um [$core yMin]] [expr {[um [$core yMin]] + $depth}]] }
        west  { set strip [list [um [$core xMin]] [expr {[um [$core xMin]] + $depth}]] }
        east  { set strip [list [expr {[um [$core xMax]] - $depth}] [um [$core xMax]]] }
    }
    lassign $strip across0 across1
    foreach region [$block getRegions] {
        if {[string match ${name}_* [$region getName]]} continue
        foreach box [$region getBoundaries] {
            if {$edge in {north south}} {
                lassign [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]] along0 along1 other0 other1
            } else {
                lassign [list [um [$box yMin]] [um [$box yMax]] [um [$box xMin]] [um [$box xMax]]] along0 along1 other0 other1
            }
            if {$other0 >= $across1 || $other1 <= $across0} continue
            if {$along0 <= $low && $along1 > $low} {
                error "floorplan: a $edge stretch from $low um starts inside region [$region getName]"
            }
            if {$along0 > $low && $along0 < $high} {
                set high $along0
            }
        }
    }
    return $high
}

# Port registers drawn into boxes along their edge: the pins are taken in
# stretches of the given length, and the registers of each stretch go into a
# box that deep and as wide as the stretch, so each stays near its own pin.
# The boxes abut and never overlap, which detailed placement would refuse.
# A box also stops where the boxes of an earlier edge begin: where the link
# and ring-stop boxes shared a corner, a ring-stop register placed there
# failed the placement check of a database read back from DEF.
proc guide_port_registers {name pins edge depth stretch} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] x0 y0 x1 y1
    set placed {}
    foreach pin $pins {
        set bbox [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
        set along [expr {$edge in {north south} ? [um [$bbox xMin]] : [um [$bbox yMin]]}]
        lappend placed [list $along $pin]
    }
    set placed [lsort -real -index 0 $placed]
    set index 0
    while {[llength $placed]} {
        set start [lindex $placed 0 0]
        set chunk {}
        while {[llength $placed] && [lindex $placed 0 0] < $start + $stretch} {
            lappend chunk [lindex $placed 0]
            set placed [lrange $placed 1 end]
        }
        set low  [expr {max($start, $edge in {north south} ? $x0 : $y0)}]
        set high [expr {[llength $placed] ? [lindex $placed 0 0] : [lindex $chunk end 0] + 1.0}]
        set high [expr {min($high, $edge in {north south} ? $x1 : $y1)}]
        set high [earlier_region_start $name $edge $low $high $depth]
        switch $edge {
            north { set box [list $low [expr {$y1 - $depth}] $high $y1] }
            south { set box [list $low $y0 $high [expr {$y0 + $depth}]] }
            west  { set box [list $x0 $low [expr {$x0 + $depth}] $high] }
            east  { set box [list [expr {$x1 - $depth}] $low $x1 $high] }
        }
        set registers [port_registers [lmap entry $chunk {lindex $entry 1}]]
        if {[llength $registers]} {
            guide_region ${name}_$index $box $registers
        }
        incr index
    }
}
