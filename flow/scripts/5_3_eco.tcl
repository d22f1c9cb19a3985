# ============================================================================
# 5_3_eco.tcl  Timing ECO on the routed database
# ============================================================================

source flow/scripts/libraries.tcl
source flow/scripts/checks.tcl
source flow/scripts/extraction.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(STAGE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set hold_cells [get_lib_cells [lmap cell $::env(HOLD_DELAY_CELLS) {string cat */ $cell}]]
set_thread_count $::env(THREADS)
set_repair_effort $::env(REPAIR_AREA_PER_PERIOD) $::env(REPAIR_EFFORT)

set reports $::env(REPORT_DIR)
set block   [ord::get_db_block]

lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Timing on the routed wires
# ============================================================================
# Timing takes extracted wires only through a SPEF file. The port budgets
# start from the register nearest the mean clock arrival, which the SDC
# chooses when it is read, so it is read again after each extraction, as
# sign-off reads it after its own.
proc load_extraction {file_name} {
    extract_routed $file_name
    foreach corner {ss ff} {
        read_spef -corner $corner $file_name
    }
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
}

set stem [file rootname $::env(STAGE_DB)]
load_extraction $stem.before.spef
report_worst_slack -max -digits 1  > $reports/5_3_eco_before.txt
report_tns -max -digits 1         >> $reports/5_3_eco_before.txt
report_worst_slack -min -digits 1 >> $reports/5_3_eco_before.txt

# ============================================================================
# Procedures and the port registers
# ============================================================================
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

proc driver_iterm {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
        return NULL
    }
    return [$net getFirstOutput]
}

proc pin_of {inst name} {
    return [get_pins "[$inst getName]/$name"]
}

# Hold slack of the paths from input ports, by endpoint, where it is under
# the port margin plus the given room. These paths keep the port margin.
proc port_hold_slacks {room} {
    set slacks [dict create]
    foreach path_end [find_timing_paths -path_delay min -from [all_inputs -no_clocks] \
                          -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max [expr {$::env(ECO_PORT_MARGIN) + $room}]] {
        dict set slacks [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
    }
    return $slacks
}

# Logic cells by function and threshold voltage, each with its drives in
# ascending order, leaving out the cells that the flow may not use
set gate_sizes [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[$master isSequential] || ![regexp {^([A-Z][A-Za-z0-9]*?)x(\d+)(p(\d+))?f?_(ASAP7_75t_\w+)$} \
                 $name -> function whole -> tenths suffix]} {
            continue
        }
        set usable 1
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                set usable 0
            }
        }
        if {$usable} {
            dict lappend gate_sizes ${function}_$suffix [list [expr {$whole + ($tenths eq "" ? 0 : 0.1 * $tenths)}] $name]
        }
    }
}
dict for {key sizes} $gate_sizes {
    dict set gate_sizes $key [lsort -real -index 0 $sizes]
}

# The next larger drive of a logic cell's own function and threshold voltage
proc larger_gate {master_name} {
    global gate_sizes
    if {![regexp {^([A-Z][A-Za-z0-9]*?)x(\d+)(p(\d+))?f?_(ASAP7_75t_\w+)$} $master_name -> function whole -> tenths suffix]
        || ![dict exists $gate_sizes ${function}_$suffix]} {
        return ""
    }
    set drive [expr {$whole + ($tenths eq "" ? 0 : 0.1 * $tenths)}]
    foreach size [dict get $gate_sizes ${function}_$suffix] {
        if {[lindex $size 0] > $drive} {
            return [lindex $size 1]
        }
    }
    return ""
}

proc larger_repeater {master_name} {
    if {![regexp {^(BUF|INV)x(\d+)f?_(ASAP7_75t_\w+)$} $master_name -> kind drive suffix]} {
        return ""
    }
    set sizes [expr {$kind eq "BUF" ? $::env(ECO_BUFFER_SIZES) : $::env(ECO_INVERTER_SIZES)}]
    foreach size $sizes {
        regexp {x(\d+)} $size -> size_drive
        if {$size_drive > $drive} {
            return ${size}_$suffix
        }
    }
    return ""
}

