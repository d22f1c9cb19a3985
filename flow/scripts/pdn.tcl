# ============================================================================
# pdn.tcl  Power grid from the rails to the M9 supply pins
# ============================================================================

read_db $::env(STAGE_IN)

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# Rails on M1 and M2, straps on M5 and M6 that also cross the macros' M4
# supply pins, straps on M7 under those of M9, and a mesh on M8 and M9 that
# carries no signal. The block's supply pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 \
    -pitch $::env(PDN_STRAP_PITCH_M5) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
    -pitch $::env(PDN_STRAP_PITCH_M6) -offset 0.513
# Each M7 strap is centred under its M9 strap (1.6 um wide, 2.6 um from
# centre to centre), so that the stack from M6 to M9 has an M7 shape of its
# own: a stack through bare M7 pads left each pad 1.6 um wide, over the
# deck's 640 nm limit on M7's horizontal width.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.056 \
    -pitch $::env(PDN_MESH_PITCH) -offset 2.528
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 \
    -pitch $::env(PDN_MESH_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 \
    -pitch $::env(PDN_MESH_PITCH) -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the spacing rules of V6 and V8, so
# the cuts are spread. Under a 288 nm M6 strap the default V6 cuts are bars
# 288 nm long that stood 34 nm apart, against the deck's 45 nm. With a cut
# pitch given they are 32 nm squares, 46 nm apart along the strap and 48 nm
# across it.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Macros
# ============================================================================
# The core straps on M5 cross every macro, which has its supply on M4.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells $::env(MACROS) -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ============================================================================
# Straps at row ends
# ============================================================================
# Rows stop a halo short of each macro wherever the core straps fall, so
# their 18 nm rails can run up to 4 um past the last strap. Every row end
# beside a macro gets a pair of M5 straps of its own.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m5    [[ord::get_db_tech] findLayer M5]
set core  [$block getCoreArea]

set strap_width [expr {round(0.12 * $dbu)}]
set pair_width  [expr {round((2 * 0.12 + 0.072) * $dbu)}]
set row_inset   [expr {round(0.06 * $dbu)}]
set clearance   [expr {round(0.072 * $dbu)}]
set end_gap     [expr {round(0.135 * $dbu)}]

# Each strap set as {x y0 y1}, x at the left edge of its ground strap
set straps {}
foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m5} {
            lappend straps [list [$box xMin] [$box yMin] [$box yMax]]
        }
    }
}

# Strap sets within the spacing of wide M5 of a pair at x.
proc blocking_sets {x y0 y1} {
    global straps clearance pair_width
    set found {}
    foreach strap $straps {
        lassign $strap strap_x strap_y0 strap_y1
        if {abs($strap_x - $x) < $clearance + $pair_width && $y0 < $strap_y1 && $y1 > $strap_y0} {
            lappend found $strap_x
        }
    }
    return $found
}

# A set joins the rails only where both its straps lie between the row's
# ends. One over the macro's halo meets no rail, so it cannot stand in for
# the pair, but the pair must still keep its distance from it.
proc on_rails {strap_x edge inward} {
    global pair_width
    expr {$inward > 0 ? $strap_x >= $edge : $strap_x + $pair_width <= $edge}
}

