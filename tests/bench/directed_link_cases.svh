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
  bit        direct_tx_held [4];
  int        direct_tx_burst [4];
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
      direct_tx_held[cls]    = 0;
      direct_tx_burst[cls]   = 0;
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
      if (!direct_tx_held[cls] && direct_tx_avail[cls] + direct_tx_pending[cls] < DIRECT_TX_CREDITS) begin
        credit[cls]            = 1'b1;
        direct_tx_pending[cls] = 1;
      end else if (direct_tx_held[cls] && direct_tx_burst[cls] > 0) begin
        credit[cls]            = 1'b1;
        direct_tx_pending[cls] = 1;
        direct_tx_burst[cls]--;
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
  // The case plays the home and the peers at the link port. P1's RdData
  // snoops the slice before the slice's miss and is ordered behind it at the
  // home, so the home's DataC_E carries force_ack. A late request's SnpData
  // meets the entry after its AckCnflt and gets RspCnflt. The home answers
  // the AckCnflt with Cmp_FwdCode for P1, which takes the line in M, and the
  // entry must send AckCnflt again, after that RspCnflt, because the late
  // snoop is not of the named request (interface datasheet, section 6.5).
  // Once P1's request has completed, the late request is active, and the
  // home answers that AckCnflt with Cmp_FwdCode for it (specification,
  // section 6.6, rules 7 and 8). The entry must answer it RspI with no data,
  // from the I that its first answer left.
  //
  // In second_cmp_fwd_code the late request is P2's. The testbench's home
  // sends P2's request to P1 instead, so it never gives the slice this
  // second Cmp_FwdCode. In same_socket_late_snoop it is a second request of
  // P1 with another rtid, so only the rtid tells the late snoop from the
  // request that the first Cmp_FwdCode names.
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

  task automatic second_forward_pass(string name, int late_peer_id, int line_tag,
                                     output int answered_entries);
    int          entries;
    int          limit;
    int          expected_answer;
    int          expected_acks;
    int          first_peer_id;
    int          seen;
    int          index;
    int          done_count;
    longint      covered;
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
    limit            = bound_of("deadlock_limit", DEADLOCK_LIMIT_CYCLES);
    expected_answer  = bound_of("second_forward_answer", HOM_RSP_I);
    expected_acks    = bound_of("second_forward_acks", SECOND_FORWARD_ACKS);
    answered_entries = 0;
    start(2);
    settle_defaults();
    if (!probes_ready()) begin
      return;
    end
    entries             = system.slice.entries;
    first_peer_id       = first_peer();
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
      lines[line_index]               = line_of(170 + line_index, line_tag);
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
          ca_error($sformatf("%s: block sent %s for no line of the case", name, item.text()));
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

        // AckCnflt: the first lets the late snoop in, the second gets its forward
        if (item.cls == CLS_HOM && item.opcode == HOM_ACK_CNFLT) begin
          acks[index]++;
          if (acks[index] == 1) begin
            direct_send(direct_message(CLS_SNP, SNP_DATA, late_peer_id, late_peer_id,
                                       SECOND_SECOND_TID + index, lines[index]), 0);
            steps[index] = STEP_LATE_SNOOP;
          end else if (acks[index] == 2) begin
            second_ack_position[index] = seen;
            direct_send(direct_forward(rtids[index], lines[index], late_peer_id,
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

        // Answers to the late request: its snoop, then its Cmp_FwdCode
        if (item.cls == CLS_HOM && item.opcode >= HOM_RSP_I && item.opcode <= HOM_RSP_IWB &&
            item.rnid == late_peer_id && item.rtid == SECOND_SECOND_TID + index) begin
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
          what = $sformatf("%s: entry %0d (line %h)", name, rtids[index], lines[index]);
          if (item.rnid == first_peer_id && item.rtid == SECOND_FIRST_TID + index) begin
            forwarded[index]++;
            if (item.opcode != DRS_DATA_M || item.dnid != first_peer_id ||
                item.data !== system.golden.current(lines[index])) begin
              ca_error($sformatf("%s: forward to P1 was DRS opcode %0d to socket %0d with %h.., DataC_M with %h.. expected",
                                 what, item.opcode, item.dnid, item.data[511:448],
                                 system.golden.current(lines[index])[511:448]));
            end
          end else if (item.rnid == late_peer_id && item.rtid == SECOND_SECOND_TID + index) begin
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
        ca_error($sformatf("%s: block sent %s after the last answer", name,
                           direct_sent[position].text()));
      end
    end
    direct_hand_back();

    // Each entry's messages and answers. The AckCnflt count comes first,
    // because an entry that ends without its second AckCnflt also stops
    // the case short of the second Cmp_FwdCode.
    covered = 0;
    foreach (lines[line_index]) begin
      what = $sformatf("%s: entry %0d (line %h)", name, rtids[line_index], lines[line_index]);
      if (steps[line_index] >= STEP_SECOND_ACK &&
          (acks[line_index] != expected_acks ||
           late_position[line_index] > second_ack_position[line_index])) begin
        ca_error($sformatf("%s: %0d AckCnflt, the second at position %0d and the late snoop's %s at %0d, %0d with the RspCnflt first expected",
                           what, acks[line_index], second_ack_position[line_index],
                           hom_name(late_snoop[line_index]), late_position[line_index],
                           expected_acks));
      end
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
        ca_error($sformatf("%s: P1's snoop answered %s and the late one %s, RspI and RspCnflt expected",
                           what, hom_name(first_snoop[line_index]), hom_name(late_snoop[line_index])));
      end
      if (first_answer[line_index] != HOM_RSP_FWD_I || forwarded[line_index] != 1) begin
        ca_error($sformatf("%s: first Cmp_FwdCode answered %s with %0d data messages, RspFwdI with DataC_M expected",
                           what, hom_name(first_answer[line_index]), forwarded[line_index]));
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
      ca_error($sformatf("%s: entries %b held the lines, all %0d expected", name, covered,
                         entries));
    end
    if (!slice_quiet()) begin
      ca_error($sformatf("%s: the reference model still holds an open entry or snoop", name));
    end
    ca_note($sformatf("%s: %0d of %0d entries answered it RspI, gaps %0d to %0d cycles", name,
                      answered_entries, entries, gaps[0], gaps[entries - 1]));
    settle_defaults();
  endtask

  task automatic case_second_cmp_fwd_code();
    int answered_entries;
    second_forward_pass("second Cmp_FwdCode", second_peer(), 210, answered_entries);
    $display("FIGURE directed_second_forward_entries %0d", answered_entries);
  endtask

  task automatic case_same_socket_late_snoop();
    int answered_entries;
    second_forward_pass("late snoop from the named socket", first_peer(), 211,
                        answered_entries);
    $display("FIGURE directed_same_socket_entries %0d", answered_entries);
  endtask

  // ==========================================================================
  // Cmp_FwdInvItoE to an entry that installed M (interface datasheet, 6.5)
  // ==========================================================================
  // A ring WB misses, and P2's SnpInvItoE meets its InvItoE, so the home's
  // Cmp carries force_ack and the entry sends AckCnflt with the line in M.
  // The home answers with Cmp_FwdInvItoE for P3's request. The entry writes
  // the line back as a SnpInvItoE to M would, and its flits must leave as
  // WbMtoI, RspIWb to P3, then the WbIData header.
  //
  // The held form holds HOM credits. The slice spends its last ones on the
  // WB's own messages, and the answers to snoops of absent lines and the
  // requests of misses to other sets fill the HOM queue before the
  // Cmp_FwdInvItoE arrives. A burst of credits then lets exactly those
  // flits out, so WbMtoI and RspIWb wait for a credit while the DRS queue
  // is free. Section 6.9 still sends them ahead of the WbIData header.
  localparam int ITOE_CMP_CYCLES     = 14;
  localparam int ITOE_FORWARD_CYCLES = 31;
  localparam int ITOE_HOME_CYCLES    = 20;
  localparam int ITOE_HOLD_CYCLES    = 40;
  localparam int ITOE_QUIET_CYCLES   = 40;
  localparam int ITOE_SNOOP_TID      = 1;
  localparam int ITOE_FORWARD_TID    = 2;
  localparam int ITOE_DRAIN_TID      = 16;
  localparam int ITOE_FILL_GAP       = 20;

  // Four snoop answers and four requests fill the eight slots of the HOM
  // queue. The snoops go first, because a snoop starts only with two slots
  // free (specification, section 5.3, rule 8).
  localparam int ITOE_FILL_SNOOPS    = 4;
  localparam int ITOE_FILL_MISSES    = 4;

  // Own HOM messages that the slice sends for the WB after the hold starts:
  // InvItoE, RspCnflt and AckCnflt
  localparam int ITOE_HELD_MESSAGES  = 3;

  function automatic string itoe_order(int data_rank);
    string names [$];
    string text;
    names = '{"WbMtoI", "RspIWb"};
    names.insert(data_rank - 1, "WbIData");
    text = names[0];
    for (int index = 1; index < names.size(); index++) begin
      text = {text, ", ", names[index]};
    end
    return text;
  endfunction

  function automatic string itoe_sent(int from, logic [39:0] line, output int count);
    string text;
    text  = "";
    count = 0;
    for (int index = from; index < sent.size(); index++) begin
      if (sent[index].line() != line) begin
        continue;
      end
      if (sent[index].cls == CLS_HOM && sent[index].opcode == HOM_WB_MTOI) begin
        text = {text, either(count > 0, ", ", ""), "WbMtoI"};
        count++;
      end else if (sent[index].cls == CLS_HOM && sent[index].opcode == HOM_RSP_IWB) begin
        text = {text, either(count > 0, ", ", ""), "RspIWb"};
        count++;
      end else if (sent[index].cls == CLS_DRS && sent[index].opcode == DRS_WB_I_DATA) begin
        text = {text, either(count > 0, ", ", ""), "WbIData"};
        count++;
      end
    end
    return either(count > 0, text, "none");
  endfunction

  task automatic itoe_pass(logic [39:0] line, bit held, int set_base, int data_rank,
                           int limit, output bit ordered);
    int          wb_id;
    int          miss_id;
    int          miss_ids [$];
    logic [39:0] miss_lines [$];
    int          first_sent;
    int          seen;
    int          rtid;
    int          acks;
    int          drain_snoops;
    int          drain_answers;
    int          miss_snoops;
    int          count;
    bit          forward_sent;
    bit          wb_header;
    bit          wb_data;
    bit          wb_closed;
    bit          released;
    bit          burst_given;
    bit          wb_started;
    longint      hold_end;
    longint      filled_at;
    longint      quiet_from;
    ca_msg       item;
    ca_msg       reply;
    string       what;
    string       actual;
    string       expected;
    what          = either(held, "Cmp_FwdInvItoE writeback behind held HOM credits",
                           "Cmp_FwdInvItoE writeback");
    ordered       = 0;
    rtid          = -1;
    acks          = 0;
    forward_sent  = 0;
    wb_header     = 0;
    wb_data       = 0;
    wb_closed     = 0;
    released      = !held;
    burst_given   = 0;
    filled_at     = 0;
    wb_started    = 0;
    hold_end      = 0;
    drain_answers = 0;
    miss_snoops   = 0;
    drain(2000);
    direct_take_over();
    first_sent = sent.size();
    seen       = 0;

    // Spend the HOM credits beyond those of the WB on snoops of absent lines
    drain_snoops = 0;
    if (held) begin
      direct_tx_held[CLS_HOM] = 1;
      cycles(2);
      drain_snoops = direct_tx_avail[CLS_HOM] - ITOE_HELD_MESSAGES;
      for (int index = 0; index < drain_snoops; index++) begin
        direct_send(direct_message(CLS_SNP, SNP_DATA, first_peer(), first_peer(),
                                   ITOE_DRAIN_TID + index, line_of(set_base + 8 + index, 412)),
                    0);
      end
    end

    // The home and the peers, cycle by cycle
    quiet_from = 0;
    for (int waited = 0; waited < limit * 4; waited++) begin
      while (seen < direct_sent.size()) begin
        item = direct_sent[seen];
        seen++;

        // Snoops of absent lines, then the WB
        if (item.cls == CLS_HOM && item.rnid == first_peer() && item.rtid >= ITOE_DRAIN_TID &&
            item.line() != line) begin
          drain_answers++;
          continue;
        end

        // Requests of the misses behind, answered from memory
        if (item.cls == CLS_SNP && item.line() != line) begin
          miss_snoops++;
          continue;
        end
        if (item.cls == CLS_HOM && item.opcode == HOM_RD_DATA && item.line() != line) begin
          reply          = direct_message(CLS_DRS, DRS_DATA_E, HOME, system.node, item.rtid,
                                          item.line());
          reply.with_cmp = 1;
          reply.data     = system.golden.current(item.line());
          direct_send(reply, cycle + ITOE_HOME_CYCLES);
          continue;
        end
        if (item.line() != line) begin
          ca_error($sformatf("%s: block sent %s for no line of the case", what, item.text()));
          continue;
        end

        // InvItoE of the WB, met by P2's SnpInvItoE
        if (item.cls == CLS_HOM && item.opcode == HOM_INV_ITOE) begin
          rtid = item.rtid;
          direct_send(direct_message(CLS_SNP, SNP_INV_ITOE, first_peer(), first_peer(),
                                     ITOE_SNOOP_TID, line), 0);
        end

        // P2's RspCnflt: the completion carries force_ack
        if (item.cls == CLS_HOM && item.opcode == HOM_RSP_CNFLT && item.rnid == first_peer()) begin
          reply           = direct_message(CLS_NDR, NDR_CMP, HOME, system.node, rtid, line);
          reply.force_ack = 1;
          direct_send(reply, cycle + ITOE_CMP_CYCLES);
        end

        // AckCnflt: the first gets Cmp_FwdInvItoE for P3
        if (item.cls == CLS_HOM && item.opcode == HOM_ACK_CNFLT) begin
          acks++;
          if (acks == 1 && held) begin
            for (int index = 0; index < ITOE_FILL_SNOOPS; index++) begin
              direct_send(direct_message(CLS_SNP, SNP_DATA, first_peer(), first_peer(),
                                         ITOE_DRAIN_TID + drain_snoops + index,
                                         line_of(set_base + 16 + index, 412)), 0);
            end
            filled_at = cycle + ITOE_FILL_GAP;
          end else if (acks == 1) begin
            reply         = direct_message(CLS_NDR, NDR_CMP_FWD_INV_ITOE, HOME, system.node,
                                           rtid, line);
            reply.fwd_nid = second_peer();
            reply.fwd_tid = ITOE_FORWARD_TID;
            direct_send(reply, cycle + ITOE_FORWARD_CYCLES);
            forward_sent = 1;
          end else begin
            direct_send(direct_message(CLS_NDR, NDR_CMP, HOME, system.node, rtid, line),
                        cycle + ITOE_HOME_CYCLES);
          end
        end

        // The writeback, closed by Cmp once WbMtoI and WbIData are in
        if (item.cls == CLS_HOM && item.opcode == HOM_WB_MTOI) begin
          wb_header = 1;
        end
        if (item.cls == CLS_DRS && item.opcode == DRS_WB_I_DATA) begin
          wb_data = 1;
        end
        if (wb_header && wb_data && !wb_closed) begin
          direct_send(direct_message(CLS_NDR, NDR_CMP, HOME, system.node, rtid, line),
                      cycle + ITOE_HOME_CYCLES);
          wb_closed = 1;
        end
      end

      // Held form: misses behind the snoops, Cmp_FwdInvItoE once every miss
      // has its request queued, then a burst of credits
      if (held && filled_at > 0 && cycle >= filled_at && miss_ids.size() == 0) begin
        for (int index = 0; index < ITOE_FILL_MISSES; index++) begin
          miss_lines.push_back(line_of(set_base + index, 413));
          ring_op(RING_RD, miss_lines[index], miss_id);
          miss_ids.push_back(miss_id);
        end
      end
      if (held && !forward_sent && miss_ids.size() != 0 && miss_snoops == miss_ids.size()) begin
        reply         = direct_message(CLS_NDR, NDR_CMP_FWD_INV_ITOE, HOME, system.node, rtid,
                                       line);
        reply.fwd_nid = second_peer();
        reply.fwd_tid = ITOE_FORWARD_TID;
        direct_send(reply, cycle + 2);
        forward_sent = 1;
        hold_end     = cycle + ITOE_HOLD_CYCLES;
      end
      if (held && !burst_given && forward_sent && cycle >= hold_end) begin
        direct_tx_burst[CLS_HOM] = ITOE_FILL_SNOOPS + ITOE_FILL_MISSES;
        burst_given              = 1;
        hold_end                 = cycle + ITOE_HOLD_CYCLES;
      end
      if (!released && burst_given && cycle >= hold_end) begin
        direct_tx_held[CLS_HOM] = 0;
        released                = 1;
      end

      // The WB, once the snoops ahead are answered
      if (!wb_started && drain_answers >= drain_snoops) begin
        ring_op(RING_WB, line, wb_id);
        wb_started = 1;
      end

      // Done once everything is answered and the port has been quiet
      if (released && wb_closed && direct_idle() && system.ring.idle() && slice_quiet()) begin
        if (quiet_from == 0) begin
          quiet_from = cycle;
        end
        if (cycle - quiet_from >= ITOE_QUIET_CYCLES && seen == direct_sent.size()) begin
          break;
        end
      end else begin
        quiet_from = 0;
      end
      cycles(1);
    end
    direct_tx_held[CLS_HOM] = 0;
    if (quiet_from == 0) begin
      ca_error($sformatf("%s: not finished in %0d cycles (AckCnflt %0d, WbMtoI %0d, WbIData %0d, Cmp %0d)",
                         what, limit * 4, acks, wb_header, wb_data, wb_closed));
    end
    direct_hand_back();

    // The order of the writeback's flits
    expected = itoe_order(data_rank);
    actual   = itoe_sent(first_sent, line, count);
    if (actual != expected) begin
      ca_error($sformatf("%s: line %h sent %s, %s expected", what, line, actual, expected));
    end else begin
      ordered = 1;
    end

    // RspIWb names P3's request
    for (int index = first_sent; index < sent.size(); index++) begin
      if (sent[index].cls == CLS_HOM && sent[index].opcode == HOM_RSP_IWB &&
          sent[index].line() == line) begin
        if (sent[index].rnid != second_peer() || sent[index].rtid != ITOE_FORWARD_TID) begin
          ca_error($sformatf("%s: RspIWb names socket %0d tid %0d, %0d and %0d expected", what,
                             sent[index].rnid, sent[index].rtid, second_peer(),
                             ITOE_FORWARD_TID));
        end
      end
    end
    if (acks != 1) begin
      ca_error($sformatf("%s: %0d AckCnflt, 1 expected", what, acks));
    end
    foreach (miss_ids[index]) begin
      void'(read_whole(miss_ids[index], miss_lines[index], what));
    end
    ca_note($sformatf("%s: entry %0d sent %s, %0d HOM credits spent ahead", what, rtid, actual,
                      drain_snoops));
  endtask

  task automatic case_fwd_itoe_writeback_order();
    bit ordered;
    start(1);
    settle_defaults();
    itoe_pass(line_of(180, 411), 0, 190, bound_of("writeback_data_rank", WRITEBACK_DATA_RANK),
              bound_of("deadlock_limit", DEADLOCK_LIMIT_CYCLES), ordered);
    $display("FIGURE directed_fwd_itoe_ordered %0d", ordered);
    settle_defaults();
  endtask

  task automatic case_fwd_itoe_writeback_held();
    bit ordered;
    start(1);
    settle_defaults();
    itoe_pass(line_of(181, 411), 1, 200, bound_of("writeback_data_rank", WRITEBACK_DATA_RANK),
              bound_of("deadlock_limit", DEADLOCK_LIMIT_CYCLES), ordered);
    $display("FIGURE directed_fwd_itoe_held_ordered %0d", ordered);
    settle_defaults();
  endtask

  // ==========================================================================
  // Cmp_Fwd answer from M behind held HOM credits (interface datasheet, 6.9)
  // ==========================================================================
  // A ring RD_OWN misses, and the home's DataC_E with the completion and
  // force_ack installs the line in M, so the entry sends AckCnflt. HOM
  // credits are held, and the answers to snoops of absent lines and the
  // requests of misses to other sets fill the HOM queue. The home then
  // answers the AckCnflt with Cmp_FwdCode or Cmp_FwdInvOwn for P1's request,
  // and a burst of credits lets exactly the queued flits out. The RspFwdI
  // must still leave ahead of the DataC_M header to P1.
  localparam int FWD_HOME_CYCLES     = 18;
  localparam int FWD_HOLD_CYCLES     = 40;
  localparam int FWD_QUIET_CYCLES    = 40;
  localparam int FWD_FORWARD_TID     = 3;
  localparam int FWD_DRAIN_TID       = 24;

  // Own HOM messages of the RD_OWN after the hold starts: RdInvOwn and
  // AckCnflt
  localparam int FWD_HELD_MESSAGES   = 2;

  function automatic string forward_order(int data_rank);
    string names [$];
    string text;
    names = '{"RspFwdI"};
    names.insert(data_rank - 1, "DataC_M");
    text = names[0];
    for (int index = 1; index < names.size(); index++) begin
      text = {text, ", ", names[index]};
    end
    return text;
  endfunction

  function automatic string forward_sent_order(int from, logic [39:0] line);
    string text;
    int    count;
    text  = "";
    count = 0;
    for (int index = from; index < sent.size(); index++) begin
      if (sent[index].line() != line) begin
        continue;
      end
      if (sent[index].cls == CLS_HOM && sent[index].opcode == HOM_RSP_FWD_I) begin
        text = {text, either(count > 0, ", ", ""), "RspFwdI"};
        count++;
      end else if (sent[index].cls == CLS_DRS && sent[index].opcode == DRS_DATA_M) begin
        text = {text, either(count > 0, ", ", ""), "DataC_M"};
        count++;
      end
    end
    return either(count > 0, text, "none");
  endfunction

  task automatic forward_pass(int forward_opcode, logic [39:0] line, int set_base,
                              int data_rank, int limit, output bit ordered);
    int          id;
    int          miss_id;
    int          miss_ids [$];
    logic [39:0] miss_lines [$];
    int          first_sent;
    int          seen;
    int          rtid;
    int          acks;
    int          drain_snoops;
    int          drain_answers;
    int          miss_snoops;
    bit          started;
    bit          filling;
    bit          forward_sent;
    bit          burst_given;
    bit          released;
    longint      hold_end;
    longint      quiet_from;
    ca_msg       item;
    ca_msg       reply;
    string       what;
    string       actual;
    string       expected;
    what          = $sformatf("%s answer from M behind held HOM credits",
                              forward_opcode == NDR_CMP_FWD_CODE ? "Cmp_FwdCode" : "Cmp_FwdInvOwn");
    ordered       = 0;
    rtid          = -1;
    acks          = 0;
    started       = 0;
    filling       = 0;
    forward_sent  = 0;
    burst_given   = 0;
    released      = 0;
    hold_end      = 0;
    drain_answers = 0;
    miss_snoops   = 0;
    drain(2000);
    direct_take_over();
    first_sent = sent.size();
    seen       = 0;

    // Spend the HOM credits beyond those of the RD_OWN on snoops of absent lines
    direct_tx_held[CLS_HOM] = 1;
    cycles(2);
    drain_snoops = direct_tx_avail[CLS_HOM] - FWD_HELD_MESSAGES;
    for (int index = 0; index < drain_snoops; index++) begin
      direct_send(direct_message(CLS_SNP, SNP_DATA, second_peer(), second_peer(),
                                 FWD_DRAIN_TID + index, line_of(set_base + 8 + index, 432)),
                  0);
    end

    // The home and the peers, cycle by cycle
    quiet_from = 0;
    for (int waited = 0; waited < limit * 4; waited++) begin
      while (seen < direct_sent.size()) begin
        item = direct_sent[seen];
        seen++;

        // Answers to snoops of absent lines
        if (item.cls == CLS_HOM && item.rnid == second_peer() && item.line() != line) begin
          drain_answers++;
          continue;
        end

        // Requests of the misses behind, answered from memory
        if (item.cls == CLS_SNP && item.line() != line) begin
          miss_snoops++;
          continue;
        end
        if (item.cls == CLS_HOM && item.opcode == HOM_RD_DATA && item.line() != line) begin
          reply          = direct_message(CLS_DRS, DRS_DATA_E, HOME, system.node, item.rtid,
                                          item.line());
          reply.with_cmp = 1;
          reply.data     = system.golden.current(item.line());
          direct_send(reply, cycle + FWD_HOME_CYCLES);
          continue;
        end
        if (item.line() != line) begin
          ca_error($sformatf("%s: block sent %s for no line of the case", what, item.text()));
          continue;
        end

        // RdInvOwn: DataC_E with the completion and force_ack
        if (item.cls == CLS_HOM && item.opcode == HOM_RD_INV_OWN) begin
          rtid            = item.rtid;
          reply           = direct_message(CLS_DRS, DRS_DATA_E, HOME, system.node, rtid, line);
          reply.with_cmp  = 1;
          reply.force_ack = 1;
          reply.data      = system.golden.current(line);
          direct_send(reply, cycle + FWD_HOME_CYCLES);
        end

        // AckCnflt: the queue is filled before the Cmp_Fwd message
        if (item.cls == CLS_HOM && item.opcode == HOM_ACK_CNFLT) begin
          acks++;
          if (acks == 1) begin
            for (int index = 0; index < ITOE_FILL_SNOOPS; index++) begin
              direct_send(direct_message(CLS_SNP, SNP_DATA, second_peer(), second_peer(),
                                         FWD_DRAIN_TID + drain_snoops + index,
                                         line_of(set_base + 16 + index, 432)), 0);
            end
            filling  = 1;
            hold_end = cycle + ITOE_FILL_GAP;
          end else begin
            direct_send(direct_message(CLS_NDR, NDR_CMP, HOME, system.node, rtid, line),
                        cycle + FWD_HOME_CYCLES);
          end
        end
      end

      // Misses behind the snoops, the Cmp_Fwd message once every miss has its
      // request queued, then a burst of credits
      if (filling && cycle >= hold_end && miss_ids.size() == 0) begin
        for (int index = 0; index < ITOE_FILL_MISSES; index++) begin
          miss_lines.push_back(line_of(set_base + index, 433));
          ring_op(RING_RD, miss_lines[index], miss_id);
          miss_ids.push_back(miss_id);
        end
      end
      if (!forward_sent && miss_ids.size() != 0 && miss_snoops == miss_ids.size()) begin
        reply         = direct_message(CLS_NDR, forward_opcode, HOME, system.node, rtid, line);
        reply.fwd_nid = first_peer();
        reply.fwd_tid = FWD_FORWARD_TID;
        direct_send(reply, cycle + 2);
        forward_sent = 1;
        hold_end     = cycle + FWD_HOLD_CYCLES;
      end
      if (!burst_given && forward_sent && cycle >= hold_end) begin
        direct_tx_burst[CLS_HOM] = ITOE_FILL_SNOOPS + ITOE_FILL_MISSES;
        burst_given              = 1;
        hold_end                 = cycle + FWD_HOLD_CYCLES;
      end
      if (!released && burst_given && cycle >= hold_end) begin
        direct_tx_held[CLS_HOM] = 0;
        released                = 1;
      end

      // The RD_OWN, once the snoops ahead are answered
      if (!started && drain_answers >= drain_snoops) begin
        ring_op(RING_RD_OWN, line, id);
        started = 1;
      end

      // Done once everything is answered and the port has been quiet
      if (released && direct_idle() && system.ring.idle() && slice_quiet()) begin
        if (quiet_from == 0) begin
          quiet_from = cycle;
        end
        if (cycle - quiet_from >= FWD_QUIET_CYCLES && seen == direct_sent.size()) begin
          break;
        end
      end else begin
        quiet_from = 0;
      end
      cycles(1);
    end
    direct_tx_held[CLS_HOM] = 0;
    if (quiet_from == 0) begin
      ca_error($sformatf("%s: not finished in %0d cycles (AckCnflt %0d, Cmp_Fwd %0d)",
                         what, limit * 4, acks, forward_sent));
    end
    direct_hand_back();

    // The answer's flits, and the request that they name
    expected = forward_order(data_rank);
    actual   = forward_sent_order(first_sent, line);
    if (actual != expected) begin
      ca_error($sformatf("%s: line %h sent %s, %s expected", what, line, actual, expected));
    end else begin
      ordered = 1;
    end
    for (int index = first_sent; index < sent.size(); index++) begin
      if (sent[index].line() == line &&
          (sent[index].cls == CLS_HOM && sent[index].opcode == HOM_RSP_FWD_I ||
           sent[index].cls == CLS_DRS && sent[index].opcode == DRS_DATA_M) &&
          (sent[index].rnid != first_peer() || sent[index].rtid != FWD_FORWARD_TID)) begin
        ca_error($sformatf("%s: %s names socket %0d tid %0d, %0d and %0d expected", what,
                           sent[index].text(), sent[index].rnid, sent[index].rtid, first_peer(),
                           FWD_FORWARD_TID));
      end
    end
    if (acks != 1) begin
      ca_error($sformatf("%s: %0d AckCnflt, 1 expected", what, acks));
    end
    void'(read_whole(id, line, what));
    foreach (miss_ids[index]) begin
      void'(read_whole(miss_ids[index], miss_lines[index], what));
    end
    ca_note($sformatf("%s: entry %0d sent %s, %0d HOM credits spent ahead", what, rtid, actual,
                      drain_snoops));
  endtask

  task automatic case_fwd_answer_held();
    int limit;
    int data_rank;
    int ordered_kinds;
    bit ordered;
    limit     = bound_of("deadlock_limit", DEADLOCK_LIMIT_CYCLES);
    data_rank = bound_of("forward_data_rank", FORWARD_DATA_RANK);
    start(1);
    settle_defaults();
    forward_pass(NDR_CMP_FWD_CODE, line_of(182, 431), 220, data_rank, limit, ordered);
    ordered_kinds = ordered;
    forward_pass(NDR_CMP_FWD_INV_OWN, line_of(183, 431), 230, data_rank, limit, ordered);
    ordered_kinds += ordered;
    $display("FIGURE directed_fwd_answer_ordered_kinds %0d", ordered_kinds);
    settle_defaults();
  endtask

  // ==========================================================================
  // Snoop replayed for a tag error beside a fill (interface datasheet, 7.2)
  // ==========================================================================
  // A stuck bit in way 3 of the set makes every lookup of the set find a
  // correctable tag error, which does not act and is replayed. A ring RD
  // misses, the home's DataC_E with the completion and without force_ack
  // is sampled at D, ten edges after the RdData, and a peer's SnpData to the
  // line is sampled at D + offset. Either the snoop gets RspCnflt ahead of
  // the entry's AckCnflt, or it is answered from the filled line and the
  // entry sends no AckCnflt. The link takes one flit a cycle, so the offsets
  // that fall on the DRS message are replaced by the first edge after it.
  // The home answers AckCnflt at once or after a delay, which ends the entry
  // before or after the replayed snoop.
  localparam int REPLAY_DATA_CYCLES  = 10;
  localparam int REPLAY_FIRST_OFFSET = -8;
  localparam int REPLAY_LAST_OFFSET  = 3;
  localparam int REPLAY_WAY          = 3;
  localparam int REPLAY_BIT          = 5;
  localparam int REPLAY_FIRST_SET    = 64;
  localparam int REPLAY_SNOOP_TID    = 40;
  localparam int REPLAY_ACK_CYCLES [2] = '{1, 10};
  localparam int REPLAY_QUIET_CYCLES = 40;

  task automatic replay_offset(int offset, int ack_index, int answer_rank, int limit,
                               output bit ordered);
    int          set;
    int          id;
    int          tid;
    int          rtid;
    int          acks;
    int          first_sent;
    int          seen;
    int          answer_position;
    int          ack_position;
    int          answer;
    int          placed;
    bit          legal;
    longint      quiet_from;
    logic [39:0] line;
    ca_msg       item;
    ca_msg       data;
    ca_msg       snoop;
    string       what;
    string       expectation;
    set     = REPLAY_FIRST_SET + offset - REPLAY_FIRST_OFFSET +
              ack_index * (REPLAY_LAST_OFFSET - REPLAY_FIRST_OFFSET + 1);
    line    = line_of(set, 420);
    tid     = REPLAY_SNOOP_TID + offset - REPLAY_FIRST_OFFSET;
    what    = $sformatf("replayed snoop at D%s%0d, Cmp %0d cycles after AckCnflt",
                        either(offset < 0, "", "+"), offset, REPLAY_ACK_CYCLES[ack_index]);
    ordered = 0;
    rtid    = -1;
    acks    = 0;
    data    = null;
    snoop   = null;

    // Stuck tag bit in the line's set
    cfg_write(REG_INJECT_SET, set);
    cfg_write(REG_INJECT_CTRL, 1 | (REPLAY_WAY << 3) | (REPLAY_BIT << 8));
    drain(2000);
    direct_take_over();
    first_sent = sent.size();
    seen       = 0;
    ring_op(RING_RD, line, id);

    // The home and the peer, cycle by cycle
    quiet_from = 0;
    for (int waited = 0; waited < limit * 4; waited++) begin
      while (seen < direct_sent.size()) begin
        item = direct_sent[seen];
        seen++;
        if (item.line() != line) begin
          ca_error($sformatf("%s: block sent %s for no line of the case", what, item.text()));
          continue;
        end

        // RdData: the fill at D and the snoop at D + offset
        if (item.cls == CLS_HOM && item.opcode == HOM_RD_DATA) begin
          rtid          = item.rtid;
          data          = direct_message(CLS_DRS, DRS_DATA_E, HOME, system.node, rtid, line);
          data.with_cmp = 1;
          data.data     = system.golden.current(line);
          direct_send(data, item.t_first + REPLAY_DATA_CYCLES);
          snoop = direct_message(CLS_SNP, SNP_DATA, first_peer(), first_peer(), tid, line);
          direct_send(snoop, item.t_first + REPLAY_DATA_CYCLES + offset);
        end

        // AckCnflt, answered with Cmp
        if (item.cls == CLS_HOM && item.opcode == HOM_ACK_CNFLT) begin
          acks++;
          direct_send(direct_message(CLS_NDR, NDR_CMP, HOME, system.node, rtid, line),
                      cycle + REPLAY_ACK_CYCLES[ack_index]);
        end
      end

      if (snoop != null && system.ring.done(id) && direct_idle() && slice_quiet() &&
          response_position(first_peer(), tid, line, first_sent) >= 0) begin
        if (quiet_from == 0) begin
          quiet_from = cycle;
        end
        if (cycle - quiet_from >= REPLAY_QUIET_CYCLES && seen == direct_sent.size()) begin
          break;
        end
      end else begin
        quiet_from = 0;
      end
      cycles(1);
    end
    if (quiet_from == 0) begin
      ca_error($sformatf("%s: not finished in %0d cycles", what, limit * 4));
    end
    direct_hand_back();

    // Injection off, and its counts cleared
    cfg_write(REG_INJECT_CTRL, 0);
    cfg_write(REG_TAG_CE_COUNT, 0);
    if (data == null || snoop == null) begin
      ca_error($sformatf("%s: the miss sent no RdData", what));
      return;
    end
    placed = int'(snoop.t_first - data.t_first);
    if (placed != offset) begin
      ca_error($sformatf("%s: snoop placed at D%s%0d", what, either(placed < 0, "", "+"), placed));
    end
    void'(read_whole(id, line, what));

    // RspCnflt ahead of the AckCnflt, or no AckCnflt
    answer_position = response_position(first_peer(), tid, line, first_sent);
    ack_position    = sent_find(first_sent, CLS_HOM, HOM_ACK_CNFLT, line);
    answer          = answer_position >= 0 ? sent[answer_position].opcode : -1;
    if (answer_rank == 1) begin
      legal       = ack_position < 0 ? answer >= 0 && answer != HOM_RSP_CNFLT
                                     : answer == HOM_RSP_CNFLT && answer_position < ack_position;
      expectation = "RspCnflt ahead of the AckCnflt, or no AckCnflt";
    end else begin
      legal       = ack_position >= 0 && answer_position > ack_position;
      expectation = "the AckCnflt ahead of the snoop's answer";
    end
    if (!legal) begin
      ca_error($sformatf("%s: snoop answered %s at %0d, AckCnflt at %0d (edges from D), %s expected",
                         what, hom_name(answer),
                         answer_position >= 0 ? int'(sent[answer_position].t_first - data.t_first) : -1,
                         ack_position >= 0 ? int'(sent[ack_position].t_first - data.t_first) : -1,
                         expectation));
    end else begin
      ordered = 1;
    end
    ca_note($sformatf("%s: entry %0d, snoop answered %s, %0d AckCnflt", what, rtid,
                      hom_name(answer), acks));
  endtask

  task automatic case_replayed_snoop_conflict();
    int limit;
    int answer_rank;
    int ordered_offsets;
    bit ordered;
    limit       = bound_of("deadlock_limit", DEADLOCK_LIMIT_CYCLES);
    answer_rank = bound_of("conflict_answer_rank", CONFLICT_ANSWER_RANK);
    start(2);
    settle_defaults();
    ordered_offsets = 0;
    foreach (REPLAY_ACK_CYCLES[ack_index]) begin
      for (int offset = REPLAY_FIRST_OFFSET; offset <= REPLAY_LAST_OFFSET; offset++) begin
        if (offset >= 0 && offset < REPLAY_LAST_OFFSET) begin
          continue;
        end
        replay_offset(offset, ack_index, answer_rank, limit, ordered);
        ordered_offsets += ordered;
      end
    end
    $display("FIGURE directed_replayed_snoop_ordered_offsets %0d", ordered_offsets);
    settle_defaults();
  endtask
