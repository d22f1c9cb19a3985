// ============================================================================
// ca_lookup.sv  Lookup pipeline with tag and replacement memories
// ============================================================================

module ca_lookup
  import ca_pkg::*;
  import ca_secded_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         init_done,

  // Ring request head and write line
  input  logic         request_valid,
  input  logic [79:0]  request,
  input  logic         request_second_valid,
  input  logic [79:0]  request_second,
  output logic         request_pop,
  input  logic         line_valid,
  input  logic [511:0] line,
  input  logic         second_line_valid,
  input  logic [511:0] second_line,
  output logic         line_pop,
  output logic [19:0]  line_check,
  input  logic         ring_line_pending,

  // Snoop head
  input  logic         snoop_valid,
  input  logic [77:0]  snoop_header,
  output logic         snoop_pop,
  output logic         snoop_waiting,

  // Fill queue
  input  logic         fill_valid,
  input  logic [1:0]   fill_slot,
  input  line_t        fill_line,
  input  logic [63:0]  fill_tag_word,
  input  logic [3:0]   fill_way,
  input  logic [3:0]   fill_opcode,
  input  logic [7:0]   fill_ring_id,
  input  logic [511:0] fill_data [FILL_SLOTS],
  output logic         fill_issue,
  output logic         fill_retire,

  // State updates from the tracker
  input  logic         update_valid,
  input  logic [5:0]   update_entry,
  input  line_t        update_line,
  input  logic [3:0]   update_opcode,
  output logic         update_done,
  output logic [5:0]   update_done_entry,

  // Tracker address match at A1, and the same lookup at A2
  output lookup_t      match_lookup,
  output lookup_t      acting_lookup,
  output logic [7:0]   lock_set,
  input  logic         match_miss,
  input  logic         match_writeback,
  input  logic         match_fill,
  input  logic [11:0]  locked_ways,

  // Allocation at A3
  input  logic         free_one,
  input  logic         free_two,
  input  logic         miss_entry_free,
  input  logic [5:0]   free_first,
  input  logic [5:0]   free_second,
  output logic         allocate,
  output logic [3:0]   allocate_opcode,
  output line_t        allocate_line,
  output logic [7:0]   allocate_ring_id,
  output logic [3:0]   allocate_way,
  output logic         allocate_writeback,
  output line_t        allocate_victim,
  output logic [5:0]   allocate_miss_entry,
  output logic [5:0]   allocate_writeback_entry,

  // Configuration
  output logic         cfg_valid,
  output logic         cfg_write,
  output logic         cfg_bad,
  output logic [7:0]   cfg_index,
  output logic [15:0]  cfg_data,
  output logic [7:0]   cfg_id,
  // Bits 15:14 and 7 of INJECT_CTRL hold no field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  inject_ctrl,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   inject_set,
  output logic         count_tag_ce,
  output logic         count_tag_ue,

  // Queue space
  input  logic [3:0]   hom_free,
  input  logic [2:0]   drs_free,
  input  logic [3:0]   beat_free,
  input  logic [2:0]   snoop_free,
  input  logic [2:0]   response_free,
  input  logic         tracker_drs_want,
  input  logic [1:0]   tracker_drs_remaining,
  output logic [4:0]   hom_pending,
  output logic [4:0]   drs_pending,
  output logic         drs_busy,

  // Data array
  output logic         array_access,
  output logic         array_write,
  output logic [7:0]   array_address,
  output logic [11:0]  array_way,
  output logic [511:0] array_write_data,

  // Stages after the decision
  output action_t      stage3,
  output action_t      stage4,
  output action_t      stage5,
  output action_t      stage6
);

  // ==========================================================================
  // Initialization and arbitration (A0)
  // ==========================================================================
  logic       init_active;
  logic [7:0] init_address;

  ca_tag_init u_tag_init (
    .clk       (clk),
    .rst_n     (rst_n),
    .active    (init_active),
    .address   (init_address),
    .init_done (init_done)
  );

  lookup_t stage1;
  lookup_t stage2;
  logic    line_reserved;
  logic    hit_beats_ok;
  logic    hit_response_ok;
  lookup_t issue;
  logic    ring_replay;
  logic    update_replay;
  logic [5:0] update_replay_entry;
  logic    fill_priority;
  logic    ring_starved;

  // Retry places for ring requests that wait on the tracker
  localparam int PLACES = 2;

  logic [PLACES-1:0] place_valid;
  logic [3:0]        place_opcode [PLACES];
  logic [7:0]        place_id [PLACES];
  line_t             place_line [PLACES];
  logic [3:0]        place_wait [PLACES];
  logic              place_order;
  logic              retry_due;
  logic              retry_due_place;
  logic              replay_from_retry;
  logic              replay_place;
  logic              head_replay;
  logic              retry_replay;
  logic              retry_select;
  logic              retry_place;
  logic              retry_issue;
  logic              stage1_retry;
  logic              stage1_place;
  logic              stage2_retry;
  logic              stage2_place;
  logic [7:0]        ring_set;

  // ==========================================================================
  // Snoop hold slots
  // ==========================================================================
  // A snoop leaves the receive queue in its start cycle, so its credit goes
  // back at once. One that does not proceed at A2 waits in a hold slot, and
  // no snoop leaves the queue while a slot is full, so the snoops held and
  // in flight never share a set and their order is free. One starting, one
  // in A1 and one in A2 are the most that can be outside the queue.
  localparam int HOLDS = 3;

  logic [HOLDS-1:0] hold_valid;
  logic [HOLDS-1:0] hold_replay;
  logic [77:0]      hold_header [HOLDS];
  logic [HOLDS-1:0] hold_pick;
  logic [HOLDS-1:0] hold_free_pick;
  logic             hold_any;
  logic             hold_push;
  logic             hold_issue;
  logic             snoop_replay_pending;
  logic             candidate_valid;
  logic [77:0]      candidate_header;
  logic             candidate_replay;

  assign hold_any = hold_valid != '0;

  // Replay first, then the lowest slot
  always_comb begin
    hold_pick      = '0;
    hold_free_pick = '0;
    for (int slot = HOLDS - 1; slot >= 0; slot--) begin
      if (hold_valid[slot]) begin
        hold_pick = HOLDS'(1) << slot;
      end
      if (!hold_valid[slot]) begin
        hold_free_pick = HOLDS'(1) << slot;
      end
    end
    for (int slot = HOLDS - 1; slot >= 0; slot--) begin
      if (hold_valid[slot] && hold_replay[slot]) begin
        hold_pick = HOLDS'(1) << slot;
      end
    end
  end

  always_comb begin
    candidate_header = '0;
    candidate_replay = 1'b0;
    for (int slot = 0; slot < HOLDS; slot++) begin
      candidate_header |= hold_pick[slot] ? hold_header[slot] : '0;
      candidate_replay |= hold_pick[slot] && hold_replay[slot];
    end
    if (!hold_any) begin
      candidate_header = snoop_header;
    end
  end

  // The set interlock of each snoop candidate is found beside the pick,
  // which keeps the header multiplexer off the path to the tag macros
  logic [HOLDS-1:0] hold_set_busy;
  logic             arriving_set_busy;
  logic             candidate_set_busy;

  always_comb begin
    for (int slot = 0; slot < HOLDS; slot++) begin
      hold_set_busy[slot] = set_busy(hold_header[slot][HDR_LINE_LSB +: 8], stage1, stage2, stage3);
    end
  end

  assign arriving_set_busy  = set_busy(snoop_header[HDR_LINE_LSB +: 8], stage1, stage2, stage3);
  assign candidate_set_busy = hold_any ? (hold_pick & hold_set_busy) != '0 : arriving_set_busy;

  assign candidate_valid = hold_any || snoop_valid;
  assign snoop_waiting   = candidate_valid;

  // A snoop's replay holds the other sources until it has passed A2
  assign snoop_replay_pending = (hold_valid & hold_replay) != '0
                             || stage1.valid && stage1.source == SOURCE_SNOOP && stage1.replay
                             || stage2.valid && stage2.source == SOURCE_SNOOP && stage2.replay;

  // The retry choice is registered from the next state of its inputs,
  // which keeps it off the path from the issue to the tag macros
  logic retry_select_held;
  logic retry_place_held;

  assign head_replay  = ring_replay && !replay_from_retry;
  assign retry_replay = ring_replay && replay_from_retry;
  assign retry_select = retry_select_held;
  assign retry_place  = retry_place_held;

  // ==========================================================================
  // Ring source: the head, or the second request while the head is in A2
  // ==========================================================================
  // At most one ring lookup is in A1. The second request's lookup is
  // cancelled at the end of its A1 cycle if the head stays in the queue,
  // or if the head is a WB that allocated, whose line then stays in the
  // write queue for its entry.
  logic        head_in_a2;
  logic        head_wb_in_a2;
  logic        ring_blocked;
  logic [79:0] ring_candidate;
  logic        second_is_configuration;
  logic        issue_second;
  logic        stage1_second;
  logic        second_cancel;
  logic        head_waits_entry;

  assign head_in_a2    = stage2.valid && stage2.source == SOURCE_RING && !stage2_retry && !stage2.configuration;
  assign head_wb_in_a2 = head_in_a2 && stage2.opcode == RING_WB;
  assign ring_blocked  = stage1.valid && stage1.source == SOURCE_RING
                      || stage2.valid && stage2.source == SOURCE_RING && (stage2_retry || stage2.configuration);

  assign second_is_configuration = request_second[79:76] != RING_RD && request_second[79:76] != RING_RD_OWN
                                && request_second[79:76] != RING_WB;

  logic head_candidate_valid;
  logic second_candidate_valid;

  assign head_candidate_valid   = request_valid && !ring_blocked && !(head_waits_entry && !miss_entry_free);
  assign second_candidate_valid = request_second_valid && !second_is_configuration && !ring_blocked;
  assign ring_candidate         = head_in_a2 ? request_second : request;


  assign ring_set = retry_select ? place_line[retry_place][7:0] : ring_candidate[13:6];

  ca_lookup_arbiter u_arbiter (
    .clk                   (clk),
    .init_done             (init_done),
    .head_valid            (head_candidate_valid),
    .head_request          (request),
    .head_line_valid       (line_valid),
    .head_replay           (head_replay),
    .second_turn           (head_in_a2),
    .second_valid          (second_candidate_valid),
    .second_request        (request_second),
    .second_line_valid     (second_line_valid),
    .ring_line_pending     (line_reserved),
    .ring_replay_pending   (head_replay),
    .ring_retry_waits      (place_valid != '0),
    .retry_valid           (retry_select),
    .retry_line            (place_line[retry_place]),
    .retry_opcode          (place_opcode[retry_place]),
    .retry_id              (place_id[retry_place]),
    .retry_replay          (retry_replay),
    .snoop_valid           (candidate_valid),
    .snoop_header          (candidate_header),
    .snoop_replay          (candidate_replay),
    .snoop_set_busy        (candidate_set_busy),
    .snoop_replay_pending  (snoop_replay_pending),
    .stage2_forwards       (stage2.valid && stage2.source == SOURCE_SNOOP && stage2.opcode != SNP_INV_ITOE && hit_forwards),
    .fill_priority         (fill_priority),
    .ring_starved          (ring_starved),
    .fill_starved          (fill_starved),
    .fill_valid            (fill_valid),
    .fill_slot             (fill_slot),
    .fill_line             (fill_line),
    .fill_tag_word         (fill_tag_word),
    .fill_way              (fill_way),
    .fill_opcode           (fill_opcode),
    .fill_ring_id          (fill_ring_id),
    .update_valid          (update_valid),
    .update_entry          (update_entry),
    .update_line           (update_line),
    .update_opcode         (update_opcode),
    .update_replay         (update_replay),
    .update_replay_match   (update_replay_entry == update_entry),
    .stage1                (stage1),
    .stage2                (stage2),
    .stage3                (stage3),
    .stage4                (stage4),
    .stage5                (stage5),
    .stage6                (stage6),
    .hom_free              (hom_free),
    .beat_free             (beat_free),
    .snoop_free            (snoop_free),
    .allocating            (allocate),
    .response_free         (response_free),
    .tracker_drs_want      (tracker_drs_want),
    .issue                 (issue),
    .fill_issue            (fill_issue),
    .retry_issue           (retry_issue),
    .hom_pending           (hom_pending),
    .drs_pending           (drs_pending),
    .drs_busy              (drs_busy),
    .fill_room_short       (fill_room_short),
    .hit_beats_ok          (hit_beats_ok),
    .hit_response_ok       (hit_response_ok)
  );

  // ==========================================================================
  // Tag and replacement memories
  // ==========================================================================
  // One port per tag macro: initialization, then the write slot of the
  // lookup in A3, then a fill's own write, else the read of the new lookup.
  logic [63:0]  rewrite_word [WAYS];
  logic         tag_enable;
  logic [11:0]  tag_write_way;
  logic [7:0]   tag_address;
  logic [63:0]  tag_write_word [WAYS];
  logic [63:0]  tag_read_word [WAYS];

  // The write word is chosen from registers alone: a fill's word whenever
  // no other write holds the port. The arbiter's choice only enables the
  // write, which keeps it off the path to the 768 data pins.
  logic stage3_tag_write;

  assign stage3_tag_write = stage3.valid && stage3.tag_write != '0;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (init_active) begin
        tag_write_word[way] = '0;
      end else if (stage3_tag_write) begin
        tag_write_word[way] = stage3.rewrite ? rewrite_word[way] : stage3.tag_word;
      end else begin
        tag_write_word[way] = fill_tag_word;
      end
    end
  end

  always_comb begin
    tag_enable    = 1'b0;
    tag_write_way = '0;
    tag_address   = issue.line[7:0];

    if (init_active) begin
      tag_enable    = 1'b1;
      tag_write_way = '1;
      tag_address   = init_address;
    end else if (stage3_tag_write) begin
      tag_enable    = 1'b1;
      tag_write_way = stage3.tag_write;
      tag_address   = stage3.line[7:0];
    end else if (issue.valid && issue.source == SOURCE_FILL) begin
      tag_enable    = 1'b1;
      tag_write_way = 12'(1) << issue.fill_way;
    end else if (issue.valid && !issue.configuration) begin
      tag_enable = 1'b1;
    end
  end

  // Named one by one, because the floorplan places them by instance name
  ca_sram_tag u_tag_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (tag_enable),
    .write_enable (tag_write_way[0]),
    .address      (tag_address),
    .write_data   (tag_write_word[0]),
    .read_data    (tag_read_word[0])
  );

  ca_sram_tag u_tag_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (tag_enable),
    .write_enable (tag_write_way[1]),
    .address      (tag_address),
    .write_data   (tag_write_word[1]),
    .read_data    (tag_read_word[1])
  );

  ca_sram_tag u_tag_2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (tag_enable),
    .write_enable (tag_write_way[2]),
    .address      (tag_address),
    .write_data   (tag_write_word[2]),
    .read_data    (tag_read_word[2])
  );

  ca_sram_tag u_tag_3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (tag_enable),
    .write_enable (tag_write_way[3]),
    .address      (tag_address),
    .write_data   (tag_write_word[3]),
    .read_data    (tag_read_word[3])
  );

  ca_sram_tag u_tag_4 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (tag_enable),
    .write_enable (tag_write_way[4]),
    .address      (tag_address),
    .write_data   (tag_write_word[4]),
    .read_data    (tag_read_word[4])
  );

  ca_sram_tag u_tag_5 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (tag_enable),
    .write_enable (tag_write_way[5]),
    .address      (tag_address),
    .write_data   (tag_write_word[5]),
    .read_data    (tag_read_word[5])
  );

  ca_sram_tag u_tag_6 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (tag_enable),
    .write_enable (tag_write_way[6]),
    .address      (tag_address),
    .write_data   (tag_write_word[6]),
    .read_data    (tag_read_word[6])
  );

  ca_sram_tag u_tag_7 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (tag_enable),
    .write_enable (tag_write_way[7]),
    .address      (tag_address),
    .write_data   (tag_write_word[7]),
    .read_data    (tag_read_word[7])
  );

  ca_sram_tag u_tag_8 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (tag_enable),
    .write_enable (tag_write_way[8]),
    .address      (tag_address),
    .write_data   (tag_write_word[8]),
    .read_data    (tag_read_word[8])
  );

  ca_sram_tag u_tag_9 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (tag_enable),
    .write_enable (tag_write_way[9]),
    .address      (tag_address),
    .write_data   (tag_write_word[9]),
    .read_data    (tag_read_word[9])
  );

  ca_sram_tag u_tag_10 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (tag_enable),
    .write_enable (tag_write_way[10]),
    .address      (tag_address),
    .write_data   (tag_write_word[10]),
    .read_data    (tag_read_word[10])
  );

  ca_sram_tag u_tag_11 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (tag_enable),
    .write_enable (tag_write_way[11]),
    .address      (tag_address),
    .write_data   (tag_write_word[11]),
    .read_data    (tag_read_word[11])
  );

  logic        repl_read;
  logic        repl_write;
  logic [6:0]  repl_write_address;
  logic [63:0] repl_write_data;
  logic [63:0] repl_write_mask;
  logic [63:0] repl_read_word;

  assign repl_read = issue.valid && issue.source != SOURCE_FILL && !issue.configuration;

  // Two sets per word: the even set in bits 23:0, the odd set in 55:32
  always_comb begin
    repl_write         = stage3.valid && stage3.repl_write;
    repl_write_address = stage3.line[7:1];
    repl_write_data    = '0;
    repl_write_mask    = '0;
    repl_write_data    = stage3.line[0] ? {8'b0, stage3.repl_data, 32'b0} : 64'(stage3.repl_data);
    repl_write_mask    = stage3.line[0] ? {8'b0, stage3.repl_mask, 32'b0} : 64'(stage3.repl_mask);
    if (init_active) begin
      repl_write         = 1'b1;
      repl_write_address = init_address[7:1];
      repl_write_data    = '0;
      repl_write_mask    = '1;
    end
  end

  ca_sram_repl u_repl (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (repl_read),
    .read_address  (issue.line[7:1]),
    .read_data     (repl_read_word),
    .write_enable  (repl_write),
    .write_address (repl_write_address),
    .write_data    (repl_write_data),
    .write_mask    (repl_write_mask)
  );

  // ==========================================================================
  // A1: configuration, tag check and tracker match
  // ==========================================================================
  // Ways locked in the set of the ring request on offer (the head or a
  // retry place), the only source that chooses a victim. Every allocation
  // that can lock a way of that set is already in the tracker when the
  // request issues.
  logic [11:0] issue_locked;

  always_ff @(posedge clk) begin
    issue_locked <= locked_ways;
  end

  assign lock_set = ring_set;

  // The set compare of the tag injection is made at issue, on the line of
  // each source beside the arbiter, so that the arbiter's choice only
  // selects a result. No lookup issues in the cycle after a configuration
  // request, so the compare always sees registers that every older
  // configuration write has reached.
  logic [3:0] source_inject_set;
  logic       inject_tag_set;

  always_comb begin
    source_inject_set[SOURCE_RING]   = ring_set == inject_set;
    source_inject_set[SOURCE_SNOOP]  = candidate_header[HDR_LINE_LSB +: 8] == inject_set;
    source_inject_set[SOURCE_FILL]   = fill_line[7:0] == inject_set;
    source_inject_set[SOURCE_UPDATE] = update_line[7:0] == inject_set;
  end

  always_ff @(posedge clk) begin
    stage1         <= issue;
    stage1_retry   <= retry_issue;
    stage1_second  <= issue_second;
    stage1_place   <= retry_place;
    inject_tag_set <= source_inject_set[issue.source];
    if (!rst_n) begin
      stage1.valid <= 1'b0;
    end
  end

  // The request stays at the ring head until it leaves A2
  assign cfg_valid = stage1.valid && stage1.configuration;
  assign cfg_write = stage1.opcode == RING_CFG_WR;
  assign cfg_bad   = stage1.opcode != RING_CFG_WR && stage1.opcode != RING_CFG_RD;
  assign cfg_index = request[7:0];
  assign cfg_data  = request[61:46];
  assign cfg_id    = stage1.ring_id;

  // Tag error injection, bits 41:0 of the word only, decoded a cycle ahead
  logic [63:0] inject_bits;
  logic [6:0]  inject_bits_check;
  logic [63:0] inject_word;
  logic [6:0]  inject_syndrome;
  logic        inject_parity;
  logic [11:0] inject_way;
  logic [11:0] inject_data_way;
  logic        inject_data_set;

  always_comb begin
    inject_bits = 64'(1) << inject_ctrl[13:8];
    if (inject_ctrl[2]) begin
      inject_bits |= 64'(2) << inject_ctrl[13:8];
    end
    inject_bits[63:42] = '0;
  end

  ca_secded_tag_encode u_encode_inject (
    .data  (inject_bits[34:0]),
    .check (inject_bits_check)
  );

  always_ff @(posedge clk) begin
    inject_word     <= inject_bits;
    inject_syndrome <= inject_bits_check ^ inject_bits[TAG_CHECK_LSB +: 7];
    inject_parity   <= ^inject_bits[TAG_CHECK_LSB + 6:0];
    inject_way      <= inject_ctrl[0] ? 12'(16'(1) << inject_ctrl[6:3]) : '0;
    inject_data_way <= inject_ctrl[1] ? 12'(16'(1) << inject_ctrl[6:3]) : '0;
    inject_data_set <= inject_tag_set;
  end

  // A replay compares the words that its first pass corrected and wrote
  // back, so a stuck bit cannot make it fail again. Only the replaying
  // source issues until then, so these words are still current.
  logic [63:0] lookup_word [WAYS];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      lookup_word[way] = stage1.replay ? rewrite_word[way] : tag_read_word[way];
    end
  end


  logic [11:0] way_hit;
  logic [11:0] way_correctable;
  logic [11:0] way_erroneous;
  logic [63:0] checked_word [WAYS];
  logic [6:0]  way_syndrome [WAYS];
  logic [11:0] way_inject;

  assign way_inject = inject_tag_set && !stage1.replay ? inject_way : '0;

  for (genvar way = 0; way < WAYS; way++) begin : g_check
    ca_tag_check u_check (
      .read_word       (lookup_word[way]),
      .macro_word      (tag_read_word[way][TAG_CHECK_LSB + 6:0]),
      .inject_mask     (way_inject[way] ? inject_word : '0),
      .inject_syndrome (way_inject[way] ? inject_syndrome : '0),
      .inject_parity   (way_inject[way] && inject_parity),
      .lookup_tag      (stage1.line[39:8]),
      .hit             (way_hit[way]),
      .correctable     (way_correctable[way]),
      .erroneous       (way_erroneous[way]),
      .checked_word    (checked_word[way]),
      .syndrome        (way_syndrome[way])
    );
  end

  assign match_lookup = stage1;

  // A ring request never overtakes a parked request to its line: the head
  // compares with every place, a retry with the older place only.
  logic [PLACES-1:0] place_same_line;
  logic              parked_ahead;

  always_comb begin
    for (int place = 0; place < PLACES; place++) begin
      place_same_line[place] = place_valid[place] && place_line[place] == stage1.line;
    end
    if (stage1_retry) begin
      parked_ahead = place_same_line[!stage1_place] && place_order == !stage1_place;
    end else begin
      parked_ahead = place_same_line != '0;
    end
  end

  // Check bits of the ring line at the head, which stays there until its WB
  // leaves A2. The code is linear, so each half is encoded in four quarters
  // in the A1 cycle and the quarters are summed in the A2 cycle. A WB that
  // starts as the second request finds its line at the head only from A1 on.
  logic [9:0]  quarter_check [8];
  logic [9:0]  quarter_sum [8];

  for (genvar quarter = 0; quarter < 8; quarter++) begin : g_quarter
    ca_secded_data_encode u_encode (
      .data  (256'(line[64*quarter +: 64]) << (64 * (quarter % 4))),
      .check (quarter_check[quarter])
    );
  end

  always_ff @(posedge clk) begin
    quarter_sum <= quarter_check;
  end

  assign line_check[9:0]   = quarter_sum[0] ^ quarter_sum[1] ^ quarter_sum[2] ^ quarter_sum[3];
  assign line_check[19:10] = quarter_sum[4] ^ quarter_sum[5] ^ quarter_sum[6] ^ quarter_sum[7];

  // State flags of each word as checked, for the data array controls
  logic [11:0] way_owned;
  logic [11:0] way_forwards;
  logic [11:0] way_modified;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_owned[way]    = checked_word[way][STATE_LSB +: 3] == STATE_M || checked_word[way][STATE_LSB +: 3] == STATE_E;
      way_forwards[way] = checked_word[way][STATE_LSB +: 3] == STATE_M || checked_word[way][STATE_LSB +: 3] == STATE_F;
      way_modified[way] = checked_word[way][STATE_LSB +: 3] == STATE_M;
    end
  end

  // Victim choice on the words as read. A lookup that finds an error does
  // not act on it, and its replay reads words that are already corrected.
  logic [11:0] way_invalid;
  logic [11:0] way_victim;
  logic        way_victim_found;
  logic [23:0] way_aged_rrpv;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_invalid[way] = lookup_word[way][STATE_LSB +: 3] == STATE_I;
    end
  end

  ca_victim_select u_victim (
    .invalid   (way_invalid),
    .locked    (issue_locked),
    .rrpv      (repl_read_word[32*stage1.line[0] +: 24]),
    .victim    (way_victim),
    .found     (way_victim_found),
    .aged_rrpv (way_aged_rrpv)
  );

  // ==========================================================================
  // A2 register
  // ==========================================================================
  logic [63:0] word [WAYS];
  logic [6:0]  syndrome [WAYS];
  logic [11:0] hit_way;
  logic [11:0] correctable;
  logic [11:0] erroneous;
  logic [11:0] uncorrectable;
  logic [11:0] owned_way;
  logic [11:0] forward_way;
  logic [11:0] modified_way;
  logic [11:0] victim_way;
  logic        victim_found;
  logic [23:0] aged_rrpv;
  logic        matched_miss;
  logic        matched_writeback;
  logic        matched_fill;
  logic        matched_parked;

  always_ff @(posedge clk) begin
    stage2            <= stage1;
    word              <= checked_word;
    syndrome          <= way_syndrome;
    hit_way           <= way_hit;
    correctable       <= way_correctable;
    erroneous         <= way_erroneous;
    owned_way         <= way_owned;
    forward_way       <= way_forwards;
    modified_way      <= way_modified;
    victim_way        <= way_victim;
    victim_found      <= way_victim_found;
    aged_rrpv         <= way_aged_rrpv;
    matched_miss      <= match_miss;
    matched_writeback <= match_writeback;
    matched_fill      <= match_fill;
    matched_parked    <= parked_ahead;
    stage2_retry      <= stage1_retry;
    stage2_place      <= stage1_place;
    if (!rst_n || stage1_second && second_cancel) begin
      stage2.valid <= 1'b0;
    end
  end

  // An error of even weight is uncorrectable
  assign uncorrectable = erroneous & ~correctable;

  // ==========================================================================
  // A2 to A3: decision
  // ==========================================================================
  logic        hit;
  logic [2:0]  hit_state;
  logic [63:0] hit_word;
  logic [3:0]  hit_index;
  logic [63:0] victim_word;
  logic [3:0]  victim_index;

  // One-hot selections
  always_comb begin
    hit_word     = '0;
    victim_word  = '0;
    hit_index    = '0;
    victim_index = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_word    |= hit_way[way] ? word[way] : '0;
      victim_word |= victim_way[way] ? word[way] : '0;
      hit_index   |= hit_way[way] ? 4'(way) : '0;
      victim_index |= victim_way[way] ? 4'(way) : '0;
    end
  end

  assign hit       = hit_way != '0;
  assign hit_state = hit ? hit_word[STATE_LSB +: 3] : STATE_I;

  // Snoop table: response, forwarded data and the state after
  logic [3:0] snoop_response;
  logic       snoop_forward;
  logic [3:0] snoop_data_opcode;
  logic [2:0] snoop_state;

  always_comb begin
    snoop_response    = HOM_RSP_I;
    snoop_forward     = 1'b0;
    snoop_data_opcode = DRS_DATA_M;
    snoop_state       = STATE_I;
    if (stage2.opcode == SNP_DATA) begin
      case (hit_state)
        STATE_M: begin
          snoop_response = HOM_RSP_FWD_I;
          snoop_forward  = 1'b1;
        end
        STATE_F: begin
          snoop_response    = HOM_RSP_FWD_S;
          snoop_forward     = 1'b1;
          snoop_data_opcode = DRS_DATA_F;
          snoop_state       = STATE_S;
        end
        STATE_E, STATE_S: begin
          snoop_response = HOM_RSP_S;
          snoop_state    = STATE_S;
        end
        default: snoop_response = HOM_RSP_I;
      endcase
    end else if (stage2.opcode == SNP_INV_OWN) begin
      case (hit_state)
        STATE_M: begin
          snoop_response = HOM_RSP_FWD_I;
          snoop_forward  = 1'b1;
        end
        STATE_F: begin
          snoop_response    = HOM_RSP_FWD_I;
          snoop_forward     = 1'b1;
          snoop_data_opcode = DRS_DATA_E;
        end
        default: snoop_response = HOM_RSP_I;
      endcase
    end
  end

  // Check bits of a changed tag word. The code is linear and a word that
  // changes state has no error, so its check bits only take the check of
  // the state bits that change, which keeps the tag bits off this path.
  logic [34:0] state_delta;
  logic [6:0]  state_delta_check;
  logic [6:0]  new_tag_check;

  ca_secded_tag_encode u_encode_tag (
    .data  (state_delta),
    .check (state_delta_check)
  );

  logic        claim;
  logic [3:0]  claim_opcode;
  logic [3:0]  claim_way;
  logic        claim_writeback;
  logic        entry_short;
  logic        source_checks;
  logic        data_clash;
  logic        tag_error;
  logic        error_rewrite;
  logic        proceed;
  logic        park_reason;
  logic        hold_snoop;
  logic [2:0]  new_state;
  logic        state_change;
  logic        write_line;
  logic [19:0] new_line_check;
  action_t     decision;
  action_t     outcome;
  logic        outcome_inject;
  logic [511:0] fill_line_data;

  assign source_checks = stage2.source != SOURCE_FILL && !stage2.configuration;

  // A ring request issues without waiting for the data-out stage; it gives
  // way at A2 when the lookup just ahead of it reads a line.
  // A fill that reads cannot give way, so a lookup one cycle ahead of it
  // gives way instead
  assign data_clash = stage3.valid && stage3.data_read
                   || stage1.valid && stage1.source == SOURCE_FILL && stage1.data_user;
  assign tag_error     = stage2.valid && source_checks && !stage2.replay && erroneous != '0;

  // A lookup with a tag error does not act, so its A1 match must not change
  // a tracker entry. The flag is taken from the A2 registers, because the
  // check in A1 runs from the tag macros' outputs and is too late for the
  // entries' match logic.
  always_comb begin
    acting_lookup       = stage2;
    acting_lookup.valid = stage2.valid && !tag_error;
  end

  // A snoop that would read a line gives way when the lookup in A3 reads
  // one. One that would forward also gives way while an older forward still
  // has its header to push, so that DRS messages stay whole, or when the
  // DRS queue lacks room for every flit still to come.
  logic       snoop_yield;
  logic [4:0] drs_owed;

  always_comb begin
    drs_owed = 5'(tracker_drs_remaining) + 5'd3;
    drs_owed += 5'(stage5.valid && stage5.drs_forward) << 1;
    drs_owed += 5'(stage6.valid && stage6.drs_forward);
  end

  assign snoop_yield = data_clash
                    || stage2.opcode != SNP_INV_ITOE && (stage4.valid && stage4.drs_forward || 5'(drs_free) < drs_owed);

  // One replay at a time, because the saved words belong to one set. A
  // lookup that finds an error while another source's replay is pending
  // neither rewrites nor saves its words. It is not counted and starts again
  // from its source as an ordinary lookup once that replay has gone.
  assign error_rewrite = tag_error && !(ring_replay || snoop_replay_pending || update_replay);

  always_comb begin
    decision           = '0;
    decision.valid     = stage2.valid;
    decision.source    = stage2.source;
    decision.line      = stage2.line;
    decision.ring_id   = stage2.ring_id;
    decision.rnid      = stage2.rnid;
    decision.rtid      = stage2.rtid;
    decision.slot      = stage2.slot;
    decision.entry     = stage2.entry;
    proceed            = 1'b0;
    park_reason        = 1'b0;
    hold_snoop         = 1'b0;
    new_state          = hit_state;
    state_change       = 1'b0;
    write_line         = 1'b0;
    new_line_check     = hit_word[LOWER_CHECK_LSB +: 20];
    claim           = 1'b0;
    claim_opcode    = stage2.opcode;
    claim_way       = hit_index;
    claim_writeback = 1'b0;
    entry_short     = 1'b0;
    line_pop           = 1'b0;

    if (!stage2.valid) begin
      decision.valid = 1'b0;
    end else if (tag_error) begin
      // Rewrite the erroring words and replay from the source
      decision.tag_write = error_rewrite ? erroneous : '0;
      decision.rewrite   = error_rewrite;
    end else begin
      case (stage2.source)
        SOURCE_RING: begin
          if (stage2.configuration) begin
            proceed = 1'b1;
          end else if (matched_miss || matched_writeback || matched_fill || matched_parked) begin
            proceed     = 1'b0;
            park_reason = 1'b1;
          end else if (hit && (hit_state == STATE_M || hit_state == STATE_E || stage2.opcode == RING_RD)
                       && !(hit_response_ok && (stage2.opcode == RING_WB || hit_beats_ok && !data_clash))) begin
            // Hit without room for its answer yet
            proceed = 1'b0;
          end else if (hit && (hit_state == STATE_M || hit_state == STATE_E || stage2.opcode == RING_RD)) begin
            // Hit that needs no link traffic
            proceed                 = 1'b1;
            decision.repl_write     = 1'b1;
            decision.repl_mask      = 24'(2'b11) << (2 * hit_index);
            decision.response       = 1'b1;
            if (stage2.opcode == RING_WB) begin
              write_line              = 1'b1;
              line_pop                = 1'b1;
              new_state               = STATE_M;
              state_change            = 1'b1;
              new_line_check          = line_check;
              decision.response_code  = RSP_WB_DONE;
            end else begin
              decision.data_read      = 1'b1;
              decision.destination    = TO_RING;
              decision.data_check     = hit_word[LOWER_CHECK_LSB +: 20];
              decision.response_code  = RSP_RD_DATA;
              if (stage2.opcode == RING_RD_OWN) begin
                new_state    = STATE_M;
                state_change = hit_state == STATE_E;
              end
              decision.response_state = response_state(new_state);
            end
          end else if (hit) begin
            // Upgrade of a shared or forwardable copy, filled in place
            proceed     = free_one;
            claim       = free_one;
            entry_short = !free_one;
          end else if (victim_found && !(free_one && (victim_word[STATE_LSB +: 3] != STATE_M || free_two))) begin
            entry_short = 1'b1;
          end else if (victim_found && free_one && (victim_word[STATE_LSB +: 3] != STATE_M || free_two && !data_clash)) begin
            proceed      = 1'b1;
            claim     = 1'b1;
            claim_way = victim_index;
            decision.repl_write = 1'b1;
            decision.repl_data  = aged_rrpv;
            decision.repl_mask  = '1;
            if (victim_word[STATE_LSB +: 3] != STATE_I) begin
              decision.tag_write = victim_way;
            end
            if (victim_word[STATE_LSB +: 3] == STATE_M) begin
              claim_writeback   = 1'b1;
              decision.line        = {victim_word[TAG_LSB +: 32], stage2.line[7:0]};
              decision.entry       = free_second;
              decision.data_read   = 1'b1;
              decision.destination = TO_BUFFER;
              decision.data_check  = victim_word[LOWER_CHECK_LSB +: 20];
              decision.hom_writeback = 1'b1;
            end
          end else begin
            park_reason = !victim_found;
          end
        end

        SOURCE_SNOOP: begin
          if (matched_fill) begin
            hold_snoop = 1'b1;
          end else if (snoop_yield && !matched_miss && !matched_writeback
                       && (snoop_forward || stage2.opcode == SNP_INV_ITOE && hit_state == STATE_M)) begin
            // The data-out stage or the DRS queue is taken: give way
            proceed = 1'b0;
          end else if (stage2.opcode == SNP_INV_ITOE && hit_state == STATE_M && !matched_miss && !matched_writeback) begin
            // A modified line is written back rather than dropped: WbMtoI,
            // then RspIWb, and WbIData from a writeback entry
            proceed                = free_one;
            claim_writeback     = free_one;
            new_state              = STATE_I;
            state_change           = free_one;
            decision.entry         = free_first;
            decision.data_read     = free_one;
            decision.destination   = TO_BUFFER;
            decision.data_check    = hit_word[LOWER_CHECK_LSB +: 20];
            decision.hom_writeback = free_one;
            decision.hom_push      = free_one;
            decision.hom_opcode    = HOM_RSP_I_WB;
          end else begin
            proceed             = 1'b1;
            new_state           = snoop_state;
            state_change        = hit && snoop_state != hit_state;
            decision.hom_push   = 1'b1;
            decision.hom_opcode = snoop_response;
            if (matched_miss) begin
              // A conflicting snoop invalidates the copy whatever its kind
              decision.hom_opcode = HOM_RSP_CNFLT;
              new_state           = STATE_I;
              state_change        = hit;
            end else if (matched_writeback) begin
              decision.hom_opcode = HOM_RSP_I_WB;
            end else if (snoop_forward) begin
              decision.data_read   = 1'b1;
              decision.destination = TO_LINK;
              decision.data_check  = hit_word[LOWER_CHECK_LSB +: 20];
              decision.drs_forward = 1'b1;
              decision.drs_opcode  = snoop_data_opcode;
            end
          end
        end

        SOURCE_UPDATE: begin
          proceed      = 1'b1;
          new_state    = snoop_state;
          state_change = hit && snoop_state != hit_state;
        end

        default: begin
          // Fill: the tag word was written at issue
          proceed                 = 1'b1;
          write_line              = 1'b1;
          decision.repl_write     = 1'b1;
          decision.repl_data      = 24'(2'd2) << (2 * stage2.fill_way);
          decision.repl_mask      = 24'(2'b11) << (2 * stage2.fill_way);
          decision.response       = 1'b1;
          decision.response_state = response_state(stage2.fill_state);
          if (stage2.opcode == RING_WB) begin
            decision.response_code = RSP_WB_DONE;
          end else begin
            decision.response_code = RSP_RD_DATA;
            decision.data_read     = 1'b1;
            decision.from_fill     = 1'b1;
            decision.destination   = TO_RING;
            decision.data_check    = stage2.fill_check;
          end
        end
      endcase

      if (state_change) begin
        decision.tag_write = hit_way;
      end
    end

    // Only a lookup that writes or allocates keeps its set busy in A3
    decision.acts = decision.valid && (proceed || decision.tag_write != '0);

  end

  // Data array controls come from the A2 register alone, so that the
  // tracker's answers stay off the path to the macros. A read that the
  // decision then does not use is harmless, unless the line read just ahead
  // still needs the array's output register; a write is exact. The state
  // of the hit and the victim comes from flags of each way registered at A2
  // rather than from the selected word, and a WB's write repeats the
  // conditions under which the decision writes its line.
  logic hit_owned;
  logic hit_forwards;
  logic victim_modified;
  logic ring_access;
  logic ring_write_hit;

  assign hit_owned       = (hit_way & owned_way) != '0;
  assign hit_forwards    = (hit_way & forward_way) != '0;
  assign victim_modified = (victim_way & modified_way) != '0;
  assign ring_access     = stage2.source == SOURCE_RING && !stage2.configuration;
  assign ring_write_hit  = ring_access && stage2.opcode == RING_WB && !tag_error && hit_owned && hit_response_ok
                        && !(matched_miss || matched_writeback || matched_fill || matched_parked);

  always_comb begin
    array_access = 1'b0;
    array_write  = 1'b0;
    array_way    = hit ? hit_way : victim_way;
    if (stage2.valid) begin
      case (stage2.source)
        SOURCE_FILL: begin
          array_access = 1'b1;
          array_write  = 1'b1;
          array_way    = 12'(1) << stage2.fill_way;
        end
        SOURCE_SNOOP: begin
          array_access = hit_forwards && !snoop_yield;
        end
        default: begin
          array_write  = ring_write_hit;
          array_access = array_write || ring_access && (hit || victim_modified) && !data_clash;
        end
      endcase
    end
  end

  // Ways 12 to 15 select nothing
  always_comb begin
    outcome_inject = inject_data_set && (array_way & inject_data_way) != '0;
  end

  // New word of a changed line
  assign state_delta   = {new_state ^ hit_word[STATE_LSB +: 3], 32'd0};
  assign new_tag_check = hit_word[TAG_CHECK_LSB +: 7] ^ state_delta_check;

  always_comb begin
    outcome        = decision;
    outcome.inject = outcome_inject;
    if (!(stage2.source == SOURCE_RING && claim)) begin
      outcome.tag_word[TAG_LSB +: 32]         = hit_word[TAG_LSB +: 32];
      outcome.tag_word[STATE_LSB +: 3]        = new_state;
      outcome.tag_word[TAG_CHECK_LSB +: 7]    = new_tag_check;
      outcome.tag_word[LOWER_CHECK_LSB +: 20] = new_line_check;
    end
  end

  // Data array, presented before A3
  assign array_address = stage2.line[7:0];

  // Write data is registered at A2 from the lookup in A1, so that the
  // register alone drives the long wires to the twelve ways. The ring line
  // of a WB and a fill's slot both stay in place until the lookup has left
  // A2.
  logic write_lookup;
  logic write_data_clock;

  assign write_lookup = stage1.valid && (stage1.source == SOURCE_FILL || stage1.source == SOURCE_RING && stage1.opcode == RING_WB);

  always_comb begin
    fill_line_data = '0;
    for (int slot = 0; slot < FILL_SLOTS; slot++) begin
      fill_line_data |= stage1.slot == 2'(slot) ? fill_data[slot] : '0;
    end
  end

  ca_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_lookup),
    .test_enable (scan_en),
    .gated_clk   (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    array_write_data <= stage1.source == SOURCE_FILL ? fill_line_data : line;
  end

  // Allocation is registered at A3 and takes effect at A4. The same-set
  // interlock keeps every lookup of the line out of A1 until then.
  always_ff @(posedge clk) begin
    allocate_opcode          <= claim_opcode;
    allocate_line            <= stage2.line;
    allocate_ring_id         <= stage2.ring_id;
    allocate_way             <= claim_way;
    allocate_victim          <= stage2.source == SOURCE_SNOOP ? stage2.line : {victim_word[TAG_LSB +: 32], stage2.line[7:0]};
    allocate_miss_entry      <= free_first;
    allocate_writeback_entry <= claim ? free_second : free_first;
    if (!rst_n) begin
      allocate           <= 1'b0;
      allocate_writeback <= 1'b0;
    end else begin
      allocate           <= claim;
      allocate_writeback <= claim_writeback;
    end
  end

  // A WB that has just allocated holds the ring line for its entry
  assign line_reserved = ring_line_pending || (allocate && allocate_opcode == RING_WB);

  // Second request started beside the head in A2, and its cancellation
  assign issue_second = issue.valid && issue.source == SOURCE_RING && !retry_issue && head_in_a2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_cancel <= 1'b0;
    end else begin
      second_cancel <= head_in_a2 && (!(proceed || park) || stage2.opcode == RING_WB && claim);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || request_pop) begin
      head_waits_entry <= 1'b0;
    end else if (head_in_a2 && entry_short && !tag_error) begin
      head_waits_entry <= 1'b1;
    end
  end

  // Source handshakes
  assign request_pop  = stage2.valid && stage2.source == SOURCE_RING && !stage2_retry && (proceed || park);
  assign hold_issue   = issue.valid && issue.source == SOURCE_SNOOP && hold_any;
  assign snoop_pop    = issue.valid && issue.source == SOURCE_SNOOP && !hold_any;
  assign hold_push    = stage2.valid && stage2.source == SOURCE_SNOOP && !proceed;
  assign update_done  = stage2.valid && stage2.source == SOURCE_UPDATE && proceed;
  assign update_done_entry = stage2.entry;
  assign count_tag_ce = error_rewrite && correctable != '0;
  assign count_tag_ue = error_rewrite && uncorrectable != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_replay   <= 1'b0;
      replay_from_retry <= 1'b0;
      update_replay <= 1'b0;
      fill_priority <= 1'b0;
    end else begin
      // A replay is a single pass, whatever its outcome
      if (stage2.valid && stage2.source == SOURCE_RING) begin
        ring_replay       <= error_rewrite;
        replay_from_retry <= stage2_retry;
        replay_place      <= stage2_place;
      end
      if (stage2.valid && stage2.source == SOURCE_UPDATE) begin
        update_replay <= error_rewrite;
      end

      // Fills go first only while a snoop that waits for one is held
      if (hold_snoop) begin
        fill_priority <= 1'b1;
      end else if (fill_retire || !hold_any) begin
        fill_priority <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (error_rewrite && stage2.source == SOURCE_UPDATE) begin
      update_replay_entry <= stage2.entry;
    end
  end

  // Hold slot loads: a replay is a single pass, whatever its outcome
  logic [77:0] held_header;

  always_comb begin
    held_header = '0;
    held_header[HDR_OPCODE_LSB +: 4] = stage2.opcode;
    held_header[HDR_RNID_LSB +: 2]   = stage2.rnid;
    held_header[HDR_RTID_LSB +: 8]   = stage2.rtid;
    held_header[HDR_LINE_LSB +: 40]  = stage2.line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      for (int slot = 0; slot < HOLDS; slot++) begin
        if (hold_issue && hold_pick[slot]) begin
          hold_valid[slot] <= 1'b0;
        end
        if (hold_push && hold_free_pick[slot]) begin
          hold_valid[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < HOLDS; slot++) begin
      if (hold_push && hold_free_pick[slot]) begin
        hold_header[slot] <= held_header;
        hold_replay[slot] <= error_rewrite;
      end
    end
  end

  // ==========================================================================
  // Retry places
  // ==========================================================================
  // A ring read whose line has an entry, a fill or an older parked request,
  // or whose set has every way locked, leaves the head for one of two
  // places, so that the requests behind it go on. A place is offered again
  // 15 cycles after each attempt, and at once for its replay. A miss that
  // only waits for a free entry stays at the head, because with the tracker
  // full an entry ends every few cycles; parking those misses slowed a
  // stream of modified-victim misses by 3%.
  logic                park;
  logic                park_place;
  logic [PLACES-1:0]   place_due;

  assign park = stage2.valid && stage2.source == SOURCE_RING && !stage2_retry && !stage2.configuration
             && stage2.opcode != RING_WB && !tag_error && park_reason && place_valid != '1;
  assign park_place = place_valid[0];

  always_comb begin
    for (int place = 0; place < PLACES; place++) begin
      place_due[place] = place_valid[place] && place_wait[place] == '0
                      && !(stage1.valid && stage1_retry && stage1_place == 1'(place))
                      && !(stage2.valid && stage2_retry && stage2_place == 1'(place));
    end
  end

  logic ring_replay_next;
  logic replay_from_retry_next;
  logic replay_place_next;
  logic retry_due_next;
  logic retry_due_place_next;
  logic retry_replay_next;

  always_comb begin
    ring_replay_next       = ring_replay;
    replay_from_retry_next = replay_from_retry;
    replay_place_next      = replay_place;
    if (stage2.valid && stage2.source == SOURCE_RING) begin
      ring_replay_next       = error_rewrite;
      replay_from_retry_next = stage2_retry;
      replay_place_next      = stage2_place;
    end
    retry_due_next       = place_due != '0;
    retry_due_place_next = place_due == '1 ? place_order : place_due[1];
    retry_replay_next    = ring_replay_next && replay_from_retry_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_select_held <= 1'b0;
      retry_place_held  <= 1'b0;
    end else begin
      retry_select_held <= retry_replay_next || !(ring_replay_next && !replay_from_retry_next) && retry_due_next;
      retry_place_held  <= retry_replay_next ? replay_place_next : retry_due_place_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid     <= '0;
      place_order     <= 1'b0;
      retry_due       <= 1'b0;
      retry_due_place <= 1'b0;
    end else begin
      retry_due       <= place_due != '0;
      retry_due_place <= place_due == '1 ? place_order : place_due[1];

      for (int place = 0; place < PLACES; place++) begin
        if (place_wait[place] != '0) begin
          place_wait[place] <= place_wait[place] - 4'd1;
        end
      end

      if (park) begin
        place_valid[park_place]  <= 1'b1;
        place_opcode[park_place] <= stage2.opcode;
        place_id[park_place]     <= stage2.ring_id;
        place_line[park_place]   <= stage2.line;
        place_wait[park_place]   <= '1;
        place_order              <= !park_place;
      end

      if (stage2.valid && stage2.source == SOURCE_RING && stage2_retry) begin
        if (proceed) begin
          place_valid[stage2_place] <= 1'b0;
        end else begin
          place_wait[stage2_place] <= '1;
        end
      end
    end
  end

  // Snoops win every tie with the ring head, so a steady stream of snoops to
  // its set, or using up the HOM room, could hold it back for ever. After
  // eight snoops have started ahead of a waiting ring head, snoops are held
  // until the ring head has started once.
  logic [3:0] ring_losses;
  logic       ring_head_waits;

  assign ring_head_waits = request_valid && (request[79:76] != RING_WB || line_valid && !line_reserved)
                        && !(stage2.valid && stage2.source == SOURCE_RING);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_losses <= '0;
    end else if (!request_valid || stage1.valid && stage1.source == SOURCE_RING || head_waits_entry && !miss_entry_free) begin
      // A head that waits for an entry is not held by snoops, and the
      // entries may wait for the very snoops that would be held
      ring_losses <= '0;
    end else if (ring_head_waits && stage1.valid && stage1.source == SOURCE_SNOOP && !ring_losses[3]) begin
      ring_losses <= ring_losses + 4'd1;
    end
  end

  assign ring_starved = ring_losses[3];

  // Ring hits take read-data room at A2 and fills at their start, so a
  // stream of hits could keep a fill waiting, and with it the entries whose
  // lines wait in the fill queue. After eight cycles of a fill waiting for
  // room, ring requests are held until a fill has started.
  logic       fill_room_short;
  logic       fill_starved;
  logic [3:0] fill_waits;

  always_ff @(posedge clk) begin
    if (!rst_n || fill_issue || !fill_room_short) begin
      fill_waits <= '0;
    end else if (!fill_waits[3]) begin
      fill_waits <= fill_waits + 4'd1;
    end
  end

  assign fill_starved = fill_waits[3];

  // ==========================================================================
  // A3 to A7
  // ==========================================================================
  // A2 holds the words as read, which every lookup without a tag error
  // uses as they are. Only the rewrite takes corrected words: a data bit
  // whose column equals the syndrome is flipped, a syndrome of weight one
  // is a check bit error and fixes the stored check, and a double error
  // clears the word to state I.
  localparam logic [MAX_DATA_WIDTH*MAX_CHECK_WIDTH-1:0] TAG_MATRIX = hsiao_matrix(35, 7);

  logic [63:0] corrected_word [WAYS];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      corrected_word[way] = word[way];
      for (int i = 0; i < 35; i++) begin
        corrected_word[way][i] = word[way][i] ^ (syndrome[way] == TAG_MATRIX[MAX_CHECK_WIDTH*i +: 7]);
      end
      if (syndrome[way] != '0 && (syndrome[way] & (syndrome[way] - 7'd1)) == '0) begin
        corrected_word[way][TAG_CHECK_LSB +: 7] = word[way][TAG_CHECK_LSB +: 7] ^ syndrome[way];
      end
      if (~^syndrome[way] && syndrome[way] != '0) begin
        corrected_word[way] = '0;
      end
    end
  end

  // Rewrite words load only on a tag error, through their own clock gate
  logic rewrite_clock;

  ca_clock_gate u_rewrite_gate (
    .clk         (clk),
    .enable      (error_rewrite),
    .test_enable (scan_en),
    .gated_clk   (rewrite_clock)
  );

  always_ff @(posedge rewrite_clock) begin
    rewrite_word <= corrected_word;
  end

  always_ff @(posedge clk) begin
    stage3 <= outcome;
    stage4 <= stage3;
    stage5 <= stage4;
    stage6 <= stage5;
    if (!rst_n) begin
      stage3.valid <= 1'b0;
      stage4.valid <= 1'b0;
      stage5.valid <= 1'b0;
      stage6.valid <= 1'b0;
    end
  end

  assign fill_retire = stage5.valid && stage5.source == SOURCE_FILL;

  // ==========================================================================
  // Checks
  // ==========================================================================
  array_write_exact: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    stage2.valid && ring_access && stage2.opcode == RING_WB |-> ring_write_hit == write_line);
  hit_flags_match:   assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    stage2.valid && hit && !tag_error |-> hit_owned == (hit_state == STATE_M || hit_state == STATE_E)
                                       && hit_forwards == (hit_state == STATE_M || hit_state == STATE_F));
  retry_choice_match: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    retry_select == (retry_replay || !head_replay && retry_due)
    && (!retry_select || retry_place == (retry_replay ? replay_place : retry_due_place)));
  hold_slot_free:    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    hold_push |-> hold_valid != '1);
  // Only a ring lookup chooses a victim. A fill reads no replacement word,
  // so its victim flags are unknown in a four-state simulation.
  victim_flag_match: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    stage2.valid && ring_access && !tag_error |-> victim_modified == (victim_word[STATE_LSB +: 3] == STATE_M));

endmodule