# Abutting rows are joined into one run, and each run gets one pair. A pair
# stops half a row short of each end of its run, so that the pairs of two
# runs that meet never touch. A set on the rails within the pair's spacing
# already serves the row end. A pair blocked only by sets over the halo
# moves into the row past them.
proc add_strap_pair {x edge inward spans} {
    global block dbu m5 straps strap_width pair_width clearance end_gap
    set runs {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span y0 y1
        if {[llength $runs] && $y0 <= [lindex $runs end 1]} {
            lset runs end 1 [expr {max($y1, [lindex $runs end 1])}]
        } else {
            lappend runs [list $y0 $y1]
        }
    }
    foreach run $runs {
        lassign $run y0 y1
        set y0 [expr {$y0 + $end_gap}]
        set y1 [expr {$y1 - $end_gap}]
        set location [format "x %.3f um, y %.2f to %.2f um" \
                          [expr {double($x) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
        set position $x
        set served ""
        while {[llength [set blocking [blocking_sets $position $y0 $y1]]]} {
            foreach strap_x $blocking {
                if {[on_rails $strap_x $edge $inward]} {
                    set served $strap_x
                }
            }
            if {$served ne ""} break
            if {$inward > 0} {
                set position [expr {[tcl::mathfunc::max {*}$blocking] + $pair_width + $clearance}]
            } else {
                set position [expr {[tcl::mathfunc::min {*}$blocking] - $clearance - $pair_width}]
            }
        }
        if {$served ne ""} {
            puts [format "pdn: row end at %s served by the strap set at x %.3f um" \
                      $location [expr {double($served) / $dbu}]]
            continue
        }
        # One set over the halo moves a pair by less than two set widths.
        if {abs($position - $x) > 2 * ($pair_width + $clearance)} {
            puts "pdn: no strap pair at $location"
            continue
        }
        if {$position != $x} {
            puts [format "pdn: strap pair at %s moved to x %.3f um, clear of a set over the halo" \
                      $location [expr {double($position) / $dbu}]]
        }
        set ground [odb::dbSWire_create [$block findNet VSS] ROUTED]
        odb::dbSBox_create $ground $m5 $position $y0 [expr {$position + $strap_width}] $y1 STRIPE
        set power [odb::dbSWire_create [$block findNet VDD] ROUTED]
        odb::dbSBox_create $power $m5 [expr {$position + $pair_width - $strap_width}] $y0 \
            [expr {$position + $pair_width}] $y1 STRIPE
        lappend straps [list $position $y0 $y1]
    }
}

# Row ends as {pair x, row edge, direction into the row}
set core_straps $straps
set row_ends [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set span [list [$box yMin] [$box yMax]]
    if {$x0 != [$core xMin]} {
        dict lappend row_ends [list [expr {$x0 + $row_inset}] $x0 1] $span
    }
    if {$x1 != [$core xMax]} {
        dict lappend row_ends [list [expr {$x1 - $row_inset - $pair_width}] $x1 -1] $span
    }
}

dict for {row_end spans} $row_ends {
    add_strap_pair {*}$row_end $spans
}
puts "pdn: [expr {[llength $straps] - [llength $core_straps]}] strap pairs added on M5"

# ============================================================================
# Straps over the north macros
# ============================================================================
# The replacement and tag macros draw their current through M4 stripes that
# meet the core straps only in single V4 cuts, and through M6 runs of up to
# 10.8 um to the nearest M7 strap. Extra M5 pairs on a finer lattice, in
# phase with the core straps, multiply the cuts, and extra M7 pairs over the
# same macros shorten the M6 runs. M5 pairs keep clear of the pin edge, so
# that every pin is still reached on M4.
set core_x0    [expr {[$core xMin] + round(0.3 * $dbu)}]
set m5_pitch   [expr {round($::env(PDN_STRAP_PITCH_M5) * $dbu)}]
set pin_clear  [expr {round($::env(PDN_MACRO_PIN_CLEARANCE) * $dbu)}]

set m7         [[ord::get_db_tech] findLayer M7]
set m7_width   [expr {round(0.544 * $dbu)}]
set m7_step    [expr {round(2.6 * $dbu)}]
set m7_x0      [expr {[$core xMin] + round(2.528 * $dbu)}]
set mesh_pitch [expr {round($::env(PDN_MESH_PITCH) * $dbu)}]
set m7_pitch   [expr {round($::env(PDN_MACRO_PITCH_M7) * $dbu)}]

proc add_pair {layer x0 width step y0 y1} {
    global block
    set ground [odb::dbSWire_create [$block findNet VSS] ROUTED]
    odb::dbSBox_create $ground $layer $x0 $y0 [expr {$x0 + $width}] $y1 STRIPE
    set power [odb::dbSWire_create [$block findNet VDD] ROUTED]
    odb::dbSBox_create $power $layer [expr {$x0 + $step}] $y0 [expr {$x0 + $step + $width}] $y1 STRIPE
}

set m5_pairs 0
set m7_pairs 0
foreach {master pitch_um} $::env(PDN_MACRO_PITCH_M5) {
    set pitch [expr {round($pitch_um * $dbu)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set body [$inst getBBox]

        # Pin edge
        set west 0
        set east 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            set pin [$iterm getBBox]
            if {[$pin xMin] - [$body xMin] < [$body xMax] - [$pin xMax]} {
                incr west
            } else {
                incr east
            }
        }
        set x_min [expr {[$body xMin] + ($west >= $east ? $pin_clear : 0)}]
        set x_max [expr {[$body xMax] - ($west >= $east ? 0 : $pin_clear)}]

        set k [expr {int(ceil(double($x_min - $core_x0) / $pitch))}]
        for {set x [expr {$core_x0 + $k * $pitch}]} {$x + $pair_width <= $x_max} {incr x $pitch} {
            if {($x - $core_x0) % $m5_pitch == 0} continue
            add_pair $m5 $x $strap_width [expr {$pair_width - $strap_width}] [$body yMin] [$body yMax]
            incr m5_pairs
        }

        set k [expr {int(ceil(double([$body xMin] - $m7_x0) / $m7_pitch))}]
        for {set x [expr {$m7_x0 + $k * $m7_pitch}]} {$x + $m7_step + $m7_width <= [$body xMax]} {incr x $m7_pitch} {
            if {($x - $m7_x0) % $mesh_pitch == 0} continue
            add_pair $m7 $x $m7_width $m7_step [$body yMin] [$body yMax]
            incr m7_pairs
        }
    }
}
puts "pdn: $m5_pairs strap pairs added on M5 and $m7_pairs on M7 over the north macros"

# The added straps join the rails, the macros' M4 stripes, the M6 straps and
# the M8 mesh through a second pass over the wires that are now in place.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name added -existing
add_pdn_connect -grid added -layers {M2 M5}
add_pdn_connect -grid added -layers {M5 M6}
add_pdn_connect -grid added -layers {M6 M7} -cut_pitch {0.078 0.08}
add_pdn_connect -grid added -layers {M7 M8} -cut_pitch {0.114 0.114}
define_pdn_grid -name added_macro -voltage_domains CORE -macro \
    -cells [dict keys $::env(PDN_MACRO_PITCH_M5)] -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid added_macro -layers {M4 M5}
pdngen

# ============================================================================
# Checks and outputs
# ============================================================================
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db  $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
