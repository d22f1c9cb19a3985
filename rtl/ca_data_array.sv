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
  output logic [511:0] read_data,
  output logic [511:0] column_sum
);

  logic [11:0]  way_access;
  logic [255:0] lower_inside [6];
  logic [255:0] upper_inside [6];
  (* keep *) logic [255:0] lower_tile [6];
  (* keep *) logic [255:0] upper_tile [6];
  logic [255:0] column_head_0;
  logic [255:0] column_head_1;
  logic [255:0] column_head_2;
  logic [255:0] column_head_3;
  logic         head_clk_0;
  logic         head_clk_1;
  logic         head_clk_2;
  logic         head_clk_3;
  logic         out_clk;
  logic         read_in_a4;
  logic         read_in_a5;

  assign way_access = way_select & {12{access}};

  // Each column carries one half of six ways, ORed from the south up. The
  // lower halves of ways 0 to 5 and 6 to 11 form columns 0 and 1, the upper
  // halves columns 2 and 3, so a way's two macros sit in different columns.
  // Ways 2t and 2t+1 share tile t. The nets between tiles are kept, because
  // synthesis would otherwise rebalance the OR over macros of different
  // tiles and run every bit up and down the channel more than once.

  // Ways 0 to 5: lower halves in column 0, upper halves in column 2
  ca_data_way u_way_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (way_access[0]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .lower_in     ('0),
    .upper_in     ('0),
    .lower_out    (lower_inside[0]),
    .upper_out    (upper_inside[0])
  );

  ca_data_way u_way_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (way_access[1]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .lower_in     (lower_inside[0]),
    .upper_in     (upper_inside[0]),
    .lower_out    (lower_tile[0]),
    .upper_out    (upper_tile[0])
  );

  ca_data_way u_way_2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (way_access[2]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .lower_in     (lower_tile[0]),
    .upper_in     (upper_tile[0]),
    .lower_out    (lower_inside[1]),
    .upper_out    (upper_inside[1])
  );

  ca_data_way u_way_3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (way_access[3]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .lower_in     (lower_inside[1]),
    .upper_in     (upper_inside[1]),
    .lower_out    (lower_tile[1]),
    .upper_out    (upper_tile[1])
  );

  ca_data_way u_way_4 (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (way_access[4]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .lower_in     (lower_tile[1]),
    .upper_in     (upper_tile[1]),
    .lower_out    (lower_inside[2]),
    .upper_out    (upper_inside[2])
  );

  ca_data_way u_way_5 (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (way_access[5]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .lower_in     (lower_inside[2]),
    .upper_in     (upper_inside[2]),
    .lower_out    (lower_tile[2]),
    .upper_out    (upper_tile[2])
  );

  // Ways 6 to 11: lower halves in column 1, upper halves in column 3
  ca_data_way u_way_6 (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (way_access[6]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .lower_in     ('0),
    .upper_in     ('0),
    .lower_out    (lower_inside[3]),
    .upper_out    (upper_inside[3])
  );

  ca_data_way u_way_7 (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (way_access[7]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .lower_in     (lower_inside[3]),
    .upper_in     (upper_inside[3]),
    .lower_out    (lower_tile[3]),
    .upper_out    (upper_tile[3])
  );

  ca_data_way u_way_8 (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (way_access[8]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .lower_in     (lower_tile[3]),
    .upper_in     (upper_tile[3]),
    .lower_out    (lower_inside[4]),
    .upper_out    (upper_inside[4])
  );

  ca_data_way u_way_9 (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (way_access[9]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .lower_in     (lower_inside[4]),
    .upper_in     (upper_inside[4]),
    .lower_out    (lower_tile[4]),
    .upper_out    (upper_tile[4])
  );

  ca_data_way u_way_10 (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (way_access[10]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .lower_in     (lower_tile[4]),
    .upper_in     (upper_tile[4]),
    .lower_out    (lower_inside[5]),
    .upper_out    (upper_inside[5])
  );

  ca_data_way u_way_11 (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (way_access[11]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .lower_in     (lower_inside[5]),
    .upper_in     (upper_inside[5]),
    .lower_out    (lower_tile[5]),
    .upper_out    (upper_tile[5])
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
    column_head_0 <= lower_tile[2];
  end

  ca_clock_gate u_head_gate_1 (
    .clk         (clk),
    .enable      (read_in_a4),
    .test_enable (scan_en),
    .gated_clk   (head_clk_1)
  );

  always_ff @(posedge head_clk_1) begin
    column_head_1 <= lower_tile[5];
  end

  ca_clock_gate u_head_gate_2 (
    .clk         (clk),
    .enable      (read_in_a4),
    .test_enable (scan_en),
    .gated_clk   (head_clk_2)
  );

  always_ff @(posedge head_clk_2) begin
    column_head_2 <= upper_tile[2];
  end

  ca_clock_gate u_head_gate_3 (
    .clk         (clk),
    .enable      (read_in_a4),
    .test_enable (scan_en),
    .gated_clk   (head_clk_3)
  );

  always_ff @(posedge head_clk_3) begin
    column_head_3 <= upper_tile[5];
  end

  // Data-out register at A5, each half from its two columns
  ca_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (read_in_a5),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  assign column_sum = {column_head_2 | column_head_3, column_head_0 | column_head_1};

  always_ff @(posedge out_clk) begin
    read_data <= column_sum;
  end

endmodule
