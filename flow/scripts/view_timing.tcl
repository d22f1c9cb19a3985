# ============================================================================
# view_timing.tcl  Port timing of the routed block at table points
# ============================================================================

# Loaded as the timing view was written: this corner's libraries alone,
# the routed database, its parasitics and the view's constraints.
set corner  $::env(VIEW_CORNER)
set lib_var [dict get {ss SLOW_LIB_FILES ff FAST_LIB_FILES} $corner]
foreach lib [concat $::env($lib_var) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# A timing model holds no clock uncertainty.
set clock [get_clocks clk]
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
set period [get_property $clock period]
set clock_port [get_ports clk]

# ============================================================================
# Points
# ============================================================================
# One line a port and point: name, direction, clock slew (ps), and data slew
# (ps) or whole load on the port's net (fF).
set points {}
set handle [open $::env(VIEW_POINTS)]
while {[gets $handle line] >= 0} {
    if {[llength $line] == 4} {
        lappend points $line
    }
}
close $handle
if {![llength $points]} {
    error "view_timing: no points in $::env(VIEW_POINTS)"
}

# Worst path of one edge of a port, or nothing.
proc worst_path {edge port delay} {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -${edge}_from $port -path_delay $delay]
    } else {
        set paths [find_timing_paths -${edge}_to $port -path_delay $delay]
    }
    lindex $paths 0
}

# Late delay of an input's own net, to its farthest load, with the input
# at time 0.
proc port_net_delay {port edge} {
    set delay 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
        set arrival [get_property $pin arrival_max_$edge]
        if {$arrival ne "" && $arrival < 1e20} {
            set delay [expr {max($delay, $arrival)}]
        }
    }
    return $delay
}

proc measure {name direction clock_slew second} {
    global period clock_port
    set port [get_ports $name]
    set_input_transition $clock_slew $clock_port
    set figures {}

    # Inputs: the port's budget is replaced by a delay of 0 from the clock
    # edge at its port, so setup and hold are read off the slack.
    if {$direction eq "input"} {
        set_input_transition $second $port
        set_input_delay 0 -clock clk $port
        foreach edge {rise fall} {
            set setup [worst_path $edge $port max]
            set hold  [worst_path $edge $port min]
            set wire  [port_net_delay $port $edge]
            lappend figures \
                [list setup $edge [expr {$setup eq "" ? "-" : $period - [get_property $setup slack]}] \
                     [expr {$setup eq "" ? "-" : [get_full_name [get_property $setup endpoint]]}] - $wire] \
                [list hold $edge [expr {$hold eq "" ? "-" : -[get_property $hold slack]}] \
                     [expr {$hold eq "" ? "-" : [get_full_name [get_property $hold endpoint]]}] - $wire]
        }
        return $figures
    }

    # Outputs: the table's load index is the whole capacitance on the net.
    set net [get_nets -of_objects $port]
    set_load 0 $port
    set own [get_property $net capacitance]
    set_load [expr {max(0.0, $second - $own)}] $port
    set_output_delay 0 -clock clk $port
    foreach edge {rise fall} {
        set early [worst_path $edge $port min]
        set late  [worst_path $edge $port max]
        lappend figures \
            [list early $edge [expr {$early eq "" ? "-" : [get_property $early arrival]}] \
                 [expr {$early eq "" ? "-" : [get_full_name [get_property $early startpoint]]}] $own -] \
            [list late $edge [expr {$late eq "" ? "-" : [get_property $late arrival]}] \
                 [expr {$late eq "" ? "-" : [get_full_name [get_property $late startpoint]]}] $own -]
    }
    return $figures
}

# ============================================================================
# Measurement
# ============================================================================
# Every point is measured under the constraints' derates, then with every
# derate at 1.0, since the model may leave a derate to the integrating level.
set block {}
foreach point $points {
    lappend block [measure {*}$point]
}

# Growth of every input's own net delay from a step to the ramp of the
# samples' data slew, with the constraints' derates.
set ramp 0.0
foreach point $points {
    if {[lindex $point 1] eq "input"} {
        set ramp [expr {max($ramp, [lindex $point 3])}]
    }
}
set inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ne "clk"} {
        lappend inputs $port
    }
}
set_input_delay 0 -clock clk $inputs
set growth {}
foreach slew [list 0 $ramp] {
    set_input_transition $slew $inputs
    foreach port $inputs {
        dict lappend growth [get_full_name $port] \
            [expr {max([port_net_delay $port rise], [port_net_delay $port fall])}]
    }
}
set_input_transition 0 $inputs

foreach type {cell_delay net_delay} {
    set_timing_derate -early 1.0 -$type
    set_timing_derate -late  1.0 -$type
}
set_timing_derate -early 1.0 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late  1.0 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set plain {}
foreach point $points {
    lappend plain [measure {*}$point]
}

# ============================================================================
# Output
# ============================================================================
set out [open $::env(VIEW_OUT) w]
puts $out "# corner $corner, period $period ps, uncertainty 0"
puts $out "# port figure edge clock_ps data_ps_or_load_fF block_ps plain_ps own_load_fF port_net_ps path_end"
foreach point $points block_figures $block plain_figures $plain {
    lassign $point name direction clock_slew second
    foreach figure $block_figures other $plain_figures {
        lassign $figure kind edge value via own wire
        set fields [list $name $kind $edge $clock_slew $second]
        foreach number [list $value [lindex $other 2] $own $wire] digits {3 3 4 3} {
            lappend fields [expr {$number eq "-" ? "-" : [format %.${digits}f $number]}]
        }
        puts $out [join [concat $fields [list [string map {" " _} $via]]]]
    }
}
puts $out "# port_net port step_ps ramp_ps at a ramp of $ramp ps"
dict for {name delays} $growth {
    puts $out [format "port_net %s %.3f %.3f" $name {*}$delays]
}
close $out
puts "view_timing: [llength $points] points at $corner written to $::env(VIEW_OUT)"
