// ============================================================================
// ca_tag_check.sv  Compare and SEC-DED check of one tag word
// ============================================================================

module ca_tag_check (
  input  logic [63:0] read_word,
  input  logic [63:0] inject_mask,
  input  logic [31:0] lookup_tag,
  output logic        hit,
  output logic        correctable,
  output logic        uncorrectable,
  output logic [63:0] corrected_word
);

  import ca_pkg::*;

  logic [63:0] word;
  logic [34:0] corrected;
  logic [6:0]  expected;
  logic [6:0]  syndrome;
  logic        check_bit_error;
  logic        single_error;
  logic        double_error;

  assign word = read_word ^ inject_mask;

  ca_secded_tag_decode u_decode (
    .data         (word[34:0]),
    .check        (word[TAG_CHECK_LSB +: 7]),
    .corrected    (corrected),
    .single_error (single_error),
    .double_error (double_error)
  );

  // A single error in a check bit leaves a syndrome of weight one, so the
  // stored check is fixed by the syndrome itself.
  ca_secded_tag_encode u_encode (
    .data  (word[34:0]),
    .check (expected)
  );

  assign syndrome        = expected ^ word[TAG_CHECK_LSB +: 7];
  assign check_bit_error = syndrome != '0 && (syndrome & (syndrome - 7'd1)) == '0;

  always_comb begin
    corrected_word = word;
    corrected_word[34:0] = corrected;
    if (check_bit_error) begin
      corrected_word[TAG_CHECK_LSB +: 7] = expected;
    end
    if (double_error) begin
      corrected_word = '0;
    end
  end

  // The compare runs on the raw word, beside the check
  assign hit           = word[TAG_LSB +: 32] == lookup_tag && word[STATE_LSB +: 3] != STATE_I;
  assign correctable   = single_error;
  assign uncorrectable = double_error;

endmodule
