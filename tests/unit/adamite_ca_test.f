// ============================================================================
// adamite_ca_test.f  Sources of the slice's directed test
// ============================================================================
rtl/ca_secded_pkg.sv
rtl/ca_pkg.sv
rtl/adamite_ca.sv
rtl/ca_clock_gate.sv
rtl/ca_config.sv
rtl/ca_data_array.sv
rtl/ca_data_out.sv
rtl/ca_data_way.sv
rtl/ca_fifo_dual_push.sv
rtl/ca_fill_queue.sv
rtl/ca_head_queue.sv
rtl/ca_link_port.sv
rtl/ca_lookup.sv
rtl/ca_lookup_arbiter.sv
rtl/ca_reset_pipe.sv
rtl/ca_ring_port.sv
rtl/ca_ring_station.sv
rtl/ca_secded_data_encode.sv
rtl/ca_secded_tag_encode.sv
rtl/ca_snoop_responder.sv
rtl/ca_sram_data.sv
rtl/ca_sram_repl.sv
rtl/ca_sram_tag.sv
rtl/ca_tag_check.sv
rtl/ca_tag_init.sv
rtl/ca_tracker.sv
rtl/ca_tracker_entry.sv
rtl/ca_victim_select.sv
macros/fakeram7_256x256.sv
macros/fakeram_256x64.sv
macros/fakeregfile_128x64.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
tests/unit/adamite_ca_test.sv
