# ============================================================================
# station_bit_tied.netlist.awk  Netlist with one station flop's data tied low
# ============================================================================
# Bit 0 of the eastbound station then no longer follows ring_e_in[0].

index($0, "\\u_station.ring_e_out[0]$") {
    inside = 1
}

inside && /\.D\(/ {
    sub(/\.D\([^)]*\)/, ".D(1'b0)")
    tied++
}

inside && /;/ {
    inside = 0
}

{ print }

END {
    if (tied != 1) {
        print "station_bit_tied: flop u_station.ring_e_out[0] not found in the netlist" > "/dev/stderr"
        exit 1
    }
}
