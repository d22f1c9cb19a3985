// ============================================================================
// ca_fill_queue.sv  Completed lines waiting to be written into the cache
// ============================================================================

module ca_fill_queue
  import ca_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Copy from a tracker entry, lower half first
  input  logic         write_lower,
  input  logic         write_upper,
  input  logic [255:0] write_data,
  input  logic [9:0]   write_check,
  input  line_t        write_line,
  input  logic [2:0]   write_state,
  input  logic [3:0]   write_way,
  input  logic [3:0]   write_opcode,
  input  logic [7:0]   write_ring_id,
  input  logic [5:0]   write_owner,
  output logic         full,
  output logic         empty,

  // Next slot to issue, and the lookup's handshakes
  output logic         fill_valid,
  output logic [1:0]   fill_slot,
  output line_t        fill_line,
  output logic [63:0]  fill_tag_word,
  output logic [3:0]   fill_way,
  output logic [3:0]   fill_opcode,
  output logic [7:0]   fill_ring_id,
  output logic [511:0] fill_data [FILL_SLOTS],
  input  logic         fill_issue,
  input  logic         fill_retire,

  // Address match of the lookup in A1
  // Only the valid bit and the line of the lookup are compared
  /* verilator lint_off UNUSEDSIGNAL */
  input  lookup_t      match_lookup,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   lock_set,
  output logic         match,
  output logic [11:0]  locked_way,

  // Owners whose fill is still queued
  output logic [FILL_SLOTS-1:0] slot_valid,
  output logic [5:0]   slot_owner [FILL_SLOTS]
);

  localparam logic [1:0] LAST_SLOT = 2'(FILL_SLOTS - 1);

  logic [1:0]  write_pointer;
  logic [1:0]  issue_pointer;
  logic [1:0]  retire_pointer;
  logic [1:0]  waiting;
  line_t       line [FILL_SLOTS];
  logic [63:0] tag_word [FILL_SLOTS];
  logic [3:0]  way [FILL_SLOTS];
  logic [3:0]  opcode [FILL_SLOTS];
  logic [7:0]  ring_id [FILL_SLOTS];

  // ==========================================================================
  // Check bits of the new tag word
  // ==========================================================================
  logic [6:0] tag_check;

  ca_secded_tag_encode u_encode_tag (
    .data  ({write_state, write_line[39:8]}),
    .check (tag_check)
  );

  // ==========================================================================
  // Slots
  // ==========================================================================
  for (genvar slot = 0; slot < FILL_SLOTS; slot++) begin : g_slot
    logic lower_load;
    logic upper_load;
    logic lower_clock;
    logic upper_clock;

    assign lower_load = write_lower && write_pointer == 2'(slot);
    assign upper_load = write_upper && write_pointer == 2'(slot);

    ca_clock_gate u_lower_gate (
      .clk         (clk),
      .enable      (lower_load),
      .test_enable (scan_en),
      .gated_clk   (lower_clock)
    );

    ca_clock_gate u_upper_gate (
      .clk         (clk),
      .enable      (upper_load),
      .test_enable (scan_en),
      .gated_clk   (upper_clock)
    );

    logic [255:0] lower_half;
    logic [9:0]   lower_check;
    logic [255:0] upper_half;
    logic [9:0]   upper_check;
    logic [2:0]   state;
    logic [6:0]   state_check;
    line_t        slot_line;
    logic [3:0]   slot_way;
    logic [3:0]   slot_opcode;
    logic [7:0]   slot_ring_id;
    logic [5:0]   owner;

    always_ff @(posedge lower_clock) begin
      lower_half  <= write_data;
      lower_check <= write_check;
    end

    always_ff @(posedge upper_clock) begin
      upper_half       <= write_data;
      upper_check      <= write_check;
      state            <= write_state;
      state_check      <= tag_check;
      slot_line        <= write_line;
      slot_way         <= write_way;
      slot_opcode      <= write_opcode;
      slot_ring_id     <= write_ring_id;
      owner            <= write_owner;
    end

    assign fill_data[slot]  = {upper_half, lower_half};
    assign tag_word[slot]   = {2'b00, upper_check, lower_check, state_check, state, slot_line[39:8]};
    assign line[slot]       = slot_line;
    assign way[slot]        = slot_way;
    assign opcode[slot]     = slot_opcode;
    assign ring_id[slot]    = slot_ring_id;
    assign slot_owner[slot] = owner;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[slot] <= 1'b0;
      end else if (upper_load) begin
        slot_valid[slot] <= 1'b1;
      end else if (fill_retire && retire_pointer == 2'(slot)) begin
        slot_valid[slot] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================
  // A slot is freed when its fill leaves A5. Its lower half was read in the
  // cycle before and its upper half is read in the next one; a new copy
  // writes the lower half first, so neither read sees the new line.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      issue_pointer  <= '0;
      retire_pointer <= '0;
      waiting        <= '0;
    end else begin
      if (write_upper) begin
        write_pointer <= write_pointer == LAST_SLOT ? '0 : write_pointer + 2'd1;
      end
      if (fill_issue) begin
        issue_pointer <= issue_pointer == LAST_SLOT ? '0 : issue_pointer + 2'd1;
      end
      if (fill_retire) begin
        retire_pointer <= retire_pointer == LAST_SLOT ? '0 : retire_pointer + 2'd1;
      end
      waiting <= waiting + 2'(write_upper) - 2'(fill_issue);
    end
  end

  assign full  = (slot_valid & (FILL_SLOTS'(1) << write_pointer)) != '0;
  assign empty = slot_valid == '0;

  assign fill_valid = waiting != '0;
  assign fill_slot  = issue_pointer;

  // ==========================================================================
  // Slot next to issue
  // ==========================================================================
  // The fields of the slot next to issue are registered, so that the issue
  // and the tag macros' write data take them from flip-flops rather than
  // through the pointer's multiplexer. The copy takes an upper-half write
  // to that slot in the same edge; the lower half is always written in an
  // earlier cycle.
  logic [1:0]  next_issue_pointer;
  line_t       head_line;
  logic [63:0] head_tag_word;
  logic [3:0]  head_way;
  logic [3:0]  head_opcode;
  logic [7:0]  head_ring_id;
  line_t       head_line_next;
  logic [63:0] head_tag_word_next;
  logic [3:0]  head_way_next;
  logic [3:0]  head_opcode_next;
  logic [7:0]  head_ring_id_next;

  always_comb begin
    next_issue_pointer = issue_pointer;
    if (fill_issue) begin
      next_issue_pointer = issue_pointer == LAST_SLOT ? '0 : issue_pointer + 2'd1;
    end

    head_line_next     = '0;
    head_tag_word_next = '0;
    head_way_next      = '0;
    head_opcode_next   = '0;
    head_ring_id_next  = '0;
    for (int slot = 0; slot < FILL_SLOTS; slot++) begin
      if (next_issue_pointer == 2'(slot)) begin
        head_line_next     = line[slot];
        head_tag_word_next = tag_word[slot];
        head_way_next      = way[slot];
        head_opcode_next   = opcode[slot];
        head_ring_id_next  = ring_id[slot];
      end
    end

    if (write_pointer == next_issue_pointer && write_upper) begin
      head_line_next     = write_line;
      head_tag_word_next = {2'b00, write_check, head_tag_word_next[LOWER_CHECK_LSB +: 10], tag_check,
                            write_state, write_line[39:8]};
      head_way_next      = write_way;
      head_opcode_next   = write_opcode;
      head_ring_id_next  = write_ring_id;
    end
  end

  always_ff @(posedge clk) begin
    head_line     <= head_line_next;
    head_tag_word <= head_tag_word_next;
    head_way      <= head_way_next;
    head_opcode   <= head_opcode_next;
    head_ring_id  <= head_ring_id_next;
  end

  assign fill_line     = head_line;
  assign fill_tag_word = head_tag_word;
  assign fill_way      = head_way;
  assign fill_opcode   = head_opcode;
  assign fill_ring_id  = head_ring_id;

  // ==========================================================================
  // Match and locked ways
  // ==========================================================================
  always_comb begin
    match      = 1'b0;
    locked_way = '0;
    for (int slot = 0; slot < FILL_SLOTS; slot++) begin
      if (slot_valid[slot] && match_lookup.valid && line[slot] == match_lookup.line) begin
        match = 1'b1;
      end
      if (slot_valid[slot] && line[slot][7:0] == lock_set) begin
        locked_way |= 12'(1) << way[slot];
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  head_matches_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    fill_valid |-> head_line == line[issue_pointer] && head_tag_word == tag_word[issue_pointer]
                && head_way == way[issue_pointer] && head_opcode == opcode[issue_pointer]
                && head_ring_id == ring_id[issue_pointer]);

endmodule
