// ============================================================================
// ca_secded_pkg.sv  Hsiao SEC-DED check matrix
// ============================================================================

package ca_secded_pkg;

  localparam int MAX_DATA_WIDTH  = 256;
  localparam int MAX_CHECK_WIDTH = 16;

  // Column i of the check matrix sits at bits [MAX_CHECK_WIDTH*i +: check_width].
  // Data columns take every odd weight from 3 upwards, lightest first and in
  // ascending value within a weight, so that the XOR trees stay shallow. Check
  // bit columns are the unit vectors and are not stored.
  function automatic logic [MAX_DATA_WIDTH*MAX_CHECK_WIDTH-1:0] hsiao_matrix(
    input int data_width,
    input int check_width
  );
    logic [MAX_DATA_WIDTH*MAX_CHECK_WIDTH-1:0] matrix;
    int column;
    int ones;

    matrix = '0;
    column = 0;
    for (int weight = 3; weight <= check_width; weight += 2) begin
      for (int value = 0; value < (1 << check_width); value++) begin
        ones = 0;
        for (int bit_index = 0; bit_index < check_width; bit_index++) begin
          ones += (value >> bit_index) & 1;
        end
        if (ones == weight && column < data_width) begin
          matrix[MAX_CHECK_WIDTH*column +: MAX_CHECK_WIDTH] = MAX_CHECK_WIDTH'(value);
          column++;
        end
      end
    end
    return matrix;
  endfunction

endpackage
