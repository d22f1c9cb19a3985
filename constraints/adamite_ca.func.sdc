# ============================================================================
# adamite_ca.func.sdc  Functional mode constraints
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
set clock_period 769
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 23 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Scan shift is timed in its own mode, so capture and normal operation see
# the scan enable held low.
set_case_analysis 0 [get_ports scan_en]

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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Coherent link, north edge
set link_in  [get_ports {lnk_rx_valid lnk_rx_class* lnk_rx_flit* lnk_tx_credit*}]
set link_out [get_ports {lnk_tx_valid lnk_tx_class* lnk_tx_flit* lnk_rx_credit*}]
set_input_delay  {*}$outside -max 500 $link_in
set_input_delay  {*}$outside -min 0   $link_in
set_output_delay {*}$outside -max 500 $link_out
set_output_delay {*}$outside -min 0   $link_out

# Ring stop, west edge
set ring_stop_in  [get_ports {rs_req_valid rs_req[*] rs_wdata_valid rs_wdata[*] rs_rdata_ready rs_rsp_ready}]
set ring_stop_out [get_ports {rs_req_ready rs_wdata_ready rs_rdata_valid rs_rdata[*] rs_rsp_valid rs_rsp[*]}]
set_input_delay  {*}$outside -max 310 $ring_stop_in
set_input_delay  {*}$outside -min 0   $ring_stop_in
set_output_delay {*}$outside -max 310 $ring_stop_out
set_output_delay {*}$outside -min 0   $ring_stop_out

# Ring through buses, both directions
set ring_in  [get_ports {ring_e_in* ring_w_in*}]
set ring_out [get_ports {ring_e_out* ring_w_out*}]
set_input_delay  {*}$outside -max 350 $ring_in
set_input_delay  {*}$outside -min 0   $ring_in
set_output_delay {*}$outside -max 350 $ring_out
set_output_delay {*}$outside -min 0   $ring_out

# Reset and scan
set other_in  [get_ports {rst_n scan_en scan_in*}]
set other_out [get_ports {scan_out*}]
set_input_delay  {*}$outside -max 350 $other_in
set_input_delay  {*}$outside -min 0   $other_in
set_output_delay {*}$outside -max 350 $other_out
set_output_delay {*}$outside -min 0   $other_out
