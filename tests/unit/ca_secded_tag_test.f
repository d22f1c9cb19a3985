rtl/ca_secded_pkg.sv
rtl/ca_secded_tag_encode.sv
rtl/ca_secded_tag_decode.sv
tests/unit/ca_secded_tag_test.sv
