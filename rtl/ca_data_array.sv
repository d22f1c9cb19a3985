// ============================================================================
// ca_data_array.sv  Twelve data ways and the 12-to-1 read select
// ============================================================================

module ca_data_array (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         access,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [11:0]  way_select,
  input  logic [511:0] write_data,
  output logic [511:0] read_data
);

  logic [11:0]  way_access;
  logic [511:0] way_column [12];
  logic [511:0] column_head_0;
  logic [511:0] column_head_1;
  logic [511:0] column_head_2;
  logic [511:0] column_head_3;
  logic         head_clk_0;
  logic         head_clk_1;
  logic         head_clk_2;
  logic         head_clk_3;
  logic         out_clk;
  logic         read_in_a4;
  logic         read_in_a5;

  assign way_access = way_select & {12{access}};

  // Column 0, ways 0 to 2 from the south
  ca_data_way u_way_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (way_access[0]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .column_in    ('0),
    .column_out   (way_column[0])
  );

  ca_data_way u_way_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (way_access[1]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .column_in    (way_column[0]),
    .column_out   (way_column[1])
  );

  ca_data_way u_way_2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (way_access[2]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .column_in    (way_column[1]),
    .column_out   (way_column[2])
  );

  // Column 1, ways 3 to 5 from the south
  ca_data_way u_way_3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (way_access[3]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .column_in    ('0),
    .column_out   (way_column[3])
  );

  ca_data_way u_way_4 (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (way_access[4]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .column_in    (way_column[3]),
    .column_out   (way_column[4])
  );

  ca_data_way u_way_5 (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (way_access[5]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .column_in    (way_column[4]),
    .column_out   (way_column[5])
  );

  // Column 2, ways 6 to 8 from the south
  ca_data_way u_way_6 (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (way_access[6]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .column_in    ('0),
    .column_out   (way_column[6])
  );

  ca_data_way u_way_7 (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (way_access[7]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .column_in    (way_column[6]),
    .column_out   (way_column[7])
  );

  ca_data_way u_way_8 (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (way_access[8]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .column_in    (way_column[7]),
    .column_out   (way_column[8])
  );

  // Column 3, ways 9 to 11 from the south
  ca_data_way u_way_9 (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (way_access[9]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .column_in    ('0),
    .column_out   (way_column[9])
  );

  ca_data_way u_way_10 (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (way_access[10]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .column_in    (way_column[9]),
    .column_out   (way_column[10])
  );

  ca_data_way u_way_11 (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (way_access[11]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .column_in    (way_column[10]),
    .column_out   (way_column[11])
  );

  // Reads in flight, for the clock gates
  always_ff @(posedge clk) begin
    read_in_a4 <= access & ~write_enable;
    read_in_a5 <= read_in_a4;
  end

  // Column heads at A4. A column with no selected way ORs to zero, so every
  // head loads on a read to clear what the previous read left in it.
  ca_clock_gate u_head_gate_0 (
    .clk         (clk),
    .enable      (read_in_a4),
    .test_enable (scan_en),
    .gated_clk   (head_clk_0)
  );

  always_ff @(posedge head_clk_0) begin
    column_head_0 <= way_column[2];
  end

  ca_clock_gate u_head_gate_1 (
    .clk         (clk),
    .enable      (read_in_a4),
    .test_enable (scan_en),
    .gated_clk   (head_clk_1)
  );

  always_ff @(posedge head_clk_1) begin
    column_head_1 <= way_column[5];
  end

  ca_clock_gate u_head_gate_2 (
    .clk         (clk),
    .enable      (read_in_a4),
    .test_enable (scan_en),
    .gated_clk   (head_clk_2)
  );

  always_ff @(posedge head_clk_2) begin
    column_head_2 <= way_column[8];
  end

  ca_clock_gate u_head_gate_3 (
    .clk         (clk),
    .enable      (read_in_a4),
    .test_enable (scan_en),
    .gated_clk   (head_clk_3)
  );

  always_ff @(posedge head_clk_3) begin
    column_head_3 <= way_column[11];
  end

  // Data-out register at A5
  ca_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (read_in_a5),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    read_data <= column_head_0 | column_head_1 | column_head_2 | column_head_3;
  end

endmodule