source flow/scripts/clock_tree.tcl

# Worst setup slack at a macro's inputs and outputs, and worst hold slack
# at its inputs, leaving out the clock pin
proc macro_slacks {macro clock_iterm} {
    set input_setup 1e9
    set output_setup 1e9
    set input_hold 1e9
    foreach iterm [$macro getITerms] {
        if {[$iterm getNet] eq "NULL" || $iterm eq $clock_iterm || [$iterm getSigType] in {POWER GROUND}} continue
        set pin [get_pins [get_full_name_of_iterm $iterm]]
        if {[$iterm isOutputSignal]} {
            set output_setup [expr {min($output_setup, [get_property $pin slack_max])}]
        } else {
            set input_setup [expr {min($input_setup, [get_property $pin slack_max])}]
            set input_hold  [expr {min($input_hold, [get_property $pin slack_min])}]
        }
    }
    return [list $input_setup $output_setup $input_hold]
}

set port_names {}
foreach pattern $::env(CTS_PORT_PATTERNS) {
    lappend port_names {*}[port_registers $pattern]
}

# ============================================================================
# Rounds
# ============================================================================
# Each round reads the extraction of the one before: the first mends most
# of the design, and the next what the first round's new wires changed.
for {set pass 1} {$pass <= $::env(ECO_ROUNDS)} {incr pass} {
    puts "eco: round $pass"

    # Snapshot of cells and connections
    # After the repair, only nets with a new, moved or resized cell on them lose
    # their wires and are routed again.

    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [cell_state $inst]
    }
    set nets_before [dict create]
    foreach net [$block getNets] {
        dict set nets_before [$net getName] [net_pins $net]
    }

    global_route -start_incremental

    # Port registers to the mean arrival
    # The tree was balanced on estimated wires. On the routed ones the station
    # registers of the through buses came 26 to 37 ps before the mean (run
    # route-5), so a leaf whose port registers arrive earlier than the tolerance
    # gets a delay buffer ahead of it.
    set registers [lmap inst [$block getInsts] {
        expr {[is_register [$inst getMaster]] ? $inst : [continue]}
    }]
    set mean [mean_of [lmap inst $registers {late_arrival $inst}]]
    set port_leaves [dict create]
    foreach name [lsort -unique $port_names] {
        set driver [[[[$block findInst $name] findITerm CLK] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            dict lappend port_leaves [[$driver getInst] getName] [$block findInst $name]
        }
    }
    set delayed 0
    dict for {leaf_name members} $port_leaves {
        if {[leaf_arrival $members] - $mean < -$::env(CTS_BALANCE_TOLERANCE)} {
            insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) -load_pins [get_pins "$leaf_name/A"] \
                -buffer_name clkbuf_eco_balance_${pass}_$delayed -net_name clknet_eco_balance_${pass}_$delayed
            incr delayed
        }
    }
    puts [format "eco: mean register arrival %.1f ps, %d early port register leaves delayed" $mean $delayed]

    # Surplus hold buffers
    # Hold repair before routing worked on estimated wires and clock arrivals,
    # and on some paths, mostly from input ports, the routed design has more
    # hold slack than its hold buffers give. Where such a path misses setup, the
    # buffers are taken out, walking back from its end along nets of one load,
    # as long as the hold slack at the end covers their delay at the fast corner.

    set surplus {}
    set seen [dict create]
    set port_slacks [port_hold_slacks 100]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 10000 \
                          -endpoint_path_count 1 -slack_max 0] {
        set end_name [get_full_name [get_property $path_end endpoint]]
        set end_inst [$block findInst [file dirname $end_name]]
        if {$end_inst eq "NULL"} continue
        set spare [expr {[get_property [get_pins $end_name] slack_min] - $::env(ECO_HOLD_MARGIN)}]
        if {[dict exists $port_slacks $end_name]} {
            set spare [expr {min($spare, [dict get $port_slacks $end_name] - $::env(ECO_PORT_MARGIN))}]
        }
        set driver [driver_iterm [$end_inst findITerm [file tail $end_name]]]
        while {$driver ne "NULL" && $spare > 0} {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|HB)} $master]} break
            if {[string match hold* [$inst getName]] && ![dict exists $seen [$inst getName]]} {
                set delay [expr {[get_property [pin_of $inst Y] arrival_min] - [get_property [pin_of $inst A] arrival_min]}]
                if {$delay > $spare} break
                set spare [expr {$spare - $delay}]
                dict set seen [$inst getName] 1
                lappend surplus $inst
            }
            set driver [driver_iterm [$inst findITerm A]]
        }
    }
    # remove_buffers with no argument would take out every buffer.
    if {[llength $surplus]} {
        remove_buffers {*}[lmap inst $surplus {$inst getName}]
    }
    puts "eco: [llength $surplus] surplus hold buffers removed"

    # Macro clocks to their paths
    # Each macro takes its clock from a buffer beside its pin, hung on the
    # register tree. Where a macro's inputs miss the setup margin and its
    # outputs have more slack than its inputs, a delay buffer goes ahead of
    # that pin, and another one only while the last one raised the inputs,
    # left the outputs at least the inputs' slack and kept the inputs' hold
    # margin. A buffer that fails that test stays, and the repair below
    # mends what it cost: taking such buffers out left -0.6 ps in run
    # route-21, and keeping them +3.8 ps in route-20. The lookup's tag
    # address from the arbiter read -27.8 ps in route-19, where the tag
    # macros' read paths had slack.
    set macro_delays 0
    set macro_buffers 0
    foreach feed [$block getInsts] {
        if {![string match clkbuf_macro_* [$feed getName]]} continue
        set clock_iterm ""
        foreach iterm [[[$feed findITerm Y] getNet] getITerms] {
            if {[[$iterm getInst] getName] ne [$feed getName]} {
                set clock_iterm $iterm
            }
        }
        set macro [$clock_iterm getInst]
        for {set step 0} {$step < $::env(ECO_MACRO_DELAYS)} {incr step} {
            lassign [macro_slacks $macro $clock_iterm] input_setup output_setup input_hold
            if {$input_setup >= $::env(ECO_SETUP_MARGIN) || $output_setup <= $input_setup} break
            insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) \
                -load_pins [get_pins [get_full_name_of_iterm $clock_iterm]] \
                -location [beside_pin $clock_iterm 2.0] \
                -buffer_name clkbuf_eco_macro_${pass}_$macro_delays -net_name clknet_eco_macro_${pass}_$macro_delays
            incr macro_buffers
            lassign [macro_slacks $macro $clock_iterm] new_input new_output new_hold
            if {$new_input <= $input_setup || $new_output < min($new_input, $::env(ECO_SETUP_MARGIN))
                || $new_hold < $::env(ECO_HOLD_MARGIN)} {
                break
            }
            incr macro_delays
        }
    }
    puts "eco: $macro_buffers macro clock delay buffers, $macro_delays of them paid"

    # Slow repeaters and gates
    # On the long buses the repair before routing left chains of small buffers
    # and inverters whose output slew on the routed wires is far above the
    # tree's. On each failing path such a repeater takes the next larger size of
    # its own function and threshold voltage, in up to two rounds. A logic
    # cell with such a slew takes the next drive of its own function, such as
    # a NAND2x1 that drove 24 fF at a 276 ps slew in run route-7c. Paths from
    # input ports within the setup margin count as failing, since sign-off
    # read two ring inputs 3.3 ps worse than the flow did (run signoff-2a).
    # Taking every path within the margin upsized 4,697 cells in the first
    # round and left -16.0 ps (run route-7e).

    set resized 0
    for {set step 0} {$step < 2} {incr step} {
        set chosen [dict create]
        set slow_paths [concat \
            [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] \
            [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 10000 \
                 -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)]]
        foreach path_end $slow_paths {
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < $::env(ECO_SLEW_LIMIT)} {
                    continue
                }
                set inst [$block findInst [file dirname [get_full_name $pin]]]
                if {$inst eq "NULL" || [string match hold* [$inst getName]]} continue
                set master_name [[$inst getMaster] getName]
                set larger [larger_repeater $master_name]
                if {$larger eq "" && ![regexp {^(BUF|INV|HB)} $master_name]} {
                    set larger [larger_gate $master_name]
                }
                if {$larger ne ""} {
                    dict set chosen [$inst getName] [list $inst $larger]
                }
            }
        }
        dict for {name choice} $chosen {
            lassign $choice inst larger
            $inst swapMaster [[ord::get_db] findMaster $larger]
            incr resized
        }
    }
    puts "eco: $resized slow repeaters and gates made larger"

    # Repair
    # The margins leave room for the sign-off extraction's corners, which put
    # maximum RC on setup and minimum RC on hold.
    repair_setup_in_place $::env(ECO_SETUP_MARGIN)
    repair_with_scan_enable_free
    # Hold repair, with the input ports' margin
    # Sign-off timing read 5.5 ps less hold slack at FF on the link inputs
    # than the flow did (run signoff-1c). For the repair, the minimum input
    # delays move down by the port margin from the SDC's 0 ps, against the
    # register nearest the mean arrival as the SDC chooses it, and go back to
    # 0 ps after it.
    set inputs [all_inputs -no_clocks]
    set outside [at_mean_arrival clk]
    set_input_delay {*}$outside -min [expr {-$::env(ECO_PORT_MARGIN)}] $inputs
    unset_dont_use $hold_cells
    repair_timing -hold  -hold_margin  $::env(ECO_HOLD_MARGIN)
    set_dont_use $hold_cells
    set_input_delay {*}$outside -min 0 $inputs

    # The repair leaves some input registers under the port margin. Each gets
    # the smallest delay cell that covers its shortfall at FF, where its setup
    # slack pays for the cell's delay at SS and half the setup margin.
    set port_cells 0
    set port_short 0
    foreach path_end [find_timing_paths -path_delay min -from $inputs \
                          -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max $::env(ECO_PORT_MARGIN)] {
        set pin [get_property $path_end endpoint]
        if {[get_property $pin is_port]} continue
        set need [expr {$::env(ECO_PORT_MARGIN) - [get_property $path_end slack]}]
        set setup [get_property $pin slack_max]
        set chosen ""
        foreach {cell fast slow} $::env(ECO_PORT_CELLS) {
            if {$setup - $slow >= $::env(ECO_SETUP_MARGIN) / 2.0} {
                set chosen $cell
                if {$fast >= $need} break
            }
        }
        if {$chosen eq ""} {
            incr port_short
            continue
        }
        insert_buffer -buffer_cell $chosen -load_pins $pin \
            -buffer_name hold_port_${pass}_$port_cells -net_name net_hold_port_${pass}_$port_cells
        incr port_cells
    }
    puts "eco: $port_cells input registers given a delay cell, $port_short without the setup slack for one"
    detailed_placement
    check_placement

    # Wires of changed nets
    set changed_cells 0
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
            continue
        }
        incr changed_cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
            dict set touched $name $net
        }
    }
    set rerouted 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "eco: $changed_cells cells new, moved or resized, $rerouted nets routed again"

    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer    $top_layer \
        -droute_end_iter      $::env(DRT_END_ITERATION) \
        -output_drc           $reports/5_3_eco_drc.rpt \
        -verbose 1

    global_connect
    check_supply_pins eco
    load_extraction $stem.spef
}

# ============================================================================
# Checks and reports
# ============================================================================
set antenna_violations [check_antennas -report_file $reports/5_3_eco_antenna.rpt]
puts "eco: $antenna_violations antenna violations"
set drc_markers 0
if {[file exists $reports/5_3_eco_drc.rpt]} {
    set drc_file [open $reports/5_3_eco_drc.rpt]
    set drc_markers [regexp -all -line {^\s*violation type} [read $drc_file]]
    close $drc_file
}
puts "eco: $drc_markers router DRC markers"

report_worst_slack -max -digits 1  > $reports/5_3_eco_wns.txt
report_tns -max -digits 1         >> $reports/5_3_eco_wns.txt
report_worst_slack -min -digits 1 >> $reports/5_3_eco_wns.txt
puts "eco: before [exec cat $reports/5_3_eco_before.txt]"
puts "eco: after  [exec cat $reports/5_3_eco_wns.txt]"

write_db  $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
