// ============================================================================
// ca_secded_tag_decode.sv  SEC-DED correction of a tag word
// ============================================================================

module ca_secded_tag_decode (
  input  logic [34:0] data,
  input  logic [6:0]  check,
  output logic [34:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  import ca_secded_pkg::*;

  localparam logic [MAX_DATA_WIDTH*MAX_CHECK_WIDTH-1:0] MATRIX = hsiao_matrix(35, 7);

  logic [6:0] expected;
  logic [6:0] syndrome;

  ca_secded_tag_encode u_encode (
    .data  (data),
    .check (expected)
  );

  assign syndrome = check ^ expected;

  // Odd syndrome weight is a single error, even and nonzero a double
  assign single_error = ^syndrome;
  assign double_error = ~^syndrome & (|syndrome);

  // Flip the bit whose column matches
  always_comb begin
    for (int i = 0; i < 35; i++) begin
      corrected[i] = data[i] ^ (syndrome == MATRIX[MAX_CHECK_WIDTH*i +: 7]);
    end
  end

endmodule
