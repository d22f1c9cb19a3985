// ============================================================================
// ca_data_way.sv  One data way with its read gating per half
// ============================================================================

module ca_data_way (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         access,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [511:0] write_data,
  input  logic [255:0] lower_in,
  input  logic [255:0] upper_in,
  output logic [255:0] lower_out,
  output logic [255:0] upper_out
);

  logic [255:0] lower_data;
  logic [255:0] upper_data;
  logic         lower_select;
  logic         upper_select;

  // Macro pair
  ca_sram_data u_lower (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (access),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[255:0]),
    .read_data    (lower_data)
  );

  ca_sram_data u_upper (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (access),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[511:256]),
    .read_data    (upper_data)
  );

  // Read gating. The two halves sit in different columns of the field, so
  // each keeps its own select register beside its own macro.
  always_ff @(posedge clk) begin
    lower_select <= access & ~write_enable;
    upper_select <= access & ~write_enable;
  end

  assign lower_out = lower_in | (lower_data & {256{lower_select}});
  assign upper_out = upper_in | (upper_data & {256{upper_select}});

endmodule
