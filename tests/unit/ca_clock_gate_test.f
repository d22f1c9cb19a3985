tb/cells/ICGx2_ASAP7_75t_R.sv
rtl/ca_clock_gate.sv
tests/unit/ca_clock_gate_test.sv
