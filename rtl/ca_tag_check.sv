// ============================================================================
// ca_tag_check.sv  Compare and SEC-DED check of one tag word
// ============================================================================

module ca_tag_check (
  input  logic [63:0] read_word,
  input  logic [41:0] macro_word,
  input  logic [63:0] inject_mask,
  input  logic [6:0]  inject_syndrome,
  input  logic        inject_parity,
  input  logic [31:0] lookup_tag,
  output logic        hit,
  output logic        correctable,
  output logic        erroneous,
  output logic [63:0] checked_word,
  output logic [6:0]  syndrome
);

  import ca_pkg::*;

  logic [6:0] expected;

  assign checked_word = read_word ^ inject_mask;

  // The flags are taken from the macro's word, since a replay ignores them.
  // The code is linear, so an injected error enters as the syndrome and
  // parity of its mask, and the check tree starts at the macro pins.
  ca_secded_tag_encode u_encode (
    .data  (macro_word[34:0]),
    .check (expected)
  );

  // A nonzero syndrome is an error, and an odd syndrome weight a single
  // error. Every data column has odd weight, so the syndrome's parity is
  // the parity of the word's 42 code bits, which is taken from the word
  // directly to keep it shallow. The word is corrected after A2, where only
  // a rewrite needs it.
  assign syndrome    = expected ^ macro_word[TAG_CHECK_LSB +: 7] ^ inject_syndrome;
  assign erroneous   = syndrome != '0;
  assign correctable = ^macro_word[TAG_CHECK_LSB + 6:0] ^ inject_parity;

  // The compare runs on the raw word, beside the check
  assign hit = checked_word[TAG_LSB +: 32] == lookup_tag && checked_word[STATE_LSB +: 3] != STATE_I;

endmodule
