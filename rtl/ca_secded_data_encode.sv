// ============================================================================
// ca_secded_data_encode.sv  SEC-DED check bits of a 256-bit half line
// ============================================================================

module ca_secded_data_encode (
  input  logic [255:0] data,
  output logic [9:0]   check
);

  import ca_secded_pkg::*;

  localparam logic [MAX_DATA_WIDTH*MAX_CHECK_WIDTH-1:0] MATRIX = hsiao_matrix(256, 10);

  always_comb begin
    check = '0;
    for (int i = 0; i < 256; i++) begin
      check ^= MATRIX[MAX_CHECK_WIDTH*i +: 10] & {10{data[i]}};
    end
  end

endmodule
