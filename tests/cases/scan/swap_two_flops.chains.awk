# ============================================================================
# swap_two_flops.chains.awk  Chain file with two neighbours of chain 7 swapped
# ============================================================================
# The netlist is unchanged, so the flush must find flops 500 and 501 of
# chain 7 out of place while every scan output still matches.

$1 == "chain" { chain = $2 }

chain == 7 && $1 == "500" { held = $2; held_inversions = $3; next }

chain == 7 && $1 == "501" {
    print "500", $2, $3
    print "501", held, held_inversions
    next
}

{ print }
