--assert
rtl/ca_fifo_dual_push.sv
rtl/ca_head_queue.sv
tests/unit/ca_head_queue_test.sv
