--assert
rtl/ca_fifo_dual_push.sv
rtl/ca_head_queue.sv
rtl/ca_config.sv
rtl/ca_clock_gate.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
rtl/ca_ring_port.sv
tests/unit/ca_ring_port_test.sv
