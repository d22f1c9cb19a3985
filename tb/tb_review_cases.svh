// ============================================================================
// tb_review_cases.svh  Directed cases of the design review findings
// ============================================================================

  // ==========================================================================
  // Link log
  // ==========================================================================
  // Header flits in both directions while a case watches the link. They are
  // read at the falling edge and stamped with the rising edge that samples
  // them, the same count as ca_now.
  ca_msg review_sent  [$];
  ca_msg review_taken [$];
  bit    review_watch = 0;
  int    review_tx_beats = 0;
  int    review_rx_beats = 0;

  always @(negedge clk) begin : review_monitor
    ca_msg item;
    if (rst_n !== 1'b1) begin
      review_tx_beats = 0;
      review_rx_beats = 0;
    end else begin
      if (lnk_tx_valid === 1'b1) begin
        if (review_tx_beats > 0) begin
          review_tx_beats--;
        end else begin
          if (lnk_tx_class == 2'(CLS_DRS)) begin
            review_tx_beats = 2;
          end
          if (review_watch) begin
            item = new();
            item.unpack(int'(lnk_tx_class), lnk_tx_flit);
            item.t_first = cycle + 1;
            review_sent.push_back(item);
          end
        end
      end
      if (next_rx_valid === 1'b1 && !quiet) begin
        if (review_rx_beats > 0) begin
          review_rx_beats--;
        end else begin
          if (next_rx_class == 2'(CLS_DRS)) begin
            review_rx_beats = 2;
          end
          if (review_watch) begin
            item = new();
            item.unpack(int'(next_rx_class), next_rx_flit);
            item.t_first = cycle + 1;
            review_taken.push_back(item);
          end
        end
      end
    end
  end

  function automatic void review_clear();
    review_sent.delete();
    review_taken.delete();
  endfunction

  function automatic int review_size(bit sent);
    return sent ? review_sent.size() : review_taken.size();
  endfunction

  function automatic ca_msg review_at(bit sent, int index);
    return sent ? review_sent[index] : review_taken[index];
  endfunction

  // First header from position 'from' on that matches; -1 matches any
  // opcode, rnid or rtid
  function automatic int review_find(bit sent, int from, int cls, int opcode, logic [39:0] line,
                                     int rnid = -1, int rtid = -1);
    ca_msg item;
    for (int index = from < 0 ? 0 : from; index < review_size(sent); index++) begin
      item = review_at(sent, index);
      if (item.cls == cls && (opcode < 0 || item.opcode == opcode) && item.line() == line &&
          (rnid < 0 || item.rnid == rnid) && (rtid < 0 || item.rtid == rtid)) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic int review_count(bit sent, int cls, int opcode, logic [39:0] line,
                                      int rnid = -1, int rtid = -1);
    int count;
    int index;
    count = 0;
    index = review_find(sent, 0, cls, opcode, line, rnid, rtid);
    while (index >= 0) begin
      count++;
      index = review_find(sent, index + 1, cls, opcode, line, rnid, rtid);
    end
    return count;
  endfunction

  function automatic longint review_time(bit sent, int index);
    return index < 0 ? -1 : review_at(sent, index).t_first;
  endfunction

  // The first answer to the slice on the line after the snoop of request
  // (rnid, rtid) arrived is a Cmp_Fwd message that names that request
  function automatic bit review_named(logic [39:0] line, int rnid, int rtid, longint t_answer);
    int     snoop;
    longint t_from;
    ca_msg  item;
    snoop  = review_find(0, 0, CLS_SNP, -1, line, rnid, rtid);
    t_from = snoop < 0 ? t_answer : review_taken[snoop].t_first;
    foreach (review_taken[index]) begin
      item = review_taken[index];
      if (item.cls == CLS_NDR && item.line() == line && item.t_first >= t_from) begin
        return item.opcode != NDR_CMP && item.fwd_nid == rnid && item.fwd_tid == rtid;
      end
    end
    return 0;
  endfunction

  // Every RspCnflt that the slice sends on a line after its first AckCnflt
  // there is followed by another AckCnflt, unless the answer that the entry
  // waited for named the snoop's own request. Returns the number of such
  // RspCnflt.
  function automatic int review_reack(logic [39:0] line, string what);
    int first_ack;
    int late;
    ca_msg item;
    first_ack = review_find(1, 0, CLS_HOM, HOM_ACK_CNFLT, line);
    late      = 0;
    if (first_ack < 0) begin
      return 0;
    end
    for (int index = first_ack + 1; index < review_sent.size(); index++) begin
      item = review_sent[index];
      if (item.cls == CLS_HOM && item.opcode == HOM_RSP_CNFLT && item.line() == line) begin
        late++;
        if (review_find(1, index + 1, CLS_HOM, HOM_ACK_CNFLT, line) < 0 &&
            !review_named(line, item.rnid, item.rtid, item.t_first)) begin
          ca_error($sformatf("%s: RspCnflt to socket %0d rtid %0d at %0d after the AckCnflt of line %h, and no AckCnflt followed",
                             what, item.rnid, item.rtid, item.t_first, line));
        end
      end
    end
    return late;
  endfunction

  // Answers to the snoop of request (rnid, rtid), that is, those sent
  // before a Cmp_Fwd message naming the request reached the slice
  function automatic int review_answers(logic [39:0] line, int rnid, int rtid);
    longint t_named;
    int     count;
    ca_msg  item;
    t_named = -1;
    foreach (review_taken[index]) begin
      item = review_taken[index];
      if (t_named < 0 && item.cls == CLS_NDR && item.opcode != NDR_CMP && item.line() == line &&
          item.fwd_nid == rnid && item.fwd_tid == rtid) begin
        t_named = item.t_first;
      end
    end
    count = 0;
    foreach (review_sent[index]) begin
      item = review_sent[index];
      if (item.cls == CLS_HOM && item.opcode >= HOM_RSP_I && item.opcode <= HOM_RSP_IWB &&
          item.line() == line && item.rnid == rnid && item.rtid == rtid &&
          (t_named < 0 || item.t_first <= t_named)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int third_peer();
    for (int socket = 0; socket < 4; socket++) begin
      if (socket != system.node && socket != first_peer() && socket != second_peer()) begin
        return socket;
      end
    end
    return -1;
  endfunction

  task automatic review_wait_request(logic [39:0] line, output ca_entry entry);
    int waited;
    waited = 0;
    while (!system.slice.request_out(line) && waited < 400) begin
      cycles(1);
      waited++;
    end
    entry = system.slice.open_miss(line);
    if (entry == null) begin
      ca_error($sformatf("no home request for line %h within 400 cycles", line));
    end
  endtask

  task automatic review_wait_response(longint key, int limit);
    int waited;
    waited = 0;
    while (!system.slice.last_response.exists(key) && waited < limit) begin
      cycles(1);
      waited++;
    end
  endtask

  function automatic int review_response(longint key);
    return system.slice.last_response.exists(key) ? system.slice.last_response[key] : -1;
  endfunction

  // ==========================================================================
  // V1: a third requester after the AckCnflt
  // ==========================================================================
  // B's snoop meets the miss. C's snoop is held in the link until the slice
  // has sent AckCnflt, which reaches the home 40 cycles late, so C's snoop
  // meets the entry while it waits for the answer. C's request reaches the
  // home only after the second AckCnflt.
  task automatic review_third_requester(bit invitoe);
    int          b;
    int          c;
    int          b_tid;
    int          c_tid;
    int          id;
    int          waited;
    int          first_ack;
    int          first_fwd;
    int          second_fwd;
    int          index;
    int          wb_rtid;
    int          misses_before;
    logic [39:0] line;
    ca_entry     entry;
    string       what;
    b    = first_peer();
    c    = second_peer();
    line = line_of(48 + invitoe, 700);
    what = "V1 (Cmp_FwdInvOwn)";
    if (invitoe) begin
      what = "V1 (Cmp_FwdInvItoE)";
    end
    review_clear();
    review_watch = 1;
    system.fixed_round_trip = 1;
    system.slice_round_trip = 60;

    ring_op(RING_RD_OWN, line, id);
    review_wait_request(line, entry);
    cycles(12);
    void'(system.peers[b].issue(line, invitoe ? HOM_INV_ITOE : HOM_RD_INV_OWN));
    b_tid = peer_tid(b, line);
    review_wait_response(message_key(b, b_tid, line), 200);
    system.link.hold_snoops(line);
    system.peer_request_lag = 250;
    void'(system.peers[c].issue(line, HOM_RD_INV_OWN));
    system.peer_request_lag = 0;
    c_tid = peer_tid(c, line);
    system.slice_home_lag = 40;
    waited = 0;
    while (entry != null && !entry.ack_sent && waited < 400) begin
      cycles(1);
      waited++;
    end
    system.link.release_snoops(line);
    drain(6000);
    system.slice_home_lag   = 0;
    system.fixed_round_trip = 0;
    system.slice_round_trip = 40;
    expect_register(REG_STATUS, 3, $sformatf("%s: STATUS after the entry", what));

    // The snoops of B and C both met the entry, C's after the AckCnflt
    first_ack = review_find(1, 0, CLS_HOM, HOM_ACK_CNFLT, line);
    index     = review_find(1, 0, CLS_HOM, HOM_RSP_CNFLT, line, c, c_tid);
    if (review_response(message_key(b, b_tid, line)) != HOM_RSP_CNFLT || index < first_ack ||
        first_ack < 0) begin
      ca_error($sformatf("%s: case not reached, B answered %s, C's RspCnflt at %0d, first AckCnflt at %0d",
                         what, hom_name(review_response(message_key(b, b_tid, line))),
                         review_time(1, index), review_time(1, first_ack)));
      review_watch = 0;
      return;
    end

    // First answer names B: forwarded from the filled M, then AckCnflt again
    first_fwd  = review_find(0, 0, CLS_NDR, -1, line);
    second_fwd = first_fwd < 0 ? -1 : review_find(0, first_fwd + 1, CLS_NDR, -1, line);
    while (second_fwd >= 0 && review_taken[second_fwd].opcode == NDR_CMP) begin
      second_fwd = review_find(0, second_fwd + 1, CLS_NDR, -1, line);
    end
    if (first_fwd < 0 || review_taken[first_fwd].opcode == NDR_CMP ||
        review_taken[first_fwd].fwd_nid != b || review_taken[first_fwd].fwd_tid != b_tid) begin
      ca_error($sformatf("%s: the home's first answer did not name B", what));
      review_watch = 0;
      return;
    end
    if (!invitoe) begin
      if (review_count(1, CLS_DRS, DRS_DATA_M, line, b, b_tid) != 1 ||
          review_count(1, CLS_HOM, HOM_RSP_FWD_I, line, b, b_tid) != 1) begin
        ca_error($sformatf("%s: Cmp_FwdInvOwn to a line filled in M did not give one DataC_M and one RspFwdI to B",
                           what));
      end
    end else begin
      index = review_find(1, 0, CLS_HOM, HOM_WB_MTOI, line);
      if (index < 0 || review_find(1, index, CLS_HOM, HOM_RSP_IWB, line, b, b_tid) < 0 ||
          review_find(1, index, CLS_DRS, DRS_WB_I_DATA, line) < 0) begin
        ca_error($sformatf("%s: Cmp_FwdInvItoE to a line filled in M did not give WbMtoI, RspIWb and WbIData",
                           what));
      end else begin
        wb_rtid = review_sent[index].rtid;
        index   = review_find(0, 0, CLS_NDR, NDR_CMP, line, -1, wb_rtid);
        if (index < 0 || review_time(1, review_find(1, first_ack + 1, CLS_HOM, HOM_ACK_CNFLT, line)) <=
                         review_time(0, index)) begin
          ca_error($sformatf("%s: second AckCnflt at %0d, before the writeback's Cmp at %0d", what,
                             review_time(1, review_find(1, first_ack + 1, CLS_HOM, HOM_ACK_CNFLT, line)),
                             review_time(0, index)));
        end
      end
    end

    // Exactly one more AckCnflt between the two answers, and none after
    if (second_fwd < 0) begin
      ca_error($sformatf("%s: no second Cmp_Fwd answer reached the entry", what));
    end else begin
      index = review_count(1, CLS_HOM, HOM_ACK_CNFLT, line, -1, entry.rtid);
      if (index != 2 || review_time(1, review_find(1, first_ack + 1, CLS_HOM, HOM_ACK_CNFLT, line)) <=
                        review_time(0, first_fwd) ||
          review_time(1, review_find(1, first_ack + 1, CLS_HOM, HOM_ACK_CNFLT, line)) >=
          review_time(0, second_fwd)) begin
        ca_error($sformatf("%s: %0d AckCnflt of rtid %0d, two expected, the second between the answers at %0d and %0d",
                           what, index, entry.rtid, review_time(0, first_fwd),
                           review_time(0, second_fwd)));
      end

      // The later answer, naming C, is given from I with no data
      if (review_taken[second_fwd].fwd_nid != c || review_taken[second_fwd].fwd_tid != c_tid) begin
        ca_error($sformatf("%s: the second answer named socket %0d rtid %0d, not C", what,
                           review_taken[second_fwd].fwd_nid, review_taken[second_fwd].fwd_tid));
      end else if (review_find(1, 0, CLS_HOM, HOM_RSP_I, line, c, c_tid) <
                   review_find(1, 0, CLS_HOM, HOM_RSP_CNFLT, line, c, c_tid) ||
                   review_count(1, CLS_DRS, -1, line, c, c_tid) != 0) begin
        ca_error($sformatf("%s: the later Cmp_Fwd naming C was not answered RspI without data", what));
      end
    end
    void'(review_reack(line, what));
    review_watch = 0;

    // The slice holds no copy
    misses_before = system.slice.misses;
    ring_and_wait(RING_RD, line);
    if (system.slice.misses != misses_before + 1) begin
      ca_error($sformatf("%s: ring RD after both forwards did not miss", what));
    end
    drain(3000);
    ca_note($sformatf("%s: second AckCnflt sent, later answer RspI with no data", what));
  endtask

  // ==========================================================================
  // V5: a snoop held on the fill while the entry waits for its answer
  // ==========================================================================
  task automatic review_held_on_fill(int offset, output int second_ack);
    int          b;
    int          c;
    int          b_tid;
    int          c_tid;
    int          id;
    int          first_ack;
    int          cnflt;
    longint      t_header;
    logic [39:0] line;
    ca_entry     entry;
    string       what;
    b    = first_peer();
    c    = second_peer();
    line = line_of(52 + offset + 2, 701);
    what = $sformatf("V5 offset %0d", offset);
    review_clear();
    review_watch = 1;
    system.fixed_round_trip = 1;
    system.slice_round_trip = 60;

    ring_op(RING_RD_OWN, line, id);
    review_wait_request(line, entry);
    t_header = entry.t_request + 58;
    cycles(12);
    void'(system.peers[b].issue(line, HOM_RD_INV_OWN));
    b_tid = peer_tid(b, line);
    review_wait_response(message_key(b, b_tid, line), 200);
    system.snoop_at = t_header + offset;
    system.peer_request_lag = 250;
    void'(system.peers[c].issue(line, HOM_RD_INV_OWN));
    system.peer_request_lag = 0;
    c_tid = peer_tid(c, line);
    system.slice_home_lag = 40;
    drain(6000);
    system.slice_home_lag   = 0;
    system.fixed_round_trip = 0;
    system.slice_round_trip = 40;
    expect_register(REG_STATUS, 3, $sformatf("%s: STATUS after the entry", what));

    // C gets RspCnflt and nothing from the filled line
    cnflt     = review_find(1, 0, CLS_HOM, HOM_RSP_CNFLT, line, c, c_tid);
    first_ack = review_find(1, 0, CLS_HOM, HOM_ACK_CNFLT, line);
    if (review_response(message_key(b, b_tid, line)) != HOM_RSP_CNFLT) begin
      ca_error($sformatf("%s: case not reached, B's snoop answered %s", what,
                         hom_name(review_response(message_key(b, b_tid, line)))));
    end
    if (cnflt < 0 || review_count(1, CLS_HOM, HOM_RSP_FWD_I, line, c, c_tid) +
                     review_count(1, CLS_HOM, HOM_RSP_FWD_S, line, c, c_tid) != 0) begin
      ca_error($sformatf("%s: C's snoop answered %s, RspCnflt expected", what,
                         hom_name(review_response(message_key(c, c_tid, line)))));
    end
    if (review_count(1, CLS_DRS, -1, line, c, c_tid) != 0) begin
      ca_error($sformatf("%s: data forwarded to C from the slice", what));
    end

    // B is forwarded the line, and a second AckCnflt follows exactly when
    // C's RspCnflt left after the first
    if (review_count(1, CLS_DRS, DRS_DATA_M, line, b, b_tid) != 1) begin
      ca_error($sformatf("%s: no DataC_M to B", what));
    end
    second_ack = review_count(1, CLS_HOM, HOM_ACK_CNFLT, line, -1, entry.rtid) - 1;
    if (cnflt >= 0 && first_ack >= 0 && second_ack != int'(cnflt > first_ack)) begin
      ca_error($sformatf("%s: C's RspCnflt at %0d, first AckCnflt at %0d, %0d more AckCnflt", what,
                         review_time(1, cnflt), review_time(1, first_ack), second_ack));
    end
    if (second_ack > 0 && (review_find(1, 0, CLS_HOM, HOM_RSP_I, line, c, c_tid) < 0 ||
                           review_count(1, CLS_DRS, -1, line, c, c_tid) != 0)) begin
      ca_error($sformatf("%s: the answer naming C after the second AckCnflt was not RspI without data",
                         what));
    end
    void'(review_reack(line, what));
    review_watch = 0;
  endtask

  // ==========================================================================
  // V6: a snoop about a Cmp_FwdCode answer
  // ==========================================================================
  // B's snoop meets the miss, so the home answers the AckCnflt with
  // Cmp_FwdCode naming B, 40 cycles late. D's snoop is swept across that
  // answer and the state update after it.
  task automatic review_about_forward(bit filled_f, int offset, output int late);
    int          b;
    int          c;
    int          d;
    int          b_tid;
    int          d_tid;
    int          id;
    int          waited;
    longint      t_forward;
    logic [39:0] line;
    ca_entry     entry;
    ca_pending   waiting [$];
    string       what;
    b    = first_peer();
    c    = second_peer();
    d    = third_peer();
    line = line_of(64 + offset + 4, 702 + filled_f);
    what = $sformatf("V6 %s offset %0d", filled_f ? "F" : "E", offset);
    review_clear();
    review_watch = 1;
    system.fixed_round_trip = 1;
    system.slice_round_trip = 60;
    system.forward_answer_lag = 40;

    if (filled_f) begin
      preload(c, line, ST_F);
    end
    ring_op(RING_RD, line, id);
    review_wait_request(line, entry);
    cycles(12);
    void'(system.peers[b].issue(line, HOM_RD_DATA));
    b_tid = peer_tid(b, line);
    t_forward = 0;
    waited    = 0;
    while (t_forward == 0 && waited < 400) begin
      cycles(1);
      waited++;
      waiting = system.link.rx_queue[CLS_NDR];
      foreach (waiting[index]) begin
        if (waiting[index].message.opcode == NDR_CMP_FWD_CODE &&
            waiting[index].message.line() == line) begin
          t_forward = waiting[index].not_before;
        end
      end
    end
    if (t_forward == 0) begin
      ca_error($sformatf("%s: no Cmp_FwdCode for the entry within 400 cycles", what));
    end else begin
      system.snoop_at = t_forward + offset;
      system.peer_request_lag = 150;
      void'(system.peers[d].issue(line, HOM_RD_DATA));
      system.peer_request_lag = 0;
    end
    d_tid = peer_tid(d, line);
    drain(6000);
    system.forward_answer_lag = 0;
    system.fixed_round_trip   = 0;
    system.slice_round_trip   = 40;
    expect_register(REG_STATUS, 3, $sformatf("%s: STATUS after the entry", what));
    if (review_response(message_key(b, b_tid, line)) != HOM_RSP_CNFLT) begin
      ca_error($sformatf("%s: case not reached, B's snoop answered %s", what,
                         hom_name(review_response(message_key(b, b_tid, line)))));
    end
    late = review_reack(line, what);
    ca_note($sformatf("%s: D at %0d from the answer, answered %s, %0d AckCnflt", what,
                      review_time(0, review_find(0, 0, CLS_SNP, -1, line, d, d_tid)) - t_forward,
                      hom_name(review_response(message_key(d, d_tid, line))),
                      review_count(1, CLS_HOM, HOM_ACK_CNFLT, line)));
    review_watch = 0;
  endtask

  // ==========================================================================
  // V2: SnpInvItoE on a modified line with every entry in use
  // ==========================================================================
  task automatic review_tracker_full();
    int          ids [$];
    int          id;
    int          b;
    int          c;
    int          c_tid;
    int          b_tids [3];
    int          open_entries;
    int          wb;
    int          iwb;
    int          wb_data;
    int          index;
    longint      t_answered;
    longint      t_first_fill;
    logic [39:0] modified;
    ca_msg       item;
    b        = first_peer();
    c        = second_peer();
    modified = line_of(150, 710);
    ring_and_wait(RING_RD_OWN, modified);
    drain(3000);
    review_clear();
    review_watch = 1;

    // A miss in every entry, left waiting by the home
    system.fixed_round_trip = 1;
    system.slice_round_trip = 400;
    for (int miss = 0; miss < system.slice.entries; miss++) begin
      ring_op(RING_RD, line_of(151 + miss, 710), id);
      ids.push_back(id);
    end
    for (int waited = 0; waited < 300; waited++) begin
      open_entries = 0;
      foreach (ids[miss]) begin
        open_entries += system.slice.request_out(line_of(151 + miss, 710));
      end
      if (open_entries == system.slice.entries) begin
        break;
      end
      cycles(1);
    end
    if (open_entries != system.slice.entries) begin
      ca_error($sformatf("V2: %0d misses hold entries, %0d entries", open_entries,
                         system.slice.entries));
    end

    // C's SnpInvItoE, then B's snoops to three of the waiting lines
    void'(system.peers[c].issue(modified, HOM_INV_ITOE));
    c_tid = peer_tid(c, modified);
    cycles(2);
    for (int miss = 0; miss < 3; miss++) begin
      void'(system.peers[b].issue(line_of(151 + miss, 710), HOM_RD_DATA));
      b_tids[miss] = peer_tid(b, line_of(151 + miss, 710));
    end
    foreach (ids[miss]) begin
      wait_id(ids[miss], 2000);
    end
    drain(6000);
    system.fixed_round_trip = 0;
    system.slice_round_trip = 30;

    // Every answer left while every miss still waited for the home
    t_first_fill = -1;
    foreach (review_taken[position]) begin
      item = review_taken[position];
      if (t_first_fill < 0 && (item.cls == CLS_DRS || item.cls == CLS_NDR) &&
          item.line()[7:0] >= 151 && item.line()[7:0] < 151 + system.slice.entries) begin
        t_first_fill = item.t_first;
      end
    end
    wb      = review_find(1, 0, CLS_HOM, HOM_WB_MTOI, modified);
    iwb     = review_find(1, 0, CLS_HOM, HOM_RSP_IWB, modified, c, c_tid);
    wb_data = review_find(1, 0, CLS_DRS, DRS_WB_I_DATA, modified);
    if (wb < 0 || iwb < wb || wb_data < iwb) begin
      ca_error($sformatf("V2: WbMtoI at %0d, RspIWb at %0d, WbIData at %0d, expected in that order",
                         review_time(1, wb), review_time(1, iwb), review_time(1, wb_data)));
    end else if (review_sent[wb].rtid != system.slice.entries) begin
      ca_error($sformatf("V2: the snoop's writeback used rtid %0d with entries 0 to %0d in use",
                         review_sent[wb].rtid, system.slice.entries - 1));
    end
    t_answered = review_time(1, wb_data);
    for (int miss = 0; miss < 3; miss++) begin
      index = review_find(1, 0, CLS_HOM, -1, line_of(151 + miss, 710), b, b_tids[miss]);
      if (index < 0 || review_sent[index].opcode != HOM_RSP_CNFLT) begin
        ca_error($sformatf("V2: B's snoop of waiting line %0d answered %s, RspCnflt expected", miss,
                           index < 0 ? "nothing" : hom_name(review_sent[index].opcode)));
      end else if (review_sent[index].t_first > t_answered) begin
        t_answered = review_sent[index].t_first;
      end
    end
    if (t_first_fill < 0 || t_answered < 0 || t_answered >= t_first_fill) begin
      ca_error($sformatf("V2: snoops answered by %0d, first data or completion for the misses at %0d",
                         t_answered, t_first_fill));
    end
    ca_note($sformatf("V2: SnpInvItoE and three snoops answered by %0d, %0d cycles before the first fill",
                      t_answered, t_first_fill - t_answered));
    review_watch = 0;
  endtask

  // ==========================================================================
  // V4: a ring hit and a fill racing for the last read-data room
  // ==========================================================================
  task automatic review_read_room(int offset);
    int          ids [3];
    logic [39:0] lines [3];
    longint      t_header;
    ca_entry     entry;
    string       what;
    lines[0] = line_of(160, 720);
    lines[1] = line_of(162, 730 + offset);
    lines[2] = line_of(161, 720);
    what  = $sformatf("V4 offset %0d", offset);
    review_clear();
    review_watch = 1;
    system.fixed_round_trip = 1;
    system.slice_round_trip = 60;

    // Read-data channel held not ready: the first hit takes half the queue
    system.ring.rdata_ready_percent = 0;
    ring_op(RING_RD, lines[0], ids[0]);
    cycles(12);
    ring_op(RING_RD, lines[1], ids[1]);
    review_wait_request(lines[1], entry);
    t_header = entry.t_request + 58;
    while (cycle < t_header + offset - 2) begin
      cycles(1);
    end
    ring_op(RING_RD, lines[2], ids[2]);
    while (cycle < (offset > 0 ? t_header + offset : t_header) + 40) begin
      cycles(1);
    end
    system.ring.rdata_ready_percent = 100;
    foreach (ids[index]) begin
      wait_id(ids[index], 1000);
    end
    drain(2000);
    system.fixed_round_trip = 0;
    system.slice_round_trip = 30;

    // Three lines, each whole (checked against the golden image) and in E
    foreach (ids[index]) begin
      if (!system.ring.results[ids[index]].done ||
          system.ring.results[ids[index]].code != RSP_RD_DATA ||
          state_of_ring_code(system.ring.results[ids[index]].state) != ST_E) begin
        ca_error($sformatf("%s: read of line %h not answered RD_DATA in E", what, lines[index]));
      end
    end
    ca_note($sformatf("%s: hit transferred %0d cycles from the fill's data header", what,
                      system.ring.results[ids[2]].t_req -
                      review_time(0, review_find(0, 0, CLS_DRS, -1, lines[1]))));
    review_watch = 0;
  endtask

  // ==========================================================================
  // V3 and V11: a ring lookup and a snoop close together
  // ==========================================================================
  task automatic review_hit_beside_snoop(int opcode, logic [39:0] ring_line,
                                         logic [39:0] snoop_line, int offset, int bounds [2],
                                         string what);
    int     id;
    int     actual;
    longint key;
    int     peer;
    peer = second_peer();
    ring_with_snoop(opcode, ring_line, peer, HOM_RD_DATA, snoop_line, offset, id, key, actual);
    drain(2000);
    if (!system.ring.results[id].done || system.ring.results[id].code != RSP_RD_DATA) begin
      ca_error($sformatf("%s: ring read at P-R = %0d not answered", what, actual));
    end
    if (review_response(key) != HOM_RSP_FWD_I || !system.slice.data_latency.exists(key)) begin
      ca_error($sformatf("%s: snoop of M at P-R = %0d answered %s, RspFwdI and DataC_M expected",
                         what, actual, hom_name(review_response(key))));
      return;
    end
    ca_note($sformatf("%s: P-R = %0d, response %0d cycles, first data flit %0d cycles", what,
                      actual, system.slice.response_latency[key], system.slice.data_latency[key]));
    if (bounds[0] > 0 && (system.slice.response_latency[key] > bounds[0] ||
                          system.slice.data_latency[key] > bounds[1])) begin
      ca_error($sformatf("%s: P-R = %0d, response %0d and data %0d cycles, bounds %0d and %0d",
                         what, actual, system.slice.response_latency[key],
                         system.slice.data_latency[key], bounds[0], bounds[1]));
    end
  endtask

  // A ring hit and a snoop to another set answered without data. The snoop
  // wins a tie and the hit starts one cycle later, so both keep the bounds
  // of 8 and 7. Beside a forwarding snoop the hit can take 12 cycles, so
  // the V3 sweep leaves the hit unchecked.
  task automatic review_hit_beside_quiet_snoop(logic [39:0] ring_line, logic [39:0] snoop_line,
                                               int answer, int offset, output int latency);
    int     id;
    int     actual;
    int     response;
    longint key;
    ring_with_snoop(RING_RD, ring_line, second_peer(), HOM_RD_DATA, snoop_line, offset, id, key,
                    actual);
    drain(2000);
    latency = 0;
    if (!system.ring.results[id].done || system.ring.results[id].code != RSP_RD_DATA) begin
      ca_error($sformatf("hit beside a snoop without data: ring read at P-R = %0d not answered",
                         actual));
      return;
    end
    latency  = int'(system.ring.results[id].t_beat - system.ring.results[id].t_req);
    response = system.slice.response_latency.exists(key) ? system.slice.response_latency[key] : 0;
    if (review_response(key) != answer || system.slice.data_latency.exists(key)) begin
      ca_error($sformatf("hit beside a snoop without data: snoop at P-R = %0d answered %s, %s without data expected",
                         actual, hom_name(review_response(key)), hom_name(answer)));
    end
    ca_note($sformatf("hit beside a snoop answered %s: P-R = %0d, hit %0d cycles, response %0d cycles",
                      hom_name(answer), actual, latency, response));
    if (latency > 8 || response > 7 || response == 0) begin
      ca_error($sformatf("hit beside a snoop answered %s: P-R = %0d, hit %0d and response %0d cycles, bounds 8 and 7",
                         hom_name(answer), actual, latency, response));
    end
  endtask

  // A SnpInvItoE that finds M answers RspIWb after its WbMtoI. Alone it
  // keeps the bound of 7. Sampled at P = R behind a ring hit to another set
  // it waits for the data-out area like a forwarding snoop, one cycle more.
  task automatic review_writeback_snoop(logic [39:0] ring_line, logic [39:0] snoop_line,
                                        int offset, bit alone);
    int     id;
    int     actual;
    int     tid;
    int     bound;
    int     response;
    longint key;
    if (alone) begin
      void'(system.peers[second_peer()].issue(snoop_line, HOM_INV_ITOE));
      tid    = peer_tid(second_peer(), snoop_line);
      key    = message_key(second_peer(), tid, snoop_line);
      actual = 0;
    end else begin
      ring_with_snoop(RING_RD, ring_line, second_peer(), HOM_INV_ITOE, snoop_line, offset, id,
                      key, actual);
    end
    drain(2000);
    if (review_response(key) != HOM_RSP_IWB || !system.slice.response_latency.exists(key)) begin
      ca_error($sformatf("SnpInvItoE to a line in M answered %s, RspIWb expected",
                         hom_name(review_response(key))));
      return;
    end
    response = system.slice.response_latency[key];
    bound    = !alone && actual == 0 ? 8 : 7;
    ca_note($sformatf("SnpInvItoE to a line in M%s: response RspIWb %0d cycles, bound %0d",
                      alone ? ", alone" : $sformatf(" of another set at P-R = %0d", actual),
                      response, bound));
    if (response > bound) begin
      ca_error($sformatf("SnpInvItoE to a line in M: RspIWb in %0d cycles, bound %0d", response,
                         bound));
    end
  endtask

  task automatic review_readers();
    int          response_bound [4];
    int          data_bound [4];
    int          bounds [2];
    int          offset;
    int          latency;
    int          worst;
    logic [39:0] hit;
    response_bound = '{9, 8, 7, 6};
    data_bound     = '{11, 10, 9, 8};

    // V3: a hit in E and a snoop forwarding an M line of another set. The
    // golden image checks both lines and the link model the DRS framing.
    hit = line_of(170, 730);
    ring_and_wait(RING_RD, hit);
    for (int index = 0; index < 7; index++) begin
      ring_and_wait(RING_RD_OWN, line_of(171 + index, 730));
    end
    drain(2000);
    bounds = '{0, 0};
    for (int index = 0; index < 7; index++) begin
      review_hit_beside_snoop(RING_RD, hit, line_of(171 + index, 730), index - 3, bounds, "V3");
    end

    // V11: a snoop of the same set behind a ring miss, and of another set
    // behind a ring hit, against the contended and uncontended bounds
    for (int index = 0; index < 6; index++) begin
      ring_and_wait(RING_RD_OWN, line_of(181, 740 + index));
      ring_and_wait(RING_RD_OWN, line_of(182, 740 + index));
    end
    drain(2000);
    for (int index = 0; index < 6; index++) begin
      offset = index - 2;
      bounds = '{7, 9};
      if (offset >= 0) begin
        bounds = '{response_bound[offset], data_bound[offset]};
      end
      review_hit_beside_snoop(RING_RD, line_of(181, 750 + index), line_of(181, 740 + index),
                              offset, bounds, "V11 miss, same set");
    end
    bounds = '{7, 9};
    for (int index = 0; index < 6; index++) begin
      review_hit_beside_snoop(RING_RD, hit, line_of(182, 740 + index), index - 2, bounds,
                              "V11 hit, other set");
    end

    // Snoops without data to lines in I and in E of other sets, from 3
    // cycles before the hit to 3 after
    for (int index = 0; index < 7; index++) begin
      ring_and_wait(RING_RD, line_of(200 + index, 761));
    end
    drain(2000);
    worst = 0;
    for (int index = 0; index < 7; index++) begin
      review_hit_beside_quiet_snoop(hit, line_of(190 + index, 760), HOM_RSP_I, index - 3, latency);
      worst = latency > worst ? latency : worst;
      review_hit_beside_quiet_snoop(hit, line_of(200 + index, 761), HOM_RSP_S, index - 3, latency);
      worst = latency > worst ? latency : worst;
    end
    ca_note($sformatf("ring hit beside a snoop without data to another set: worst %0d cycles, bound 8",
                      worst));

    // SnpInvItoE to lines in M, alone and from 3 cycles before a ring hit to
    // another set to 3 after
    for (int index = 0; index < 8; index++) begin
      ring_and_wait(RING_RD_OWN, line_of(210 + index, 770));
    end
    drain(2000);
    review_writeback_snoop(hit, line_of(217, 770), 0, 1);
    for (int index = 0; index < 7; index++) begin
      review_writeback_snoop(hit, line_of(210 + index, 770), index - 3, 0);
    end
  endtask

  // ==========================================================================
  // V14: a snoop with a tag error that meets the fill queue
  // ==========================================================================
  task automatic review_error_on_fill(int offset, output int outcome);
    int          peer;
    int          tid;
    int          id;
    int          value;
    longint      t_header;
    logic [39:0] line;
    ca_entry     entry;
    string       what;
    peer = second_peer();
    line = line_of(40, 750 + offset + 3);
    what = $sformatf("V14 offset %0d", offset);
    review_clear();
    review_watch = 1;
    cfg_write(REG_TAG_CE_COUNT, 0);
    system.fixed_round_trip = 1;
    system.slice_round_trip = 60;
    system.peer_request_lag = 200;

    ring_op(RING_RD, line, id);
    review_wait_request(line, entry);
    t_header = entry.t_request + 58;
    cycles(12);
    system.snoop_at = t_header + offset;
    void'(system.peers[peer].issue(line, HOM_RD_DATA));
    tid = peer_tid(peer, line);
    drain(3000);
    system.peer_request_lag = 0;
    system.fixed_round_trip = 0;

    // One answer: RspCnflt with an AckCnflt after it, or RspS from the fill
    outcome = review_response(message_key(peer, tid, line));
    if (review_answers(line, peer, tid) != 1 ||
        (outcome != HOM_RSP_CNFLT && outcome != HOM_RSP_S)) begin
      ca_error($sformatf("%s: %0d answers to the snoop, last %s, one RspCnflt or RspS expected", what,
                         review_answers(line, peer, tid), hom_name(outcome)));
    end
    if (outcome == HOM_RSP_CNFLT && review_find(1, review_find(1, 0, CLS_HOM, HOM_RSP_CNFLT, line),
                                                CLS_HOM, HOM_ACK_CNFLT, line) < 0) begin
      ca_error($sformatf("%s: RspCnflt with no AckCnflt after it", what));
    end
    expect_register(REG_STATUS, 3, $sformatf("%s: STATUS after the fill", what));
    ca_note($sformatf("%s: snoop at %0d from the fill's data header, answered %s", what,
                      review_time(0, review_find(0, 0, CLS_SNP, -1, line, peer, tid)) -
                      review_time(0, review_find(0, 0, CLS_DRS, -1, line)), hom_name(outcome)));
    cfg_read(REG_TAG_CE_COUNT, value);
    if (value < 2) begin
      ca_error($sformatf("%s: TAG_CE_COUNT %0d, the ring read and the snoop each count", what, value));
    end
    review_watch = 0;
  endtask

  // ==========================================================================
  // V13: tag errors of two sets, as near together as the registers allow
  // ==========================================================================
  // The injection covers one set, so a second set needs a configuration
  // write between the two lookups. No placement has both errors in flight:
  // nothing starts in the cycle after the write starts, and from the cycle
  // after the first lookup's A2 its replay holds every other source.
  //
  // Two sources: the snoop finds its error in set 42, and the write moves
  // the injection to set 41 just ahead of a ring read there.
  task automatic review_two_sets(int offset);
    int          owner;
    int          reader;
    int          cfg_id;
    int          id;
    int          tid;
    int          value;
    int          misses_before;
    int          answer;
    longint      base;
    longint      key;
    longint      t_answer;
    logic [39:0] snooped;
    logic [39:0] read;
    string       what;
    owner   = first_peer();
    reader  = second_peer();
    snooped = line_of(42, 800 + offset);
    read    = line_of(41, 770);
    what    = $sformatf("V13 offset %0d", offset);
    preload(owner, snooped, ST_F);
    ring_and_wait(RING_RD, snooped);
    drain(2000);
    review_clear();
    review_watch = 1;
    cfg_write(REG_INJECT_SET, 42);
    cfg_write(REG_INJECT_CTRL, 32'h1 | (7 << 3) | (9 << 8));
    cfg_write(REG_TAG_CE_COUNT, 0);
    misses_before = system.slice.misses;

    base = cycle;
    system.snoop_at = base + 26 + offset;
    void'(system.peers[reader].issue(snooped, HOM_RD_DATA));
    tid = peer_tid(reader, snooped);
    key = message_key(reader, tid, snooped);
    cycles(int'(base + 24 - cycle));
    cfg_id = system.ring.request(RING_CFG_WR, 46'(REG_INJECT_SET), 16'd41, '0);
    ring_op(RING_RD, read, id);
    wait_id(cfg_id, 500);
    wait_id(id, 500);
    drain(2000);
    cfg_read(REG_TAG_CE_COUNT, value);
    cfg_write(REG_INJECT_CTRL, 0);

    // The read hits in E, the snoop forwards the F line
    if (system.slice.misses != misses_before || !system.ring.results[id].done ||
        state_of_ring_code(system.ring.results[id].state) != ST_E) begin
      ca_error($sformatf("%s: ring read of the E line missed or changed state", what));
    end
    if (review_response(key) != HOM_RSP_FWD_S || !system.slice.data_latency.exists(key)) begin
      ca_error($sformatf("%s: snoop of the F line answered %s, RspFwdS and DataC_F expected", what,
                         hom_name(review_response(key))));
    end

    // The read entered after the write and counts once. The snoop counts
    // once more if it entered before the write, which it surely did when it
    // was answered before the write's transfer, and surely not when it
    // arrived after the write's response.
    answer   = review_find(1, 0, CLS_HOM, -1, snooped, reader, tid);
    t_answer = review_time(1, answer);
    if ((t_answer >= 0 && t_answer < system.ring.results[cfg_id].t_req && value != 2) ||
        (system.slice.snoop_time[key] > system.ring.results[cfg_id].t_rsp && value != 1) ||
        value < 1 || value > 2) begin
      ca_error($sformatf("%s: TAG_CE_COUNT %0d, snoop at %0d answered at %0d, write transferred at %0d and answered at %0d",
                         what, value, system.slice.snoop_time[key], t_answer,
                         system.ring.results[cfg_id].t_req, system.ring.results[cfg_id].t_rsp));
    end
    ca_note($sformatf("%s: snoop at %0d from the write's transfer, TAG_CE_COUNT %0d", what,
                      system.slice.snoop_time[key] - system.ring.results[cfg_id].t_req, value));
    cfg_write(REG_TAG_CE_COUNT, 0);
    review_watch = 0;
  endtask

  // Two state updates: entries answered with Cmp_FwdInvOwn 0 or 2 cycles
  // apart, since updates of other entries may start beside an update's
  // replay. The write moves the injection from the first line's set to the
  // second's at a swept edge.
  task automatic review_two_updates(int spacing, int offset);
    int          peers [2];
    int          ids [2];
    int          cfg_id;
    int          misses_before;
    int          found;
    longint      t_first;
    logic [39:0] lines [2];
    ca_entry     entry;
    ca_pending   waiting [$];
    string       what;
    peers[0] = first_peer();
    peers[1] = second_peer();
    lines[0] = line_of(48, 780 + 16 * spacing + offset);
    lines[1] = line_of(49, 780 + 16 * spacing + offset);
    what     = $sformatf("V13 updates %0d apart, write at %0d", spacing, offset);
    cfg_write(REG_INJECT_SET, 48);
    system.fixed_round_trip   = 1;
    system.slice_round_trip   = 60;
    system.forward_answer_lag = 60;
    foreach (lines[index]) begin
      ring_op(RING_RD_OWN, lines[index], ids[index]);
    end
    foreach (lines[index]) begin
      review_wait_request(lines[index], entry);
    end
    cycles(12);
    foreach (lines[index]) begin
      void'(system.peers[peers[index]].issue(lines[index], HOM_RD_INV_OWN));
    end
    cycles(20);
    cfg_write(REG_INJECT_CTRL, 32'h1 | (3 << 3) | (17 << 8));

    // Both answers found, then due at T and T + spacing
    found = 0;
    for (int waited = 0; waited < 400 && found < 2; waited++) begin
      cycles(1);
      waiting = system.link.rx_queue[CLS_NDR];
      found   = 0;
      foreach (waiting[index]) begin
        if (waiting[index].message.opcode == NDR_CMP_FWD_INV_OWN &&
            (waiting[index].message.line() == lines[0] || waiting[index].message.line() == lines[1])) begin
          found++;
        end
      end
    end
    if (found < 2) begin
      ca_error($sformatf("%s: the two Cmp_FwdInvOwn answers were not formed", what));
    end
    t_first = cycle + 10;
    foreach (waiting[index]) begin
      if (waiting[index].message.line() == lines[0]) begin
        waiting[index].not_before = t_first;
      end else if (waiting[index].message.line() == lines[1]) begin
        waiting[index].not_before = t_first + spacing;
      end
    end
    while (cycle < t_first + offset - 2) begin
      cycles(1);
    end
    cfg_id = system.ring.request(RING_CFG_WR, 46'(REG_INJECT_SET), 16'd49, '0);
    wait_id(cfg_id, 500);
    drain(3000);
    cfg_write(REG_INJECT_CTRL, 0);
    cfg_write(REG_TAG_CE_COUNT, 0);
    system.forward_answer_lag = 0;
    system.fixed_round_trip   = 0;

    // Both state updates invalidated the slice's copies
    foreach (lines[index]) begin
      misses_before = system.slice.misses;
      ring_and_wait(RING_RD, lines[index]);
      if (system.slice.misses != misses_before + 1) begin
        ca_error($sformatf("%s: line %0d still hit after its Cmp_FwdInvOwn", what, index));
      end
    end
    drain(2000);
  endtask

  // ==========================================================================
  // V8 variant: requests parked on a miss while every lookup of the set
  // replays
  // ==========================================================================
  task automatic review_parked_with_errors();
    int          ids [6];
    int          header;
    logic [39:0] line;
    line = line_of(43, 760);
    for (int index = 0; index < 3; index++) begin
      ring_and_wait(RING_RD, line_of(44 + index, 760));
    end
    drain(2000);
    review_clear();
    review_watch = 1;
    cfg_write(REG_INJECT_SET, 43);
    cfg_write(REG_INJECT_CTRL, 32'h1 | (5 << 3) | (11 << 8));
    system.fixed_round_trip = 1;
    system.slice_round_trip = 100;

    ring_op(RING_RD, line, ids[0]);
    ring_op(RING_RD, line, ids[1]);
    ring_op(RING_RD_OWN, line, ids[2]);
    for (int index = 0; index < 3; index++) begin
      ring_op(RING_RD, line_of(44 + index, 760), ids[3 + index]);
    end
    foreach (ids[index]) begin
      wait_id(ids[index], 2000);
    end
    drain(2000);
    system.fixed_round_trip = 0;
    cfg_write(REG_INJECT_CTRL, 0);
    cfg_write(REG_TAG_CE_COUNT, 0);

    // The hits go on past the parked requests, which take effect in order
    header = review_find(0, 0, CLS_DRS, -1, line);
    for (int index = 3; index < 6; index++) begin
      if (header < 0 || system.ring.results[ids[index]].t_rsp >= review_time(0, header)) begin
        ca_error($sformatf("V8: hit %0d answered at %0d, not before the miss's data at %0d",
                           index - 3, system.ring.results[ids[index]].t_rsp, review_time(0, header)));
      end
    end
    if (review_count(1, CLS_SNP, -1, line) != 1 || review_count(1, CLS_HOM, -1, line) != 1 ||
        review_find(1, 0, CLS_HOM, HOM_RD_DATA, line) < 0) begin
      ca_error($sformatf("V8: %0d snoops and %0d HOM messages for the line, one SnpData and one RdData expected",
                         review_count(1, CLS_SNP, -1, line),
                         review_count(1, CLS_HOM, -1, line)));
    end
    if (state_of_ring_code(system.ring.results[ids[1]].state) != ST_E ||
        state_of_ring_code(system.ring.results[ids[2]].state) != ST_M) begin
      ca_error($sformatf("V8: second RD in %s and RD_OWN in %s, E and M expected",
                         state_name(state_of_ring_code(system.ring.results[ids[1]].state)),
                         state_name(state_of_ring_code(system.ring.results[ids[2]].state))));
    end
    review_watch = 0;
  endtask

  // ==========================================================================
  // Cases per run
  // ==========================================================================
  task automatic run_review_cases();
    int     count;
    int     late;
    int     outcome;
    longint start_cycle;
    start_cycle = cycle;

    // The cases add to the run's length, so the watchdog gets their share
    if (watchdog_limit < cycle + 40000) begin
      watchdog_limit = cycle + 40000;
    end
    case (test_name)
      "conflict": begin
        review_third_requester(0);
        review_third_requester(1);

        count = 0;
        for (int offset = -2; offset <= 8; offset++) begin
          review_held_on_fill(offset, late);
          count += late;
        end
        ca_note($sformatf("V5: %0d of 11 offsets sent a second AckCnflt", count));

        for (int filled_f = 0; filled_f < 2; filled_f++) begin
          count = 0;
          for (int offset = -4; offset <= 14; offset++) begin
            review_about_forward(filled_f, offset, late);
            count += late > 0;
          end
          if (count == 0) begin
            ca_error($sformatf("V6: no offset met the entry after its AckCnflt (%s fill)",
                               filled_f ? "F" : "E"));
          end
        end
      end

      "stress": begin
        system.link.rx_stall_percent = 0;
        system.ring.req_gap_percent  = 0;
        review_tracker_full();
        ring_and_wait(RING_RD, line_of(160, 720));
        ring_and_wait(RING_RD, line_of(161, 720));
        for (int offset = -8; offset <= 8; offset++) begin
          review_read_room(offset);
        end
      end

      "latency": begin
        review_readers();
      end

      "errors": begin
        cfg_write(REG_INJECT_SET, 40);
        cfg_write(REG_INJECT_CTRL, 32'h1 | (2 << 3) | (4 << 8));
        for (int offset = -3; offset <= 8; offset++) begin
          review_error_on_fill(offset, outcome);
        end
        cfg_write(REG_INJECT_CTRL, 0);
        cfg_write(REG_TAG_CE_COUNT, 0);

        ring_and_wait(RING_RD, line_of(41, 770));
        for (int offset = -16; offset <= 9; offset += offset < -4 || offset > 2 ? 2 : 1) begin
          review_two_sets(offset);
        end
        for (int spacing = 0; spacing < 3; spacing += 2) begin
          for (int offset = -2; offset <= 12; offset++) begin
            review_two_updates(spacing, offset);
          end
        end
        cfg_write(REG_INJECT_SET, 0);
        review_parked_with_errors();
        drain(2000);
        for (int index = REG_TAG_CE_COUNT; index <= REG_DATA_UE_COUNT; index++) begin
          cfg_write(index, 0);
        end
      end

      default: ;
    endcase
    if (cycle > start_cycle) begin
      ca_note($sformatf("review cases: %0d cycles", cycle - start_cycle));
    end
  endtask
