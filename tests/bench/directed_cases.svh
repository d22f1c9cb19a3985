// ============================================================================
// directed_cases.svh  Case list and the directed case tasks
// ============================================================================

  // ==========================================================================
  // Case list
  // ==========================================================================
  // +case=NAME runs one case, and a run without it runs them all in order.
  // Each case starts from its own reset.
  string case_list [] = '{"v13_two_sets", "b12_rspiwb_behind_hit", "fill_behind_unresolved",
                          "paired_set_stall", "forwarding_snoop_stream", "fill_starvation", "ring_second_request",
                          "victims_without_hom_credit", "replay_beside_retry",
                          "config_response_full", "snoop_hold_slots", "cmp_fwd_late_snoops",
                          "snoop_after_held_snoops", "scan_shift", "fill_room_write",
                          "upper_half_error", "retry_beside_snoop", "second_cmp_fwd_code",
                          "fwd_itoe_writeback_order", "fwd_itoe_writeback_held",
                          "replayed_snoop_conflict", "same_socket_late_snoop",
                          "fwd_answer_held"};

  function automatic bit case_listed(string name);
    foreach (case_list[index]) begin
      if (case_list[index] == name) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic run_case(string name);
    longint first_cycle;
    first_cycle = cycle;
    $display("NOTE case %s starts at cycle %0d", name, cycle);
    case (name)
      "v13_two_sets":          case_v13_two_sets();
      "b12_rspiwb_behind_hit": case_b12_rspiwb_behind_hit();
      "fill_behind_unresolved": case_fill_behind_unresolved();
      "paired_set_stall":      case_paired_set_stall();
      "forwarding_snoop_stream": case_forwarding_snoop_stream();
      "fill_starvation":       case_fill_starvation();
      "ring_second_request":   case_ring_second_request();
      "victims_without_hom_credit": case_victims_without_hom_credit();
      "replay_beside_retry":   case_replay_beside_retry();
      "config_response_full":  case_config_response_full();
      "snoop_hold_slots":      case_snoop_hold_slots();
      "cmp_fwd_late_snoops":   case_cmp_fwd_late_snoops();
      "snoop_after_held_snoops": case_snoop_after_held_snoops();
      "scan_shift":            case_scan_shift();
      "fill_room_write":       case_fill_room_write();
      "upper_half_error":      case_upper_half_error();
      "retry_beside_snoop":    case_retry_beside_snoop();
      "second_cmp_fwd_code":   case_second_cmp_fwd_code();
      "fwd_itoe_writeback_order": case_fwd_itoe_writeback_order();
      "fwd_itoe_writeback_held": case_fwd_itoe_writeback_held();
      "replayed_snoop_conflict": case_replayed_snoop_conflict();
      "same_socket_late_snoop": case_same_socket_late_snoop();
      "fwd_answer_held":       case_fwd_answer_held();
      default:                 ca_error($sformatf("no case named %s", name));
    endcase
    $display("NOTE case %s took %0d cycles", name, cycle - first_cycle);
  endtask

  // ==========================================================================
  // V13: correctable tag errors in two sets at once
  // ==========================================================================
  // A snoop to a line in S and a ring RD to a line in E of another set, with
  // one flipped bit in the stored tag word of each line's way, placed from
  // P = R - 3 to P = R + 3. Neither lookup changes a tag word when it acts,
  // so after the pair every word of both sets must equal its value before
  // the bit was flipped.
  localparam int V13_FIRST_OFFSET = -3;
  localparam int V13_LAST_OFFSET  = 3;

  // A tag bit, a state bit and a check bit
  localparam int V13_ERROR_BITS [3] = '{5, 33, 38};

  function automatic int way_holding(logic [63:0] words [12], logic [31:0] tag);
    foreach (words[way]) begin
      if (words[way][31:0] == tag && words[way][34:32] != 3'd0) begin
        return way;
      end
    end
    return -1;
  endfunction

  function automatic int writes_on(int way, int set);
    int count;
    count = 0;
    foreach (directed_probe_pkg::accesses[index]) begin
      if (int'(directed_probe_pkg::accesses[index].way) == way &&
          int'(directed_probe_pkg::accesses[index].set) == set &&
          directed_probe_pkg::accesses[index].write) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic v13_pair(int offset, int expected_count, int answer_limit,
                          output int read_cycles, output int response_cycles,
                          output int count, output bit deferred);
    int          index;
    int          sets [2];
    int          ways [2];
    int          error_bits [2];
    logic [39:0] lines [2];
    logic [63:0] saved [2][12];
    logic [63:0] current [12];
    int          id;
    int          actual;
    int          misses_before;
    longint      key;
    string       what;
    index      = offset - V13_FIRST_OFFSET;
    sets       = '{100 + 2 * index, 101 + 2 * index};
    lines[0]   = line_of(sets[0], 900 + index);
    lines[1]   = line_of(sets[1], 900 + index);
    error_bits = '{V13_ERROR_BITS[index % 3], V13_ERROR_BITS[(index + 1) % 3]};
    what       = $sformatf("V13 at P-R = %0d", offset);
    read_cycles     = 0;
    response_cycles = 0;
    count           = 0;
    deferred        = 0;

    // The reference model does not see errors placed in the macros
    cfg_write(REG_TAG_CE_COUNT, 0);
    system.slice.registers[REG_TAG_CE_COUNT].known = 0;

    // One flipped bit in each set
    foreach (sets[side]) begin
      read_tags(sets[side], saved[side]);
      ways[side] = way_holding(saved[side], lines[side][39:8]);
      if (ways[side] < 0) begin
        ca_error($sformatf("%s: no way of set %0d holds line %h", what, sets[side], lines[side]));
        return;
      end
      write_tag(ways[side], sets[side], saved[side][ways[side]] ^ (64'(1) << error_bits[side]));
    end

    // Snoop and ring read in flight together
    misses_before = system.slice.misses;
    watch_tags(1);
    ring_with_snoop(RING_RD, lines[1], second_peer(), HOM_RD_DATA, lines[0], offset, id, key,
                    actual);
    drain(2000);
    watch_tags(0);
    deferred = deferred_on(ways[0], sets[0]) || deferred_on(ways[1], sets[1]);

    if (actual != offset) begin
      ca_error($sformatf("%s: snoop placed at P-R = %0d", what, actual));
    end

    // Every lookup answered as without the errors
    if (!system.ring.results[id].done || system.ring.results[id].code != RSP_RD_DATA ||
        system.slice.misses != misses_before ||
        state_of_ring_code(system.ring.results[id].state) != ST_E) begin
      ca_error($sformatf("%s: ring RD of the E line not answered as a hit in E", what));
    end else begin
      read_cycles = int'(system.ring.results[id].t_beat - system.ring.results[id].t_req);
    end
    if (response_of(key) != HOM_RSP_S || !system.slice.response_latency.exists(key)) begin
      ca_error($sformatf("%s: SnpData to the S line answered %s, RspS expected", what,
                         hom_name(response_of(key))));
    end else begin
      response_cycles = system.slice.response_latency[key];
    end

    // No replay loop
    if (read_cycles > answer_limit || response_cycles > answer_limit) begin
      ca_error($sformatf("%s: read answered in %0d cycles and snoop in %0d, limit %0d", what,
                         read_cycles, response_cycles, answer_limit));
    end

    // Each erroring lookup counted once
    cfg_read(REG_TAG_CE_COUNT, count);
    if (count != expected_count) begin
      ca_error($sformatf("%s: TAG_CE_COUNT %0d, %0d expected", what, count, expected_count));
    end

    // Both words rewritten, and no other word of the two sets changed
    foreach (sets[side]) begin
      read_tags(sets[side], current);
      foreach (current[way]) begin
        if (current[way] !== saved[side][way]) begin
          ca_error($sformatf("%s: set %0d way %0d holds %h, %h before the error%s", what,
                             sets[side], way, current[way], saved[side][way],
                             way == ways[side] ? " (the flipped word)" : ""));
        end
      end
    end

    ca_note($sformatf("%s: bits %0d and %0d of ways %0d and %0d, read %0d cycles, response %0d, TAG_CE_COUNT %0d, %0d rewrites, %0s",
                      what, error_bits[0], error_bits[1], ways[0], ways[1], read_cycles,
                      response_cycles, count,
                      writes_on(ways[0], sets[0]) + writes_on(ways[1], sets[1]),
                      deferred ? "one error deferred behind the other's replay"
                               : "no error deferred"));
    cfg_write(REG_TAG_CE_COUNT, 0);
  endtask

  task automatic case_v13_two_sets();
    int expected_count;
    int answer_limit;
    int state;
    int read_cycles;
    int response_cycles;
    int count;
    int worst_read;
    int worst_response;
    int lowest_count;
    int deferred_offsets;
    bit deferred;
    expected_count = bound_of("tag_ce_per_pair", TAG_CE_PER_PAIR);
    answer_limit   = bound_of("error_answer_limit", ERROR_ANSWER_LIMIT_CYCLES);
    start(2);
    if (!probes_ready()) begin
      return;
    end

    // An S line and an E line for each offset, in sets of their own. Lines
    // filled ahead of them move them to way index % 4.
    for (int index = 0; index <= V13_LAST_OFFSET - V13_FIRST_OFFSET; index++) begin
      for (int filler = 0; filler < index % 4; filler++) begin
        ring_and_wait(RING_RD, line_of(100 + 2 * index, 960 + filler), state);
        ring_and_wait(RING_RD, line_of(101 + 2 * index, 960 + filler), state);
      end
      preload(first_peer(), line_of(100 + 2 * index, 900 + index), ST_S);
      ring_and_wait(RING_RD, line_of(100 + 2 * index, 900 + index), state);
      if (state != ST_S) begin
        ca_error($sformatf("V13 set-up: line of set %0d filled %s, S expected",
                           100 + 2 * index, state_name(state)));
      end
      ring_and_wait(RING_RD, line_of(101 + 2 * index, 900 + index), state);
      if (state != ST_E) begin
        ca_error($sformatf("V13 set-up: line of set %0d filled %s, E expected",
                           101 + 2 * index, state_name(state)));
      end
    end
    drain(2000);

    worst_read       = 0;
    worst_response   = 0;
    lowest_count     = 1 << 16;
    deferred_offsets = 0;
    for (int offset = V13_FIRST_OFFSET; offset <= V13_LAST_OFFSET; offset++) begin
      v13_pair(offset, expected_count, answer_limit, read_cycles, response_cycles, count,
               deferred);
      worst_read       = read_cycles > worst_read ? read_cycles : worst_read;
      worst_response   = response_cycles > worst_response ? response_cycles : worst_response;
      lowest_count     = count < lowest_count ? count : lowest_count;
      deferred_offsets += deferred;
    end

    // The case is void unless some placement found an error during a replay
    if (deferred_offsets == 0) begin
      ca_error("V13: no placement found the second error while the first replay was pending");
    end
    $display("FIGURE directed_v13_read_cycles %0d", worst_read);
    $display("FIGURE directed_v13_response_cycles %0d", worst_response);
    $display("FIGURE directed_v13_lowest_tag_ce_count %0d", lowest_count);
    $display("FIGURE directed_v13_deferred_offsets %0d", deferred_offsets);
  endtask

  // ==========================================================================
  // B12: SnpInvItoE that finds M in another set, behind a ring hit
  // ==========================================================================
  // The snoop answers WbMtoI, RspIWb, then WbIData. Its RspIWb keeps the
  // uncontended bound except at P = R, where the datasheet gives one cycle
  // more. The ring hit keeps its bound where the datasheet holds it.
  localparam int B12_FIRST_OFFSET = -3;
  localparam int B12_LAST_OFFSET  = 3;

  task automatic b12_check(longint key, logic [39:0] line, int bound, string what,
                           output int response_cycles);
    int wbmtoi;
    int rspiwb;
    int wbidata;
    response_cycles = 0;
    if (response_of(key) != HOM_RSP_IWB || !system.slice.response_latency.exists(key)) begin
      ca_error($sformatf("%s: SnpInvItoE to the M line answered %s, RspIWb expected", what,
                         hom_name(response_of(key))));
      return;
    end
    response_cycles = system.slice.response_latency[key];
    wbmtoi  = sent_find(0, CLS_HOM, HOM_WB_MTOI, line);
    rspiwb  = sent_find(0, CLS_HOM, HOM_RSP_IWB, line);
    wbidata = sent_find(0, CLS_DRS, DRS_WB_I_DATA, line);
    if (wbmtoi < 0 || rspiwb < wbmtoi || wbidata < rspiwb) begin
      ca_error($sformatf("%s: WbMtoI, RspIWb and WbIData at positions %0d, %0d and %0d of the sent headers, in that order expected",
                         what, wbmtoi, rspiwb, wbidata));
    end
    if (response_cycles > bound) begin
      ca_error($sformatf("%s: RspIWb in %0d cycles, bound %0d", what, response_cycles, bound));
    end
    ca_note($sformatf("%s: RspIWb in %0d cycles, bound %0d", what, response_cycles, bound));
  endtask

  task automatic case_b12_rspiwb_behind_hit();
    int          alone_bound;
    int          behind_bound;
    int          hit_bound;
    int          state;
    int          id;
    int          actual;
    int          bound;
    int          response_cycles;
    int          hit_cycles;
    int          alone_cycles;
    int          behind_cycles;
    int          worst_other;
    int          worst_hit;
    int          misses_before;
    longint      key;
    logic [39:0] hit;
    logic [39:0] modified;
    string       what;
    alone_bound  = bound_of("rspiwb_alone", RSPIWB_ALONE_CYCLES);
    behind_bound = bound_of("rspiwb_behind_hit", RSPIWB_BEHIND_HIT_CYCLES);
    hit_bound    = bound_of("hit", HIT_BOUND_CYCLES);
    start(2);

    // An E line to hit, and an M line of its own set for each snoop
    hit = line_of(140, 950);
    ring_and_wait(RING_RD, hit, state);
    for (int index = 0; index <= B12_LAST_OFFSET - B12_FIRST_OFFSET + 1; index++) begin
      ring_and_wait(RING_RD_OWN, line_of(141 + index, 950), state);
      if (state != ST_M) begin
        ca_error($sformatf("B12 set-up: RD_OWN of set %0d left %s", 141 + index,
                           state_name(state)));
      end
    end
    drain(2000);

    // Alone
    modified = line_of(141, 950);
    sent.delete();
    key = issue_snoop(second_peer(), HOM_INV_ITOE, modified);
    drain(2000);
    b12_check(key, modified, alone_bound, "B12 alone", alone_cycles);

    // Behind a ring hit to another set
    behind_cycles = 0;
    worst_other   = 0;
    worst_hit     = 0;
    for (int offset = B12_FIRST_OFFSET; offset <= B12_LAST_OFFSET; offset++) begin
      modified = line_of(142 + offset - B12_FIRST_OFFSET, 950);
      what     = $sformatf("B12 at P-R = %0d", offset);
      bound    = offset == 0 ? behind_bound : alone_bound;
      sent.delete();
      misses_before = system.slice.misses;
      ring_with_snoop(RING_RD, hit, second_peer(), HOM_INV_ITOE, modified, offset, id, key,
                      actual);
      drain(2000);
      if (actual != offset) begin
        ca_error($sformatf("%s: snoop placed at P-R = %0d", what, actual));
        continue;
      end
      b12_check(key, modified, bound, what, response_cycles);
      if (offset == 0) begin
        behind_cycles = response_cycles;
      end else begin
        worst_other = response_cycles > worst_other ? response_cycles : worst_other;
      end

      // The hit, bounded where the datasheet holds it
      if (!system.ring.results[id].done || system.slice.misses != misses_before ||
          state_of_ring_code(system.ring.results[id].state) != ST_E) begin
        ca_error($sformatf("%s: ring RD of the E line not answered as a hit in E", what));
        continue;
      end
      hit_cycles = int'(system.ring.results[id].t_beat - system.ring.results[id].t_req);
      if (offset >= HIT_UNBOUND_FIRST_OFFSET && offset <= HIT_UNBOUND_LAST_OFFSET) begin
        ca_note($sformatf("%s: hit in %0d cycles, not bounded behind a snoop that reads data",
                          what, hit_cycles));
      end else begin
        worst_hit = hit_cycles > worst_hit ? hit_cycles : worst_hit;
        if (hit_cycles > hit_bound) begin
          ca_error($sformatf("%s: hit in %0d cycles, bound %0d", what, hit_cycles, hit_bound));
        end
      end
    end

    // Every snooped line was written back and left the slice
    for (int index = 0; index <= B12_LAST_OFFSET - B12_FIRST_OFFSET + 1; index++) begin
      misses_before = system.slice.misses;
      ring_and_wait(RING_RD, line_of(141 + index, 950), state);
      if (system.slice.misses != misses_before + 1) begin
        ca_error($sformatf("B12: line of set %0d still hit after its SnpInvItoE", 141 + index));
      end
    end
    drain(2000);

    $display("FIGURE directed_b12_rspiwb_alone_cycles %0d", alone_cycles);
    $display("FIGURE directed_b12_rspiwb_behind_hit_cycles %0d", behind_cycles);
    $display("FIGURE directed_b12_rspiwb_other_offsets_cycles %0d", worst_other);
    $display("FIGURE directed_b12_hit_cycles %0d", worst_hit);
  endtask

  `include "directed_pipeline_cases.svh"
  `include "directed_scan_cases.svh"
  `include "directed_data_cases.svh"
  `include "directed_link_cases.svh"
