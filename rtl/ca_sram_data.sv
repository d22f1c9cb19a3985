// ============================================================================
// ca_sram_data.sv  Data macro wrapper, 256 words of 256 bits
// ============================================================================

module ca_sram_data (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Macro held off during scan shift
  logic macro_enable;
  logic macro_write;

  assign macro_enable = chip_enable & ~scan_en;
  assign macro_write  = write_enable & ~scan_en;

  fakeram7_256x256 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (macro_write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

endmodule
