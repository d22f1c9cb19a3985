# ============================================================================
# ir.tcl  Static IR drop of the grid under the clock tree
# ============================================================================

source flow/scripts/libraries.tcl
read_db $::env(STAGE_IN)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set reports $::env(REPORT_DIR)

# ============================================================================
# Grid resistance and loads
# ============================================================================
# The platform gives M8 and M9 no resistance, which stops the analysis, so
# they take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cells switch at the default activity. Every macro draws the power that the
# specification counts for it, as if all were active at once.
set_power_activity -global -activity $::env(IR_ACTIVITY)
foreach {master milliwatts} $::env(IR_MACRO_MW) {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts / 1000.0}] -corner ss
        }
    }
}

# ============================================================================
# Drop per rail
# ============================================================================
# The block is fed at its M9 supply pins, as the top level will feed it.
set supply $::env(IR_SUPPLY_V)
set limit  $::env(IR_LIMIT_PCT)
set worst  0.0
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}] -corner ss
    analyze_power_grid -net $net -corner ss -source_type STRAPS \
        -voltage_file $reports/4_ir_$net.csv
    set drop 0.0
    unset -nocomplain where
    set file [open $reports/4_ir_$net.csv]
    gets $file
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        set pin_drop [expr {abs(($net eq "VDD" ? $supply : 0.0) - [lindex $fields end])}]
        if {$pin_drop > $drop} {
            set drop  $pin_drop
            set where $fields
        }
    }
    close $file
    if {![info exists where]} {
        error "ir: $reports/4_ir_$net.csv holds no pin voltages"
    }
    set percent [expr {100.0 * $drop / $supply}]
    set worst [expr {max($worst, $percent)}]
    puts [format "ir: %s worst drop %.2f mV, %.2f%% of %.2f V" $net [expr {1000 * $drop}] $percent $supply]
    puts [format "ir: %s worst at %s (%.2f, %.2f) um" $net [lindex $where 0] [lindex $where 3] [lindex $where 4]]
}

if {$worst > $limit} {
    error [format "ir: worst drop %.2f%% is above the limit of %.2f%%" $worst $limit]
}
puts [format "ir: worst drop %.2f%%, within %.2f%%" $worst $limit]
