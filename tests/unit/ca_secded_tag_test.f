rtl/ca_secded_pkg.sv
rtl/ca_secded_tag_encode.sv
tests/unit/ca_secded_tag_test.sv
