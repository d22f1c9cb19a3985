# ============================================================================
# adamite_ca.toml  Sign-off configuration of the flat block
# ============================================================================

include = "signoff/adamite_ca.limits.toml"
design  = "design.json"

# A tool's time-out is 60 minutes times patience. The constraint audit of
# each mode makes one path search per port in each of its two passes, about
# 2 x 2,365 searches; run signoff-3b did 53 (func) and 55 (shift) a minute at
# SS, so each mode's audit needs about 90 minutes, plus 5 for the clock and
# endpoint census. Patience 4 allows 240 minutes: 2.5 times that, for the
# slower pace beside the other checks of a full run.
patience = 4

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/adamite_ca.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/adamite_ca.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros: the kit's views with behavioural models of our own
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and the chains are stitched by location after global placement, so the synthesized netlist has no scan path"

# ----------------------------------------------------------------------------
# Ports that the function leaves unused
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["rs_req[62]", "rs_req[63]", "rs_req[64]", "rs_req[65]", "rs_req[66]", "rs_req[67]"]
reason = "bits 67:62 of a ring request are reserved and must be 0 (interface datasheet, section 4.1)"

[[allow]]
what   = "unread_input"
names  = ["rs_req[60]", "rs_req[61]"]
reason = "bits 15:14 of the configuration write value; no writable register holds them, and a write to a counter clears it whatever the value (interface datasheet, section 5)"

[[allow]]
what   = "unread_input"
names  = ["lnk_tx_credit[2]"]
reason = "the block sends no NDR message, so it never spends an NDR transmit credit (interface datasheet, section 6)"

[[allow]]
what   = "constant_output"
names  = ["lnk_rx_credit[1]"]
reason = "the block receives no HOM message, so it has no HOM receive slot to free and never returns a HOM credit (interface datasheet, section 6)"

# ----------------------------------------------------------------------------
# Directed cases beside the testbench, one run each
# ----------------------------------------------------------------------------
[[extra_bench]]
top       = "tb_directed"
files     = ["tb/ca_ref_model.sv", "tb/ca_system_model.sv", "tests/bench/directed_probe_pkg.sv",
             "tests/bench/directed_tag_port.sv", "tests/bench/directed_word_port.sv",
             "tests/bench/directed_gate_port.sv", "tests/bench/directed_data_port.sv",
             "tests/bench/tb_directed.sv"]
inc       = ["tests/bench"]
plusargs  = ["+case=v13_two_sets", "+case=b12_rspiwb_behind_hit", "+case=fill_behind_unresolved",
             "+case=paired_set_stall", "+case=forwarding_snoop_stream", "+case=fill_starvation",
             "+case=ring_second_request", "+case=victims_without_hom_credit",
             "+case=replay_beside_retry", "+case=config_response_full", "+case=snoop_hold_slots",
             "+case=cmp_fwd_late_snoops", "+case=snoop_after_held_snoops", "+case=scan_shift",
             "+case=fill_room_write", "+case=upper_half_error", "+case=retry_beside_snoop",
             "+case=second_cmp_fwd_code", "+case=fwd_itoe_writeback_order",
             "+case=fwd_itoe_writeback_held", "+case=replayed_snoop_conflict",
             "+case=same_socket_late_snoop", "+case=fwd_answer_held"]
timescale = "1ns/1ps"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
mode     = "func"
workload = "test=workload"
