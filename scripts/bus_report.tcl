# ============================================================================
# bus_report.tcl  Layers, repeaters, stations and slack of long buses
# ============================================================================

source flow/scripts/libraries.tcl
read_db $::env(BUS_REPORT_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A clock port that still reaches the registers directly has no tree yet, so
# its clock stays ideal.
set clock_pins [llength [[[$block findBTerm clk] getNet] getITerms]]
set ::clock_tree_built [expr {$clock_pins < 64}]
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# ============================================================================
# Buses
# ============================================================================
# Each bus runs from its start points to its end points through any
# stations. Ports and cells are named by regular expressions, cells by the
# instance name without escapes, and a third item narrows a cell's pins. A
# bus of drivers starts wherever its end pins are driven from, but for the
# ports named. The array enables leave out the scan enable, which is held
# low in the functional mode. A case file may replace the list or the
# limits below.
set buses {
    ring_east {
        title    "Ring eastbound"
        from     {ports {^ring_e_in\[}}
        stations {^u_station\.ring_e_out\[}
        to       {ports {^ring_e_out\[}}
    }
    ring_west {
        title    "Ring westbound"
        from     {ports {^ring_w_in\[}}
        stations {^u_station\.ring_w_out\[}
        to       {ports {^ring_w_out\[}}
    }
    column_read_0 {
        title    "Column 0 read, lower halves of ways 0-5"
        from     {cells {^u_data_array\.u_way_[0-5]\.u_lower\.u_macro$}}
        stations {}
        to       {cells {^u_data_array\.column_head_0\[}}
    }
    column_read_1 {
        title    "Column 1 read, lower halves of ways 6-11"
        from     {cells {^u_data_array\.u_way_([6-9]|1[01])\.u_lower\.u_macro$}}
        stations {}
        to       {cells {^u_data_array\.column_head_1\[}}
    }
    column_read_2 {
        title    "Column 2 read, upper halves of ways 0-5"
        from     {cells {^u_data_array\.u_way_[0-5]\.u_upper\.u_macro$}}
        stations {}
        to       {cells {^u_data_array\.column_head_2\[}}
    }
    column_read_3 {
        title    "Column 3 read, upper halves of ways 6-11"
        from     {cells {^u_data_array\.u_way_([6-9]|1[01])\.u_upper\.u_macro$}}
        stations {}
        to       {cells {^u_data_array\.column_head_3\[}}
    }
    column_sum {
        title    "Column heads to the data-out register and syndromes"
        from     {cells {^u_data_array\.column_head_\d\[}}
        stations {}
        to       {cells {^(u_data_array\.read_data|u_data_out\.(lower|upper)_syndrome)\[}}
    }
    write_lower {
        title    "Write data, lower half"
        from     {cells {^u_lookup\.array_write_data\[}}
        stations {}
        to       {cells {^u_data_array\.u_way_\d+\.u_lower\.u_macro$}}
    }
    write_upper {
        title    "Write data, upper half"
        from     {cells {^u_lookup\.array_write_data\[}}
        stations {}
        to       {cells {^u_data_array\.u_way_\d+\.u_upper\.u_macro$}}
    }
    array_address {
        title    "Data array set index"
        from     {drivers}
        stations {}
        to       {cells {^u_data_array\.u_way_\d+\.u_(lower|upper)\.u_macro$} {^addr_in}}
    }
    array_enables {
        title    "Data array write enables and access strobes"
        from     {drivers {^scan_en$}}
        stations {}
        to       {cells {^u_data_array\.u_way_\d+\.u_(lower|upper)\.u_macro$} {^(we_in|ce_in)}}
    }
    tag_read {
        title    "Tag read data"
        from     {cells {^u_lookup\.u_tag_\d+\.u_macro$}}
        stations {}
        to       {cells {^u_lookup\.(word|syndrome|hit_way|correctable|erroneous)\[}}
    }
    tag_compare {
        title    "Lookup tag to the way compares"
        from     {cells {^u_lookup\.stage1\[}}
        stations {}
        to       {cells {^u_lookup\.(word|syndrome|hit_way|correctable|erroneous)\[}}
    }
    tag_inject {
        title    "Tag error injection"
        from     {cells {^u_lookup\.inject_word\[}}
        stations {}
        to       {cells {^u_lookup\.(word|syndrome|hit_way|correctable|erroneous)\[}}
    }
    tag_write {
        title    "Tag write word"
        from     {drivers}
        stations {}
        to       {cells {^u_lookup\.u_tag_\d+\.u_macro$} {^wd_in}}
    }
    tag_address {
        title    "Tag set index"
        from     {drivers}
        stations {}
        to       {cells {^u_lookup\.u_tag_\d+\.u_macro$} {^addr_in}}
    }
    read_victim {
        title    "Read data to the victim register"
        from     {cells {^u_data_array\.read_data\[}}
        stations {}
        to       {cells {^u_tracker\.victim_data\[}}
    }
    allocate_line {
        title    "Allocated line address to the tracker entries"
        from     {drivers}
        stations {}
        to       {cells {^u_tracker\.g_entry\[\d+\]\.u_entry\.line\[}}
    }
    link_messages {
        title    "Home and snoop messages to the link queues"
        from     {drivers}
        stations {}
        to       {cells {^u_link\.u_tx_(hom|snoop)\.(u_store\.storage|head)\[}}
    }
    ring_response {
        title    "Responses to the ring-stop response queue"
        from     {drivers}
        stations {}
        to       {cells {^u_ring\.u_response\.(u_store\.storage|head)\[}}
    }
    hit_word {
        title    "Tag words to the lookup's stage 3"
        from     {cells {^u_lookup\.word\[}}
        stations {}
        to       {cells {^u_lookup\.(stage3|allocate_victim)\[}}
    }
    victim_choice {
        title    "Tag and replacement state to the victim choice"
        from     {cells {^u_lookup\.(u_tag_\d+|u_repl)\.u_macro$}}
        stations {}
        to       {cells {^u_lookup\.(aged_rrpv|victim_way)\[}}
    }
    line_check {
        title    "Ring line check bits"
        from     {cells {^u_lookup\.line_check\[}}
        stations {}
        to       {cells {^u_(lookup|tracker)\.}}
    }
    link_rx {
        title    "Link receive flit"
        from     {ports {^lnk_rx_flit\[}}
        stations {^u_link\.rx_flit\[}
        to       {cells {^u_link\.u_rx_(data|snoop|completion)\.}}
    }
    link_tx {
        title    "Link transmit flit"
        from     {cells {^u_link\.u_tx_(hom|drs|snoop)\.(u_store\.storage|head)\[}}
        stations {^u_link\.lnk_tx_flit\[}
        to       {ports {^lnk_tx_flit\[}}
    }
    ring_request {
        title    "Ring-stop request"
        from     {ports {^rs_req\[}}
        stations {^u_ring\.u_request\.}
        to       {cells {^u_lookup\.}}
    }
    ring_write {
        title    "Ring-stop write data"
        from     {ports {^rs_wdata\[}}
        stations {^u_ring\.write_beats\[}
        to       {cells {^u_lookup\.array_write_data\[}}
    }
    ring_read {
        title    "Ring-stop read data"
        from     {cells {^u_data_array\.read_data\[}}
        stations {^u_ring\.u_read_data\.}
        to       {ports {^rs_rdata\[}}
    }
    read_flit {
        title    "Read data to the link data queue"
        from     {cells {^u_data_array\.read_data\[}}
        stations {}
        to       {cells {^u_link\.u_tx_drs\.}}
    }
    link_line {
        title    "Link data into the line buffers"
        from     {cells {^u_link\.u_rx_data\.(u_store\.storage|head)\[}}
        stations {}
        to       {cells {^u_tracker\.g_entry\[\d+\]\.u_entry\.(lower|upper)\[}}
    }
    ring_line {
        title    "Ring write line into the line buffers"
        from     {cells {^u_ring\.write_beats\[}}
        stations {}
        to       {cells {^u_tracker\.g_entry\[\d+\]\.u_entry\.(lower|upper)\[}}
    }
    line_fill {
        title    "Line buffers to the fill queue"
        from     {cells {^u_tracker\.g_entry\[\d+\]\.u_entry\.(lower|upper)(_check)?\[}}
        stations {}
        to       {cells {^u_tracker\.u_fill_queue\.}}
    }
    fill_write {
        title    "Fill queue to the write-data register"
        from     {cells {^u_tracker\.u_fill_queue\.}}
        stations {}
        to       {cells {^u_lookup\.array_write_data\[}}
    }
    line_flit {
        title    "Line buffers to the tracker's data flit"
        from     {cells {^u_tracker\.g_entry\[\d+\]\.u_entry\.(lower|upper)\[}}
        stations {}
        to       {cells {^u_tracker\.drs_flit\[}}
    }
    tracker_flit {
        title    "Tracker data flit to the link data queue"
        from     {cells {^u_tracker\.drs_flit\[}}
        stations {}
        to       {cells {^u_link\.u_tx_drs\.}}
    }
}

# Limits
set length_share  0.25
set slack_floor   0.0
set walk_limit    200000
set stage_limit   4

if {[info exists ::env(BUS_REPORT_CASE)] && $::env(BUS_REPORT_CASE) ne ""} {
    source $::env(BUS_REPORT_CASE)
}

set die [$block getDieArea]
set long_edge [expr {max([$die dx], [$die dy]) / double($dbu)}]
set length_limit [expr {$length_share * $long_edge}]

# ============================================================================
# Netlist walk
# ============================================================================
proc plain {name} {
    string map {\\ {}} $name
}

proc is_repeater {master} {
    regexp {^(BUF|INV|HB)} [$master getName]
}

# A register's data pin is D. A macro's data pins are its signal inputs
# other than the clock.
proc is_data_input {iterm} {
    set master [[$iterm getInst] getMaster]
    set mterm  [$iterm getMTerm]
    if {[$master isBlock]} {
        return [expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" \
                          && [$mterm getName] ne "clk"}]
    }
    expr {[$mterm getName] eq "D"}
}

proc is_stop {master} {
    expr {[$master isBlock] || [$master isSequential]}
}

proc location {term} {
    if {[string match *dbBTerm* $term]} {
        lassign [$term getFirstPinLocation] found x y
    } else {
        lassign [$term getAvgXY] found x y
    }
    if {!$found} {
        error "no location for [term_name $term]"
    }
    list $x $y
}

proc term_name {term} {
    if {[string match *dbBTerm* $term]} {
        return [$term getName]
    }
    return "[plain [[$term getInst] getName]]/[[$term getMTerm] getName]"
}

proc distance {a b} {
    global dbu
    lassign $a x0 y0
    lassign $b x1 y1
    expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}
}

# Start terms: input ports, the signal outputs of the matching cells, or
# every register, macro or port that reaches the end pins through
# combinational cells.
proc start_terms {spec to_spec} {
    global block
    lassign $spec kind pattern
    set terms {}
    if {$kind eq "ports"} {
        foreach bterm [$block getBTerms] {
            if {[$bterm getIoType] eq "INPUT" && [regexp $pattern [$bterm getName]]} {
                lappend terms $bterm
            }
        }
    } elseif {$kind eq "cells"} {
        foreach inst [$block getInsts] {
            if {![regexp $pattern [plain [$inst getName]]]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend terms $iterm
                }
            }
        }
    } elseif {$kind eq "drivers"} {
        set terms [driver_terms $to_spec $pattern]
    } else {
        error "unknown start kind $kind"
    }
    return $terms
}

proc driver_terms {to_spec excluded} {
    global block
    lassign $to_spec kind pattern
    set queue {}
    foreach inst [$block getInsts] {
        if {![regexp $pattern [plain [$inst getName]]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [is_end $iterm $to_spec]} {
                lappend queue [$iterm getNet]
            }
        }
    }
    set seen [dict create]
    set found [dict create]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT" && ($excluded eq "" || ![regexp $excluded [$bterm getName]])} {
                dict set found $bterm 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_stop [$inst getMaster]]} {
                dict set found $iterm 1
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
    dict keys $found
}

# An end is a matching port, or a matching cell's pin; a third item of the
# pattern, where given, narrows the cell's pins by name.
proc is_end {term spec} {
    lassign $spec kind pattern pins
    if {[string match *dbBTerm* $term]} {
        return [expr {$kind eq "ports" && [regexp $pattern [$term getName]]}]
    }
    if {$kind ne "cells" || ![regexp $pattern [plain [[$term getInst] getName]]]} {
        return 0
    }
    expr {$pins eq "" || [regexp $pins [[$term getMTerm] getName]]}
}

proc is_station {term pattern} {
    if {$pattern eq "" || [string match *dbBTerm* $term]} {
        return 0
    }
    regexp $pattern [plain [[$term getInst] getName]]
}

# One stage: from the start terms forward through combinational cells up to
# end or station pins, then back again to keep only the nets that lead to
# one. Each start carries the length already run before it, so the length
# of an end is the longest run from a bus start, station to station. A
# station that has already started a stage is passed by, because a register
# with an enable reaches its own input through the hold multiplexer.
proc walk_stage {starts carried to_spec station_pattern visited} {
    global walk_limit
    set origins [dict create]
    set queue {}
    set index -1
    foreach term $starts {
        incr index
        set net [$term getNet]
        if {$net eq "NULL"} continue
        set id [$net getId]
        dict set net_of $id $net
        dict lappend origins $id $index
        lappend queue $id
    }
    set seen [dict create]
    set successors [dict create]
    set cell_of [dict create]
    set ends {}
    set stations {}
    while {[llength $queue]} {
        set id [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $seen $id]} continue
        dict set seen $id 1
        if {[dict size $seen] > $walk_limit} {
            error "walk passed $walk_limit nets"
        }
        set net [dict get $net_of $id]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [is_end $bterm $to_spec]} {
                lappend ends [list $id $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[is_stop $master]} {
                if {![is_data_input $iterm]} continue
                if {[is_end $iterm $to_spec]} {
                    lappend ends [list $id $iterm]
                } elseif {[is_station $iterm $station_pattern] && ![dict exists $visited [$inst getId]]} {
                    lappend stations [list $id $iterm]
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set next [$output getNet]
                set next_id [$next getId]
                dict set net_of $next_id $next
                dict lappend successors $id $next_id
                dict set cell_of $id,$next_id $inst
                lappend queue $next_id
            }
        }
    }

    # Nets that lead to an end or a station
    set keep [dict create]
    set predecessors [dict create]
    dict for {id next_ids} $successors {
        foreach next_id $next_ids {
            dict lappend predecessors $next_id $id
        }
    }
    set queue [lsort -unique [lmap pair [concat $ends $stations] {lindex $pair 0}]]
    while {[llength $queue]} {
        set id [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $keep $id]} continue
        dict set keep $id 1
        if {[dict exists $predecessors $id]} {
            lappend queue {*}[dict get $predecessors $id]
        }
    }

    # Origins forward over the kept nets
    set queue [dict keys $origins]
    while {[llength $queue]} {
        set id [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {![dict exists $successors $id]} continue
        foreach next_id [dict get $successors $id] {
            if {![dict exists $keep $next_id]} continue
            set before [expr {[dict exists $origins $next_id] ? [dict get $origins $next_id] : {}}]
            set after  [lsort -unique -integer [concat $before [dict get $origins $id]]]
            if {[llength $after] != [llength $before]} {
                dict set origins $next_id $after
                lappend queue $next_id
            }
        }
    }

    set nets [lmap id [dict keys $keep] {dict get $net_of $id}]
    set cells [dict create]
    dict for {key inst} $cell_of {
        lassign [split $key ,] id next_id
        if {[dict exists $keep $id] && [dict exists $keep $next_id]} {
            dict set cells [$inst getId] $inst
        }
    }
    set start_points [lmap term $starts {location $term}]
    set used_starts [dict create]
    set reached [dict create]
    set stage_run 0.0
    foreach pair [concat $ends $stations] {
        lassign $pair id term
        set here [location $term]
        set longest 0.0
        foreach origin [dict get $origins $id] {
            dict set used_starts $origin 1
            set run [distance [lindex $start_points $origin] $here]
            set stage_run [expr {max($stage_run, $run)}]
            set longest [expr {max($longest, [lindex $carried $origin] + $run)}]
        }
        dict set reached $term $longest
    }
    dict create nets $nets cells [dict values $cells] \
        ends [lmap pair $ends {lindex $pair 1}] \
        stations [lmap pair $stations {lindex $pair 1}] \
        reached $reached run $stage_run \
        starts [lmap origin [dict keys $used_starts] {lindex $starts $origin}]
}

# ============================================================================
# Net figures
# ============================================================================
# Span is the longest driver-to-sink distance of a net. On a routed net the
# wire is summed by layer from its shapes; on an unrouted one the estimate
# is the half perimeter of its pins.
proc net_figures {net} {
    global dbu
    set driver {}
    set sinks {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [location $bterm]
        } else {
            lappend sinks [location $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [location $iterm]
        } elseif {[$iterm isInputSignal]} {
            lappend sinks [location $iterm]
        }
    }
    if {![llength $driver]} {
        error "net [$net getName] has no driver"
    }
    set span 0.0
    set points [list $driver {*}$sinks]
    foreach sink $sinks {
        set span [expr {max($span, [distance $driver $sink])}]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set layers [dict create]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shape [odb::dbShape]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set box [$shape getBox]
            set length [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
            dict incr layers [[$shape getTechLayer] getName] $length
        }
    }
    dict create span $span hpwl $hpwl routed [expr {$wire ne "NULL"}] layers $layers
}

# ============================================================================
# Parasitics
# ============================================================================
# Only the slow corner is timed, so only it takes the SPEF.
if {[info exists ::env(BUS_REPORT_SPEF)] && $::env(BUS_REPORT_SPEF) ne ""} {
    read_spef -corner ss $::env(BUS_REPORT_SPEF)
    set parasitics "extracted, $::env(BUS_REPORT_SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ============================================================================
# Stage timing
# ============================================================================
# Worst setup paths at the slow corner through the pins that end a stage:
# from anywhere, which is the stage slack that the plan holds, and from the
# bus's own start points alone. A side input, such as a multiplexer select,
# can make the first worse.
proc sta_objects {terms} {
    set objects {}
    set ports {}
    set cells {}
    foreach term $terms {
        if {[string match *dbBTerm* $term]} {
            lappend ports [$term getName]
        } else {
            dict set cells [[$term getInst] getName] 1
        }
    }
    if {[llength $ports]} {
        lappend objects {*}[get_ports $ports]
    }
    if {[dict size $cells]} {
        lappend objects {*}[get_cells [dict keys $cells]]
    }
    return $objects
}

proc sink_objects {terms} {
    set objects {}
    foreach term $terms {
        if {[string match *dbBTerm* $term]} {
            lappend objects [get_ports [$term getName]]
        } else {
            lappend objects [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        }
    }
    return $objects
}

proc worst_path {arguments} {
    set paths [find_timing_paths {*}$arguments -path_delay max -corner ss \
                   -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "no timed path"
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    list [expr {[get_property $worst slack]}] \
        [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]
}

proc stage_slack {starts sinks} {
    set from    [sta_objects $starts]
    set through [sink_objects $sinks]
    set failing [find_timing_paths -through $through -path_delay max -corner ss \
                     -group_path_count [llength $through] -endpoint_path_count 1 -slack_max 0]
    list [worst_path [list -through $through]] [worst_path [list -from $from -through $through]] \
        [llength $failing]
}

# ============================================================================
# Report
# ============================================================================
set out [open $::env(BUS_REPORT_OUT) w]
proc say {text} {
    global out
    puts $out $text
    puts $text
}

# Names of a group of terms with their bit indices folded, for the tables
proc group_label {terms} {
    set groups {}
    foreach term $terms {
        set name [expr {[string match *dbBTerm* $term] ? [$term getName] : [plain [[$term getInst] getName]]}]
        regsub -all {\[\d+\]} $name {[*]} name
        regsub {\$_[A-Z_]+$} $name {} name
        dict set groups $name 1
    }
    set names [lsort [dict keys $groups]]
    set label [lindex $names 0]
    if {[llength $names] > 1} {
        append label " +[expr {[llength $names] - 1}]"
    }
    return $label
}

proc box_of {terms} {
    global dbu
    set points [lmap term $terms {location $term}]
    set xs [lmap point $points {expr {[lindex $point 0] / double($dbu)}}]
    set ys [lmap point $points {expr {[lindex $point 1] / double($dbu)}}]
    format "(%.1f %.1f) (%.1f %.1f)" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

set failures {}
set results [dict create]

# ----------------------------------------------------------------------------
# Walk every bus
# ----------------------------------------------------------------------------
foreach {name definition} $buses {
    dict with definition {}
    if {[catch {
        set starts [start_terms $from $to]
        set carried [lrepeat [llength $starts] 0.0]
        set stages {}
        set visited [dict create]
        while {[llength $starts]} {
            if {[llength $stages] == $stage_limit} {
                error "more than $stage_limit stages"
            }
            set stage [walk_stage $starts $carried $to $stations $visited]
            lappend stages $stage
            set next {}
            set next_carried {}
            foreach station [dict get $stage stations] {
                dict set visited [[$station getInst] getId] 1
                set run [dict get $stage reached $station]
                foreach iterm [[$station getInst] getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend next $iterm
                        lappend next_carried $run
                    }
                }
            }
            set starts $next
            set carried $next_carried
        }
    } message]} {
        lappend failures "FAIL  section: $name netlist walk, $message"
        continue
    }
    set ends [concat {*}[lmap stage $stages {dict get $stage ends}]]
    set nets [concat {*}[lmap stage $stages {dict get $stage nets}]]
    if {![llength $ends] || ![llength $nets]} {
        lappend failures "FAIL  bus nets: $name ($title) matches no nets from $from to $to"
        continue
    }
    dict set results $name [dict create title $title stages $stages]
}

# ----------------------------------------------------------------------------
# Net figures, then the routed state of the database
# ----------------------------------------------------------------------------
set routed_nets 0
set unrouted [dict create]
dict for {name result} $results {
    set stage_figures {}
    foreach stage [dict get $result stages] {
        set figures {}
        foreach net [dict get $stage nets] {
            if {[catch {net_figures $net} each]} {
                lappend failures "FAIL  section: $name net figures, $each"
                continue
            }
            lappend figures $each
            if {[dict get $each routed]} {
                incr routed_nets
            } else {
                dict lappend unrouted $name [$net getName]
            }
        }
        lappend stage_figures $figures
    }
    dict set results $name figures $stage_figures
}
set routed [expr {$routed_nets > 0}]
set estimates [expr {$routed ? "" : ", estimates (not routed)"}]
if {$routed} {
    dict for {name nets} $unrouted {
        lappend failures "FAIL  section: $name layers, [llength $nets] nets without wire, such as [lrange $nets 0 2]"
    }
}

say "Bus report of $::env(BUS_REPORT_DB)"
say "Checkout [expr {[info exists ::env(BUS_REPORT_COMMIT)] ? $::env(BUS_REPORT_COMMIT) : "not given"}]"
say [format "Long edge %.2f um, buses kept above %.2f um" $long_edge $length_limit]
say "Wires: [expr {$routed ? "routed" : "not routed, wire lengths are estimates from pin boxes"}]"
say "Clock: [expr {$::clock_tree_built ? "propagated" : "ideal"}], parasitics $parasitics, setup at the slow corner"
say "Lengths are Manhattan distances between pins, the bus length the longest run of one bit"

# ----------------------------------------------------------------------------
# One section per bus
# ----------------------------------------------------------------------------
set summary {}
dict for {name result} $results {
    set stages  [dict get $result stages]
    set figures [dict get $result figures]
    set net_count 0
    set span 0.0
    set estimate 0.0
    set layers [dict create]
    set repeaters 0
    set logic 0
    set station_count 0
    set bus_length 0.0
    foreach stage $stages stage_figures $figures {
        incr net_count [llength [dict get $stage nets]]
        foreach each $stage_figures {
            set span [expr {max($span, [dict get $each span])}]
            set estimate [expr {$estimate + [dict get $each hpwl]}]
            dict for {layer length} [dict get $each layers] {
                dict incr layers $layer $length
            }
        }
        foreach inst [dict get $stage cells] {
            if {[is_repeater [$inst getMaster]]} {
                incr repeaters
            } else {
                incr logic
            }
        }
        incr station_count [llength [dict get $stage stations]]
        foreach end [dict get $stage ends] {
            set bus_length [expr {max($bus_length, [dict get $stage reached $end])}]
        }
    }
    set kept [expr {$bus_length > $length_limit}]

    say ""
    say [string repeat = 78]
    say "$name  [dict get $result title]$estimates"
    say [string repeat = 78]
    say [format "Nets %d, length %.1f um (%s), longest net span %.1f um" $net_count $bus_length \
             [expr {$kept ? "kept" : "short, not in the plan"}] $span]
    say [format "Repeaters %d (buffers and inverters), other cells %d, stations %d" \
             $repeaters $logic $station_count]
    if {$routed} {
        set total [tcl::mathop::+ 0 {*}[dict values $layers]]
        set by_layer [lmap layer [lsort [dict keys $layers]] {
            format "%s %.1f um (%.0f%%)" $layer [expr {[dict get $layers $layer] / double($dbu)}] \
                [expr {100.0 * [dict get $layers $layer] / max($total, 1)}]
        }]
        say "Layers [join $by_layer {, }]"
    } else {
        say [format "Layers not routed, wire estimate %.1f um" $estimate]
    }

    say ""
    say [format "%-5s %-30s %-30s %5s %7s %7s %5s %5s %8s %7s %7s" \
             stage from to nets run_um buffers other regs slack_ps bus_ps failing]
    set worst {}
    set worst_bus {}
    set paths {}
    set index 0
    foreach stage $stages {
        incr index
        set starts [dict get $stage starts]
        set sinks  [concat [dict get $stage ends] [dict get $stage stations]]
        set stage_repeaters 0
        foreach inst [dict get $stage cells] {
            incr stage_repeaters [is_repeater [$inst getMaster]]
        }
        if {[catch {stage_slack $starts $sinks} timing]} {
            lappend failures "FAIL  section: $name stage $index slack, $timing"
            set slack_text n/a
            set bus_text n/a
            set failing_text n/a
        } else {
            lassign $timing any own failing
            lassign $any slack from_pin to_pin
            lassign $own bus_slack bus_from bus_to
            set slack_text [format %.1f $slack]
            set bus_text [format %.1f $bus_slack]
            set failing_text $failing
            lappend paths [format "Stage %d worst path %.1f ps from %s to %s" $index $slack $from_pin $to_pin]
            if {$bus_from ne $from_pin || $bus_to ne $to_pin} {
                lappend paths [format "Stage %d worst bus path %.1f ps from %s to %s" $index $bus_slack $bus_from $bus_to]
            }
            if {![llength $worst] || $slack < $worst} {
                set worst $slack
            }
            if {![llength $worst_bus] || $bus_slack < $worst_bus} {
                set worst_bus $bus_slack
            }
        }
        say [format "%-5d %-30s %-30s %5d %7.1f %7d %5d %5d %8s %7s %7s" $index \
                 [group_label $starts] [group_label $sinks] \
                 [llength [dict get $stage nets]] [dict get $stage run] \
                 $stage_repeaters [expr {[llength [dict get $stage cells]] - $stage_repeaters}] \
                 [llength [dict get $stage stations]] $slack_text $bus_text $failing_text]
    }
    foreach line $paths {
        say $line
    }
    set index 0
    foreach stage $stages {
        incr index
        if {[llength [dict get $stage stations]]} {
            say "Stage $index stations in [box_of [dict get $stage stations]] um"
        }
    }
    if {[llength $worst]} {
        if {$kept && $worst < $slack_floor} {
            lappend failures [format "FAIL  stage slack: %s worst %.1f ps, below %.1f ps" $name $worst $slack_floor]
        }
        set slack_text [format %.1f $worst]
        set bus_text [format %.1f $worst_bus]
    } else {
        set slack_text n/a
        set bus_text n/a
    }
    lappend summary [list $name $net_count $bus_length $repeaters $station_count $slack_text $bus_text $kept]
}

# ============================================================================
# Long wires outside the named buses
# ============================================================================
# A wire runs from a cell output or input port through any repeaters to
# the next cells. Every run longer than the limit that no named bus holds
# is listed by the register, macro or port that drives it, and runs from
# logic cells are counted together. A long bus missing from the list above
# shows here, and the list fails nothing.
set bus_nets [dict create]
dict for {name result} $results {
    foreach stage [dict get $result stages] {
        foreach net [dict get $stage nets] {
            dict set bus_nets [$net getId] 1
        }
    }
}

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Sinks at the end of a run. Clock and scan pins are left out, so that
# the clock tree and the scan chains do not count.
proc run_sinks {net} {
    set sinks {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend sinks $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_repeater [$inst getMaster]]} {
                set master [$inst getMaster]
                if {[[$iterm getMTerm] getSigType] ne "CLOCK" && (![is_stop $master] || [is_data_input $iterm])} {
                    lappend sinks $iterm
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $sinks
}

set others [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $bus_nets [$net getId]]} continue
    set driver [driver_of $net]
    if {$driver eq "" || (![string match *dbBTerm* $driver] && [is_repeater [[$driver getInst] getMaster]])} continue
    if {[catch {
        set origin [location $driver]
        set longest 0.0
        foreach sink [run_sinks $net] {
            set longest [expr {max($longest, [distance $origin [location $sink]])}]
        }
    } message]} {
        lappend failures "FAIL  section: long wires, $message"
        break
    }
    if {$longest <= $length_limit} continue
    if {[string match *dbBTerm* $driver] || [is_stop [[$driver getInst] getMaster]]} {
        set label [group_label [list $driver]]
    } else {
        set label "combinational cells"
    }
    if {[dict exists $others $label]} {
        lassign [dict get $others $label] count most
        dict set others $label [list [incr count] [expr {max($most, $longest)}]]
    } else {
        dict set others $label [list 1 $longest]
    }
}

say ""
say [string repeat = 78]
say "Long wires outside the named buses"
say [string repeat = 78]
say [format "%-48s %6s %12s" source runs longest_um]
foreach {label figures} [lsort -stride 2 -index {1 0} -integer -decreasing $others] {
    lassign $figures count longest
    say [format "%-48s %6d %12.1f" $label $count $longest]
}

# ============================================================================
# Long stages outside the named buses
# ============================================================================
# Every register or macro data pin that no named bus ends at is walked back
# through its logic to the registers, macros and ports that start its stage.
# Pins whose farthest start lies beyond the limit are listed by their group,
# which shows a long bus that crosses logic on its way. Cones larger than
# the walk limit are counted, not measured.
set bus_ends [dict create]
dict for {name result} $results {
    foreach stage [dict get $result stages] {
        foreach term [concat [dict get $stage ends] [dict get $stage stations]] {
            if {![string match *dbBTerm* $term]} {
                dict set bus_ends [$term getId] 1
            }
        }
    }
}

set cone_limit 3000
proc farthest_start {iterm} {
    global cone_limit
    set here [location $iterm]
    set queue [list [$iterm getNet]]
    set seen [dict create]
    set farthest 0.0
    set label ""
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        if {[dict size $seen] > $cone_limit} {
            return {}
        }
        set driver [driver_of $net]
        if {$driver eq ""} continue
        if {[string match *dbBTerm* $driver] || [is_stop [[$driver getInst] getMaster]]} {
            set run [distance [location $driver] $here]
            if {$run > $farthest} {
                set farthest $run
                set label [group_label [list $driver]]
            }
            continue
        }
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend queue [$input getNet]
            }
        }
    }
    list $farthest $label
}

set long_stages [dict create]
set wide_cones [dict create]
foreach inst [$block getInsts] {
    if {![is_stop [$inst getMaster]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![is_data_input $iterm]} continue
        if {[dict exists $bus_ends [$iterm getId]]} continue
        if {[catch {farthest_start $iterm} reach]} {
            lappend failures "FAIL  section: long stages, $reach"
            break
        }
        if {![llength $reach]} {
            dict incr wide_cones [group_label [list $iterm]]
            continue
        }
        lassign $reach farthest source
        if {$farthest <= $length_limit} continue
        set group [group_label [list $iterm]]
        if {[dict exists $long_stages $group]} {
            lassign [dict get $long_stages $group] count most from
            if {$farthest > $most} {
                set most $farthest
                set from $source
            }
            dict set long_stages $group [list [incr count] $most $from]
        } else {
            dict set long_stages $group [list 1 $farthest $source]
        }
    }
}

say ""
say [string repeat = 78]
say "Long stages outside the named buses"
say [string repeat = 78]
say [format "%-40s %6s %9s  %s" end pins longest_um "farthest start"]
foreach {group figures} [lsort -stride 2 -index {1 0} -integer -decreasing $long_stages] {
    lassign $figures count longest source
    say [format "%-40s %6d %9.1f  %s" $group $count $longest $source]
}
say ""
say "Pins with cones over $cone_limit nets, not measured"
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $wide_cones] {
    say [format "%-40s %6d" $group $count]
}

# ============================================================================
# Summary and verdict
# ============================================================================
say ""
say [string repeat = 78]
say "Summary$estimates"
say [string repeat = 78]
say [format "%-16s %6s %10s %9s %8s %9s %9s %s" bus nets length_um repeaters stations slack_ps bus_ps plan]
foreach row $summary {
    lassign $row name net_count bus_length repeaters station_count slack_text bus_text kept
    say [format "%-16s %6d %10.1f %9d %8d %9s %9s %s" $name $net_count $bus_length $repeaters \
             $station_count $slack_text $bus_text [expr {$kept ? "kept" : "short"}]]
}

say ""
if {[llength $failures]} {
    foreach line $failures {
        say $line
    }
} else {
    say [format "PASS  bus plan: every bus matched, every section computed, every kept stage at %.1f ps or more" \
             $slack_floor]
}
close $out
if {[llength $failures]} {
    exit 1
}
