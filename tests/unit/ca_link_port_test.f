--assert
rtl/ca_fifo_dual_push.sv
rtl/ca_head_queue.sv
rtl/ca_link_port.sv
tests/unit/ca_link_port_test.sv
