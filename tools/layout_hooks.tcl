# ============================================================================
# layout_hooks.tcl  Router commands beyond OpenROAD's own
# ============================================================================

# Repair of the nets of ports under case analysis, such as the scan enable
# tree, which laypnr's repair_design otherwise leaves with all their loads
proc repair_case_port_nets {} {
    repair_design -case_ports
}

# Setup repair that moves no cell, for the routed database
proc repair_setup_in_place {margin} {
    repair_timing -setup -setup_margin $margin -skip_cell_moves
}

# Price of speed in area, and the effort of every repair that follows
proc set_repair_effort {area_per_period effort} {
    set_opt_config -area_per_period $area_per_period
    set_effort $effort
}
