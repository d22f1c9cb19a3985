rtl/ca_fifo.sv
tests/unit/ca_fifo_test.sv
