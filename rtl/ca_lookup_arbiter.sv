// ============================================================================
// ca_lookup_arbiter.sv  Lookup source selection and queue reservations
// ============================================================================

module ca_lookup_arbiter
  import ca_pkg::*;
(
  input  logic         clk,

  // Heads and stages are read only in the fields that decide an issue
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         init_done,

  // Ring request head, and the second request while the head is in A2
  input  logic         head_valid,
  input  logic [79:0]  head_request,
  input  logic         head_line_valid,
  input  logic         head_replay,
  input  logic         second_turn,
  input  logic         second_valid,
  input  logic [79:0]  second_request,
  input  logic         second_line_valid,
  input  logic         ring_line_pending,
  input  logic         ring_replay_pending,
  input  logic         ring_retry_waits,

  // Ring request waiting in a retry place
  input  logic         retry_valid,
  input  line_t        retry_line,
  input  logic [3:0]   retry_opcode,
  input  logic [7:0]   retry_id,
  input  logic         retry_replay,

  // Snoop head
  input  logic         snoop_valid,
  input  logic [77:0]  snoop_header,
  input  logic         snoop_replay,
  input  logic         snoop_set_busy,
  input  logic         snoop_replay_pending,
  input  logic         stage2_forwards,
  input  logic         fill_priority,
  input  logic         ring_starved,
  input  logic         fill_starved,

  // Fill queue slot next to issue
  input  logic         fill_valid,
  input  logic [1:0]   fill_slot,
  input  line_t        fill_line,
  input  logic [63:0]  fill_tag_word,
  input  logic [3:0]   fill_way,
  input  logic [3:0]   fill_opcode,
  input  logic [7:0]   fill_ring_id,

  // State update from a tracker entry
  input  logic         update_valid,
  input  logic [5:0]   update_entry,
  input  line_t        update_line,
  input  logic [3:0]   update_opcode,
  input  logic         update_replay,
  input  logic         update_replay_match,

  // Lookups in flight
  input  lookup_t      stage1,
  input  lookup_t      stage2,
  input  action_t      stage3,
  input  action_t      stage4,
  input  action_t      stage5,
  input  action_t      stage6,

  // Free space in the queues behind the pipeline
  input  logic [3:0]   hom_free,
  input  logic [3:0]   beat_free,
  input  logic [2:0]   snoop_free,
  input  logic         allocating,
  input  logic [2:0]   response_free,
  input  logic         tracker_drs_want,

  /* verilator lint_on UNUSEDSIGNAL */
  output lookup_t      issue,
  output logic         fill_issue,
  output logic         retry_issue,
  output logic [4:0]   hom_pending,
  output logic [4:0]   drs_pending,
  output logic         drs_busy,
  output logic         fill_room_short,
  output logic         hit_beats_ok,
  output logic         hit_response_ok
);

  // ==========================================================================
  // Reservations counted over the lookups in flight
  // ==========================================================================
  // Every stage but A1 is counted a cycle ahead, from the stages before it,
  // so that the sums are registers when the issue needs them. A lookup in
  // A3 is counted by what it reserved at issue, which is never less than
  // what its decision uses, so it may hold a slot one cycle longer.
  logic [4:0] later_beats;
  logic [3:0] later_responses;
  logic [4:0] later_hom;
  logic [4:0] later_drs;
  logic [1:0] stage1_responses;
  logic [1:0] stage2_responses;
  logic [1:0] stage1_hom;
  logic [1:0] stage2_hom;

  // SnpInvItoE may write back a modified line, which sends two flits
  assign stage1_responses = 2'(stage1.response_user) + 2'(stage1.valid && stage1.configuration);
  assign stage2_responses = 2'(stage2.response_user) + 2'(stage2.valid && stage2.configuration);
  assign stage1_hom       = 2'(stage1.hom_user) + 2'(stage1.valid && stage1.source == SOURCE_SNOOP && stage1.opcode == SNP_INV_ITOE);
  assign stage2_hom       = 2'(stage2.hom_user) + 2'(stage2.valid && stage2.source == SOURCE_SNOOP && stage2.opcode == SNP_INV_ITOE);

  logic [4:0] later_beats_next;
  logic [3:0] later_responses_next;
  logic [4:0] later_drs_next;

  always_comb begin
    later_beats_next = 5'(stage1.beat_user) + 5'(stage2.beat_user);
    later_beats_next += 5'(stage3.data_read && stage3.destination == TO_RING);
    later_beats_next += 5'(stage4.data_read && stage4.destination == TO_RING);
    later_beats_next = 2 * later_beats_next;
    later_beats_next += 5'(stage5.data_read && stage5.destination == TO_RING);

    later_responses_next = 4'(stage1_responses) + 4'(stage2_responses);
    later_responses_next += 4'(stage3.response) + 4'(stage4.response);

    later_drs_next = 5'(stage1.drs_user) + 5'(stage2.drs_user) + 5'(stage3.drs_forward);
    later_drs_next = 3 * later_drs_next;
    later_drs_next += 5'(2 * stage4.drs_forward) + 5'(stage5.drs_forward);
  end

  always_ff @(posedge clk) begin
    later_beats     <= later_beats_next;
    later_responses <= later_responses_next;
    later_hom       <= 5'(stage1_hom) + 5'(stage2_hom);
    later_drs       <= later_drs_next;
  end

  assign hom_pending      = 5'(stage1_hom) + later_hom;
  assign drs_pending      = 5'(3 * stage1.drs_user) + later_drs;

  // A forwarding snoop pushes its three flits from A4 to A6. The tracker
  // pushes a message from the second cycle after it starts, so it starts
  // only when no lookup in A1 to A4 can forward. While a snoop waits, it
  // also starts only after its want has been registered here for a cycle,
  // which holds back new forwarding snoops.
  assign drs_busy = stage1.drs_user | stage2.drs_user | stage3.drs_forward | stage4.drs_forward;

  // A ring request reserves no read data or response space at issue, since
  // it may miss. A hit checks at A2 against the older lookups only; every
  // younger one has counted the ring lookup's beats and response already.
  logic [4:0] older_beats;
  logic [3:0] older_responses;

  always_comb begin
    older_beats = 5'(stage3.data_read && stage3.destination == TO_RING);
    older_beats += 5'(stage4.data_read && stage4.destination == TO_RING);
    older_beats += 5'(stage5.data_read && stage5.destination == TO_RING);
    older_beats = 2 * older_beats;
    older_beats += 5'(stage6.data_read && stage6.destination == TO_RING);

    older_responses = 4'(stage3.response) + 4'(stage4.response) + 4'(stage5.response);
  end

  assign hit_beats_ok    = 5'(beat_free) >= older_beats + 5'd2;
  assign hit_response_ok = 4'(response_free) >= older_responses + 4'd1;

  // ==========================================================================
  // Room checks
  // ==========================================================================
  // Each check is made for every count that the lookups in A1 and A2 can
  // add, from registers alone. The fields of those lookups then only select
  // among the results, which keeps the adders off the path to the tag
  // macros.
  logic [1:0] beats_room;
  logic [2:0] response_room;
  logic [1:0] response_after_user;
  logic [3:0] hom_room;
  logic [2:0] hom_after_user;
  logic [1:0] hom_after_snoop;
  logic [3:0] snoop_room;
  logic [2:0] snoop_after_stage1;
  logic [1:0] snoop_after_stage2;
  logic       stage1_snoop_hom;
  logic       stage1_ring;
  logic       stage2_ring;

  always_comb begin
    for (int count = 0; count < 2; count++) begin
      beats_room[count] = 5'(beat_free) >= later_beats + 5'(2 * count + 2);
    end
    for (int count = 0; count < 3; count++) begin
      response_room[count] = 4'(response_free) >= later_responses + 4'(count + 1);
    end
    for (int count = 0; count < 4; count++) begin
      hom_room[count]   = 5'(hom_free) >= later_hom + 5'(count + 2);
      snoop_room[count] = snoop_free > 3'(count);
    end
  end

  assign stage1_snoop_hom = stage1.valid && stage1.source == SOURCE_SNOOP && stage1.opcode == SNP_INV_ITOE;
  assign stage1_ring      = stage1.valid && stage1.source == SOURCE_RING && !stage1.configuration;
  assign stage2_ring      = stage2.valid && stage2.source == SOURCE_RING && !stage2.configuration;

  assign response_after_user = stage1.response_user ? response_room[2:1] : response_room[1:0];
  assign hom_after_user      = stage1.hom_user ? hom_room[3:1] : hom_room[2:0];
  assign hom_after_snoop     = stage1_snoop_hom ? hom_after_user[2:1] : hom_after_user[1:0];

  // A ring miss sends its snoop at A3, so each ring lookup in flight holds a
  // slot of the snoop transmit queue
  assign snoop_after_stage1 = stage1_ring ? snoop_room[3:1] : snoop_room[2:0];
  assign snoop_after_stage2 = stage2_ring ? snoop_after_stage1[2:1] : snoop_after_stage1[1:0];

  logic beats_ok;
  logic response_ok;
  logic hom_ok;
  logic hom_ok_writeback;
  logic snoop_ok;
  logic data_ok;

  assign beats_ok         = stage1.beat_user ? beats_room[1] : beats_room[0];
  assign response_ok      = stage1.valid && stage1.configuration ? response_after_user[1] : response_after_user[0];
  assign hom_ok           = hom_after_snoop[0];
  assign hom_ok_writeback = hom_after_snoop[1];
  assign snoop_ok         = allocating ? snoop_after_stage2[1] : snoop_after_stage2[0];
  assign data_ok          = !(stage1.source == SOURCE_FILL && stage1.data_user);

  // A snoop may start behind a snoop and gives way at A2 if both read data.
  // Behind a ring lookup or a fill it waits here, which keeps the snoop
  // latencies of a hit or fill beside it as they were.
  logic snoop_data_ok;
  logic forward_ahead;

  // A snoop that can forward would give way at A2 behind one in A2 or A3
  // that does, so it does not start
  assign forward_ahead = stage2_forwards || stage3.valid && stage3.drs_forward;

  assign snoop_data_ok = !(stage1.data_user && stage1.source != SOURCE_SNOOP);

  // ==========================================================================
  // Tag write slot
  // ==========================================================================
  logic write_slot;

  assign write_slot = stage3.valid && stage3.tag_write != '0;

  // ==========================================================================
  // Candidates
  // ==========================================================================
  line_t      snoop_line;
  logic [3:0] snoop_opcode;
  logic       snoop_forwards;
  logic       snoop_ready;
  logic       fill_reads;
  logic       fill_ready;
  logic       update_ready;
  logic       retry_ready;
  logic       update_in_flight;
  logic       ring_in_flight;

  assign snoop_line     = snoop_header[HDR_LINE_LSB +: 40];
  assign snoop_opcode   = snoop_header[HDR_OPCODE_LSB +: 4];
  assign snoop_forwards = snoop_opcode != SNP_INV_ITOE;

  assign update_in_flight = (stage1.valid && stage1.source == SOURCE_UPDATE) | (stage2.valid && stage2.source == SOURCE_UPDATE);
  assign ring_in_flight   = (stage1.valid && stage1.source == SOURCE_RING) | (stage2.valid && stage2.source == SOURCE_RING);

  logic replay_pending;

  assign replay_pending = ring_replay_pending | retry_replay | snoop_replay_pending | update_replay;

  // While a replay waits, only its own source issues. A held snoop lets
  // waiting fills and state updates go first; once none waits it tries
  // again, because the one that held it may have left before the hold was
  // registered. A
  // starved ring head holds snoops back, but never a snoop's replay.
  assign snoop_ready = snoop_valid
                    && (snoop_replay || !(fill_priority && (fill_valid || update_valid)) && !replay_pending && !ring_starved)
                    && hom_ok && snoop_data_ok
                    && (snoop_forwards ? !tracker_drs_want && !forward_ahead : hom_ok_writeback)
                    && !snoop_set_busy;

  assign fill_reads = fill_opcode != RING_WB;

  assign fill_room_short = fill_valid && !(response_ok && (!fill_reads || beats_ok));
  assign fill_ready = fill_valid && !replay_pending && response_ok && (!fill_reads || (beats_ok && data_ok))
                   && !set_busy(fill_line[7:0], stage1, stage2, stage3);

  assign update_ready = update_valid && !update_in_flight && (update_replay || !replay_pending)
                     && !set_busy(update_line[7:0], stage1, stage2, stage3);

  // The head and the second request are judged side by side, and the
  // second's turn only selects between them
  logic [1:0]  ring_each_valid;
  logic [79:0] ring_each_request [2];
  logic [1:0]  ring_each_line;
  logic [1:0]  ring_each_replay;
  logic [1:0]  ring_each_ready;
  logic [79:0] request;
  line_t       ring_line;
  logic [3:0]  ring_opcode;
  logic        ring_read;
  logic        ring_write;
  logic        ring_configuration;
  logic        ring_replay;
  logic        ring_ready;

  assign ring_each_valid      = {second_valid, head_valid};
  assign ring_each_request[0] = head_request;
  assign ring_each_request[1] = second_request;
  assign ring_each_line       = {second_line_valid, head_line_valid};
  assign ring_each_replay     = {1'b0, head_replay};

  always_comb begin
    for (int which = 0; which < 2; which++) begin
      logic [3:0] opcode;
      logic       reads;
      logic       writes;

      opcode = ring_each_request[which][79:76];
      reads  = opcode == RING_RD || opcode == RING_RD_OWN;
      writes = opcode == RING_WB;
      if (!reads && !writes) begin
        ring_each_ready[which] = response_ok && !ring_retry_waits;
      end else begin
        ring_each_ready[which] = hom_ok && snoop_ok && (reads || ring_each_line[which] && !ring_line_pending)
                              && !set_busy(ring_each_request[which][13:6], stage1, stage2, stage3);
      end
      ring_each_ready[which] = ring_each_ready[which] && ring_each_valid[which] && !retry_valid && !fill_starved
                            && (ring_each_replay[which] || !replay_pending);
    end
  end

  assign request            = second_turn ? second_request : head_request;
  assign ring_replay        = second_turn ? 1'b0 : head_replay;
  assign ring_ready         = second_turn ? ring_each_ready[1] : ring_each_ready[0];
  assign ring_line          = request[45:6];
  assign ring_opcode        = request[79:76];
  assign ring_read          = ring_opcode == RING_RD || ring_opcode == RING_RD_OWN;
  assign ring_write         = ring_opcode == RING_WB;
  assign ring_configuration = !ring_read && !ring_write;

  // A retry place is offered in place of the ring head, so both share one
  // lookup in A1 and A2. A configuration request waits until no ring
  // request is parked, to take effect for every lookup after it.
  assign retry_ready = retry_valid && !ring_in_flight && !fill_starved && hom_ok && snoop_ok && (retry_replay || !replay_pending)
                    && !set_busy(retry_line[7:0], stage1, stage2, stage3);

  // ==========================================================================
  // Selection: snoop, fill, state update, retry place, ring request
  // ==========================================================================
  always_comb begin
    issue       = '0;
    fill_issue  = 1'b0;
    retry_issue = 1'b0;

    if (!init_done || write_slot || (stage1.valid && stage1.configuration)) begin
      issue.valid = 1'b0;
    end else if (snoop_ready) begin
      issue.valid     = 1'b1;
      issue.source    = SOURCE_SNOOP;
      issue.opcode    = snoop_opcode;
      issue.line      = snoop_line;
      issue.rnid      = snoop_header[HDR_RNID_LSB +: 2];
      issue.rtid      = snoop_header[HDR_RTID_LSB +: 8];
      issue.replay    = snoop_replay;
      issue.data_user = 1'b1;
      issue.drs_user  = snoop_forwards;
      issue.hom_user  = 1'b1;
    end else if (fill_ready) begin
      issue.valid         = 1'b1;
      issue.source        = SOURCE_FILL;
      issue.opcode        = fill_opcode;
      issue.line          = fill_line;
      issue.ring_id       = fill_ring_id;
      issue.slot          = fill_slot;
      issue.fill_way      = fill_way;
      issue.fill_state    = fill_tag_word[STATE_LSB +: 3];
      issue.fill_check    = fill_tag_word[LOWER_CHECK_LSB +: 20];
      issue.data_user     = fill_reads;
      issue.beat_user     = fill_reads;
      issue.response_user = 1'b1;
      fill_issue          = 1'b1;
    end else if (update_ready) begin
      issue.valid  = 1'b1;
      issue.source = SOURCE_UPDATE;
      issue.opcode = update_opcode;
      issue.line   = update_line;
      issue.entry  = update_entry;
      issue.replay = update_replay && update_replay_match;
    end else if (retry_ready) begin
      issue.valid         = 1'b1;
      issue.source        = SOURCE_RING;
      issue.opcode        = retry_opcode;
      issue.line          = retry_line;
      issue.ring_id       = retry_id;
      issue.replay        = retry_replay;
      issue.data_user     = 1'b1;
      issue.beat_user     = 1'b1;
      issue.response_user = 1'b1;
      issue.hom_user      = 1'b1;
      retry_issue         = 1'b1;
    end else if (ring_ready) begin
      issue.valid         = 1'b1;
      issue.source        = SOURCE_RING;
      issue.configuration = ring_configuration;
      issue.opcode        = ring_opcode;
      issue.line          = ring_line;
      issue.ring_id       = request[75:68];
      issue.replay        = ring_replay;
      issue.data_user     = !ring_configuration;
      issue.beat_user     = ring_read;
      issue.response_user = !ring_configuration;
      issue.hom_user      = !ring_configuration;
    end
  end

endmodule
