# ============================================================================
# cut_chain.netlist.awk  Netlist with flop 200 of chain 3 cut off its chain
# ============================================================================
# Run as: awk -f cut_chain.netlist.awk scan_chains.txt netlist.v
# The scan input of that flop is tied low, so chain 3 loses everything in
# front of it.

FNR == NR {
    if ($1 == "chain") {
        chain = $2
    } else if (chain == 3 && $1 == "200") {
        target = $2
        gsub(/\\/, "", target)
    }
    next
}

index($0, "\\" target " ") {
    inside = 1
}

inside && /\.SI\(/ {
    sub(/\.SI\([^)]*\)/, ".SI(1'b0)")
    cut++
}

inside && /;/ {
    inside = 0
}

{ print }

END {
    if (cut != 1) {
        print "cut_chain: flop 200 of chain 3 not found in the netlist" > "/dev/stderr"
        exit 1
    }
}
