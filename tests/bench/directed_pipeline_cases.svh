// ============================================================================
// directed_pipeline_cases.svh  Lookup pipeline cases of release 1.1
// ============================================================================

  // ==========================================================================
  // Shared steps
  // ==========================================================================
  task automatic settle_defaults();
    system.peer_delay         = 6;
    system.home_delay         = 6;
    system.slice_round_trip   = 24;
    system.fixed_round_trip   = 0;
    system.peer_request_lag   = 0;
    system.slice_home_lag     = 0;
    system.ack_answer_lag     = 0;
    system.forward_answer_lag = 0;
    system.ring.rsp_ready_percent   = 100;
    system.ring.rdata_ready_percent = 100;
    system.ring.req_gap_percent     = 0;
    for (int cls = 0; cls < 4; cls++) begin
      system.link.tx_target[cls] = 8;
      system.link.tx_zero[cls]   = 0;
    end
  endtask

  function automatic int peer_tid(int peer, logic [39:0] line);
    return system.peers[peer].busy.exists(line) ? system.peers[peer].busy[line] : -1;
  endfunction

  // The latest miss entry of the line, null if none
  function automatic ca_entry miss_entry(logic [39:0] line);
    ca_entry found;
    found = null;
    foreach (system.slice.history[index]) begin
      if (!system.slice.history[index].writeback && system.slice.history[index].line == line) begin
        found = system.slice.history[index];
      end
    end
    return found;
  endfunction

  task automatic wait_request_sent(logic [39:0] line, int limit, output longint t_request);
    ca_entry entry;
    t_request = -1;
    for (int waited = 0; waited < limit; waited++) begin
      entry = miss_entry(line);
      if (entry != null && entry.request_sent && !entry.ended) begin
        t_request = entry.t_request;
        return;
      end
      cycles(1);
    end
    ca_error($sformatf("no home request for line %h in %0d cycles", line, limit));
  endtask

  task automatic wait_all(int ids [$], int limit);
    foreach (ids[index]) begin
      wait_id(ids[index], limit);
    end
  endtask

  // The line as every older write left it, with neither poison nor a state
  // that the request cannot leave
  function automatic bit read_whole(int id, logic [39:0] line, string what);
    if (!system.ring.done(id) || system.ring.results[id].code != RSP_RD_DATA) begin
      ca_error($sformatf("%s: read of line %h not answered RD_DATA", what, line));
      return 0;
    end
    if (system.ring.results[id].data !== system.golden.current(line) ||
        system.ring.results[id].poison) begin
      ca_error($sformatf("%s: read of line %h returned %h.., latest %h..%s", what, line,
                         system.ring.results[id].data[511:448],
                         system.golden.current(line)[511:448],
                         system.ring.results[id].poison ? " with poison" : ""));
      return 0;
    end
    return 1;
  endfunction

  // Position in the sent headers of the HOM response to a peer's request
  function automatic int response_position(int peer, int tid, logic [39:0] line, int from = 0);
    for (int index = from; index < sent.size(); index++) begin
      if (sent[index].cls == CLS_HOM && sent[index].opcode >= HOM_RSP_I &&
          sent[index].opcode <= HOM_RSP_IWB && sent[index].rnid == peer &&
          sent[index].rtid == tid && sent[index].line() == line) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Fills a line into the slice in the given state
  task automatic install(logic [39:0] line, int state);
    int got;
    case (state)
      ST_M: ring_and_wait(RING_RD_OWN, line, got);
      ST_F: begin
        preload(first_peer(), line, ST_F);
        ring_and_wait(RING_RD, line, got);
      end
      ST_S: begin
        preload(first_peer(), line, ST_S);
        ring_and_wait(RING_RD, line, got);
      end
      default: ring_and_wait(RING_RD, line, got);
    endcase
    if (got != state) begin
      ca_error($sformatf("set-up: line %h filled %s, %s expected", line, state_name(got),
                         state_name(state)));
    end
  endtask

  task automatic counters_clear(int first, int last);
    for (int index = first; index <= last; index++) begin
      cfg_write(index, 0);
    end
  endtask

  task automatic counter_expect(int index, int expected, string what);
    int value;
    cfg_read(index, value);
    if (value != expected) begin
      ca_error($sformatf("%s: register %0d reads %0d, %0d expected", what, index, value, expected));
    end
  endtask

  // Flips one bit of the stored tag word of the line's way. The reference
  // model does not see it, so TAG_CE_COUNT is left to the case.
  task automatic flip_tag_bit(logic [39:0] line, int bit_index, string what);
    logic [63:0] words [12];
    int          way;
    read_tags(int'(line[7:0]), words);
    way = way_holding(words, line[39:8]);
    if (way < 0) begin
      ca_error($sformatf("%s: no way of set %0d holds line %h", what, line[7:0], line));
      return;
    end
    write_tag(way, int'(line[7:0]), words[way] ^ (64'(1) << bit_index));
  endtask

  // ==========================================================================
  // Fill behind an unresolved lookup (rules 8 and 9)
  // ==========================================================================
  // A fill of a ring RD miss starts in the cycle after a ring RD hit or a
  // SnpData that finds F or M. Both read the data array, so the older one
  // gives way at A2 and reads its set again. The placements sweep the older
  // lookup around the fill's start, which is measured on a miss alone.
  localparam int FILL_BEHIND_SPREAD = 4;
  localparam int FILL_BEHIND_TRIP   = 40;

  task automatic fill_behind_trial(int kind, int place, logic [39:0] miss, logic [39:0] older,
                                   int lead, int answer, output int fill_start, output int older_start,
                                   output int older_reads);
    int          miss_id;
    int          older_id;
    int          peer;
    int          tid;
    int          reads [$];
    int          writes [$];
    int          from;
    longint      t_request;
    longint      key;
    string       what;
    what = $sformatf("fill behind %s, placement %0d", kind == 0 ? "a ring hit" : "a snoop",
                     place);
    peer = second_peer();
    watch_tags(1);
    from = int'(cycle);
    ring_op(RING_RD, miss, miss_id);
    wait_request_sent(miss, 400, t_request);
    if (lead >= 0) begin
      while (cycle < t_request + lead) begin
        cycles(1);
      end
      if (kind == 0) begin
        ring_op(RING_RD, older, older_id);
      end else begin
        system.snoop_at = cycle + 3;
        key = issue_snoop(peer, HOM_RD_DATA, older);
      end
    end
    wait_id(miss_id, 1000);
    if (lead >= 0 && kind == 0) begin
      wait_id(older_id, 1000);
    end
    drain(2000);
    watch_tags(0);

    // Both lines whole
    void'(read_whole(miss_id, miss, what));
    if (lead >= 0 && kind == 0) begin
      void'(read_whole(older_id, older, what));
    end
    if (lead >= 0 && kind == 1 && response_of(key) != answer) begin
      ca_error($sformatf("%s: SnpData answered %s, %s expected", what, hom_name(response_of(key)),
                         hom_name(answer)));
    end

    // Start cycles at the tag macro pins: the fill writes its tag word in
    // its start cycle, and the older lookup reads its set in its own
    tag_cycles(int'(miss[7:0]), 1, from, writes);
    tag_cycles(int'(older[7:0]), 0, from, reads);
    fill_start  = writes.size() > 0 ? writes[0] - int'(t_request) : -1;
    older_start = reads.size() > 0 ? reads[0] - int'(t_request) : -1;
    older_reads = reads.size();
  endtask

  task automatic case_fill_behind_unresolved();
    int          reads_bound;
    int          placements_bound;
    int          fill_alone;
    int          older_alone [2];
    int          fill_start;
    int          older_start;
    int          older_reads;
    int          placements [2];
    int          trial;
    int          lead;
    int          ignore;
    logic [39:0] hit;
    logic [39:0] miss;
    logic [39:0] snooped;
    reads_bound      = bound_of("give_way_reads", GIVE_WAY_READS);
    placements_bound = bound_of("fill_behind_placements", FILL_BEHIND_PLACEMENTS);
    start(2);
    settle_defaults();
    if (!probes_ready()) begin
      return;
    end
    hit = line_of(30, 40);
    install(hit, ST_E);
    for (int index = 0; index <= 2 * FILL_BEHIND_SPREAD + 1; index++) begin
      install(line_of(31, 40 + index), index % 2 == 0 ? ST_M : ST_F);
    end
    drain(2000);
    system.fixed_round_trip = 1;
    system.slice_round_trip = FILL_BEHIND_TRIP;

    // The fill's start alone, then each older lookup alone, in cycles from
    // the home request
    fill_behind_trial(0, -1, line_of(40, 40), hit, -1, 0, fill_alone, ignore, ignore);
    fill_behind_trial(0, -1, line_of(41, 40), hit, 0, 0, ignore, older_alone[0], ignore);
    fill_behind_trial(1, -1, line_of(42, 40), line_of(31, 40 + 2 * FILL_BEHIND_SPREAD + 1), 0,
                      HOM_RSP_FWD_S, ignore, older_alone[1], ignore);
    ca_note($sformatf("fill alone starts %0d cycles after its home request, a ring hit %0d and a snoop %0d after they are placed",
                      fill_alone, older_alone[0], older_alone[1]));

    // Sweep each older lookup across the fill's start
    placements = '{0, 0};
    trial      = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = -FILL_BEHIND_SPREAD; offset < FILL_BEHIND_SPREAD; offset++) begin
        miss    = line_of(43 + trial, 40);
        snooped = line_of(31, 40 + offset + FILL_BEHIND_SPREAD);
        lead    = fill_alone - 1 + offset - older_alone[kind];
        fill_behind_trial(kind, offset, miss, kind == 0 ? hit : snooped, lead,
                          offset % 2 == 0 ? HOM_RSP_FWD_I : HOM_RSP_FWD_S, fill_start,
                          older_start, older_reads);
        if (fill_start == older_start + 1) begin
          placements[kind]++;
          if (older_reads < reads_bound) begin
            ca_error($sformatf("fill behind %s at placement %0d: the older lookup read its set %0d times, %0d expected as it gives way",
                               kind == 0 ? "a ring hit" : "a snoop", offset, older_reads,
                               reads_bound));
          end
        end
        ca_note($sformatf("fill behind %s at placement %0d: fill starts at %0d, older lookup at %0d, %0d reads of its set",
                          kind == 0 ? "a ring hit" : "a snoop", offset, fill_start, older_start,
                          older_reads));
        trial++;
      end
    end
    foreach (placements[kind]) begin
      if (placements[kind] < placements_bound) begin
        ca_error($sformatf("fill behind %s: %0d placements started the fill in the next cycle, %0d needed",
                           kind == 0 ? "a ring hit" : "a snoop", placements[kind],
                           placements_bound));
      end
    end
    settle_defaults();
    $display("FIGURE directed_fill_behind_hit_placements %0d", placements[0]);
    $display("FIGURE directed_fill_behind_snoop_placements %0d", placements[1]);
  endtask

  // ==========================================================================
  // Paired-set stall (rule 1)
  // ==========================================================================
  // Sets 2k and 2k + 1 share a replacement word, which the lookup in A3
  // writes in the cycle after. The probe in the replacement macro sees both
  // ports, and no read of a word may start in a cycle that writes it. The
  // stream mixes ring hits, misses and snoops over two pairs, so that reads
  // of a pair meet its writes.
  localparam int PAIR_FIRST_SET = 60;
  localparam int PAIR_HITS      = 64;

  task automatic case_paired_set_stall();
    int          gap;
    int          ids [$];
    int          id;
    int          peer;
    int          clashes;
    int          pressed;
    int          reads;
    int          writes;
    int          last_write [128];
    logic [39:0] line;
    gap = bound_of("pair_word_gap", PAIR_WORD_GAP_CYCLES);
    start(2);
    settle_defaults();
    if (!probes_ready()) begin
      return;
    end
    for (int set = PAIR_FIRST_SET; set < PAIR_FIRST_SET + 4; set++) begin
      for (int tag = 0; tag < 4; tag++) begin
        install(line_of(set, 50 + tag), ST_E);
      end
    end
    drain(2000);

    // Hits alternate between the sets of each pair, with misses and WB hits
    // in the same sets and snoops of absent lines in every cycle offset
    peer = second_peer();
    watch_tags(1);
    for (int index = 0; index < PAIR_HITS; index++) begin
      line = line_of(PAIR_FIRST_SET + index % 4, 50 + (index / 4) % 4);
      if (index % 9 == 4) begin
        ring_op(RING_RD, line_of(PAIR_FIRST_SET + index % 4, 70 + index), id);
      end else if (index % 7 == 3) begin
        ring_op(RING_WB, line, id);
      end else begin
        ring_op(RING_RD, line, id);
      end
      ids.push_back(id);
      if (index % 3 != 2) begin
        void'(system.peers[peer].issue(line_of(PAIR_FIRST_SET + (index + 1) % 4, 90 + index),
                                       HOM_RD_DATA));
      end
      cycles(1 + index % 2);
    end
    wait_all(ids, 3000);
    drain(3000);
    watch_tags(0);

    // No read of a word within the gap of a write of it
    foreach (last_write[word]) begin
      last_write[word] = -1000;
    end
    clashes = 0;
    pressed = 0;
    reads   = 0;
    writes  = 0;
    foreach (directed_probe_pkg::word_accesses[index]) begin
      if (directed_probe_pkg::word_accesses[index].write) begin
        last_write[directed_probe_pkg::word_accesses[index].write_word] =
          int'(directed_probe_pkg::word_accesses[index].cycle);
        writes++;
      end
      if (directed_probe_pkg::word_accesses[index].read) begin
        reads++;
        if (int'(directed_probe_pkg::word_accesses[index].cycle) -
            last_write[directed_probe_pkg::word_accesses[index].read_word] < gap) begin
          clashes++;
          if (clashes <= 4) begin
            ca_error($sformatf("paired sets: word %0d (sets %0d and %0d) read at cycle %0d, %0d cycles after its write, at least %0d expected",
                               directed_probe_pkg::word_accesses[index].read_word,
                               2 * directed_probe_pkg::word_accesses[index].read_word,
                               2 * directed_probe_pkg::word_accesses[index].read_word + 1,
                               directed_probe_pkg::word_accesses[index].cycle,
                               int'(directed_probe_pkg::word_accesses[index].cycle) -
                               last_write[directed_probe_pkg::word_accesses[index].read_word],
                               gap));
          end
        end else if (int'(directed_probe_pkg::word_accesses[index].cycle) -
                     last_write[directed_probe_pkg::word_accesses[index].read_word] == gap) begin
          pressed++;
        end
      end
    end
    if (clashes > 4) begin
      ca_error($sformatf("paired sets: %0d reads in all within %0d cycles of a write of their word",
                         clashes, gap));
    end

    // The case is void unless some read came right after a write of its word
    if (pressed == 0) begin
      ca_error("paired sets: no read of a word in the cycle after its write, the stream did not press the rule");
    end
    ca_note($sformatf("paired sets: %0d reads and %0d writes of the replacement macro, %0d reads in the cycle after a write of their word",
                      reads, writes, pressed));
    $display("FIGURE directed_pair_reads_after_write %0d", pressed);
    $display("FIGURE directed_pair_clashes %0d", clashes);
  endtask

  // ==========================================================================
  // Stream of forwarding snoops (specification, section 5.5)
  // ==========================================================================
  // Snoops that forward, to lines in M of different sets and offered in
  // every cycle, move one line per four link flits (RspFwdI, header and two
  // data flits), so the stream must keep that rate. A lookup that gave way
  // keeps no set busy in A3, or the gaps between forwards grow.
  task automatic case_forwarding_snoop_stream();
    int          bound;
    int          lines;
    int          first;
    int          last;
    int          count;
    int          span;
    int          peer;
    logic [39:0] line;
    bound = bound_of("forward_line", FORWARD_LINE_CYCLES);
    lines = FORWARD_STREAM_LINES;
    start(2);
    settle_defaults();
    for (int index = 0; index < lines; index++) begin
      install(line_of(100 + index, 60), ST_M);
    end
    drain(3000);

    // Every snoop reaches the link at once and waits only for SNP credits
    sent.delete();
    system.peer_delay = 1;
    for (int index = 0; index < lines; index++) begin
      peer = index % 3 == 0 ? first_peer() : index % 3 == 1 ? second_peer() : 0;
      void'(system.peers[peer].issue(line_of(100 + index, 60), HOM_RD_DATA));
    end
    drain(3000);
    settle_defaults();

    // Forwarded headers from the first to the last
    first = -1;
    last  = -1;
    count = 0;
    foreach (sent[index]) begin
      if (sent[index].cls == CLS_DRS && sent[index].opcode == DRS_DATA_M) begin
        if (first < 0) begin
          first = int'(sent[index].t_first);
        end
        last = int'(sent[index].t_first);
        count++;
      end
    end
    if (count != lines) begin
      ca_error($sformatf("forwarding stream: %0d lines forwarded, %0d snooped", count, lines));
      return;
    end
    span = last - first;
    if (span > bound * (lines - 1)) begin
      ca_error($sformatf("forwarding stream: %0d lines in %0d cycles, %0.2f cycles a line, bound %0d",
                         lines, span, real'(span) / real'(lines - 1), bound));
    end
    ca_note($sformatf("forwarding stream: %0d lines, headers %0.2f cycles apart on average",
                      lines, real'(span) / real'(lines - 1)));
    $display("FIGURE directed_forward_line_cycles %0.2f", real'(span) / real'(lines - 1));
  endtask

  // ==========================================================================
  // Fill starvation behind ring hits (interface datasheet, section 6.5)
  // ==========================================================================
  // Four ring RD misses to sets of their own, then 64 ring RD hits. Each
  // entry must end within the release bound of its data and completion, so
  // a peer snoop sampled one cycle after the bound must not meet it.
  localparam int STARVE_HITS = 64;

  task automatic starve_round(int round, int rdata_percent, int bound, output int worst_answer);
    int          ids [$];
    int          last_hit;
    int          contended;
    int          id;
    int          peer;
    int          tid;
    int          response;
    bit          snooped [4];
    longint      keys [4];
    ca_entry     entry;
    logic [39:0] misses [4];
    string       what;
    what = $sformatf("fill starvation round %0d", round);
    worst_answer = 0;
    peer = second_peer();
    system.fixed_round_trip = 1;
    system.slice_round_trip = 24;
    system.ring.rdata_ready_percent = rdata_percent;
    for (int index = 0; index < 4; index++) begin
      misses[index]  = line_of(220 + index, 80 + round);
      snooped[index] = 0;
      ring_op(RING_RD, misses[index], id);
      ids.push_back(id);
    end
    for (int index = 0; index < STARVE_HITS; index++) begin
      ring_op(RING_RD, line_of(200 + index % 8, 60 + (index / 8) % 8), id);
      ids.push_back(id);
    end

    // A snoop of each missed line, sampled one cycle after the bound
    for (int waited = 0; waited < 3000; waited++) begin
      for (int index = 0; index < 4; index++) begin
        entry = miss_entry(misses[index]);
        if (!snooped[index] && entry != null && entry.done && system.snoop_at == 0) begin
          snooped[index]  = 1;
          system.snoop_at = entry.t_done + bound + 1;
          keys[index]     = issue_snoop(peer, HOM_RD_DATA, misses[index]);
        end
      end
      if (snooped[0] && snooped[1] && snooped[2] && snooped[3] && system.ring.idle()) begin
        break;
      end
      cycles(1);
    end
    wait_all(ids, 3000);
    drain(3000);
    system.ring.rdata_ready_percent = 100;
    system.fixed_round_trip = 0;

    // The case is void unless data came in while hits were still arriving
    last_hit  = int'(system.ring.results[ids[ids.size() - 1]].t_req);
    contended = 0;
    foreach (misses[index]) begin
      entry = miss_entry(misses[index]);
      if (entry != null && entry.done && entry.t_done < last_hit) begin
        contended++;
      end
    end
    if (contended == 0) begin
      ca_error($sformatf("%s: every miss had its data after the last hit, no fill met the stream", what));
    end
    ca_note($sformatf("%s: %0d of 4 misses had data and completion before the last hit's transfer at %0d",
                      what, contended, last_hit));

    foreach (misses[index]) begin
      entry    = miss_entry(misses[index]);
      response = snooped[index] ? response_of(keys[index]) : -1;
      if (!snooped[index] || entry == null) begin
        ca_error($sformatf("%s: miss of line %h not seen or not snooped", what, misses[index]));
      end else if (response == HOM_RSP_CNFLT || response == HOM_RSP_IWB || response < 0) begin
        ca_error($sformatf("%s: snoop of line %h sampled %0d cycles after its data and completion answered %s, the entry must have ended within %0d",
                           what, misses[index], system.slice.snoop_time[keys[index]] - entry.t_done,
                           hom_name(response), bound));
      end else begin
        worst_answer = int'(system.slice.snoop_time[keys[index]] - entry.t_done) >
                       worst_answer ? int'(system.slice.snoop_time[keys[index]] - entry.t_done)
                                    : worst_answer;
      end
    end
  endtask

  task automatic case_fill_starvation();
    int bound;
    int placed;
    int worst;
    bound = bound_of("release", RELEASE_BOUND_CYCLES);
    start(2);
    settle_defaults();
    for (int set = 200; set < 208; set++) begin
      for (int tag = 60; tag < 68; tag++) begin
        install(line_of(set, tag), ST_E);
      end
    end
    drain(3000);

    // Read data taken in every cycle, then on half of them
    worst = 0;
    starve_round(0, 100, bound, placed);
    worst = placed > worst ? placed : worst;
    starve_round(1, 50, bound, placed);
    worst = placed > worst ? placed : worst;
    $display("FIGURE directed_starve_snoop_after_data_cycles %0d", worst);
  endtask
