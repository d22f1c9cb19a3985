// ============================================================================
// ca_data_out.sv  Line correction and routing after the data array
// ============================================================================

module ca_data_out
  import ca_pkg::*;
  import ca_secded_pkg::*;
(
  input  logic         clk,

  // Only the data-out fields of the stages and the bit fields of INJECT_CTRL are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  action_t      stage4,
  input  action_t      stage5,
  input  action_t      stage6,
  input  logic [511:0] read_data,
  input  logic [511:0] column_sum,
  input  logic [511:0] fill_data [FILL_SLOTS],
  input  logic [15:0]  inject_ctrl,
  /* verilator lint_on UNUSEDSIGNAL */

  // Ring read data and responses
  output logic         beat_push,
  output logic [255:0] beat,
  output logic         response_push,
  output logic [31:0]  response,

  // Forwarded data flits
  output logic         link_push,
  output logic [255:0] link_flit,

  // Victim halves for the writeback entry
  output logic         buffer_lower,
  output logic         buffer_upper,
  output logic [5:0]   buffer_entry,
  output logic [255:0] buffer_data,

  output logic         count_data_ce,
  output logic         count_data_ue
);

  // ==========================================================================
  // Syndromes at A5
  // ==========================================================================
  // The code is linear, so the syndrome of each half is taken from the sum
  // of the column heads and registered with the line. The correction after
  // A5 then only decodes a registered syndrome. An injected error on the
  // lower half adds the check bits of its flipped bits.
  logic [255:0] inject_bits;
  logic [9:0]   inject_expected;
  logic [9:0]   inject_check;
  logic [9:0]   lower_expected;
  logic [9:0]   upper_expected;
  logic [9:0]   lower_syndrome;
  logic [9:0]   upper_syndrome;

  always_comb begin
    inject_bits = 256'(1) << inject_ctrl[13:8];
    if (inject_ctrl[2]) begin
      inject_bits |= 256'(2) << inject_ctrl[13:8];
    end
  end

  ca_secded_data_encode u_inject_check (
    .data  (inject_bits),
    .check (inject_expected)
  );

  // The flipped bits are registered like their check bits, which keeps the
  // decoder of the configuration register off the path to the outputs. The
  // bit number has six bits, so only the low 65 bits can flip.
  logic [64:0] inject_mask;

  always_ff @(posedge clk) begin
    inject_check <= inject_expected;
    inject_mask  <= inject_bits[64:0];
  end

  ca_secded_data_encode u_lower_check (
    .data  (column_sum[255:0]),
    .check (lower_expected)
  );

  ca_secded_data_encode u_upper_check (
    .data  (column_sum[511:256]),
    .check (upper_expected)
  );

  always_ff @(posedge clk) begin
    if (stage4.valid && stage4.data_read) begin
      lower_syndrome <= lower_expected ^ stage4.data_check[9:0] ^ (stage4.inject ? inject_check : '0);
      upper_syndrome <= upper_expected ^ stage4.data_check[19:10];
    end
  end

  // ==========================================================================
  // Half selection: lower half at A5, upper half at A6
  // ==========================================================================
  // Readers enter the pipeline at least two cycles apart, so at most one of
  // the two stages holds a line. The owner's fields are chosen a cycle ahead.
  logic         lower_active;
  logic         upper_active;
  logic         owner_fill;
  logic [1:0]   owner_slot;
  destination_t owner_destination;
  logic [5:0]   owner_entry;
  logic         owner_inject;
  logic [511:0] fill_line;
  logic [255:0] fill_half;
  logic [255:0] lower_half;
  logic [9:0]   half_syndrome;

  assign lower_active = stage5.valid && stage5.data_read;
  assign upper_active = stage6.valid && stage6.data_read;

  // A copy of upper_active of its own steers the half multiplexers, which
  // keeps the stage register's other loads off that path.
  logic upper_phase;

  always_ff @(posedge clk) begin
    upper_phase <= stage5.valid && stage5.data_read;
  end

  always_ff @(posedge clk) begin
    if (stage5.valid && stage5.data_read) begin
      owner_fill        <= stage5.from_fill;
      owner_slot        <= stage5.slot;
      owner_destination <= stage5.destination;
      owner_entry       <= stage5.entry;
      owner_inject      <= 1'b0;
    end else begin
      owner_fill        <= stage4.from_fill;
      owner_slot        <= stage4.slot;
      owner_destination <= stage4.destination;
      owner_entry       <= stage4.entry;
      owner_inject      <= stage4.inject;
    end
  end

  // A fill's line has no error to correct and bypasses the decoder
  always_comb begin
    fill_line = '0;
    for (int slot = 0; slot < FILL_SLOTS; slot++) begin
      fill_line |= owner_slot == 2'(slot) ? fill_data[slot] : '0;
    end
  end

  assign fill_half = upper_phase ? fill_line[511:256] : fill_line[255:0];

  always_comb begin
    if (upper_phase) begin
      half_syndrome = upper_syndrome;
    end else begin
      half_syndrome = lower_syndrome;
    end
  end

  // ==========================================================================
  // Correction
  // ==========================================================================
  // Odd syndrome weight is a single error, even and nonzero a double. Each
  // half is corrected from its own registered syndrome, and the phase only
  // selects the corrected half, which keeps the phase register's fan-out
  // off the path through the decoder.
  localparam logic [MAX_DATA_WIDTH*MAX_CHECK_WIDTH-1:0] MATRIX = hsiao_matrix(256, 10);

  logic [255:0] lower_corrected;
  logic [255:0] upper_corrected;
  logic [255:0] corrected;
  logic         single_error;
  logic         double_error;
  logic         lower_double;
  logic         upper_double;

  assign lower_half = read_data[255:0] ^ (owner_inject ? 256'(inject_mask) : '0);

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      lower_corrected[i] = lower_half[i] ^ (lower_syndrome == MATRIX[MAX_CHECK_WIDTH*i +: 10]);
      upper_corrected[i] = read_data[256 + i] ^ (upper_syndrome == MATRIX[MAX_CHECK_WIDTH*i +: 10]);
    end
  end

  assign corrected = upper_phase ? upper_corrected : lower_corrected;

  assign single_error = ^half_syndrome;
  assign double_error = ~^half_syndrome & (half_syndrome != '0);

  // Both halves' double errors must be known with the first beat, which
  // carries the response and its poison bit.
  assign lower_double = ~^lower_syndrome & (lower_syndrome != '0);
  assign upper_double = ~^upper_syndrome & (upper_syndrome != '0);

  // ==========================================================================
  // Routing
  // ==========================================================================
  logic line_active;

  assign line_active = lower_active | upper_active;

  assign beat_push = line_active && owner_destination == TO_RING;
  assign beat      = owner_fill ? fill_half : corrected;
  assign link_push = line_active && owner_destination == TO_LINK;
  assign link_flit = corrected;

  assign buffer_lower = lower_active && owner_destination == TO_BUFFER;
  assign buffer_upper = upper_active && owner_destination == TO_BUFFER;
  assign buffer_entry = owner_entry;
  assign buffer_data  = corrected;

  // Every response leaves at A5, with the first beat of a read
  assign response_push = stage5.valid && stage5.response;

  always_comb begin
    response        = '0;
    response[31:28] = stage5.response_code;
    response[27:20] = stage5.ring_id;
    if (stage5.response_code == RSP_RD_DATA) begin
      response[19:18] = stage5.response_state;
      response[17]    = lower_active && !stage5.from_fill && (lower_double || upper_double);
    end
  end

  // Fills carry check bits of their own line and are not counted. The
  // counts are registered, off the path through the decoder.
  always_ff @(posedge clk) begin
    count_data_ce <= line_active && !owner_fill && single_error;
    count_data_ue <= line_active && !owner_fill && double_error;
  end

endmodule
