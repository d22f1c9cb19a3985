// ============================================================================
// ca_tracker_entry.sv  One tracker entry with its line buffer
// ============================================================================

module ca_tracker_entry
  import ca_pkg::*;
#(
  parameter bit WRITEBACK_ONLY = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Allocation at A3
  input  logic         allocate,
  input  logic         allocate_writeback,
  input  logic [3:0]   allocate_opcode,
  input  line_t        allocate_line,
  input  logic [7:0]   allocate_ring_id,
  input  logic [3:0]   allocate_way,

  // Address match of the lookup in A1, and that lookup in A2 if it acts
  /* verilator lint_off UNUSEDSIGNAL */
  input  lookup_t      match_lookup,
  input  lookup_t      acting_lookup,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   lock_set,
  input  logic         snoop_held,
  output logic         match,
  output logic [11:0]  locked_way,

  // Messages sent and steps done
  input  logic         request_sent,
  input  logic         ack_sent,
  input  logic         response_sent,
  input  logic         message_sent,
  input  logic         copy_done,
  input  logic         update_done,

  // Messages received
  input  logic         data_header,
  input  logic [77:0]  data_flit,
  input  logic         completion,
  input  logic [77:0]  completion_header,

  // Line buffer writes
  input  logic         write_lower,
  input  logic         write_upper,
  input  logic [255:0] lower_bus,
  input  logic [255:0] upper_bus,
  input  logic [9:0]   lower_bus_check,
  input  logic [9:0]   upper_bus_check,
  input  logic         fill_pending,

  output logic         valid,
  output logic         releasing,
  output logic         ending,
  output logic         writeback,
  output logic         forwarding,
  output logic         want_request,
  output logic         want_ack,
  output logic         want_response,
  output logic         want_message,
  output logic         want_copy,
  output logic         copy_near,
  output logic         want_update,
  output logic         needs_line,
  output logic [3:0]   opcode,
  output logic [3:0]   request_opcode,
  output line_t        line,
  output logic [7:0]   ring_id,
  output logic [3:0]   way,
  output logic [2:0]   installed_state,
  output logic [3:0]   response_opcode,
  output logic [3:0]   data_opcode,
  output logic [3:0]   update_opcode,
  output logic [1:0]   forward_nid,
  output logic [7:0]   forward_tid,
  output logic [255:0] lower,
  output logic [255:0] upper,
  output logic [9:0]   lower_check,
  output logic [9:0]   upper_check
);

  assign match = valid && match_lookup.valid && match_lookup.line == line;

  // ==========================================================================
  // Line buffer, each half behind its own clock gate
  // ==========================================================================
  logic lower_clock;
  logic upper_clock;

  ca_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (write_lower),
    .test_enable (scan_en),
    .gated_clk   (lower_clock)
  );

  ca_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (write_upper),
    .test_enable (scan_en),
    .gated_clk   (upper_clock)
  );

  always_ff @(posedge lower_clock) begin
    lower <= lower_bus;
  end

  always_ff @(posedge upper_clock) begin
    upper <= upper_bus;
  end

  // ==========================================================================
  // Writeback-only entry
  // ==========================================================================
  // Entry TRACKER_ENTRIES holds nothing but the writeback of a SnpInvItoE
  // that found M, so it keeps no miss state and no check bits. The home
  // answers a writeback with Cmp alone, so any completion ends it.
  if (WRITEBACK_ONLY) begin : g_writeback
    logic lower_in;
    logic upper_in;
    logic message_done;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else if (allocate) begin
        valid <= 1'b1;
      end else if (completion) begin
        valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        line         <= allocate_line;
        lower_in     <= 1'b0;
        upper_in     <= 1'b0;
        message_done <= 1'b0;
      end else begin
        if (write_lower) begin
          lower_in <= 1'b1;
        end
        if (write_upper) begin
          upper_in <= 1'b1;
        end
        if (message_sent) begin
          message_done <= 1'b1;
        end
      end
    end

    assign releasing     = valid && completion;
    assign ending        = 1'b0;
    assign writeback     = 1'b1;
    assign want_message  = valid && lower_in && upper_in && !message_done;
    assign locked_way    = '0;
    assign forwarding    = 1'b0;
    assign want_request  = 1'b0;
    assign want_ack      = 1'b0;
    assign want_response = 1'b0;
    assign want_copy     = 1'b0;
    assign copy_near     = 1'b0;
    assign want_update   = 1'b0;
    assign needs_line    = 1'b0;

    // Fields that the tracker reads only from a miss entry
    assign opcode          = RING_WB;
    assign request_opcode  = HOM_WB_M_TO_I;
    assign ring_id         = '0;
    assign way             = '0;
    assign installed_state = STATE_I;
    assign response_opcode = HOM_RSP_I_WB;
    assign data_opcode     = DRS_WB_IDATA;
    assign update_opcode   = '0;
    assign forward_nid     = '0;
    assign forward_tid     = '0;
    assign lower_check     = '0;
    assign upper_check     = '0;

    completion_is_cmp: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      completion |-> valid && completion_header[HDR_OPCODE_LSB +: 4] == NDR_CMP);

  end else begin : g_miss

    // ========================================================================
    // Control state of a miss entry
    // ========================================================================
    logic       request_done;
    logic       lower_in;
    logic       upper_in;
    logic       completion_in;
    logic [2:0] data_state;
    logic       force_ack;
    logic       conflict;
    logic       filled;
    logic       ack_done;
    logic       forward_in;
    logic [3:0] forward_opcode;
    logic       response_done;
    logic       message_done;
    logic       forward_data;
    logic       snoop_match;
    logic       snoop_acts;
    logic       answer;
    logic       converted;
    logic       update_seen;
    logic       writeback_done;
    logic       closed;
    logic       snoop_waiting;
    logic       release_entry;
    logic       answer_done;
    logic       answered;
    logic [2:0] answered_state;
    logic [2:0] served_state;
    logic [2:0] state_after;
    logic [1:0] late_nid;
    logic [7:0] late_tid;
    logic       late_many;
    logic       covered;
    logic [3:0] data_flit_opcode;
    logic [3:0] completion_opcode;
    logic       snoop_answering;

    // A snoop that is held on a fill or on a Cmp_Fwd answer gets no
    // RspCnflt on this pass, so it sets no conflict
    assign snoop_match = match && match_lookup.source == SOURCE_SNOOP && !writeback && !forward_in && !snoop_held;
    // The way stays locked until the entry ends, not only until its fill, so
    // that the line is not evicted while the entry may still forward it. An
    // entry that became a writeback on Cmp_FwdInvItoE keeps the lock until
    // its state update has set the slice's copy to I, or a miss to the set
    // could choose the line as a modified victim and write it back twice.
    assign locked_way  = valid && (!writeback || converted && !update_seen) && lock_set == line[7:0]
                       ? 12'(1) << way : '0;

    assign data_flit_opcode  = data_flit[HDR_OPCODE_LSB +: 4];
    assign completion_opcode = completion_header[HDR_OPCODE_LSB +: 4];

    assign answer = completion && completion_opcode == NDR_CMP;

    // A miss entry ends after its copy, or after the Cmp that answers its
    // AckCnflt, but never while a snoop is in A1: a snoop that matches it
    // there is answered RspCnflt, and the home then waits for an AckCnflt.
    assign snoop_waiting = match_lookup.valid && match_lookup.source == SOURCE_SNOOP;

    // An answered Cmp_Fwd ends the entry, unless a snoop matched it after its
    // last AckCnflt. That snoop was answered RspCnflt, so the entry sends
    // AckCnflt again and stays for the next answer. A late snoop of the very
    // request that the Cmp_Fwd named needs no second AckCnflt, because the
    // home already holds this slice's answer for that request.
    assign covered = !late_many && late_nid == forward_nid && late_tid == forward_tid;

    always_comb begin
      if (converted) begin
        answer_done = (update_done || update_seen) && (answer || writeback_done);
      end else begin
        answer_done = !writeback && update_done;
      end
    end

    always_comb begin
      release_entry = 1'b0;
      if (converted || (!writeback && update_done)) begin
        release_entry = answer_done && !(conflict && !covered) && !snoop_match;
      end else if (writeback) begin
        release_entry = answer;
      end else if (!snoop_waiting && !snoop_answering && !conflict) begin
        release_entry = ((filled || copy_done) && !force_ack && !ack_done) || closed;
      end
    end

    // Early notice of an ending entry. It leaves out the end by a state
    // update, which depends on the choice that uses this notice.
    always_comb begin
      releasing = 1'b0;
      if (converted) begin
        releasing = update_seen && (answer || writeback_done) && !(conflict && !covered);
      end else if (writeback) begin
        releasing = answer;
      end else if (!snoop_waiting && !snoop_answering && !conflict) begin
        releasing = ((filled || copy_done) && !force_ack && !ack_done) || closed;
      end
      releasing = releasing && valid;
    end

    // A miss with its completion and lower half in ends within a few
    // cycles unless a conflict keeps it, from registers alone
    assign ending = valid && !writeback && !converted && !conflict && !snoop_answering && !force_ack && !ack_done
                 && completion_in && lower_in;

    // A snoop that matched in A1 gets its RspCnflt on HOM port 0 at A3. The
    // AckCnflt waits out A2, so it leaves after that response (or beside it on
    // port 1), and the home settles the RspCnflt with this AckCnflt.
    always_ff @(posedge clk) begin
      snoop_answering <= snoop_match;
    end

    // A snoop whose lookup finds a tag error is replayed and must leave the
    // entry as it was. Its match therefore takes effect only in A2, where the
    // error is known, and the entry is only held in A1 and A2.
    assign snoop_acts = snoop_answering && acting_lookup.valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else if (allocate) begin
        valid <= 1'b1;
      end else if (release_entry) begin
        valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        writeback     <= allocate_writeback;
        opcode        <= allocate_opcode;
        line          <= allocate_line;
        ring_id       <= allocate_ring_id;
        way           <= allocate_way;
        request_done  <= allocate_writeback;
        lower_in      <= 1'b0;
        upper_in      <= 1'b0;
        completion_in <= 1'b0;
        data_state    <= STATE_M;
        force_ack     <= 1'b0;
        conflict      <= 1'b0;
        filled        <= 1'b0;
        ack_done      <= 1'b0;
        forward_in    <= 1'b0;
        response_done <= 1'b0;
        message_done  <= 1'b0;
        converted     <= 1'b0;
        closed        <= 1'b0;
        update_seen   <= 1'b0;
        writeback_done <= 1'b0;
        answered      <= 1'b0;
        late_many     <= 1'b0;
      end else begin
        if (request_sent) begin
          request_done <= 1'b1;
        end
        if (write_lower) begin
          lower_in <= 1'b1;
        end
        if (write_upper) begin
          upper_in <= 1'b1;
        end
        if (copy_done) begin
          filled <= 1'b1;
        end
        if (ack_sent) begin
          ack_done  <= 1'b1;
          conflict  <= 1'b0;
          force_ack <= 1'b0;
        end
        if (snoop_acts) begin
          conflict <= 1'b1;
        end

        // Requester of the snoops that matched since the last AckCnflt
        if (snoop_acts) begin
          late_nid  <= acting_lookup.rnid;
          late_tid  <= acting_lookup.rtid;
          late_many <= conflict && !ack_sent && (late_many || late_nid != acting_lookup.rnid || late_tid != acting_lookup.rtid);
        end else if (ack_sent) begin
          late_many <= 1'b0;
        end
        if (closed && (conflict || snoop_acts)) begin
          closed   <= 1'b0;
          ack_done <= 1'b0;
        end
        if (update_done) begin
          update_seen <= 1'b1;
        end
        if (answer && converted) begin
          writeback_done <= 1'b1;
        end
        if (response_sent) begin
          response_done <= 1'b1;
        end
        if (message_sent) begin
          message_done <= 1'b1;
        end

        // Ready for another answer, which is served from the state this one left
        if (answer_done && (conflict && !covered || snoop_match)) begin
          answered       <= 1'b1;
          answered_state <= state_after;
          ack_done       <= 1'b0;
          forward_in     <= 1'b0;
          response_done  <= 1'b0;
          message_done   <= 1'b0;
          update_seen    <= 1'b0;
          writeback_done <= 1'b0;
          converted      <= 1'b0;
          writeback      <= 1'b0;
        end

        // Data header, with or without the completion
        if (data_header) begin
          case (data_flit_opcode)
            DRS_DATA_E: data_state <= STATE_E;
            DRS_DATA_F: data_state <= STATE_F;
            DRS_DATA_S: data_state <= STATE_S;
            default:    data_state <= STATE_M;
          endcase
          if (data_flit[HDR_WITH_CMP]) begin
            completion_in <= 1'b1;
            force_ack     <= force_ack | data_flit[HDR_FORCE_ACK];
          end
        end

        // Completion of the request, or the home's answer to AckCnflt. Cmp
        // after a later conflict asks for another AckCnflt.
        if (completion && !writeback) begin
          if (ack_done) begin
            if (completion_opcode != NDR_CMP) begin
              forward_in     <= 1'b1;
              forward_opcode <= completion_opcode;
              forward_nid    <= completion_header[HDR_FWD_NID_LSB +: 2];
              forward_tid    <= completion_header[HDR_FWD_TID_LSB +: 8];
            end else if (conflict || snoop_acts) begin
              ack_done <= 1'b0;
            end else begin
              closed <= 1'b1;
            end

            // Cmp_FwdInvItoE must not drop a modified line: the entry writes it
            // back, sending WbMtoI before its RspIWb.
            if (completion_opcode == NDR_CMP_FWD_INV_ITOE && served_state == STATE_M) begin
              converted    <= 1'b1;
              writeback    <= 1'b1;
              request_done <= 1'b0;
            end
          end else begin
            completion_in <= 1'b1;
            force_ack     <= force_ack | completion_header[HDR_FORCE_ACK];
          end
        end
      end
    end

    // ========================================================================
    // Answer to a forwarded request
    // ========================================================================
    // The first answer is served from the state the fill installed, a later
    // one from the state the previous answer left (S or I, never with data).
    assign installed_state = opcode == RING_RD ? data_state : STATE_M;
    assign served_state    = answered ? answered_state : installed_state;

    always_comb begin
      state_after = STATE_I;
      if (forward_opcode == NDR_CMP_FWD_CODE && served_state != STATE_I) begin
        state_after = served_state == STATE_M ? STATE_I : STATE_S;
      end
    end

    always_comb begin
      response_opcode = HOM_RSP_I;
      data_opcode     = DRS_DATA_M;
      forward_data    = 1'b0;
      if (forward_opcode == NDR_CMP_FWD_CODE) begin
        case (served_state)
          STATE_M: begin
            response_opcode = HOM_RSP_FWD_I;
            forward_data    = 1'b1;
          end
          STATE_F: begin
            response_opcode = HOM_RSP_FWD_S;
            data_opcode     = DRS_DATA_F;
            forward_data    = 1'b1;
          end
          STATE_E, STATE_S: response_opcode = HOM_RSP_S;
          default: response_opcode = HOM_RSP_I;
        endcase
      end else if (forward_opcode == NDR_CMP_FWD_INV_OWN) begin
        case (served_state)
          STATE_M: begin
            response_opcode = HOM_RSP_FWD_I;
            forward_data    = 1'b1;
          end
          STATE_F: begin
            response_opcode = HOM_RSP_FWD_I;
            data_opcode     = DRS_DATA_E;
            forward_data    = 1'b1;
          end
          default: response_opcode = HOM_RSP_I;
        endcase
      end
      if (forward_opcode == NDR_CMP_FWD_INV_ITOE && served_state == STATE_M) begin
        response_opcode = HOM_RSP_I_WB;
      end
      if (writeback) begin
        data_opcode  = DRS_WB_IDATA;
        forward_data = 1'b0;
      end
    end

    assign request_opcode = converted ? HOM_WB_M_TO_I : opcode;

    // The slice's copy takes the same change as from a snoop of that kind
    assign update_opcode = forward_opcode - 4'd1;

    // ========================================================================
    // Requests to the tracker's shared resources
    // ========================================================================
    assign want_request  = valid && !request_done;
    assign want_ack      = valid && filled && (conflict || force_ack) && !ack_done && !snoop_answering;
    // A forwarded request is answered only after the entry's own fill has
    // been written, so that the state change reaches the slice's copy.
    assign want_response = valid && forward_in && request_done && !response_done && !fill_pending;
    // The copy reads the upper half a cycle after the lower one, so it may
    // start while the upper half is being written
    assign want_copy     = valid && !writeback && !filled && lower_in && (upper_in || write_upper) && completion_in;
    assign copy_near     = valid && !writeback && !filled && lower_in && completion_in;
    assign needs_line    = valid && opcode == RING_WB && !writeback && !lower_in;

    // A data message waits until the HOM flits that announce it are on the
    // HOM queue (WbMtoI, and the RspIWb of a converted entry, or the RspFwd of
    // a Cmp_Fwd answer), because the link port orders a DRS message only
    // behind HOM flits formed no later than its header.
    always_comb begin
      want_message = 1'b0;
      if (writeback) begin
        want_message = valid && lower_in && upper_in && !message_done
                    && request_done && (!converted || response_done);
      end else begin
        want_message = valid && forward_in && forward_data && response_done && !message_done
                    && !fill_pending;
      end
    end

    // Between a Cmp_Fwd answer and the state update that ends it, a snoop to
    // the line is held like one that meets a fill, so that it is answered
    // from the updated copy and needs no further AckCnflt
    // An entry turned writeback holds matching snoops until its state
    // update, which follows its WbMtoI, so that no RspIWb overtakes it
    assign forwarding  = valid && forward_in && (!writeback || converted && !update_seen);

    assign want_update = valid && forward_in && response_done && (message_done || !forward_data) && !fill_pending && !update_seen;

    // ========================================================================
    // Check bits of the line buffer
    // ========================================================================
    // Check bits travel with a received line into the fill queue; they are
    // not used for a victim's halves.
    always_ff @(posedge lower_clock) begin
      lower_check <= lower_bus_check;
    end

    always_ff @(posedge upper_clock) begin
      upper_check <= upper_bus_check;
    end
  end

endmodule
