rtl/ca_secded_pkg.sv
rtl/ca_secded_data_encode.sv
rtl/ca_secded_data_decode.sv
tests/unit/ca_secded_data_test.sv
