# ============================================================================
# scan_swap.tcl  Scan flip-flops in place of plain ones
# ============================================================================

source flow/scripts/checks.tcl
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# ============================================================================
# Swap
# ============================================================================
# Each DFFHQNx<n> becomes SDFHx<n> of the same threshold flavour. Both store
# on the rising edge and drive QN alone, so the stored value keeps its
# polarity. The scan input loops back from the flop's own QN until the chains
# are stitched by location after the first global placement.
set swapped 0
set kinds {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan twin for $master_name"
    }

    # The scan master has more pins than the plain one, so the instance is
    # made anew under its own name, in its place, with its connections and in
# its placement group.
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    if {$group ne "NULL"} {
        $group addInst $inst
    }

    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    set loop [dict get $nets QN]
    if {$loop eq "NULL"} {
        set loop [odb::dbNet_create $block "${name}_scan_loop"]
        [$inst findITerm QN] connect $loop
    }
    [$inst findITerm SI] connect $loop
    incr swapped
    dict incr kinds $master_name
}

# New instances join the supply nets by the rules of the power grid stage.
global_connect

# ============================================================================
# Checks and outputs
# ============================================================================
# Every other register must already be a scan cell: a flop that is left
# plain would break a chain.
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] \
            && ![string match ICG* [$master getName]]} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
puts "scan_swap: $swapped flip-flops swapped: $kinds"
check_supply_pins scan_swap
if {[llength $plain]} {
    error "scan_swap: [llength $plain] registers without a scan twin, such as [lrange $plain 0 4]"
}

write_db  $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
