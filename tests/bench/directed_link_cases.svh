// ============================================================================
// directed_link_cases.svh  Cases that drive the link port themselves
// ============================================================================

  // ==========================================================================
  // Link port driven by the case
  // ==========================================================================
  // While link_direct is set, the case stands in for the home and the peers.
  // Every message still passes through the reference model, which checks the
  // block's answers, but none reaches the system model's home or peers.
  localparam int DIRECT_TX_CREDITS = 8;

  ca_pending direct_queue [4][$];
  int        direct_rx_credits [4];
  ca_msg     direct_rx_message;
  int        direct_rx_beat;
  ca_msg     direct_arrived [$];
  int        direct_tx_avail [4];
  int        direct_tx_pending [4];
  ca_msg     direct_tx_message;
  int        direct_tx_beat;

  // Complete messages from the block, with their data
  ca_msg     direct_sent [$];

  // The system model's link must be idle, and its credit counts carry over
  function automatic void direct_take_over();
    for (int cls = 0; cls < 4; cls++) begin
      direct_queue[cls].delete();
      direct_rx_credits[cls] = system.link.rx_credits[cls];
      direct_tx_avail[cls]   = system.link.tx_avail[cls];
      direct_tx_pending[cls] = system.link.tx_grant_pending[cls];
    end
    direct_rx_message = null;
    direct_rx_beat    = 0;
    direct_tx_message = null;
    direct_tx_beat    = 0;
    direct_arrived.delete();
    direct_sent.delete();
    link_direct = 1;
  endfunction

  function automatic bit direct_idle();
    for (int cls = 0; cls < 4; cls++) begin
      if (direct_queue[cls].size() != 0) begin
        return 0;
      end
    end
    return direct_rx_message == null && direct_tx_message == null && direct_arrived.size() == 0;
  endfunction

  function automatic void direct_hand_back();
    if (!direct_idle()) begin
      ca_error("link handed back to the system model with messages in flight");
    end
    for (int cls = 0; cls < 4; cls++) begin
      system.link.rx_credits[cls]       = direct_rx_credits[cls];
      system.link.tx_avail[cls]         = direct_tx_avail[cls];
      system.link.tx_grant_pending[cls] = direct_tx_pending[cls];
    end
    link_direct = 0;
  endfunction

  function automatic void direct_send(ca_msg item, longint not_before);
    ca_pending record;
    record            = new();
    record.message    = item;
    record.not_before = not_before;
    item.dst          = system.node;
    direct_queue[item.cls].push_back(record);
  endfunction

  // A complete message from the block, given to the reference model as the
  // system model gives it
  function automatic void direct_from_block(ca_msg item);
    item.src = system.node;
    case (item.cls)
      CLS_SNP: system.slice.sent_snoop(item);
      CLS_HOM: begin
        case (item.opcode)
          HOM_RD_DATA, HOM_RD_INV_OWN, HOM_INV_ITOE: system.slice.sent_request(item);
          HOM_WB_MTOI:                              system.slice.sent_writeback(item);
          HOM_ACK_CNFLT:                            system.slice.sent_ack(item);
          HOM_RSP_I, HOM_RSP_S, HOM_RSP_FWD_S, HOM_RSP_FWD_I, HOM_RSP_CNFLT,
          HOM_RSP_IWB:                              system.slice.sent_response(item);
          default: ca_error($sformatf("block sent HOM opcode %0d", item.opcode));
        endcase
      end
      CLS_DRS: begin
        if (item.opcode == DRS_WB_I_DATA) begin
          system.slice.sent_wb_data(item);
        end else begin
          system.slice.sent_forward(item);
        end
      end
      default: ;
    endcase
    direct_sent.push_back(item);
  endfunction

  // Sampled at an edge
  function automatic void direct_sample(bit tx_valid, int tx_class, logic [255:0] tx_flit,
                                        logic [3:0] rx_credit);
    ca_msg item;

    // Messages whose last flit the block took at this edge
    while (direct_arrived.size() != 0) begin
      item        = direct_arrived.pop_front();
      item.t_last = ca_now;
      system.delivered(item);
    end

    // Credits returned by the block
    for (int cls = 0; cls < 4; cls++) begin
      if (rx_credit[cls]) begin
        direct_rx_credits[cls]++;
        if (direct_rx_credits[cls] > RX_DEPTH[cls]) begin
          ca_error($sformatf("block returned credit %0d of class %0d, buffer depth %0d",
                             direct_rx_credits[cls], cls, RX_DEPTH[cls]));
          direct_rx_credits[cls] = RX_DEPTH[cls];
        end
      end
    end

    // Flits from the block
    if (direct_tx_message != null && (!tx_valid || tx_class != CLS_DRS)) begin
      ca_error("DRS message from the block interrupted before its two data flits");
      direct_tx_message = null;
    end
    if (tx_valid) begin
      if (direct_tx_avail[tx_class] <= 0) begin
        ca_error($sformatf("block sent a class %0d flit with no credit", tx_class));
      end else begin
        direct_tx_avail[tx_class]--;
      end
      if (direct_tx_message != null) begin
        direct_tx_message.data[direct_tx_beat*256 +: 256] = tx_flit;
        direct_tx_beat++;
        if (direct_tx_beat == 2) begin
          direct_tx_message.t_last = ca_now;
          direct_from_block(direct_tx_message);
          direct_tx_message = null;
        end
      end else begin
        item = new();
        item.unpack(tx_class, tx_flit);
        item.t_first = ca_now;
        item.t_last  = ca_now;
        if (tx_class == CLS_DRS) begin
          if (direct_tx_avail[CLS_DRS] < 2) begin
            ca_error("block started a DRS message with fewer than three credits");
          end
          direct_tx_message = item;
          direct_tx_beat    = 0;
        end else if (tx_class == CLS_NDR) begin
          ca_error($sformatf("block sent an NDR flit: %s", item.text()));
        end else begin
          direct_from_block(item);
        end
      end
    end

    // Grants driven at the previous edge
    for (int cls = 0; cls < 4; cls++) begin
      direct_tx_avail[cls]   += direct_tx_pending[cls];
      direct_tx_pending[cls]  = 0;
    end
  endfunction

  // Driven after an edge: one flit and the credit pulses
  function automatic void direct_drive(output logic valid, output logic [1:0] flit_class,
                                       output logic [255:0] flit, output logic [3:0] credit);
    int        order [3];
    ca_pending record;

    // Credits toward the block
    credit = '0;
    for (int cls = 0; cls < 4; cls++) begin
      if (direct_tx_avail[cls] + direct_tx_pending[cls] < DIRECT_TX_CREDITS) begin
        credit[cls]            = 1'b1;
        direct_tx_pending[cls] = 1;
      end
    end

    // Data flits of a message already started
    valid      = 1'b0;
    flit_class = 2'b0;
    flit       = '0;
    if (direct_rx_message != null) begin
      valid      = 1'b1;
      flit_class = 2'(CLS_DRS);
      flit       = direct_rx_message.data[direct_rx_beat*256 +: 256];
      direct_rx_beat++;
      if (direct_rx_beat == 2) begin
        direct_arrived.push_back(direct_rx_message);
        direct_rx_message = null;
      end
      return;
    end

    // The first due message of a class that holds its credits
    order = '{CLS_SNP, CLS_NDR, CLS_DRS};
    foreach (order[index]) begin
      if (direct_rx_credits[order[index]] < (order[index] == CLS_DRS ? 3 : 1)) begin
        continue;
      end
      for (int position = 0; position < direct_queue[order[index]].size(); position++) begin
        record = direct_queue[order[index]][position];
        if (record.not_before > ca_now + 1) begin
          continue;
        end
        direct_queue[order[index]].delete(position);
        valid                  = 1'b1;
        flit_class             = 2'(order[index]);
        flit                   = record.message.header();
        record.message.t_first = ca_now + 1;
        if (order[index] == CLS_DRS) begin
          direct_rx_credits[CLS_DRS] -= 3;
          direct_rx_message = record.message;
          direct_rx_beat    = 0;
        end else begin
          direct_rx_credits[order[index]]--;
          direct_arrived.push_back(record.message);
        end
        return;
      end
    end
  endfunction

  // Message builders
  function automatic ca_msg direct_message(int cls, int opcode, int source, int rnid, int rtid,
                                           logic [39:0] line);
    ca_msg item;
    item         = new();
    item.cls     = cls;
    item.opcode  = opcode;
    item.src     = source;
    item.rnid    = rnid;
    item.dnid    = rnid;
    item.rtid    = rtid;
    item.address = {line, 6'b0};
    return item;
  endfunction

  function automatic ca_msg direct_forward(int rtid, logic [39:0] line, int peer, int peer_tid);
    ca_msg item;
    item         = direct_message(CLS_NDR, NDR_CMP_FWD_CODE, HOME, system.node, rtid, line);
    item.fwd_nid = peer;
    item.fwd_tid = peer_tid;
    return item;
  endfunction

  // ==========================================================================
  // Second Cmp_FwdCode after an answer from M (specification, section 6.2)
  // ==========================================================================
  // Every miss entry holds an RD_OWN miss of its own line, which installs M.
  // The case plays the home and two peers, P1 and P2, at the link port. P1's
  // RdData snoops the slice before the slice's miss and is ordered behind it
  // at the home, so the home's DataC_E carries force_ack. P2's SnpData meets
  // the entry after its AckCnflt and gets RspCnflt. The home answers the
  // AckCnflt with Cmp_FwdCode for P1, which takes the line in M, and the
  // entry sends AckCnflt again for P2's snoop. Once P1's request has
  // completed, P2's is active, and the home answers that AckCnflt with
  // Cmp_FwdCode for P2 (specification, section 6.6, rule 7). The entry must
  // answer it RspI with no data, from the I that its first answer left.
  // The testbench's home sends P2's request to P1 instead, so it never
  // gives the slice this second Cmp_FwdCode.
  localparam int SECOND_HOME_CYCLES    = 20;
  localparam int SECOND_FORWARD_CYCLES = 10;
  localparam int SECOND_GAP_STEP       = 9;
  localparam int SECOND_QUIET_CYCLES   = 80;
  localparam int SECOND_FIRST_TID      = 32;
  localparam int SECOND_SECOND_TID     = 64;

  // Steps of a line
  localparam int STEP_PEER_SNOOP  = 0;
  localparam int STEP_MISS        = 1;
  localparam int STEP_FILL        = 2;
  localparam int STEP_FIRST_ACK   = 3;
  localparam int STEP_LATE_SNOOP  = 4;
  localparam int STEP_SECOND_ACK  = 5;
  localparam int STEP_SECOND_FWD  = 6;
  localparam int STEP_DONE        = 7;

  task automatic case_second_cmp_fwd_code();
    int          entries;
    int          limit;
    int          expected_answer;
    int          first_peer_id;
    int          second_peer_id;
    int          seen;
    int          index;
    int          done_count;
    longint      covered;
    int          answered_entries;
    logic [39:0] lines [];
    int          ids [];
    int          rtids [];
    int          steps [];
    int          gaps [];
    int          acks [];
    int          first_snoop [];
    int          late_snoop [];
    int          first_answer [];
    int          second_answer [];
    int          forwarded [];
    int          late_data [];
    int          late_position [];
    int          second_ack_position [];
    logic [63:0] words [12];
    ca_msg       item;
    ca_msg       reply;
    string       what;
    limit           = bound_of("deadlock_limit", DEADLOCK_LIMIT_CYCLES);
    expected_answer = bound_of("second_forward_answer", HOM_RSP_I);
    start(2);
    settle_defaults();
    if (!probes_ready()) begin
      return;
    end
    entries             = system.slice.entries;
    first_peer_id       = first_peer();
    second_peer_id      = second_peer();
    lines               = new[entries];
    ids                 = new[entries];
    rtids               = new[entries];
    steps               = new[entries];
    gaps                = new[entries];
    acks                = new[entries];
    first_snoop         = new[entries];
    late_snoop          = new[entries];
    first_answer        = new[entries];
    second_answer       = new[entries];
    forwarded           = new[entries];
    late_data           = new[entries];
    late_position       = new[entries];
    second_ack_position = new[entries];
    for (int line_index = 0; line_index < entries; line_index++) begin
      lines[line_index]               = line_of(170 + line_index, 210);
      rtids[line_index]               = -1;
      steps[line_index]               = STEP_PEER_SNOOP;
      gaps[line_index]                = 1 + SECOND_GAP_STEP * line_index;
      acks[line_index]                = 0;
      first_snoop[line_index]         = -1;
      late_snoop[line_index]          = -1;
      first_answer[line_index]        = -1;
      second_answer[line_index]       = -1;
      forwarded[line_index]           = 0;
      late_data[line_index]           = 0;
      late_position[line_index]       = -1;
      second_ack_position[line_index] = -1;
    end
    drain(2000);
    direct_take_over();

    // P1's snoops, ahead of the slice's misses
    foreach (lines[line_index]) begin
      direct_send(direct_message(CLS_SNP, SNP_DATA, first_peer_id, first_peer_id,
                                 SECOND_FIRST_TID + line_index, lines[line_index]), 0);
    end

    // The home and the peers, cycle by cycle
    seen = 0;
    for (int waited = 0; waited < limit * 4; waited++) begin
      while (seen < direct_sent.size()) begin
        item  = direct_sent[seen];
        index = -1;
        foreach (lines[line_index]) begin
          if (lines[line_index] == item.line()) begin
            index = line_index;
          end
        end
        if (index < 0) begin
          ca_error($sformatf("second Cmp_FwdCode: block sent %s for no line of the case",
                             item.text()));
          seen++;
          continue;
        end

        // Home request of the miss, answered from memory with force_ack
        if (item.cls == CLS_HOM && item.opcode == HOM_RD_INV_OWN) begin
          rtids[index]    = item.rtid;
          reply           = direct_message(CLS_DRS, DRS_DATA_E, HOME, system.node, item.rtid,
                                           lines[index]);
          reply.with_cmp  = 1;
          reply.force_ack = 1;
          reply.data      = system.golden.current(lines[index]);
          direct_send(reply, cycle + SECOND_HOME_CYCLES);
          steps[index] = STEP_FIRST_ACK;
        end

        // AckCnflt: the first lets P2's snoop in, the second gets P2's forward
        if (item.cls == CLS_HOM && item.opcode == HOM_ACK_CNFLT) begin
          acks[index]++;
          if (acks[index] == 1) begin
            direct_send(direct_message(CLS_SNP, SNP_DATA, second_peer_id, second_peer_id,
                                       SECOND_SECOND_TID + index, lines[index]), 0);
            steps[index] = STEP_LATE_SNOOP;
          end else if (acks[index] == 2) begin
            second_ack_position[index] = seen;
            direct_send(direct_forward(rtids[index], lines[index], second_peer_id,
                                       SECOND_SECOND_TID + index), cycle + gaps[index]);
            steps[index] = STEP_SECOND_FWD;
          end
        end

        // Answers to P1's request: its snoop, then its Cmp_FwdCode
        if (item.cls == CLS_HOM && item.opcode >= HOM_RSP_I && item.opcode <= HOM_RSP_IWB &&
            item.rnid == first_peer_id && item.rtid == SECOND_FIRST_TID + index) begin
          if (first_snoop[index] < 0) begin
            first_snoop[index] = item.opcode;
            steps[index]       = STEP_MISS;
          end else begin
            first_answer[index] = item.opcode;
          end
        end

        // Answers to P2's request: its snoop, then its Cmp_FwdCode
        if (item.cls == CLS_HOM && item.opcode >= HOM_RSP_I && item.opcode <= HOM_RSP_IWB &&
            item.rnid == second_peer_id && item.rtid == SECOND_SECOND_TID + index) begin
          if (late_snoop[index] < 0) begin
            late_snoop[index]    = item.opcode;
            late_position[index] = seen;
            direct_send(direct_forward(rtids[index], lines[index], first_peer_id,
                                       SECOND_FIRST_TID + index), cycle + SECOND_FORWARD_CYCLES);
            steps[index] = STEP_SECOND_ACK;
          end else begin
            second_answer[index] = item.opcode;
            steps[index]         = STEP_DONE;
          end
        end

        // Forwarded data
        if (item.cls == CLS_DRS && item.opcode != DRS_WB_I_DATA) begin
          what = $sformatf("second Cmp_FwdCode: entry %0d (line %h)", rtids[index], lines[index]);
          if (item.rnid == first_peer_id && item.rtid == SECOND_FIRST_TID + index) begin
            forwarded[index]++;
            if (item.opcode != DRS_DATA_M || item.dnid != first_peer_id ||
                item.data !== system.golden.current(lines[index])) begin
              ca_error($sformatf("%s: forward to P1 was DRS opcode %0d to socket %0d with %h.., DataC_M with %h.. expected",
                                 what, item.opcode, item.dnid, item.data[511:448],
                                 system.golden.current(lines[index])[511:448]));
            end
          end else if (item.rnid == second_peer_id && item.rtid == SECOND_SECOND_TID + index) begin
            late_data[index]++;
          end else begin
            ca_error($sformatf("%s: data to no forward of the case: %s", what, item.text()));
          end
        end
        seen++;
      end

      // The slice's misses, once every P1 snoop is answered
      done_count = 0;
      foreach (steps[line_index]) begin
        done_count += steps[line_index] == STEP_MISS;
      end
      if (done_count == entries) begin
        foreach (lines[line_index]) begin
          ring_op(RING_RD_OWN, lines[line_index], ids[line_index]);
          steps[line_index] = STEP_FILL;
        end
      end

      done_count = 0;
      foreach (steps[line_index]) begin
        done_count += steps[line_index] == STEP_DONE;
      end
      if (done_count == entries) begin
        break;
      end
      cycles(1);
    end

    // Nothing more may follow
    cycles(SECOND_QUIET_CYCLES);
    if (seen != direct_sent.size()) begin
      for (int position = seen; position < direct_sent.size(); position++) begin
        ca_error($sformatf("second Cmp_FwdCode: block sent %s after the last answer",
                           direct_sent[position].text()));
      end
    end
    direct_hand_back();

    // Each entry's messages and answers
    covered          = 0;
    answered_entries = 0;
    foreach (lines[line_index]) begin
      what = $sformatf("second Cmp_FwdCode: entry %0d (line %h)", rtids[line_index],
                       lines[line_index]);
      if (steps[line_index] != STEP_DONE) begin
        ca_error($sformatf("%s: stopped at step %0d of %0d", what, steps[line_index], STEP_DONE));
        continue;
      end
      if (rtids[line_index] >= 0 && rtids[line_index] < 64) begin
        covered |= longint'(1) << rtids[line_index];
      end
      if (!read_whole(ids[line_index], lines[line_index], what)) begin
        continue;
      end
      if (state_of_ring_code(system.ring.results[ids[line_index]].state) != ST_M) begin
        ca_error($sformatf("%s: RD_OWN answered %s, M expected", what,
                           state_name(state_of_ring_code(system.ring.results[ids[line_index]].state))));
      end
      if (first_snoop[line_index] != HOM_RSP_I || late_snoop[line_index] != HOM_RSP_CNFLT) begin
        ca_error($sformatf("%s: P1's snoop answered %s and P2's %s, RspI and RspCnflt expected",
                           what, hom_name(first_snoop[line_index]), hom_name(late_snoop[line_index])));
      end
      if (first_answer[line_index] != HOM_RSP_FWD_I || forwarded[line_index] != 1) begin
        ca_error($sformatf("%s: first Cmp_FwdCode answered %s with %0d data messages, RspFwdI with DataC_M expected",
                           what, hom_name(first_answer[line_index]), forwarded[line_index]));
      end
      if (acks[line_index] != 2 || late_position[line_index] > second_ack_position[line_index]) begin
        ca_error($sformatf("%s: %0d AckCnflt, the second at position %0d and P2's RspCnflt at %0d, 2 with the RspCnflt first expected",
                           what, acks[line_index], second_ack_position[line_index],
                           late_position[line_index]));
      end
      if (second_answer[line_index] != expected_answer || late_data[line_index] != 0) begin
        ca_error($sformatf("%s: answered the second Cmp_FwdCode %s with %0d data messages after the first gave up M, %s expected",
                           what, hom_name(second_answer[line_index]), late_data[line_index],
                           hom_name(expected_answer)));
      end else begin
        answered_entries++;
      end

      // The slice's copy is I
      read_tags(int'(lines[line_index][7:0]), words);
      if (way_holding(words, lines[line_index][39:8]) >= 0) begin
        ca_error($sformatf("%s: way %0d still holds the line in state %0d", what,
                           way_holding(words, lines[line_index][39:8]),
                           words[way_holding(words, lines[line_index][39:8])][34:32]));
      end
    end
    if (covered != (longint'(1) << entries) - 1) begin
      ca_error($sformatf("second Cmp_FwdCode: entries %b held the lines, all %0d expected",
                         covered, entries));
    end
    if (!slice_quiet()) begin
      ca_error("second Cmp_FwdCode: the reference model still holds an open entry or snoop");
    end
    ca_note($sformatf("second Cmp_FwdCode: %0d of %0d entries answered it RspI, gaps %0d to %0d cycles",
                      answered_entries, entries, gaps[0], gaps[entries - 1]));
    $display("FIGURE directed_second_forward_entries %0d", answered_entries);
    settle_defaults();
  endtask
