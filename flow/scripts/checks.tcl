# ============================================================================
# checks.tcl  Stage checks shared by the layout scripts
# ============================================================================

# Every supply pin of every instance is on its net, or the stage stops.
proc check_supply_pins {stage} {
    set unpowered {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $unpowered]} {
        error "$stage: [llength $unpowered] supply pins unconnected, such as [lrange $unpowered 0 4]"
    }
}

# Sign-off checks slew on the nets that case analysis holds constant, which
# repair otherwise passes over, so the scan enable tree is repaired with its
# case lifted for the time of the repair.
proc repair_with_scan_enable_free {} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
}
