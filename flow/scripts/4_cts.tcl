# ============================================================================
# 4_cts.tcl  Clock tree, post-tree repair and legalization
# ============================================================================

source flow/scripts/libraries.tcl
source flow/scripts/checks.tcl
source $::env(LAYOUT_HOOKS)
source flow/scripts/clock_tree.tcl
read_db $::env(STAGE_IN)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Hold repair may take the delay cells, which the small-drive pattern of the
# barred cells would otherwise exclude. One delay cell replaces two or three
# buffers on the short scan paths. Setup repair may not: it had put 1,021 of
# them on setup paths as buffers, at about 65 ps each at SS (run route-7h).
set hold_cells [get_lib_cells [lmap cell $::env(HOLD_DELAY_CELLS) {string cat */ $cell}]]
set_thread_count $::env(THREADS)
set_repair_effort $::env(REPAIR_AREA_PER_PERIOD) $::env(REPAIR_EFFORT)

set reports $::env(REPORT_DIR)
set block   [ord::get_db_block]

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# The platform estimates clock wires at about 51 ohm/um, nearly three times
# what the tree's M5 wires have, so the tree is sized on M5.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================
# The tree builder would give the macros a tree of their own that arrives
# well before the registers. Their pins are taken off the clock and hung on
# the nearest register leaf once the tree stands.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clock_pins $iterm
    }
}
foreach iterm $macro_clock_pins {
    $iterm disconnect
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# ============================================================================
# Station branch
# ============================================================================
# The through-bus station sits in a narrow channel inside the data field,
# where the builder's own branches run up and down the channel and reached
# its registers 50 to 90 ps after the mean. Its registers get one buffer at
# their centre first, and the builder then sees that buffer as a sink.
foreach {pattern cell} $::env(CTS_BRANCHES) {
    set name clkbuf_branch_[string trim $pattern *_]
    set count [branch_buffer $clock_net $pattern $cell $name]
    puts "cts: $count registers of $pattern on their own branch"
}

# ============================================================================
# Tree
# ============================================================================
# Skew is bounded so that the builder spends none of it on data paths. Gated
# branches (tracker line buffers, data heads) are balanced with the rest.
clock_tree_synthesis \
    -root_buf           $::env(CTS_ROOT_BUFFER) \
    -buf_list           $::env(CTS_BUFFERS) \
    -max_skew           $::env(CTS_MAX_SKEW) \
    -max_slew           $::env(CTS_MAX_SLEW) \
    -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -no_gate_clones

# ============================================================================
# Clock gate feeds
# ============================================================================
# The router takes a clock net that reaches a clock gate or register onto
# the lower signal layers, where a long feed to a gate costs about 100 ps
# more than the tree was built for. A buffer beside each far gate leaves the
# long stretch as a trunk net, which is routed on the clock layers.
set feeds 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$inst getLocation] x y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $::env(CTS_GATE_FEED_DISTANCE) * $dbu} continue
    insert_buffer -buffer_cell $::env(CTS_GATE_BUFFER) -load_pins [get_pins "[$inst getName]/CLK"] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_gate_$feeds -net_name clknet_gate_$feeds
    incr feeds
}
puts "cts: $feeds clock gates fed through a buffer of their own"

# ============================================================================
# SRAM clock pins on the register tree
# ============================================================================
# Each macro gets a buffer of its own beside its clock pin, fed from the
# net that feeds the nearest register leaf buffer. The macro then sees about
# the arrival of the registers next to it, without a long leaf wire.
set leaves [clock_leaf_nets $clock_net]
set index 0
foreach iterm $macro_clock_pins {
    set leaf   [nearest_leaf $leaves $iterm]
    set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
    $iterm connect $parent
    set pin [get_pins [get_full_name_of_iterm $iterm]]
    insert_buffer -buffer_cell $::env(CTS_MACRO_BUFFER) -load_pins $pin \
        -location [beside_pin $iterm 2.0] \
        -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index
    incr index
}
puts "cts: $index macro clock pins hung on the register tree"

# ============================================================================
# Port registers to the mean arrival
# ============================================================================
# The port budgets count from the mean arrival of all registers, so every
# register on a port path must arrive near it. Leaf buffers whose port
# registers miss the mean by more than the tolerance are moved up their
# branch or delayed by one buffer.
set port_names {}
foreach pattern $::env(CTS_PORT_PATTERNS) {
    lappend port_names {*}[port_registers $pattern]
}
lassign [balance_port_leaves [lsort -unique $port_names] \
             $::env(CTS_BALANCE_TOLERANCE) $::env(CTS_BALANCE_BUFFER) $::env(CTS_BALANCE_ROUNDS)] moved delayed
puts "cts: [llength [lsort -unique $port_names]] port registers, $moved leaf buffers moved up, $delayed delayed"

# ============================================================================
# Scan chains by clock leaf
# ============================================================================
source flow/scripts/scan_order.tcl

# ============================================================================
# Post-tree repair at both corners
# ============================================================================
# The port budgets count from the mean arrival, which only the built tree
# gives, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
unset_dont_use $hold_cells
repair_timing -hold  -hold_margin  $::env(CTS_HOLD_MARGIN)
set_dont_use $hold_cells

detailed_placement
check_placement
global_connect
check_supply_pins cts

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_worst_slack -max -digits 1  > $reports/4_cts_wns.txt
report_tns -max -digits 1         >> $reports/4_cts_wns.txt
report_worst_slack -min -digits 1 >> $reports/4_cts_wns.txt
report_clock_skew -digits 1        > $reports/4_cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/4_cts_skew.txt
report_clock_latency -digits 1    >> $reports/4_cts_skew.txt
report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew cap fanout} \
    > $reports/4_cts_setup_paths.txt
report_checks -path_delay min -corner ff -group_path_count 10 \
    > $reports/4_cts_hold_paths.txt
report_design_area > $reports/4_cts_area.txt

puts "cts: [exec cat $reports/4_cts_wns.txt]"
puts "cts: [exec cat $reports/4_cts_skew.txt]"
puts "cts: [exec cat $reports/4_cts_area.txt]"

write_db  $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
