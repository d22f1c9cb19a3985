rtl/ca_secded_pkg.sv
rtl/ca_secded_data_encode.sv
tests/unit/ca_secded_data_test.sv
