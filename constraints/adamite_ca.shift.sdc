# ============================================================================
# adamite_ca.shift.sdc  Scan shift mode constraints
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
set clock_period 10000
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 23 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Shift mode holds the scan enable high, so every flip-flop takes its scan
# input and the SRAM chip enables stay off.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ----------------------------------------------------------------------------
# Every port gets 40% of the shift period.
source /opt/signoff/sdc.tcl
set outside    [at_mean_arrival clk]
set port_delay [expr {0.4 * $clock_period}]
set inputs     [all_inputs -no_clocks]
set_input_delay  {*}$outside -max $port_delay $inputs
set_input_delay  {*}$outside -min 0           $inputs
set_output_delay {*}$outside -max $port_delay [all_outputs]
set_output_delay {*}$outside -min 0           [all_outputs]
