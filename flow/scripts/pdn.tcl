# ============================================================================
# pdn.tcl  Power grid from the rails to the M9 supply pins
# ============================================================================

read_db $::env(STAGE_IN)

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# Rails on M1 and M2, straps on M5 and M6 that also cross the macros' M4
# supply pins, and a mesh on M8 and M9 that carries no signal. The block's
# supply pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 \
    -pitch $::env(PDN_STRAP_PITCH_M5) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
    -pitch $::env(PDN_STRAP_PITCH_M6) -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 \
    -pitch $::env(PDN_MESH_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 \
    -pitch $::env(PDN_MESH_PITCH) -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the spacing rules of V6 and V8, so
# the cuts are spread.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Macros
# ============================================================================
# The core straps on M5 cross every macro, which has its supply on M4.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells $::env(MACROS) -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ============================================================================
# Checks and outputs
# ============================================================================
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db  $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
