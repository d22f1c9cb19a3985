// ============================================================================
// ca_data_way.sv  One data way tile with its read gating
// ============================================================================

module ca_data_way (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         access,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [511:0] write_data,
  input  logic [511:0] column_in,
  output logic [511:0] column_out
);

  logic [255:0] lower_data;
  logic [255:0] upper_data;
  logic         read_select;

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

  // Read gating
  always_ff @(posedge clk) begin
    read_select <= access & ~write_enable;
  end

  assign column_out = column_in | ({upper_data, lower_data} & {512{read_select}});

endmodule
