// ============================================================================
// ca_data_out.sv  Line correction and routing after the data array
// ============================================================================

module ca_data_out
  import ca_pkg::*;
(
  // Only the data-out fields of the stages and the bit fields of INJECT_CTRL are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  action_t      stage5,
  input  action_t      stage6,
  input  logic [511:0] read_data,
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
  // Half selection: lower half at A5, upper half at A6
  // ==========================================================================
  // Readers enter the pipeline at least two cycles apart, so at most one of
  // the two stages holds a line.
  logic         lower_active;
  logic         upper_active;
  /* verilator lint_off UNUSEDSIGNAL */
  action_t      owner;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [511:0] source_line;
  logic [255:0] half;
  logic [9:0]   half_check;
  logic [255:0] inject_bits;

  assign lower_active = stage5.valid && stage5.data_read;
  assign upper_active = stage6.valid && stage6.data_read;
  assign owner        = upper_active ? stage6 : stage5;
  assign source_line  = owner.from_fill ? fill_data[owner.slot] : read_data;

  always_comb begin
    inject_bits = 256'(1) << inject_ctrl[13:8];
    if (inject_ctrl[2]) begin
      inject_bits |= 256'(2) << inject_ctrl[13:8];
    end
  end

  always_comb begin
    if (upper_active) begin
      half       = source_line[511:256];
      half_check = owner.data_check[19:10];
    end else begin
      half       = source_line[255:0];
      half_check = owner.data_check[9:0];
      if (owner.inject) begin
        half = half ^ inject_bits;
      end
    end
  end

  // ==========================================================================
  // Correction
  // ==========================================================================
  logic [255:0] corrected;
  logic         single_error;
  logic         double_error;

  ca_secded_data_decode u_decode (
    .data         (half),
    .check        (half_check),
    .corrected    (corrected),
    .single_error (single_error),
    .double_error (double_error)
  );

  // The upper half's double error must be known with the first beat, which
  // carries the response and its poison bit.
  logic [9:0] upper_expected;
  logic [9:0] upper_syndrome;
  logic       upper_double;

  ca_secded_data_encode u_upper_check (
    .data  (source_line[511:256]),
    .check (upper_expected)
  );

  assign upper_syndrome = upper_expected ^ owner.data_check[19:10];
  assign upper_double   = ~^upper_syndrome & (upper_syndrome != '0);

  // ==========================================================================
  // Routing
  // ==========================================================================
  logic line_active;

  assign line_active = lower_active | upper_active;

  assign beat_push = line_active && owner.destination == TO_RING;
  assign beat      = corrected;
  assign link_push = line_active && owner.destination == TO_LINK;
  assign link_flit = corrected;

  assign buffer_lower = lower_active && owner.destination == TO_BUFFER;
  assign buffer_upper = upper_active && owner.destination == TO_BUFFER;
  assign buffer_entry = owner.entry;
  assign buffer_data  = corrected;

  // Every response leaves at A5, with the first beat of a read
  assign response_push = stage5.valid && stage5.response;

  always_comb begin
    response        = '0;
    response[31:28] = stage5.response_code;
    response[27:20] = stage5.ring_id;
    if (stage5.response_code == RSP_RD_DATA) begin
      response[19:18] = stage5.response_state;
      response[17]    = lower_active && (double_error || upper_double);
    end
  end

  // Fills carry check bits of their own line and are not counted
  assign count_data_ce = line_active && !owner.from_fill && single_error;
  assign count_data_ue = line_active && !owner.from_fill && double_error;

endmodule
