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

  // String literals of different lengths in a conditional come out padded
  function automatic string either(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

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
                         either(system.ring.results[id].poison, " with poison", "")));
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
    what = $sformatf("fill behind %s, placement %0d", either(kind == 0, "a ring hit", "a snoop"),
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
                               either(kind == 0, "a ring hit", "a snoop"), offset, older_reads,
                               reads_bound));
          end
        end
        ca_note($sformatf("fill behind %s at placement %0d: fill starts at %0d, older lookup at %0d, %0d reads of its set",
                          either(kind == 0, "a ring hit", "a snoop"), offset, fill_start, older_start,
                          older_reads));
        trial++;
      end
    end
    foreach (placements[kind]) begin
      if (placements[kind] < placements_bound) begin
        ca_error($sformatf("fill behind %s: %0d placements started the fill in the next cycle, %0d needed",
                           either(kind == 0, "a ring hit", "a snoop"), placements[kind],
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
  // a peer SnpData sampled one cycle after the bound must not meet it and is
  // answered RspS from the filled E.
  localparam int STARVE_HITS = 64;

  task automatic starve_round(int round, int rdata_percent, int bound, int answer,
                              output int worst_answer);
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
      end else if (response != answer) begin
        ca_error($sformatf("%s: snoop of line %h sampled %0d cycles after its data and completion answered %s, %s from the filled E expected, the entry must have ended within %0d",
                           what, misses[index], system.slice.snoop_time[keys[index]] - entry.t_done,
                           hom_name(response), hom_name(answer), bound));
      end else begin
        worst_answer = int'(system.slice.snoop_time[keys[index]] - entry.t_done) >
                       worst_answer ? int'(system.slice.snoop_time[keys[index]] - entry.t_done)
                                    : worst_answer;
      end
    end
  endtask

  task automatic case_fill_starvation();
    int bound;
    int answer;
    int placed;
    int worst;
    bound  = bound_of("release", RELEASE_BOUND_CYCLES);
    answer = bound_of("starve_answer", HOM_RSP_S);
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
    starve_round(0, 100, bound, answer, placed);
    worst = placed > worst ? placed : worst;
    starve_round(1, 50, bound, answer, placed);
    worst = placed > worst ? placed : worst;
    $display("FIGURE directed_starve_snoop_after_data_cycles %0d", worst);
  endtask

  // ==========================================================================
  // WB fill behind snoops to its set, read-data room short (section 5.4)
  // ==========================================================================
  // Four ring hits fill the read-data queue while rs_rdata_ready is low, and
  // their responses leave one response slot free. The fill of a WB miss
  // then has room, because it reads no data, but waits for its set, which a
  // stream of snoops to other lines of the set keeps busy. Ring requests
  // are held only behind a fill that waits for room, so an RD miss to
  // another set must start, and send its snoop, before that fill starts.
  localparam int WRITE_FILL_SNOOPS   = 40;
  localparam int WRITE_FILL_RD_AFTER = 25;

  task automatic case_fill_room_write();
    int          reads [$];
    int          fill_writes [$];
    int          id;
    int          miss;
    int          probe;
    int          from;
    int          snoop_index;
    int          peers [3];
    longint      t_request;
    longint      t_probe;
    longint      t_snoop;
    ca_entry     entry;
    logic [39:0] written;
    logic [39:0] missed;
    string       what;
    what = "RD miss beside a WB fill that waits for its set";
    start(2);
    settle_defaults();
    if (!probes_ready()) begin
      return;
    end
    peers = '{first_peer(), second_peer(), third_peer()};
    for (int index = 0; index < 4; index++) begin
      install(line_of(53, 230 + index), ST_E);
    end
    drain(2000);

    // Read-data queue full
    system.ring.rdata_ready_percent = 0;
    for (int index = 0; index < 4; index++) begin
      ring_op(RING_RD, line_of(53, 230 + index), id);
      reads.push_back(id);
    end
    cycles(30);

    // WB miss, snoops to its set from before its completion on, and an RD
    // miss once its fill has waited
    written = line_of(40, 230);
    missed  = line_of(44, 230);
    system.fixed_round_trip = 1;
    system.slice_round_trip = 40;
    sent.delete();
    watch_tags(1);
    from = int'(cycle);
    ring_op(RING_WB, written, miss);
    wait_request_sent(written, 400, t_request);
    while (cycle < t_request + 20) begin
      cycles(1);
    end
    for (int index = 0; index < WRITE_FILL_SNOOPS; index++) begin
      void'(system.peers[peers[index % 3]].issue(line_of(40, 300 + index), HOM_RD_DATA));
      if (index == WRITE_FILL_RD_AFTER) begin
        ring_op(RING_RD, missed, probe);
      end
      cycles(2);
    end
    system.ring.rdata_ready_percent = 100;
    wait_id(miss, 2000);
    wait_id(probe, 2000);
    wait_all(reads, 2000);
    drain(3000);
    watch_tags(0);
    system.fixed_round_trip = 0;

    // The fill waited with room from before the RD until after it
    tag_cycles(int'(written[7:0]), 1, from, fill_writes);
    entry       = miss_entry(written);
    snoop_index = sent_find(0, CLS_SNP, SNP_DATA, missed);
    t_probe     = system.ring.results[probe].t_req;
    t_snoop     = snoop_index < 0 ? -1 : sent[snoop_index].t_first;
    if (entry == null || !entry.done || fill_writes.size() == 0 ||
        entry.t_done + 8 > t_probe || fill_writes[0] < t_probe + 8) begin
      ca_error($sformatf("%s: WB miss done at %0d and its fill at %0d do not frame the RD at %0d, void",
                         what, entry == null ? -1 : entry.t_done,
                         fill_writes.size() == 0 ? -1 : fill_writes[0], t_probe));
    end else if (snoop_index < 0 || t_snoop > fill_writes[0]) begin
      ca_error($sformatf("%s: RD transferred at %0d sent its snoop at %0d, after the fill started at %0d",
                         what, t_probe, t_snoop, fill_writes[0]));
    end
    void'(read_whole(probe, missed, what));
    ca_note($sformatf("%s: WB miss done at %0d, RD at %0d, its snoop at %0d, fill at %0d", what,
                      entry == null ? -1 : entry.t_done, t_probe, t_snoop,
                      fill_writes.size() == 0 ? -1 : fill_writes[0]));
    settle_defaults();
  endtask

  // ==========================================================================
  // Ring second request behind the head (rule 10)
  // ==========================================================================
  // The queue's second request starts while the head is in A2 and is
  // cancelled when the head stays. Each part checks that every request is
  // answered once with the line as the older writes left it, and that
  // requests behind a head that stays do not overtake it.
  localparam int SECOND_TRIP = 150;

  // Head RD miss without a free entry, a WB behind it
  task automatic second_behind_full_tracker(bit same_line);
    int          ids [$];
    int          id;
    int          head;
    int          write;
    int          reread;
    int          snoop_index;
    int          from;
    int          reads [$];
    logic [39:0] waiting;
    logic [39:0] written;
    longint      t_request;
    string       what;
    what    = $sformatf("second behind a full tracker, %s", either(same_line, "same line", "other line"));
    waiting = line_of(12, same_line ? 111 : 110);
    written = same_line ? waiting : line_of(13, 110);
    if (!same_line) begin
      install(written, ST_E);
    end
    system.fixed_round_trip = 1;
    system.slice_round_trip = SECOND_TRIP;
    for (int index = 0; index < system.slice.entries; index++) begin
      ring_op(RING_RD, line_of(14 + index, 110 + same_line), id);
      ids.push_back(id);
    end
    wait_request_sent(line_of(14 + system.slice.entries - 1, 110 + same_line), 400, t_request);
    sent.delete();
    watch_tags(1);
    from = int'(cycle);
    ring_op(RING_RD, waiting, head);
    ring_op(RING_WB, written, write);
    ring_op(RING_RD, written, reread);
    ids.push_back(head);
    ids.push_back(write);
    ids.push_back(reread);
    wait_all(ids, 2000);
    drain(3000);
    watch_tags(0);
    system.fixed_round_trip = 0;

    // The WB behind was started and cancelled while the head waited
    snoop_index = sent_find(0, CLS_SNP, SNP_DATA, waiting);
    tag_cycles(int'(written[7:0]), 0, from, reads);
    if (!same_line && (reads.size() == 0 || snoop_index < 0 ||
                       reads[0] >= int'(sent[snoop_index].t_first))) begin
      ca_error($sformatf("%s: the WB was not started while the head waited for an entry, void", what));
    end

    // The head's snoop leaves before the WB behind it is answered
    snoop_index = sent_find(0, CLS_SNP, SNP_DATA, waiting);
    if (snoop_index < 0 || system.ring.results[write].t_rsp <= sent[snoop_index].t_first) begin
      ca_error($sformatf("%s: WB answered at %0d, the waiting head's snoop sent at %0d",
                         what, system.ring.results[write].t_rsp,
                         snoop_index < 0 ? -1 : sent[snoop_index].t_first));
    end
    if (same_line && system.ring.results[head].data === system.ring.results[reread].data) begin
      ca_error($sformatf("%s: the head read the line as the WB behind it left it", what));
    end
    void'(read_whole(reread, written, what));
  endtask

  // Head WB miss that allocates, a WB behind it, then both lines read back
  task automatic second_behind_wb_miss(bit second_hits);
    int          ids [$];
    int          first;
    int          second;
    int          checks [2];
    int          from;
    int          reads [$];
    logic [39:0] lines [2];
    string       what;
    what     = $sformatf("WB behind a WB miss, second %s", either(second_hits, "hits", "misses"));
    lines[0] = line_of(24, 120 + second_hits);
    lines[1] = line_of(25, 120 + second_hits);
    if (second_hits) begin
      install(lines[1], ST_E);
    end
    drain(2000);
    watch_tags(1);
    from = int'(cycle);
    ring_op(RING_WB, lines[0], first);
    ring_op(RING_WB, lines[1], second);
    ids.push_back(first);
    ids.push_back(second);
    wait_all(ids, 2000);
    drain(3000);
    watch_tags(0);
    tag_cycles(int'(lines[1][7:0]), 0, from, reads);
    if (reads.size() < 2) begin
      ca_error($sformatf("%s: the second WB read its set %0d times, so it was never cancelled, void",
                         what, reads.size()));
    end
    foreach (lines[side]) begin
      ring_op(RING_RD, lines[side], checks[side]);
      wait_id(checks[side], 2000);
      if (read_whole(checks[side], lines[side], what) &&
          state_of_ring_code(system.ring.results[checks[side]].state) != ST_M) begin
        ca_error($sformatf("%s: line %h read back in %s, M expected", what, lines[side],
                           state_name(state_of_ring_code(system.ring.results[checks[side]].state))));
      end
    end
    counter_expect(REG_DATA_CE_COUNT, 0, what);
    counter_expect(REG_DATA_UE_COUNT, 0, what);
  endtask

  // Head with a correctable tag error, an RD behind it
  task automatic second_behind_tag_error(int behind_opcode);
    int          ids [2];
    int          from;
    int          reads [$];
    logic [39:0] lines [2];
    string       what;
    what     = $sformatf("%s behind a head with a tag error", either(behind_opcode == RING_WB, "WB", "RD"));
    lines[0] = line_of(26, 130 + behind_opcode);
    lines[1] = line_of(27, 130 + behind_opcode);
    install(lines[0], ST_E);
    install(lines[1], ST_E);
    drain(2000);
    counters_clear(REG_TAG_CE_COUNT, REG_TAG_CE_COUNT);
    system.slice.registers[REG_TAG_CE_COUNT].known = 0;
    flip_tag_bit(lines[0], 7, what);
    watch_tags(1);
    from = int'(cycle);
    ring_op(RING_RD, lines[0], ids[0]);
    ring_op(behind_opcode, lines[1], ids[1]);
    wait_id(ids[0], 2000);
    wait_id(ids[1], 2000);
    drain(2000);
    watch_tags(0);
    tag_cycles(int'(lines[1][7:0]), 0, from, reads);
    if (reads.size() < 2) begin
      ca_error($sformatf("%s: the second request read its set %0d times, so it was never cancelled, void",
                         what, reads.size()));
    end
    if (read_whole(ids[0], lines[0], what) &&
        state_of_ring_code(system.ring.results[ids[0]].state) != ST_E) begin
      ca_error($sformatf("%s: head read in %s, E expected", what,
                         state_name(state_of_ring_code(system.ring.results[ids[0]].state))));
    end
    if (behind_opcode == RING_RD) begin
      void'(read_whole(ids[1], lines[1], what));
    end
    counter_expect(REG_TAG_CE_COUNT, bound_of("tag_ce_per_error", 1), what);
    cfg_write(REG_TAG_CE_COUNT, 0);
    system.slice.registers[REG_TAG_CE_COUNT].known = 1;
    system.slice.registers[REG_TAG_CE_COUNT].value = 0;
  endtask

  // Head parks in a retry place, the hit behind it proceeds
  task automatic second_behind_parked_head();
    int          ids [$];
    int          miss;
    int          parked;
    int          behind;
    logic [39:0] line;
    logic [39:0] hit;
    longint      t_request;
    string       what;
    what = "hit behind a parked head";
    line = line_of(28, 140);
    hit  = line_of(29, 140);
    install(hit, ST_E);
    system.fixed_round_trip = 1;
    system.slice_round_trip = 60;
    ring_op(RING_RD, line, miss);
    wait_request_sent(line, 400, t_request);
    ring_op(RING_RD, line, parked);
    ring_op(RING_RD, hit, behind);
    ids.push_back(miss);
    ids.push_back(parked);
    ids.push_back(behind);
    wait_all(ids, 2000);
    drain(2000);
    system.fixed_round_trip = 0;
    if (system.ring.results[behind].t_rsp >= system.ring.results[miss].t_rsp) begin
      ca_error($sformatf("%s: the hit behind was answered at %0d, after the miss at %0d", what,
                         system.ring.results[behind].t_rsp, system.ring.results[miss].t_rsp));
    end
    if (system.ring.results[parked].t_rsp <= system.ring.results[miss].t_rsp) begin
      ca_error($sformatf("%s: the parked read was answered at %0d, before the miss to its line at %0d",
                         what, system.ring.results[parked].t_rsp, system.ring.results[miss].t_rsp));
    end
    void'(read_whole(miss, line, what));
    void'(read_whole(parked, line, what));
    void'(read_whole(behind, hit, what));
  endtask

  task automatic case_ring_second_request();
    start(2);
    settle_defaults();
    if (!probes_ready()) begin
      return;
    end
    second_behind_full_tracker(0);
    second_behind_full_tracker(1);
    second_behind_wb_miss(0);
    second_behind_wb_miss(1);
    second_behind_tag_error(RING_RD);
    second_behind_tag_error(RING_WB);
    second_behind_parked_head();
    settle_defaults();
  endtask

  // ==========================================================================
  // Two misses with modified victims, HOM credits withheld (rule 8)
  // ==========================================================================
  // The partner grants no HOM credit while the HOM queue holds a number of
  // snoop responses. A ring head and the second request then both miss on
  // sets full of M lines, so each needs RdData and WbMtoI on HOM. The
  // second must count the head's flits in flight, or a flit is lost. Peer
  // snoops to both victims must be answered RspIWb after their WbMtoI.
  localparam int VICTIM_HOLD_CYCLES = 60;
  localparam int VICTIM_MAX_QUEUED  = 6;

  task automatic victims_trial(int queued, output bit started_held);
    int          ids [2];
    bit          released;
    bit          held_start;
    longint      t_start;
    int          held;
    int          peer;
    int          snooper;
    int          tids [2];
    int          wbmtoi;
    int          rspiwb;
    int          wbidata;
    int          answered;
    int          tid;
    int          sets [2];
    logic [39:0] victims [2];
    logic [39:0] misses [2];
    logic [39:0] absent [$];
    int          absent_tids [$];
    int          absent_peers [$];
    string       what;
    what = $sformatf("victims without HOM credit, %0d responses queued", queued);
    sets = '{70 + 2 * queued, 71 + 2 * queued};
    foreach (sets[side]) begin
      for (int tag = 0; tag < 12; tag++) begin
        install(line_of(sets[side], 150 + tag), ST_M);
      end
      victims[side] = line_of(sets[side], 150);
      misses[side]  = line_of(sets[side], 170);
    end
    drain(3000);

    // Spend the credits that the block holds, then queue responses
    system.link.tx_target[CLS_HOM] = 0;
    cycles(2);
    held = system.link.tx_avail[CLS_HOM] + system.link.tx_grant_pending[CLS_HOM];
    peer = first_peer();
    for (int index = 0; index < held + queued; index++) begin
      absent.push_back(line_of(90 + index % 8, 200 + 16 * queued + index));
      absent_peers.push_back(index % 2 == 0 ? first_peer() : second_peer());
      void'(system.peers[absent_peers[index]].issue(absent[index], HOM_RD_DATA));
      absent_tids.push_back(peer_tid(absent_peers[index], absent[index]));
    end
    cycles(30);

    // Head and second request, then a snoop of each victim once the misses
    // have sent their snoops. With the HOM queue too full for the head, the
    // misses start only after the credits return.
    sent.delete();
    ring_op(RING_RD, misses[0], ids[0]);
    ring_op(RING_RD, misses[1], ids[1]);
    t_start  = cycle;
    released = 0;
    for (int waited = 0; waited < DEADLOCK_LIMIT_CYCLES; waited++) begin
      if (sent_find(0, CLS_SNP, SNP_DATA, misses[0]) >= 0 &&
          sent_find(0, CLS_SNP, SNP_DATA, misses[1]) >= 0) begin
        break;
      end
      if (!released && cycle - t_start >= VICTIM_HOLD_CYCLES) begin
        system.link.tx_target[CLS_HOM] = 8;
        released = 1;
      end
      cycles(1);
    end
    held_start   = !released;
    started_held = held_start;
    snooper = second_peer();
    foreach (victims[side]) begin
      void'(system.peers[side == 0 ? snooper : 0].issue(victims[side], HOM_RD_DATA));
      tids[side] = peer_tid(side == 0 ? snooper : 0, victims[side]);
    end
    if (!released) begin
      cycles(VICTIM_HOLD_CYCLES);
      system.link.tx_target[CLS_HOM] = 8;
    end
    wait_id(ids[0], DEADLOCK_LIMIT_CYCLES);
    wait_id(ids[1], DEADLOCK_LIMIT_CYCLES);
    drain(4000);

    // Every queued response sent
    answered = 0;
    foreach (absent[index]) begin
      answered += response_position(absent_peers[index], absent_tids[index], absent[index]) >= 0 ||
                  response_of(message_key(absent_peers[index], absent_tids[index], absent[index])) >= 0;
    end
    if (answered != absent.size()) begin
      ca_error($sformatf("%s: %0d of %0d snoops of absent lines answered", what, answered,
                         absent.size()));
    end

    // WbMtoI, RspIWb, WbIData for each victim
    foreach (victims[side]) begin
      wbmtoi  = sent_find(0, CLS_HOM, HOM_WB_MTOI, victims[side]);
      rspiwb  = response_position(side == 0 ? snooper : 0, tids[side], victims[side]);
      wbidata = sent_find(0, CLS_DRS, DRS_WB_I_DATA, victims[side]);
      // Once the credits have returned first, the writeback can close before
      // the snoop comes, which is then answered from I
      if (wbmtoi < 0 || rspiwb < 0 || wbidata < 0 || rspiwb < wbmtoi ||
          sent[rspiwb].opcode != HOM_RSP_IWB && (held_start || sent[rspiwb].opcode != HOM_RSP_I)) begin
        ca_error($sformatf("%s: victim %h: WbMtoI at %0d, response %s at %0d, WbIData at %0d; WbMtoI, then RspIWb expected",
                           what, victims[side], wbmtoi,
                           rspiwb < 0 ? "none" : hom_name(sent[rspiwb].opcode), rspiwb, wbidata));
      end
    end
    void'(read_whole(ids[0], misses[0], what));
    void'(read_whole(ids[1], misses[1], what));
    ca_note($sformatf("%s: %0d credits spent first, misses started %s, answered after %0d and %0d cycles",
                      what, held, either(held_start, "without credits", "after the credits returned"),
                      system.ring.results[ids[0]].t_rsp - system.ring.results[ids[0]].t_req,
                      system.ring.results[ids[1]].t_rsp - system.ring.results[ids[1]].t_req));
  endtask

  task automatic case_victims_without_hom_credit();
    int held_trials;
    bit started_held;
    start(2);
    settle_defaults();
    held_trials = 0;
    for (int queued = 0; queued <= VICTIM_MAX_QUEUED; queued++) begin
      victims_trial(queued, started_held);
      held_trials += started_held;
    end

    // The case is void unless both misses started while credits were held
    if (held_trials < bound_of("victims_held_trials", 1)) begin
      ca_error($sformatf("victims without HOM credit: both misses started while credits were held in %0d of %0d trials, %0d needed",
                         held_trials, VICTIM_MAX_QUEUED + 1, bound_of("victims_held_trials", 1)));
    end
    settle_defaults();
    $display("FIGURE directed_victims_started_without_credit %0d", held_trials);
  endtask

  // ==========================================================================
  // Ring head's replay while a retry place falls due (rule 7, section 5.4)
  // ==========================================================================
  // A read parks behind a miss to its line and retries at a fixed period. A
  // ring hit with a flipped tag bit reaches the head at 20 phases, more than
  // one period. No place may start between the error's decision and the
  // head's replay, and both must be answered.
  localparam int RETRY_PHASES = 20;

  task automatic case_replay_beside_retry();
    int          limit;
    int          trials_bound;
    int          ids [3];
    int          place_reads [$];
    int          head_reads [$];
    int          from;
    int          due_trials;
    int          error_cycle;
    int          replay_cycle;
    int          period;
    bit          due;
    logic [39:0] parked;
    logic [39:0] hit;
    longint      t_request;
    string       what;
    limit        = bound_of("deadlock_limit", DEADLOCK_LIMIT_CYCLES);
    trials_bound = bound_of("replay_place_trials", REPLAY_PLACE_TRIALS);
    start(2);
    settle_defaults();
    if (!probes_ready()) begin
      return;
    end
    hit = line_of(51, 160);
    install(hit, ST_E);
    drain(2000);
    system.slice.registers[REG_TAG_CE_COUNT].known = 0;
    due_trials = 0;
    for (int phase = 0; phase < RETRY_PHASES; phase++) begin
      what   = $sformatf("replay beside a retry place, phase %0d", phase);
      parked = line_of(80 + phase, 160);
      cfg_write(REG_TAG_CE_COUNT, 0);
      system.slice.registers[REG_TAG_CE_COUNT].known = 0;
      system.fixed_round_trip = 1;
      system.slice_round_trip = 120;
      watch_tags(1);
      from = int'(cycle);
      ring_op(RING_RD, parked, ids[0]);
      wait_request_sent(parked, 400, t_request);
      ring_op(RING_RD, parked, ids[1]);
      cycles(20 + phase);
      flip_tag_bit(hit, 9, what);
      ring_op(RING_RD, hit, ids[2]);
      wait_id(ids[2], limit);
      wait_id(ids[1], limit + 200);
      drain(2000);
      watch_tags(0);
      system.fixed_round_trip = 0;

      // Reads of each set: the place's attempts, the head's error and replay
      tag_cycles(int'(parked[7:0]), 0, from, place_reads);
      tag_cycles(int'(hit[7:0]), 0, from, head_reads);
      if (head_reads.size() < 2) begin
        ca_error($sformatf("%s: the head read its set %0d times, no replay", what,
                           head_reads.size()));
        continue;
      end
      error_cycle  = head_reads[0];
      replay_cycle = head_reads[1];
      due          = 0;
      period       = place_reads.size() >= 3 ? place_reads[2] - place_reads[1] : 0;
      foreach (place_reads[index]) begin
        if (place_reads[index] > error_cycle + 2 && place_reads[index] < replay_cycle) begin
          ca_error($sformatf("%s: the retry place started at %0d, between the head's error at %0d and its replay at %0d",
                             what, place_reads[index], error_cycle, replay_cycle));
        end
        if (place_reads[index] + period >= error_cycle &&
            place_reads[index] + period <= replay_cycle) begin
          due = 1;
        end
      end
      due_trials += due;
      void'(read_whole(ids[0], parked, what));
      void'(read_whole(ids[1], parked, what));
      if (read_whole(ids[2], hit, what) && state_of_ring_code(system.ring.results[ids[2]].state) != ST_E) begin
        ca_error($sformatf("%s: the hit answered in another state than E", what));
      end
      counter_expect(REG_TAG_CE_COUNT, 1, what);
      ca_note($sformatf("%s: head error at %0d and replay at %0d, place attempts %0d cycles apart%s",
                        what, error_cycle - from, replay_cycle - from, period,
                        either(due, ", one due during the replay", "")));
    end
    cfg_write(REG_TAG_CE_COUNT, 0);
    system.slice.registers[REG_TAG_CE_COUNT].known = 1;
    system.slice.registers[REG_TAG_CE_COUNT].value = 0;
    if (due_trials < trials_bound) begin
      ca_error($sformatf("replay beside a retry place: a place fell due during the replay in %0d trials, %0d needed",
                         due_trials, trials_bound));
    end
    settle_defaults();
    $display("FIGURE directed_replay_place_due_trials %0d", due_trials);
  endtask

  // ==========================================================================
  // Configuration request with the response queue full (rule 12)
  // ==========================================================================
  // rs_rsp_ready is held low while ring hits fill the response queue, then a
  // configuration request and one more hit follow. Every request must be
  // answered once after ready returns, the configuration value included.
  task automatic case_config_response_full();
    int          ids [$];
    int          id;
    int          configuration;
    int          value;
    int          limit;
    longint      t_ready;
    logic [39:0] line;
    string       what;
    limit = bound_of("response_answer", RESPONSE_ANSWER_CYCLES);
    start(2);
    settle_defaults();
    for (int tag = 0; tag < 6; tag++) begin
      install(line_of(52, 170 + tag), ST_E);
    end
    drain(2000);
    for (int hits = 0; hits <= 4; hits++) begin
      for (int write = 0; write < 2; write++) begin
        what = $sformatf("configuration %s behind %0d hits", either(write, "write", "read"), hits);
        ids.delete();
        system.ring.rsp_ready_percent = 0;
        for (int index = 0; index < hits; index++) begin
          ring_op(RING_RD, line_of(52, 170 + index), id);
          ids.push_back(id);
        end
        value = 16 * hits + write + 1;
        configuration = write ? system.ring.request(RING_CFG_WR, 46'(REG_INJECT_SET), 16'(value), '0)
                              : system.ring.request(RING_CFG_RD, 46'(REG_INJECT_SET), 16'h0, '0);
        ring_op(RING_RD, line_of(52, 175), id);
        ids.push_back(id);
        cycles(60);
        system.ring.rsp_ready_percent = 100;
        t_ready = cycle;
        wait_all(ids, DEADLOCK_LIMIT_CYCLES);
        wait_id(configuration, DEADLOCK_LIMIT_CYCLES);
        drain(2000);
        ids.push_back(configuration);
        foreach (ids[index]) begin
          if (system.ring.done(ids[index]) && system.ring.results[ids[index]].t_rsp - t_ready > limit) begin
            ca_error($sformatf("%s: request id %0d answered %0d cycles after rs_rsp_ready returned, limit %0d",
                               what, ids[index], system.ring.results[ids[index]].t_rsp - t_ready, limit));
          end
        end
        void'(ids.pop_back());
        foreach (ids[index]) begin
          line = index < hits ? line_of(52, 170 + index) : line_of(52, 175);
          void'(read_whole(ids[index], line, what));
        end
        if (write) begin
          cfg_read(REG_INJECT_SET, id);
          if (id != value) begin
            ca_error($sformatf("%s: INJECT_SET reads %0d after the write of %0d", what, id, value));
          end
        end else if (!system.ring.done(configuration) ||
                     system.ring.results[configuration].cfg_value != 16 * (hits - 1) + 2 &&
                     hits > 0) begin
          ca_error($sformatf("%s: CFG_RD of INJECT_SET answered %0d", what,
                             system.ring.results[configuration].cfg_value));
        end
      end
    end
    cfg_write(REG_INJECT_SET, 0);
    settle_defaults();
  endtask

  // ==========================================================================
  // Snoop hold slots (rules 5 and 11)
  // ==========================================================================
  // rs_rdata_ready is held low and four hits take the read-data beats, so
  // the fills of the misses behind them wait in the fill queue. Snoops of
  // those lines are held until their fills are written, and snoops of other
  // sets in the next cycles go on.
  localparam int HOLD_WAIT_CYCLES = 40;

  task automatic hold_fills(int count, int tag, output logic [39:0] lines [$], output int ids [$]);
    int      id;
    ca_entry entry;
    bit      all_done;
    lines.delete();
    ids.delete();
    system.ring.rdata_ready_percent = 0;
    for (int index = 0; index < 4; index++) begin
      ring_op(RING_RD, line_of(53, hold_tag + index), id);
      ids.push_back(id);
    end
    for (int index = 0; index < count; index++) begin
      lines.push_back(line_of(54 + index, tag));
      ring_op(RING_RD, lines[index], id);
      ids.push_back(id);
    end
    for (int waited = 0; waited < 600; waited++) begin
      all_done = 1;
      foreach (lines[index]) begin
        entry = miss_entry(lines[index]);
        all_done &= entry != null && entry.done;
      end
      if (all_done) begin
        break;
      end
      cycles(1);
    end
    cycles(16);
  endtask

  task automatic hold_release(int ids [$]);
    system.ring.rdata_ready_percent = 100;
    wait_all(ids, DEADLOCK_LIMIT_CYCLES);
    drain(3000);
  endtask

  // Each part starts from its own reset, with lines of its own for its hits,
  // because the peers keep the copies that earlier parts gave them
  int hold_tag = 180;

  task automatic hold_start();
    start(2);
    settle_defaults();
    hold_tag += 8;
    for (int index = 0; index < 6; index++) begin
      install(line_of(53, hold_tag + index), ST_E);
    end
    drain(2000);
  endtask

  function automatic int third_peer();
    for (int socket = 0; socket < 4; socket++) begin
      if (socket != system.node && socket != first_peer() && socket != second_peer()) begin
        return socket;
      end
    end
    return -1;
  endfunction

  task automatic case_snoop_hold_slots();
    int          ids [$];
    int          peers [3];
    int          tids [3];
    int          first;
    int          second;
    int          positions [2];
    int          spare;
    int          entries;
    int          misses [$];
    int          id;
    longint      keys [3];
    longint      base;
    longint      t_release;
    longint      t_request;
    logic [39:0] lines [$];
    logic [39:0] others [3];
    logic [39:0] modified [2];
    string       what;
    // A held snoop, younger snoops of other sets in the next two cycles
    what = "held snoop with two younger snoops";
    hold_start();
    if (!probes_ready()) begin
      return;
    end
    peers = '{first_peer(), second_peer(), third_peer()};
    hold_fills(1, 190, lines, ids);
    base = cycle + 4;
    for (int index = 0; index < 3; index++) begin
      others[index]   = index == 0 ? lines[0] : line_of(60 + index, 190);
      system.snoop_at = base + index;
      keys[index]     = issue_snoop(peers[index], HOM_RD_DATA, others[index]);
    end
    cycles(HOLD_WAIT_CYCLES);
    if (response_of(keys[0]) >= 0) begin
      ca_error($sformatf("%s: the snoop of the waiting fill was answered %s before its fill",
                         what, hom_name(response_of(keys[0]))));
    end
    for (int index = 1; index < 3; index++) begin
      if (response_of(keys[index]) != HOM_RSP_I) begin
        ca_error($sformatf("%s: younger snoop %0d answered %s while the first was held, RspI expected",
                           what, index, hom_name(response_of(keys[index]))));
      end
    end
    t_release = cycle;
    hold_release(ids);
    if (response_of(keys[0]) < 0 ||
        system.slice.snoop_time[keys[0]] + system.slice.response_latency[keys[0]] <= t_release) begin
      ca_error($sformatf("%s: the held snoop was not answered after its fill", what));
    end

    // Three snoops held at once
    what = "three held snoops";
    hold_start();
    hold_fills(3, 191, lines, ids);
    base = cycle + 4;
    for (int index = 0; index < 3; index++) begin
      system.snoop_at = base + index;
      keys[index]     = issue_snoop(peers[index], HOM_RD_DATA, lines[index]);
    end
    cycles(HOLD_WAIT_CYCLES);
    for (int index = 0; index < 3; index++) begin
      if (response_of(keys[index]) >= 0) begin
        ca_error($sformatf("%s: snoop %0d answered %s before its fill", what, index,
                           hom_name(response_of(keys[index]))));
      end
    end
    hold_release(ids);
    for (int index = 0; index < 3; index++) begin
      if (response_of(keys[index]) < 0) begin
        ca_error($sformatf("%s: snoop %0d never answered", what, index));
      end
    end

    // A replay behind two held snoops: the third snoop finds a flipped bit
    what = "replay behind held snoops";
    hold_start();
    cfg_write(REG_TAG_CE_COUNT, 0);
    system.slice.registers[REG_TAG_CE_COUNT].known = 0;
    hold_fills(2, 192, lines, ids);
    others[2] = line_of(53, hold_tag + 4);
    flip_tag_bit(others[2], 3, what);
    base = cycle + 4;
    for (int index = 0; index < 3; index++) begin
      system.snoop_at = base + index;
      keys[index]     = issue_snoop(peers[index], HOM_RD_DATA, index < 2 ? lines[index] : others[2]);
    end
    cycles(HOLD_WAIT_CYCLES);
    if (response_of(keys[2]) != HOM_RSP_S) begin
      ca_error($sformatf("%s: the snoop with the tag error answered %s while two were held, RspS expected",
                         what, hom_name(response_of(keys[2]))));
    end
    hold_release(ids);
    counter_expect(REG_TAG_CE_COUNT, bound_of("tag_ce_per_error", 1), what);
    cfg_write(REG_TAG_CE_COUNT, 0);
    system.slice.registers[REG_TAG_CE_COUNT].known = 1;
    system.slice.registers[REG_TAG_CE_COUNT].value = 0;

    // Two snoops of one line keep their order
    what = "two snoops of one held line";
    hold_start();
    hold_fills(1, 193, lines, ids);
    sent.delete();
    base = cycle + 4;
    for (int index = 0; index < 2; index++) begin
      system.snoop_at = base + index;
      keys[index]     = issue_snoop(peers[index], index == 0 ? HOM_RD_DATA : HOM_RD_INV_OWN, lines[0]);
      tids[index]     = peer_tid(peers[index], lines[0]);
    end
    cycles(HOLD_WAIT_CYCLES);
    hold_release(ids);
    for (int index = 0; index < 2; index++) begin
      positions[index] = response_position(peers[index], tids[index], lines[0]);
    end
    if (positions[0] < 0 || positions[1] < 0 || positions[1] < positions[0]) begin
      ca_error($sformatf("%s: responses at positions %0d and %0d, in the snoops' order expected",
                         what, positions[0], positions[1]));
    end

    // Two SnpInvItoE finding M in consecutive cycles, every miss entry held
    what = "two SnpInvItoE of M lines";
    hold_start();
    modified = '{line_of(58, 194), line_of(59, 194)};
    install(modified[0], ST_M);
    install(modified[1], ST_M);
    drain(2000);
    system.fixed_round_trip = 1;
    system.slice_round_trip = 300;
    misses.delete();
    for (int index = 0; index < system.slice.entries; index++) begin
      ring_op(RING_RD, line_of(150 + index, 194), id);
      misses.push_back(id);
    end
    wait_request_sent(line_of(150 + system.slice.entries - 1, 194), 400, t_request);
    sent.delete();
    base = cycle + 4;
    for (int index = 0; index < 2; index++) begin
      system.snoop_at = base + index;
      keys[index]     = issue_snoop(peers[index], HOM_INV_ITOE, modified[index]);
      tids[index]     = peer_tid(peers[index], modified[index]);
    end
    wait_all(misses, 1000);
    drain(4000);
    system.fixed_round_trip = 0;
    entries = system.slice.entries;
    for (int index = 0; index < 2; index++) begin
      positions[index] = sent_find(0, CLS_HOM, HOM_WB_MTOI, modified[index]);
      first  = response_position(peers[index], tids[index], modified[index]);
      second = sent_find(0, CLS_DRS, DRS_WB_I_DATA, modified[index]);
      if (positions[index] < 0 || first < positions[index] || second < first ||
          sent[first].opcode != HOM_RSP_IWB) begin
        ca_error($sformatf("%s: snoop %0d: WbMtoI at %0d, response at %0d, WbIData at %0d, in that order with RspIWb expected",
                           what, index, positions[index], first, second));
      end else if (sent[positions[index]].rtid != entries) begin
        ca_error($sformatf("%s: snoop %0d wrote back with rtid %0d while misses held entries 0 to %0d",
                           what, index, sent[positions[index]].rtid, entries - 1));
      end
    end
    spare = sent_find(0, CLS_DRS, DRS_WB_I_DATA, modified[0]);
    if (positions[1] >= 0 && spare >= 0 && positions[1] < spare) begin
      ca_error($sformatf("%s: the second WbMtoI at %0d came before the first writeback's WbIData at %0d, with one spare entry",
                         what, positions[1], spare));
    end
    settle_defaults();
  endtask

  // ==========================================================================
  // Cmp_Fwd after AckCnflt with late snoops (specification, section 6.2)
  // ==========================================================================
  // Every entry holds an RD_OWN miss that installs M. A peer's InvItoE is
  // ordered behind it, so the entry sends AckCnflt, and the home answers it
  // 40 cycles late with Cmp_FwdInvItoE, which turns the entry into a
  // writeback. Snoops that meet the entry in that window are late: from the
  // named request alone (no further AckCnflt), or from a second peer's
  // RdData (AckCnflt again after the writeback's Cmp). Late snoops from two
  // peers are left out, because the testbench's home then waits for an
  // answer that no rule asks of the slice.
  task automatic case_cmp_fwd_late_snoops();
    int          entries;
    int          id;
    int          acks;
    int          writebacks;
    int          named;
    int          late [1];
    int          late_acks;
    bit          triggered [64];
    ca_entry     entry;
    logic [39:0] line;
    string       what;
    late_acks = bound_of("late_snoop_acks", 2);
    start(2);
    settle_defaults();
    entries = system.slice.entries;
    named   = first_peer();
    late    = '{second_peer()};
    for (int variant = 0; variant < 2; variant++) begin
      what = $sformatf("Cmp_FwdInvItoE with late snoops from %0d other peers", variant);
      sent.delete();
      system.peer_request_lag   = 40;
      system.ack_answer_lag     = 40;
      system.forward_answer_lag = 40;
      for (int index = 0; index < entries; index++) begin
        line = line_of(160 + index, 200 + variant);
        ring_op(RING_RD_OWN, line, id);
        triggered[index] = 0;
        if (variant == 0) begin
          system.link.hold_snoops(line);
        end
      end
      cycles(8);
      for (int index = 0; index < entries; index++) begin
        void'(system.peers[named].issue(line_of(160 + index, 200 + variant), HOM_INV_ITOE));
      end

      // Late snoops once each entry has sent AckCnflt
      for (int waited = 0; waited < 3000; waited++) begin
        for (int index = 0; index < entries; index++) begin
          line  = line_of(160 + index, 200 + variant);
          entry = miss_entry(line);
          if (!triggered[index] && entry != null && entry.ack_sent) begin
            triggered[index] = 1;
            if (variant == 0) begin
              system.link.release_snoops(line);
            end
            for (int other = 0; other < variant; other++) begin
              void'(system.peers[late[other]].issue(line, HOM_RD_DATA));
            end
          end
        end
        if (system.idle() && slice_quiet()) begin
          break;
        end
        cycles(1);
      end
      drain(6000);
      if (!system.idle()) begin
        foreach (sent[position]) begin
          if (miss_entry(sent[position].line()) != null && !miss_entry(sent[position].line()).ended) begin
            ca_note($sformatf("open line: sent at %0d %s", sent[position].t_first, sent[position].text()));
          end
        end
        system.home.report_open();
        for (int socket = 0; socket < 4; socket++) begin
          if (socket != system.node) begin
            system.peers[socket].report_open();
          end
        end
      end
      system.peer_request_lag   = 0;
      system.ack_answer_lag     = 0;
      system.forward_answer_lag = 0;

      // Each entry wrote its line back, and sent AckCnflt again only after
      // a snoop of another request than the named one
      for (int index = 0; index < entries; index++) begin
        line       = line_of(160 + index, 200 + variant);
        acks       = 0;
        writebacks = 0;
        foreach (sent[position]) begin
          if (sent[position].cls == CLS_HOM && sent[position].line() == line) begin
            acks       += sent[position].opcode == HOM_ACK_CNFLT;
            writebacks += sent[position].opcode == HOM_WB_MTOI;
          end
        end
        if (!triggered[index] || writebacks != 1 || acks != (variant == 0 ? 1 : late_acks)) begin
          ca_error($sformatf("%s: entry of line %h sent %0d WbMtoI and %0d AckCnflt, 1 and %0d expected",
                             what, line, writebacks, acks, variant == 0 ? 1 : late_acks));
        end
      end
    end
    settle_defaults();
  endtask

  // ==========================================================================
  // Snoop of another set after held snoops have gone (rule 5, section 5.4)
  // ==========================================================================
  // Three snoops are held on waiting fills and answered once the fills are
  // written. The fills of two later misses then wait for read-data room,
  // and a snoop of a line in another set must be answered meanwhile,
  // because it waits for no fill.
  task automatic case_snoop_after_held_snoops();
    int          ids [$];
    int          peers [3];
    longint      keys [3];
    longint      key;
    longint      base;
    logic [39:0] lines [$];
    string       what;
    what = "snoop after held snoops";
    hold_start();
    peers = '{first_peer(), second_peer(), third_peer()};
    hold_fills(3, 195, lines, ids);
    base = cycle + 4;
    for (int index = 0; index < 3; index++) begin
      system.snoop_at = base + index;
      keys[index]     = issue_snoop(peers[index], HOM_RD_DATA, lines[index]);
    end
    cycles(HOLD_WAIT_CYCLES);
    hold_release(ids);

    // Fills held again, and a snoop that waits for none of them
    hold_fills(2, 196, lines, ids);
    key = issue_snoop(peers[0], HOM_RD_DATA, line_of(62, 196));
    cycles(HOLD_WAIT_CYCLES);
    if (response_of(key) != HOM_RSP_I) begin
      ca_error($sformatf("%s: snoop of an absent line in another set answered %s while two fills waited for read-data room, RspI expected",
                         what, either(response_of(key) < 0, "nothing", hom_name(response_of(key)))));
    end
    hold_release(ids);
    settle_defaults();
  endtask

  // ==========================================================================
  // Retry place beside a snoop of its set (rules 1 and 4)
  // ==========================================================================
  // A read parks behind a miss to its line and is offered again at a fixed
  // period. SnpData to absent lines of its set arrive at a spacing that
  // walks across that period, so that some are in A3 when the place falls
  // due. Each answers RspI, which proceeds at A3 without a write, so no
  // lookup of the set may start before it has left A3. Snoops that write a
  // tag are of no use here, because their write slot stops every source. A
  // snoop's read is found from its response, which leaves a fixed number of
  // cycles after the read while the HOM queue is empty.
  localparam int RETRY_SNOOPS      = 14;
  localparam int RETRY_SNOOP_GAP   = 13;
  localparam int RETRY_ROUND_TRIP  = 280;
  localparam int SET_HOLD_CYCLES   = 4;
  localparam int PLACE_FIRST_READ  = 2;

  // Cycle of the response to the snoop, -1 if none
  function automatic int response_cycle(longint key);
    int position;
    position = response_position(key_nid(key), key_tid(key), key_line(key));
    return position < 0 ? -1 : int'(sent[position].t_first);
  endfunction

  task automatic case_retry_beside_snoop();
    int          limit;
    int          trials_bound;
    int          set;
    int          ids [2];
    int          reads [$];
    int          snoop_reads [$];
    int          place_reads [$];
    int          from;
    int          offset;
    int          held_trials;
    int          period;
    int          read;
    bit          found;
    logic [39:0] parked;
    logic [39:0] line;
    longint      keys [$];
    longint      key;
    longint      t_request;
    string       what;
    limit        = bound_of("deadlock_limit", DEADLOCK_LIMIT_CYCLES);
    trials_bound = bound_of("retry_held_trials", RETRY_HELD_TRIALS);
    start(2);
    settle_defaults();
    if (!probes_ready()) begin
      return;
    end
    set    = 90;
    parked = line_of(set, 170);
    what   = "retry place beside a snoop";

    // Response offset of a snoop alone
    sent.delete();
    watch_tags(1);
    from = int'(cycle);
    key  = issue_snoop(second_peer(), HOM_RD_DATA, line_of(set, 300));
    drain(2000);
    watch_tags(0);
    tag_cycles(set, 0, from, reads);
    if (reads.size() != 1 || response_cycle(key) < 0 || response_of(key) != HOM_RSP_I) begin
      ca_error($sformatf("%s: a snoop alone read set %0d %0d times and answered %s", what, set,
                         reads.size(), hom_name(response_of(key))));
      return;
    end
    offset = response_cycle(key) - reads[0];

    // Parked read, and snoops walking across its period
    sent.delete();
    system.fixed_round_trip = 1;
    system.slice_round_trip = RETRY_ROUND_TRIP;
    watch_tags(1);
    from = int'(cycle);
    ring_op(RING_RD, parked, ids[0]);
    wait_request_sent(parked, 400, t_request);
    ring_op(RING_RD, parked, ids[1]);
    cycles(20);
    for (int index = 0; index < RETRY_SNOOPS; index++) begin
      line = line_of(set, 301 + index);
      system.snoop_at = cycle + 2;
      keys.push_back(issue_snoop(index % 2 == 0 ? first_peer() : second_peer(), HOM_RD_DATA, line));
      cycles(RETRY_SNOOP_GAP);
    end
    wait_id(ids[0], limit + RETRY_ROUND_TRIP);
    wait_id(ids[1], limit + RETRY_ROUND_TRIP);
    drain(2000);
    watch_tags(0);
    system.fixed_round_trip = 0;
    tag_cycles(set, 0, from, reads);

    // Snoop reads from their responses; the rest are ring reads
    foreach (keys[index]) begin
      if (response_of(keys[index]) != HOM_RSP_I || response_cycle(keys[index]) < 0) begin
        ca_error($sformatf("%s: SnpData %0d answered %s, RspI expected", what, index,
                           hom_name(response_of(keys[index]))));
        continue;
      end
      read  = response_cycle(keys[index]) - offset;
      found = 0;
      foreach (reads[position]) begin
        found |= reads[position] == read;
      end
      if (!found) begin
        ca_error($sformatf("%s: SnpData %0d answered at %0d, but set %0d was not read at %0d", what,
                           index, response_cycle(keys[index]) - from, set, read - from));
        continue;
      end
      snoop_reads.push_back(read);
    end
    foreach (reads[position]) begin
      found = 0;
      foreach (snoop_reads[index]) begin
        found |= snoop_reads[index] == reads[position];
      end
      if (!found) begin
        place_reads.push_back(reads[position]);
      end
    end

    // The place's own period, between two attempts that nothing held. The
    // first two ring reads are the miss and the read that parks.
    period = 1 << 16;
    for (int index = PLACE_FIRST_READ + 1; index < place_reads.size(); index++) begin
      if (place_reads[index] - place_reads[index - 1] < period) begin
        period = place_reads[index] - place_reads[index - 1];
      end
    end

    // No read of the set while a snoop is in A1 to A3, and count the
    // attempts that fell due with the snoop in A3
    held_trials = 0;
    foreach (snoop_reads[index]) begin
      foreach (place_reads[position]) begin
        if (place_reads[position] > snoop_reads[index] &&
            place_reads[position] < snoop_reads[index] + SET_HOLD_CYCLES) begin
          ca_error($sformatf("%s: set %0d read at %0d, %0d cycles after the RspI snoop's read at %0d",
                             what, set, place_reads[position] - from,
                             place_reads[position] - snoop_reads[index], snoop_reads[index] - from));
        end
        if (position > PLACE_FIRST_READ && place_reads[position] == snoop_reads[index] + SET_HOLD_CYCLES &&
            place_reads[position] - place_reads[position - 1] == period + 1) begin
          held_trials++;
        end
      end
    end

    // Both reads answered with the line
    void'(read_whole(ids[0], parked, what));
    void'(read_whole(ids[1], parked, what));
    if (system.ring.done(ids[1]) && state_of_ring_code(system.ring.results[ids[1]].state) != ST_E) begin
      ca_error($sformatf("%s: the parked read answered %s, E expected", what,
                         state_name(state_of_ring_code(system.ring.results[ids[1]].state))));
    end
    if (held_trials < trials_bound) begin
      ca_error($sformatf("%s: the place fell due with a snoop in A3 %0d times, %0d needed", what,
                         held_trials, trials_bound));
    end
    ca_note($sformatf("%s: %0d snoop reads, %0d place reads %0d cycles apart, response %0d cycles after the read, %0d attempts held",
                      what, snoop_reads.size(), place_reads.size(), period, offset, held_trials));
    settle_defaults();
    $display("FIGURE directed_retry_held_trials %0d", held_trials);
  endtask
