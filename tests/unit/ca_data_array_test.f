tb/cells/ICGx2_ASAP7_75t_R.sv
macros/fakeram7_256x256.sv
rtl/ca_clock_gate.sv
rtl/ca_sram_data.sv
rtl/ca_data_way.sv
rtl/ca_data_array.sv
tests/unit/ca_data_array_test.sv
