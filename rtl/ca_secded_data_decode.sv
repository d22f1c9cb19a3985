// ============================================================================
// ca_secded_data_decode.sv  SEC-DED correction of a 256-bit half line
// ============================================================================

module ca_secded_data_decode (
  input  logic [255:0] data,
  input  logic [9:0]   check,
  output logic [255:0] corrected,
  output logic         single_error,
  output logic         double_error
);

  import ca_secded_pkg::*;

  localparam logic [MAX_DATA_WIDTH*MAX_CHECK_WIDTH-1:0] MATRIX = hsiao_matrix(256, 10);

  logic [9:0] expected;
  logic [9:0] syndrome;

  ca_secded_data_encode u_encode (
    .data  (data),
    .check (expected)
  );

  assign syndrome = check ^ expected;

  // Odd syndrome weight is a single error, even and nonzero a double
  assign single_error = ^syndrome;
  assign double_error = ~^syndrome & (|syndrome);

  // Flip the bit whose column matches
  always_comb begin
    for (int i = 0; i < 256; i++) begin
      corrected[i] = data[i] ^ (syndrome == MATRIX[MAX_CHECK_WIDTH*i +: 10]);
    end
  end

endmodule
