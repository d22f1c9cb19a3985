# ============================================================================
# clock_report.tcl  Clock arrival by interface and region, one corner
# ============================================================================

set corner  $::env(CLOCK_REPORT_CORNER)
set lib_var [dict get {ss SLOW_LIB_FILES ff FAST_LIB_FILES} $corner]
foreach lib [concat $::env($lib_var) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(CLOCK_REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(CLOCK_REPORT_SPEF) ne ""} {
    read_spef $::env(CLOCK_REPORT_SPEF)
} else {
    estimate_parasitics -placement
}

# Limits, which a case file may override.
set port_window 30.0
if {[info exists ::env(CLOCK_REPORT_CASE)] && $::env(CLOCK_REPORT_CASE) ne ""} {
    source $::env(CLOCK_REPORT_CASE)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Register arrivals
# ============================================================================
# The arrival of a register is the midpoint of its early and late clock
# arrival, as the port budgets count it. Macros and clock gates are no
# registers here.
source flow/scripts/clock_tree.tcl

set arrival [dict create]
foreach inst [$block getInsts] {
    if {![is_register [$inst getMaster]]} continue
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq ""} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $early > 1e20 || $late > 1e20} {
        error "clock_report: no clock arrival at [$inst getName]"
    }
    dict set arrival [$inst getName] [expr {($early + $late) / 2.0}]
}
if {![dict size $arrival]} {
    error "clock_report: no register has a clock arrival"
}
set all_times [dict values $arrival]
set mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]

# ============================================================================
# Port registers by interface
# ============================================================================
# Registers on a port's path are found by walking the netlist from the port
# through combinational cells, forward from inputs and back from outputs.
set interfaces {
    link          {lnk_*}
    ring_stop     {rs_*}
    ring_stations {ring_*}
    scan          {scan_in* scan_out*}
}

# ============================================================================
# Regions
# ============================================================================
# The data field is the box of the data macros, its columns the x spans of
# the macros that share a column. The north band lies above the field and
# the west band beside it.
set data_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CLOCK_REPORT_DATA_MACRO)} {
        set box [$inst getBBox]
        lappend data_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $data_boxes]} {
    error "clock_report: no $::env(CLOCK_REPORT_DATA_MACRO) macro"
}
set field_x0 [tcl::mathfunc::min {*}[lmap b $data_boxes {lindex $b 0}]]
set field_y0 [tcl::mathfunc::min {*}[lmap b $data_boxes {lindex $b 1}]]
set field_x1 [tcl::mathfunc::max {*}[lmap b $data_boxes {lindex $b 2}]]
set field_y1 [tcl::mathfunc::max {*}[lmap b $data_boxes {lindex $b 3}]]

# Each way tile is a mirrored pair of macros side by side, so the distinct
# west edges of the macros, taken two at a time from the west, give the
# columns. The way channel between a pair belongs to its column.
set edges {}
foreach box $data_boxes {
    lassign $box x0 - x1 -
    dict set edges $x0 [expr {max($x1, [dict exists $edges $x0] ? [dict get $edges $x0] : $x1)}]
}
set edge_list [lsort -integer [dict keys $edges]]
if {[llength $edge_list] % 2} {
    error "clock_report: data macros stand at an odd count of x places, not in pairs"
}
set spans {}
foreach {west east} $edge_list {
    lappend spans [list $west [dict get $edges $east]]
}

proc region_of {x y} {
    global field_x0 field_y1 spans
    if {$y >= $field_y1} { return north_band }
    if {$x < $field_x0}  { return west_band }
    set column 0
    foreach span $spans {
        lassign $span x0 x1
        if {$x >= $x0 && $x <= $x1} { return "column_$column" }
        incr column
    }
    return field_gaps
}

set region_registers [dict create]
foreach name [dict keys $arrival] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    dict lappend region_registers [region_of $x $y] $name
}

# ============================================================================
# Report
# ============================================================================
set out [open $::env(CLOCK_REPORT_OUT) w]
proc say {text} {
    global out
    puts $out $text
    puts $text
}

proc group_figures {names} {
    global arrival mean
    set times [lmap name $names {dict get $arrival $name}]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set off [expr {max(abs($low - $mean), abs($high - $mean))}]
    list [llength $times] $low $average $high [expr {$high - $low}] $off
}

set header [format "%-16s %7s %9s %9s %9s %9s %11s" group registers min_ps mean_ps max_ps skew_ps from_mean_ps]
say "Clock arrival at corner $corner of $::env(CLOCK_REPORT_DB)"
say [format "Registers %d, mean arrival %.1f ps, spread %.1f ps" \
        [llength $all_times] $mean \
        [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]]
say ""
say "Interfaces"
say $header
set failures {}
foreach {interface patterns} $interfaces {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[port_registers $pattern]
    }
    set names [lsort -unique $names]
    if {![llength $names]} {
        lappend failures "FAIL  port registers: interface $interface has none"
        continue
    }
    lassign [group_figures $names] count low average high skew off
    say [format "%-16s %7d %9.1f %9.1f %9.1f %9.1f %11.1f" $interface $count $low $average $high $skew $off]
    if {$off > $port_window} {
        lappend failures [format "FAIL  port window: %s registers reach %.1f ps from the mean, limit %.1f ps" \
                              $interface $off $port_window]
    }
}

say ""
say "Regions"
say $header
foreach region [lsort [dict keys $region_registers]] {
    lassign [group_figures [dict get $region_registers $region]] count low average high skew off
    say [format "%-16s %7d %9.1f %9.1f %9.1f %9.1f %11.1f" $region $count $low $average $high $skew $off]
}

# Branches behind clock gates against the free tree: the nets below each
# gate's output, through buffers and inverters.
proc output_nets {inst} {
    lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }
}
set gated_nets [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set queue [output_nets $inst]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $gated_nets [$net getId]]} continue
        dict set gated_nets [$net getId] 1
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
                lappend queue {*}[output_nets $load]
            }
        }
    }
}
set branch_registers [dict create gated {} free {}]
foreach name [dict keys $arrival] {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    dict lappend branch_registers [expr {[dict exists $gated_nets [$net getId]] ? "gated" : "free"}] $name
}
say ""
say "Clock gate branches"
say $header
foreach branch {gated free} {
    set names [dict get $branch_registers $branch]
    if {![llength $names]} continue
    lassign [group_figures $names] count low average high skew off
    say [format "%-16s %7d %9.1f %9.1f %9.1f %9.1f %11.1f" $branch $count $low $average $high $skew $off]
}

# Utilization: cells and macros over the core, and cells over the free rows
# of each region.
set core [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy]}]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
say ""
say [format "Utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
        [expr {100 * ($cell_area + $macro_area) / $core_area}] \
        [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]

say ""
if {[llength $failures]} {
    foreach line $failures {
        say $line
    }
} else {
    say [format "PASS  port window: every port register within %.1f ps of the mean" $port_window]
}
close $out
if {[llength $failures]} {
    exit 1
}
