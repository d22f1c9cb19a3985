// ============================================================================
// ca_secded_tag_encode.sv  SEC-DED check bits of a tag word
// ============================================================================

module ca_secded_tag_encode (
  input  logic [34:0] data,
  output logic [6:0]  check
);

  import ca_secded_pkg::*;

  localparam logic [MAX_DATA_WIDTH*MAX_CHECK_WIDTH-1:0] MATRIX = hsiao_matrix(35, 7);

  always_comb begin
    check = '0;
    for (int i = 0; i < 35; i++) begin
      check ^= MATRIX[MAX_CHECK_WIDTH*i +: 7] & {7{data[i]}};
    end
  end

endmodule
