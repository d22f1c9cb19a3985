# ============================================================================
# no_such_bus.tcl  A bus named by a pattern that matches nothing
# ============================================================================

# The ring entering from the north would be ring_n_in, which the block has
# never had, so the walk finds no nets and the report must refuse the bus.
set buses {
    ring_north {
        title    "Ring southbound"
        from     {ports {^ring_n_in\[}}
        stations {^u_station\.ring_n_out\[}
        to       {ports {^ring_n_out\[}}
    }
}
