# ============================================================================
# bus_report.tcl  Layers, repeaters, stations and slack of long buses
# ============================================================================

# A session reads the libraries of one corner alone, so that its figures
# cannot mix corners. The ff session times hold and leaves its figures for
# the ss session, which times setup and merges them into the report.
set corner [expr {[info exists ::env(BUS_REPORT_CORNER)] ? $::env(BUS_REPORT_CORNER) : "ss"}]
if {![dict exists {ss max ff min} $corner]} {
    error "bus_report: corner $corner is neither ss nor ff"
}
set check [dict get {ss max ff min} $corner]
set lib_var [dict get {ss SLOW_LIB_FILES ff FAST_LIB_FILES} $corner]
foreach lib [concat $::env($lib_var) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(BUS_REPORT_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Parasitics before the constraints, so that the port budgets count from the
# register nearest the mean clock arrival on the routed wires, as sign-off
# reads them.
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [expr {[info exists ::env(BUS_REPORT_SPEF)] ? $::env(BUS_REPORT_SPEF) : ""}]
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted, $spef"
}

# A clock port that still reaches the registers directly has no tree yet, so
# its clock stays ideal.
set clock_pins [llength [[[$block findBTerm clk] getNet] getITerms]]
set ::clock_tree_built [expr {$clock_pins < 64}]
read_sdc $::env(FUNC_SDC)
if {$spef eq ""} {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ============================================================================
# Buses
# ============================================================================
# Each bus runs from its start points to its end points through any
# stations. Ports and cells are named by regular expressions, cells by the
# instance name without escapes, and a third item narrows a cell's pins. A
# bus of drivers starts wherever its end pins are driven from, but for the
# ports named. The array enables leave out the scan enable, which is held
# low in the functional mode. A case file, read after the constraints, may
# replace the list or the limits below or change a constraint.
set buses {
    far_way_read {
        title    "Farthest way read, way 7 to the column heads"
        from     {cells {^u_data_array\.u_way_7\.u_(lower|upper)\.u_macro$}}
        stations {}
        to       {cells {^u_data_array\.column_head_[13]\[}}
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
    ring_read {
        title    "Ring-stop read data"
        from     {cells {^u_data_array\.read_data\[}}
        stations {^u_ring\.u_read_data\.}
        to       {ports {^rs_rdata\[}}
    }
    ring_read_queue {
        title    "Ring-stop read queue, store to head"
        from     {cells {^u_ring\.u_read_data\.u_store\.storage\[}}
        stations {}
        to       {cells {^u_ring\.u_read_data\.head\[}}
    }
    read_bypass {
        title    "Read data past the link data queue to the link port"
        from     {cells {^u_data_array\.read_data\[}}
        stations {^u_link\.lnk_tx_flit\[}
        to       {ports {^lnk_tx_flit\[}}
    }
    read_flit {
        title    "Read data to the link data queue"
        from     {cells {^u_data_array\.read_data\[}}
        stations {}
        to       {cells {^u_link\.u_tx_drs\.}}
    }
    link_queue {
        title    "Link data queue, store to head"
        from     {cells {^u_link\.u_tx_drs\.u_store\.storage\[}}
        stations {}
        to       {cells {^u_link\.u_tx_drs\.head\[}}
    }
    link_tx {
        title    "Link transmit flit"
        from     {cells {^u_link\.u_tx_(hom|drs|snoop)\.(u_store\.storage|head)\[}}
        stations {^u_link\.lnk_tx_flit\[}
        to       {ports {^lnk_tx_flit\[}}
    }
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
        from     {cells {^u_lookup\.quarter_sum\[}}
        stations {}
        to       {cells {^u_(lookup|tracker)\.}}
    }
    link_rx {
        title    "Link receive flit"
        from     {ports {^lnk_rx_flit\[}}
        stations {^u_link\.rx_flit\[}
        to       {cells {^u_link\.u_rx_(data|snoop|completion)\.}}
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
        stations {^u_ring\.g_write_slot\[\d+\]\.beat\[}
        to       {cells {^u_lookup\.array_write_data\[}}
    }
    link_line {
        title    "Link data into the line buffers"
        from     {cells {^u_link\.u_rx_data\.(u_store\.storage|head)\[}}
        stations {}
        to       {cells {^u_tracker\.g_entry\[\d+\]\.u_entry\.(lower|upper)\[}}
    }
    ring_line {
        title    "Ring write line into the line buffers"
        from     {cells {^u_ring\.g_write_slot\[\d+\]\.beat\[}}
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

# Limits. Repeaters are planned at most one way tile apart, the tile's two
# macros and its channel (2 x 33.25 + 15.12 um).
set length_share  0.25
set slack_floor   0.0
set hold_floor    0.0
set spacing_plan  81.62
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
    set start_ids [dict keys $origins]
    set queue $start_ids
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

    # Repeaters met on the way to each kept net, the most over its paths,
    # taken in topological order
    set fanin [dict create]
    dict for {id next_ids} $successors {
        if {![dict exists $keep $id]} continue
        foreach next_id [lsort -unique $next_ids] {
            if {[dict exists $keep $next_id]} {
                dict incr fanin $next_id
            }
        }
    }
    set depth [dict create]
    set ready {}
    foreach id [dict keys $keep] {
        dict set depth $id 0
        if {![dict exists $fanin $id]} {
            lappend ready $id
        }
    }
    set ordered 0
    while {[llength $ready]} {
        set id [lindex $ready end]
        set ready [lrange $ready 0 end-1]
        incr ordered
        if {![dict exists $successors $id]} continue
        foreach next_id [lsort -unique [dict get $successors $id]] {
            if {![dict exists $keep $next_id]} continue
            set through [expr {[dict get $depth $id] + [is_repeater [[dict get $cell_of $id,$next_id] getMaster]]}]
            if {$through > [dict get $depth $next_id]} {
                dict set depth $next_id $through
            }
            dict incr fanin $next_id -1
            if {[dict get $fanin $next_id] == 0} {
                lappend ready $next_id
            }
        }
    }
    if {$ordered < [dict size $keep]} {
        error "combinational loop among [expr {[dict size $keep] - $ordered}] nets"
    }
    set per_end [lmap pair [concat $ends $stations] {dict get $depth [lindex $pair 0]}]

    # Segments: from the pin that drives a kept net to each of its sinks on
    # the bus, which is a kept cell, an end or a station
    set sink_terms [dict create]
    foreach pair [concat $ends $stations] {
        dict set sink_terms [lindex $pair 1] 1
    }
    set segment_longest {0.0 {} {}}
    set segment_lengths {}
    foreach id [dict keys $keep] {
        set net [dict get $net_of $id]
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "net [$net getName] has no driver"
        }
        set origin [location $driver]
        set sinks {}
        foreach bterm [$net getBTerms] {
            if {[dict exists $sink_terms $bterm]} {
                lappend sinks $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[dict exists $sink_terms $iterm] || [dict exists $cells [[$iterm getInst] getId]]} {
                lappend sinks $iterm
            }
        }
        foreach sink $sinks {
            set length [distance $origin [location $sink]]
            lappend segment_lengths $length
            if {$length > [lindex $segment_longest 0]} {
                set segment_longest [list $length $driver $sink]
            }
        }
    }

    set types [dict create]
    foreach inst [dict values $cells] {
        if {[is_repeater [$inst getMaster]]} {
            dict incr types [[$inst getMaster] getName]
        }
    }

    dict create nets $nets cells [dict values $cells] \
        ends [lmap pair $ends {lindex $pair 1}] \
        stations [lmap pair $stations {lindex $pair 1}] \
        reached $reached run $stage_run \
        starts [lmap origin [dict keys $used_starts] {lindex $starts $origin}] \
        per_end $per_end types $types segments $segment_lengths longest_segment $segment_longest
}

# ============================================================================
# Net figures
# ============================================================================
# Macro rows are the macros whose y spans overlap, and the channels of a
# row are the gaps between its neighbouring macros. A wire's centre line is
# counted over a row where it lies within the row's y span, over its macros
# or in one of its channels.
set rows {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach box [lsort -integer -index 1 $macro_boxes] {
    lassign $box x0 y0 x1 y1
    if {[llength $rows] && $y0 < [lindex $rows end 1]} {
        lassign [lindex $rows end] low high spans
        lset rows end [list $low [expr {max($high, $y1)}] [lappend spans [list $x0 $x1]]]
    } else {
        lappend rows [list $y0 $y1 [list [list $x0 $x1]]]
    }
}
set rows [lmap row $rows {
    lassign $row low high spans
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
        } else {
            lappend merged $span
        }
    }
    set channels {}
    foreach left [lrange $merged 0 end-1] right [lrange $merged 1 end] {
        lappend channels [list [lindex $left 1] [lindex $right 0]]
    }
    list $low $high $merged $channels
}]

proc overlap {a0 a1 b0 b1} {
    expr {max(0, min($a1, $b1) - max($a0, $b0))}
}

# Route keys: row index, then "macros" or a channel index, then the layer
proc route_shares {box layer routeVar} {
    global rows
    upvar $routeVar route
    set width [expr {min([$box dx], [$box dy])}]
    set across [expr {[$box dx] >= [$box dy]}]
    if {$across} {
        set at [expr {([$box yMin] + [$box yMax]) / 2}]
        set a0 [expr {[$box xMin] + $width / 2}]
        set a1 [expr {[$box xMax] - $width / 2}]
    } else {
        set at [expr {([$box xMin] + [$box xMax]) / 2}]
        set a0 [expr {[$box yMin] + $width / 2}]
        set a1 [expr {[$box yMax] - $width / 2}]
    }
    set index -1
    foreach row $rows {
        incr index
        lassign $row low high spans channels
        if {$across} {
            if {$at < $low || $at > $high} continue
            foreach span $spans {
                set length [overlap $a0 $a1 {*}$span]
                if {$length > 0} {
                    dict incr route "$index macros $layer" $length
                }
            }
            set channel -1
            foreach gap $channels {
                incr channel
                set length [overlap $a0 $a1 {*}$gap]
                if {$length > 0} {
                    dict incr route "$index $channel $layer" $length
                }
            }
        } else {
            set length [overlap $a0 $a1 $low $high]
            if {$length <= 0} continue
            foreach span $spans {
                if {$at >= [lindex $span 0] && $at <= [lindex $span 1]} {
                    dict incr route "$index macros $layer" $length
                }
            }
            set channel -1
            foreach gap $channels {
                incr channel
                if {$at > [lindex $gap 0] && $at < [lindex $gap 1]} {
                    dict incr route "$index $channel $layer" $length
                }
            }
        }
    }
}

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
    set route [dict create]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shape [odb::dbShape]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set box [$shape getBox]
            set layer [[$shape getTechLayer] getName]
            set length [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
            dict incr layers $layer $length
            route_shares $box $layer route
        }
    }
    dict create span $span hpwl $hpwl routed [expr {$wire ne "NULL"}] layers $layers route $route
}

# ============================================================================
# Stage timing
# ============================================================================
# Worst paths of the session's check, setup at ss or hold at ff, through the
# pins that end a stage: from anywhere, which is the stage slack that the
# plan holds, and from the bus's own start points alone. A side input, such
# as a multiplexer select, can make the first worse.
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
    global check
    set paths [find_timing_paths {*}$arguments -path_delay $check \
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
    global check
    set from    [sta_objects $starts]
    set through [sink_objects $sinks]
    set failing [find_timing_paths -through $through -path_delay $check \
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
set tagged_failures {}
proc fail {bus line} {
    global failures tagged_failures
    if {$line in $failures} return
    lappend failures $line
    lappend tagged_failures [list $bus $line]
}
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
        fail $name "FAIL  section: $name netlist walk, $message"
        continue
    }
    set ends [concat {*}[lmap stage $stages {dict get $stage ends}]]
    set nets [concat {*}[lmap stage $stages {dict get $stage nets}]]
    if {![llength $ends] || ![llength $nets]} {
        fail $name "FAIL  bus nets: $name ($title) matches no nets from $from to $to"
        continue
    }
    set bus_length 0.0
    foreach stage $stages {
        foreach end [dict get $stage ends] {
            set bus_length [expr {max($bus_length, [dict get $stage reached $end])}]
        }
    }
    dict set results $name [dict create title $title stages $stages length $bus_length \
                                kept [expr {$bus_length > $length_limit}]]
}

# ----------------------------------------------------------------------------
# Stage timing at this session's corner
# ----------------------------------------------------------------------------
# A stage's timing is {slack from to bus_slack bus_from bus_to failing}, or
# empty where it could not be timed.
set check_name [dict get {max setup min hold} $check]
dict for {name result} $results {
    set timings {}
    set index 0
    foreach stage [dict get $result stages] {
        incr index
        set sinks [concat [dict get $stage ends] [dict get $stage stations]]
        if {[catch {stage_slack [dict get $stage starts] $sinks} timing]} {
            fail $name "FAIL  section: $name stage $index $check_name slack, $timing"
            lappend timings {}
            continue
        }
        lassign $timing any own failing
        lappend timings [list {*}$any {*}$own $failing]
    }
    dict set results $name $corner $timings
}

proc worst_of {timings} {
    set worst {}
    set worst_bus {}
    foreach timing $timings {
        if {![llength $timing]} continue
        lassign $timing slack - - bus_slack
        if {![llength $worst] || $slack < $worst} {
            set worst $slack
        }
        if {![llength $worst_bus] || $bus_slack < $worst_bus} {
            set worst_bus $bus_slack
        }
    }
    list $worst $worst_bus
}

dict for {name result} $results {
    lassign [worst_of [dict get $result $corner]] worst
    if {![dict get $result kept] || ![llength $worst]} continue
    if {$corner eq "ss" && $worst < $slack_floor} {
        fail $name [format "FAIL  stage slack: %s worst %.1f ps, below %.1f ps" $name $worst $slack_floor]
    }
    if {$corner eq "ff" && $worst < $hold_floor} {
        fail $name [format "FAIL  hold slack: %s worst %.1f ps at ff, below %.1f ps" $name $worst $hold_floor]
    }
}

proc slack_text {value} {
    expr {[llength $value] ? [format %.1f $value] : "n/a"}
}

set commit [expr {[info exists ::env(BUS_REPORT_COMMIT)] ? $::env(BUS_REPORT_COMMIT) : "not given"}]
set modified [file mtime $::env(BUS_REPORT_DB)]

# The port budgets count from the register that the constraints chose at
# this corner, which moves every port stage's slack with it.
set budget [at_mean_arrival clk]
set reference [expr {[dict exists $budget -reference_pin] \
                         ? [get_full_name [dict get $budget -reference_pin]] : "the clock port"}]

# ============================================================================
# Hold session
# ============================================================================
# The ff session reports hold alone and leaves its figures, as a Tcl dict,
# beside its report for the ss session.
if {$corner eq "ff"} {
    say "Bus report of $::env(BUS_REPORT_DB), hold at the fast corner"
    say "Checkout $commit"
    say [format "Long edge %.2f um, buses kept above %.2f um" $long_edge $length_limit]
    say "Clock: [expr {$::clock_tree_built ? "propagated" : "ideal"}], parasitics $parasitics, hold at ff"
    say "Port budgets from $reference"
    say ""
    say [format "%-16s %-5s %-30s %-30s %8s %7s %7s %s" bus stage from to hold_ps bus_ps failing plan]
    set paths {}
    dict for {name result} $results {
        set index 0
        foreach stage [dict get $result stages] timing [dict get $result ff] {
            incr index
            set sinks [concat [dict get $stage ends] [dict get $stage stations]]
            lassign $timing slack from_pin to_pin bus_slack bus_from bus_to failing
            say [format "%-16s %-5d %-30s %-30s %8s %7s %7s %s" $name $index \
                     [group_label [dict get $stage starts]] [group_label $sinks] \
                     [slack_text $slack] [slack_text $bus_slack] \
                     [expr {[llength $timing] ? $failing : "n/a"}] \
                     [expr {[dict get $result kept] ? "kept" : "short"}]]
            if {[llength $timing]} {
                lappend paths [format "%s stage %d worst hold path %.1f ps from %s to %s" \
                                   $name $index $slack $from_pin $to_pin]
            }
        }
    }
    say ""
    foreach line $paths {
        say $line
    }

    set figures_file "[file rootname $::env(BUS_REPORT_OUT)].dict"
    set buses_timed [dict create]
    dict for {name result} $results {
        dict set buses_timed $name [dict get $result ff]
    }
    set channel [open $figures_file w]
    puts $channel [list database $::env(BUS_REPORT_DB) modified $modified spef $spef commit $commit \
                       reference $reference buses $buses_timed failures $tagged_failures]
    close $channel

    say ""
    if {[llength $failures]} {
        foreach line $failures {
            say $line
        }
    } else {
        say [format "PASS  hold: every bus matched, every stage timed, every kept stage at %.1f ps or more at ff" \
                 $hold_floor]
    }
    say "Figures for the ss session in $figures_file"
    close $out
    exit [expr {[llength $failures] ? 1 : 0}]
}

# ============================================================================
# Hold figures of the ff session
# ============================================================================
# They must come from the same database and parasitics, and hold every
# stage of every bus walked here. Their failures join this report's.
set hold_file [expr {[info exists ::env(BUS_REPORT_HOLD)] ? $::env(BUS_REPORT_HOLD) : ""}]
if {[catch {
    if {$hold_file eq ""} {
        error "no figures file given"
    }
    set channel [open $hold_file]
    set hold [read $channel]
    close $channel
    foreach {key value} [list database $::env(BUS_REPORT_DB) modified $modified spef $spef] {
        if {[dict get $hold $key] ne $value} {
            error "$hold_file has $key [dict get $hold $key], this session $value"
        }
    }
} message]} {
    fail "" "FAIL  section: hold at ff, $message"
    set hold [dict create buses {} failures {}]
}
dict for {name result} $results {
    set count [llength [dict get $result stages]]
    if {![dict exists $hold buses $name] || [llength [dict get $hold buses $name]] != $count} {
        if {$hold_file ne "" && [dict size [dict get $hold buses]]} {
            fail $name "FAIL  section: $name hold at ff, $hold_file has no figures for the bus ($count stages)"
        }
        dict set results $name ff [lrepeat $count {}]
        continue
    }
    dict set results $name ff [dict get $hold buses $name]
}
foreach pair [dict get $hold failures] {
    lassign $pair bus line
    if {$bus eq "" || [dict exists $results $bus]} {
        fail $bus $line
    }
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
                fail $name "FAIL  section: $name net figures, $each"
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
        fail $name "FAIL  section: $name layers, [llength $nets] nets without wire, such as [lrange $nets 0 2]"
    }
}

say "Bus report of $::env(BUS_REPORT_DB)"
say "Checkout $commit"
say [format "Long edge %.2f um, buses kept above %.2f um" $long_edge $length_limit]
say "Wires: [expr {$routed ? "routed" : "not routed, wire lengths are estimates from pin boxes"}]"
say "Clock: [expr {$::clock_tree_built ? "propagated" : "ideal"}], parasitics $parasitics"
say "Setup at ss in this session, hold at ff from $hold_file, each corner in a session of its own"
say "Port budgets from $reference at ss, from [expr {[dict exists $hold reference] ? [dict get $hold reference] : "n/a"}] at ff"
say "Lengths are Manhattan distances between pins, the bus length the longest run of one bit"
say "Repeaters per end: the most buffers and inverters on one path from a stage start to an end or station pin"
say [format "Segments: from a driving pin (start, repeater or logic cell) to the next cell or end pin of the bus,\
                 pin to pin; planned spacing %.2f um" $spacing_plan]

# Route of a bus over the macro rows, largest shares first, and the wire
# left outside them
proc route_lines {route layers} {
    global rows dbu
    set lines {}
    set outside $layers
    dict for {key length} $route {
        dict incr outside [lindex $key 2] [expr {-$length}]
    }
    set index -1
    foreach row $rows {
        incr index
        lassign $row low high spans channels
        set parts {}
        set groups macros
        for {set channel 0} {$channel < [llength $channels]} {incr channel} {
            lappend groups $channel
        }
        foreach group $groups {
            set amounts {}
            dict for {key length} $route {
                lassign $key row_index part layer
                if {$row_index == $index && $part eq $group && $length >= $dbu} {
                    lappend amounts [list $layer $length]
                }
            }
            if {![llength $amounts]} continue
            set text [join [lmap pair [lsort -integer -decreasing -index 1 $amounts] {
                format "%s %.1f" [lindex $pair 0] [expr {[lindex $pair 1] / double($dbu)}]
            }] ", "]
            if {$group eq "macros"} {
                lappend parts "over macros $text"
            } else {
                lassign [lindex $channels $group] x0 x1
                lappend parts [format "channel x %.1f-%.1f %s" [expr {$x0 / double($dbu)}] \
                                   [expr {$x1 / double($dbu)}] $text]
            }
        }
        if {[llength $parts]} {
            lappend lines [format "Route over the macro row y %.1f-%.1f um: %s" [expr {$low / double($dbu)}] \
                               [expr {$high / double($dbu)}] [join $parts "; "]]
        }
    }
    set amounts {}
    dict for {layer length} $outside {
        if {$length >= $dbu} {
            lappend amounts [list $layer $length]
        }
    }
    if {[llength $amounts]} {
        lappend lines "Route outside the macro rows: [join [lmap pair [lsort -integer -decreasing -index 1 $amounts] {
            format "%s %.1f" [lindex $pair 0] [expr {[lindex $pair 1] / double($dbu)}]
        }] {, }]"
    }
    return $lines
}

# ----------------------------------------------------------------------------
# One section per bus
# ----------------------------------------------------------------------------
set summary {}
dict for {name result} $results {
    set stages  [dict get $result stages]
    set figures [dict get $result figures]
    set kept    [dict get $result kept]
    set net_count 0
    set span 0.0
    set estimate 0.0
    set layers [dict create]
    set route [dict create]
    set repeaters 0
    set logic 0
    set station_count 0
    set per_bit 0.0
    set segments {}
    foreach stage $stages stage_figures $figures {
        incr net_count [llength [dict get $stage nets]]
        foreach each $stage_figures {
            set span [expr {max($span, [dict get $each span])}]
            set estimate [expr {$estimate + [dict get $each hpwl]}]
            dict for {layer length} [dict get $each layers] {
                dict incr layers $layer $length
            }
            dict for {key length} [dict get $each route] {
                dict incr route $key $length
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
        set per_end [dict get $stage per_end]
        set per_bit [expr {$per_bit + [tcl::mathop::+ 0 {*}$per_end] / double(max(1, [llength $per_end]))}]
        lappend segments {*}[dict get $stage segments]
    }

    say ""
    say [string repeat = 78]
    say "$name  [dict get $result title]$estimates"
    say [string repeat = 78]
    say [format "Nets %d, length %.1f um (%s), longest net span %.1f um" $net_count [dict get $result length] \
             [expr {$kept ? "kept" : "short, not in the plan"}] $span]
    say [format "Repeaters %d (buffers and inverters), %.1f per bit, other cells %d, stations %d" \
             $repeaters $per_bit $logic $station_count]
    if {$routed} {
        set total [tcl::mathop::+ 0 {*}[dict values $layers]]
        set by_layer [lmap layer [lsort [dict keys $layers]] {
            format "%s %.1f um (%.0f%%)" $layer [expr {[dict get $layers $layer] / double($dbu)}] \
                [expr {100.0 * [dict get $layers $layer] / max($total, 1)}]
        }]
        say "Layers [join $by_layer {, }]"
        foreach line [route_lines $route $layers] {
            say $line
        }
    } else {
        say [format "Layers not routed, wire estimate %.1f um" $estimate]
    }

    say ""
    say [format "%-5s %-30s %-30s %5s %7s %7s %5s %5s %8s %7s %7s %8s %7s %7s" \
             stage from to nets run_um buffers other regs setup_ps bus_ps failing hold_ps bus_ps failing]
    set paths {}
    set index 0
    foreach stage $stages setup [dict get $result ss] hold [dict get $result ff] {
        incr index
        set starts [dict get $stage starts]
        set sinks  [concat [dict get $stage ends] [dict get $stage stations]]
        set stage_repeaters [tcl::mathop::+ 0 {*}[dict values [dict get $stage types]]]
        set row [format "%-5d %-30s %-30s %5d %7.1f %7d %5d %5d" $index \
                     [group_label $starts] [group_label $sinks] \
                     [llength [dict get $stage nets]] [dict get $stage run] \
                     $stage_repeaters [expr {[llength [dict get $stage cells]] - $stage_repeaters}] \
                     [llength [dict get $stage stations]]]
        foreach timing [list $setup $hold] check_label {setup hold} {
            lassign $timing slack from_pin to_pin bus_slack bus_from bus_to failing
            append row [format " %8s %7s %7s" [slack_text $slack] [slack_text $bus_slack] \
                            [expr {[llength $timing] ? $failing : "n/a"}]]
            if {![llength $timing]} continue
            lappend paths [format "Stage %d worst %s path %.1f ps from %s to %s" \
                               $index $check_label $slack $from_pin $to_pin]
            if {$bus_from ne $from_pin || $bus_to ne $to_pin} {
                lappend paths [format "Stage %d worst %s bus path %.1f ps from %s to %s" \
                                   $index $check_label $bus_slack $bus_from $bus_to]
            }
        }
        say $row
    }
    foreach line $paths {
        say $line
    }

    set index 0
    foreach stage $stages {
        incr index
        set per_end [dict get $stage per_end]
        set types [lsort -stride 2 -index 1 -integer -decreasing [dict get $stage types]]
        set type_text [join [lmap {type count} $types {format "%s %d" $type $count}] ", "]
        if {[llength $per_end]} {
            say [format "Stage %d repeaters per end %d to %d, mean %.1f, over %d ends: %s" $index \
                     [tcl::mathfunc::min {*}$per_end] [tcl::mathfunc::max {*}$per_end] \
                     [expr {[tcl::mathop::+ {*}$per_end] / double([llength $per_end])}] [llength $per_end] \
                     [expr {[llength $types] ? $type_text : "none"}]]
        }
        set lengths [dict get $stage segments]
        lassign [dict get $stage longest_segment] longest driver sink
        set over 0
        foreach length $lengths {
            incr over [expr {$length > $spacing_plan}]
        }
        if {[llength $lengths]} {
            say [format "Stage %d segments %d, mean %.1f um, longest %.1f um from %s to %s, %d over %.2f um" \
                     $index [llength $lengths] [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}] \
                     $longest [term_name $driver] [term_name $sink] $over $spacing_plan]
        }
        if {[llength [dict get $stage stations]]} {
            say "Stage $index stations in [box_of [dict get $stage stations]] um"
        }
    }

    lassign [worst_of [dict get $result ss]] worst worst_bus
    lassign [worst_of [dict get $result ff]] worst_hold worst_hold_bus
    set segment_mean [expr {[tcl::mathop::+ 0 {*}$segments] / double(max(1, [llength $segments]))}]
    set segment_max [tcl::mathfunc::max 0 {*}$segments]
    lappend summary [list $name $net_count [dict get $result length] $repeaters $per_bit $station_count \
                         $segment_mean $segment_max [slack_text $worst] [slack_text $worst_bus] \
                         [slack_text $worst_hold] [slack_text $worst_hold_bus] $kept]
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
        fail "" "FAIL  section: long wires, $message"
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
            fail "" "FAIL  section: long stages, $reach"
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
say [format "%-16s %6s %9s %9s %7s %8s %8s %8s %8s %8s %8s %8s %s" bus nets length_um repeaters per_bit \
         stations seg_mean seg_max setup_ps bus_ps hold_ps bus_ps plan]
foreach row $summary {
    lassign $row name net_count bus_length repeaters per_bit station_count segment_mean segment_max \
        setup_text setup_bus_text hold_text hold_bus_text kept
    say [format "%-16s %6d %9.1f %9d %7.1f %8d %8.1f %8.1f %8s %8s %8s %8s %s" $name $net_count $bus_length \
             $repeaters $per_bit $station_count $segment_mean $segment_max $setup_text $setup_bus_text \
             $hold_text $hold_bus_text [expr {$kept ? "kept" : "short"}]]
}

say ""
if {[llength $failures]} {
    foreach line $failures {
        say $line
    }
} else {
    say [format "PASS  bus plan: every bus matched, every section computed, every kept stage at %.1f ps\
                 or more in setup at ss and %.1f ps or more in hold at ff" $slack_floor $hold_floor]
}
close $out
if {[llength $failures]} {
    exit 1
}
