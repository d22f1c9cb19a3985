# ============================================================================
# liberty_ss.sed  SS view with a port stripped and a table wrong
# ============================================================================

# Ring-stop write data bit without arcs
/^    pin("rs_wdata\[7\]") {$/,/^    }$/{
  /^      timing() {$/,/^      }$/d
}

# Link input whose setup tables start 1000 ps early
/^    pin("lnk_rx_flit\[155\]") {$/,/^    }$/s/values("-/values("-1/
