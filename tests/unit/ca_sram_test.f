macros/fakeram7_256x256.sv
macros/fakeram_256x64.sv
macros/fakeregfile_128x64.sv
rtl/ca_sram_data.sv
rtl/ca_sram_tag.sv
rtl/ca_sram_repl.sv
tests/unit/ca_sram_test.sv
