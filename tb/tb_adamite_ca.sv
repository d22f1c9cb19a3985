// ============================================================================
// tb_adamite_ca.sv  Self-checking top-level testbench of the slice
// ============================================================================

module tb_adamite_ca;

  import ca_ref_pkg::*;
  import ca_system_pkg::*;

  // ==========================================================================
  // Run selection and clock
  // ==========================================================================
  real    period_ns;
  string  test_name;
  int     seed;
  longint watchdog_limit;
  int     period_ps;
  int     high_ps;
  bit     settings_ready;

  logic   clk;
  logic   rst_n;

  initial begin
    settings_ready = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.769;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "latency";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    ca_verbose = $test$plusargs("verbose");
    period_ps      = int'(period_ns * 1000.0);
    high_ps        = period_ps / 2;
    settings_ready = 1;
  end

  initial begin
    clk = 1'b0;
    wait (settings_ready);
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Block under test
  // ==========================================================================
  logic         lnk_rx_valid;
  logic [1:0]   lnk_rx_class;
  logic [255:0] lnk_rx_flit;
  logic [3:0]   lnk_rx_credit;
  logic         lnk_tx_valid;
  logic [1:0]   lnk_tx_class;
  logic [255:0] lnk_tx_flit;
  logic [3:0]   lnk_tx_credit;
  logic         rs_req_valid;
  logic         rs_req_ready;
  logic [79:0]  rs_req;
  logic         rs_wdata_valid;
  logic         rs_wdata_ready;
  logic [255:0] rs_wdata;
  logic         rs_rdata_valid;
  logic         rs_rdata_ready;
  logic [255:0] rs_rdata;
  logic         rs_rsp_valid;
  logic         rs_rsp_ready;
  logic [31:0]  rs_rsp;
  logic [287:0] ring_e_in;
  logic [287:0] ring_e_out;
  logic [287:0] ring_w_in;
  logic [287:0] ring_w_out;
  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  adamite_ca dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lnk_rx_valid   (lnk_rx_valid),
    .lnk_rx_class   (lnk_rx_class),
    .lnk_rx_flit    (lnk_rx_flit),
    .lnk_rx_credit  (lnk_rx_credit),
    .lnk_tx_valid   (lnk_tx_valid),
    .lnk_tx_class   (lnk_tx_class),
    .lnk_tx_flit    (lnk_tx_flit),
    .lnk_tx_credit  (lnk_tx_credit),
    .rs_req_valid   (rs_req_valid),
    .rs_req_ready   (rs_req_ready),
    .rs_req         (rs_req),
    .rs_wdata_valid (rs_wdata_valid),
    .rs_wdata_ready (rs_wdata_ready),
    .rs_wdata       (rs_wdata),
    .rs_rdata_valid (rs_rdata_valid),
    .rs_rdata_ready (rs_rdata_ready),
    .rs_rdata       (rs_rdata),
    .rs_rsp_valid   (rs_rsp_valid),
    .rs_rsp_ready   (rs_rsp_ready),
    .rs_rsp         (rs_rsp),
    .ring_e_in      (ring_e_in),
    .ring_e_out     (ring_e_out),
    .ring_w_in      (ring_w_in),
    .ring_w_out     (ring_w_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  ca_system     system;
  longint       cycle;
  int           low_run;
  int           high_run;
  int           since_low;
  bit           quiet;
  bit           after_first_reset;
  longint       t_reset_end;
  longint       t_ready_rise;
  longint       t_first_credit [4];
  int           init_cycles;
  int           reset_credit_pulses;
  logic [287:0] east_history [3];
  logic [287:0] west_history [3];
  int           ring_checks;
  bit           finished;

  // Values for the next edge, applied at the falling edge
  logic         next_rx_valid;
  logic [1:0]   next_rx_class;
  logic [255:0] next_rx_flit;
  logic [3:0]   next_tx_credit;
  logic         next_req_valid;
  logic [79:0]  next_req;
  logic         next_wdata_valid;
  logic [255:0] next_wdata;
  logic         next_rdata_ready;
  logic         next_rsp_ready;
  logic [287:0] next_east;
  logic [287:0] next_west;
  logic [31:0]  next_scan;

  // ==========================================================================
  // Port rules seen at every edge
  // ==========================================================================
  function automatic void check_ports();
    bit any_unknown;

    // Ring station: one register stage, no reset
    if (cycle > 3) begin
      if (ring_e_out !== east_history[1] || ring_w_out !== west_history[1]) begin
        ca_error("ring bus output is not the input of the previous edge");
      end
      ring_checks++;
    end

    // Reset and initialization. Outputs are registered, so they show the
    // reset from the edge after the third low edge.
    if (rst_n === 1'b0) begin
      low_run++;
      high_run = 0;
      if (since_low < 0) begin
        since_low = 0;
      end
    end else begin
      high_run++;
      if (high_run == 3 && since_low >= 0) begin
        t_reset_end = cycle;
      end
    end
    if (since_low >= 0) begin
      since_low++;
    end
    if (since_low == 5) begin
      quiet = 1;
      t_ready_rise = -1;
      after_first_reset = 1;
      for (int cls = 0; cls < 4; cls++) begin
        t_first_credit[cls] = -1;
      end
    end
    if (high_run >= 3 && since_low >= 5) begin
      since_low = -1;
      low_run   = 0;
    end

    if (quiet) begin
      if (rs_req_ready === 1'b1 && high_run > 3 && since_low < 0) begin
        quiet        = 0;
        system.slice_down = 0;
        t_ready_rise = cycle;
        init_cycles  = int'(cycle - t_reset_end);
        if (rs_wdata_ready !== 1'b1) begin
          ca_error("rs_wdata_ready did not rise with rs_req_ready");
        end
        if (init_cycles < 256 || init_cycles > 262) begin
          ca_error($sformatf("initialization took %0d cycles after reset, 256 expected",
                             init_cycles));
        end
      end else if (rs_req_ready !== 1'b0 || rs_wdata_ready !== 1'b0 ||
                   rs_rdata_valid !== 1'b0 || rs_rsp_valid !== 1'b0 ||
                   lnk_tx_valid !== 1'b0 || lnk_rx_credit !== 4'b0) begin
        ca_error($sformatf("port active in reset or initialization: ready %b%b valid %b%b%b credit %b",
                           rs_req_ready, rs_wdata_ready, rs_rdata_valid, rs_rsp_valid,
                           lnk_tx_valid, lnk_rx_credit));
      end
    end
    if (!quiet && t_ready_rise >= 0) begin
      for (int cls = 0; cls < 4; cls++) begin
        if (lnk_rx_credit[cls] === 1'b1 && t_first_credit[cls] < 0) begin
          t_first_credit[cls] = cycle;
          if (cycle != t_ready_rise) begin
            ca_error($sformatf("first class %0d credit %0d cycles after the ports became ready",
                               cls, cycle - t_ready_rise));
          end
        end
      end
    end

    // Four-state: no unknown control output once the block is in reset
    if (after_first_reset) begin
      any_unknown = $isunknown({rs_req_ready, rs_wdata_ready, rs_rdata_valid, rs_rsp_valid,
                                lnk_tx_valid, lnk_rx_credit});
      if (lnk_tx_valid === 1'b1) begin
        any_unknown |= $isunknown({lnk_tx_class, lnk_tx_flit});
      end
      if (rs_rsp_valid === 1'b1) begin
        any_unknown |= $isunknown(rs_rsp);
      end
      if (rs_rdata_valid === 1'b1) begin
        any_unknown |= $isunknown(rs_rdata);
      end
      if (any_unknown) begin
        ca_error("unknown value on a control output or a valid payload");
      end
    end
  endfunction

  // ==========================================================================
  // Every edge: sample, step the system, drive
  // ==========================================================================
  always @(posedge clk) begin
    cycle++;
    ca_now = cycle;
    check_ports();

    if (rst_n === 1'b1) begin
      system.link.sample(lnk_tx_valid === 1'b1, int'(lnk_tx_class), lnk_tx_flit,
                         lnk_rx_credit & {4{~quiet}});
      system.ring.sample(rs_req_ready === 1'b1, rs_wdata_ready === 1'b1,
                         rs_rdata_valid === 1'b1, rs_rdata, rs_rsp_valid === 1'b1, rs_rsp);
      system.step();
      system.link.drive(next_rx_valid, next_rx_class, next_rx_flit, next_tx_credit);
      system.ring.drive(next_req_valid, next_req, next_wdata_valid, next_wdata, next_rdata_ready,
                        next_rsp_ready);
      if (!next_rx_valid) begin
        next_rx_flit = 256'(system.rng.next());
      end
    end else begin
      next_rx_valid    = 1'b0;
      next_rx_class    = 2'b0;
      next_rx_flit     = '0;
      next_tx_credit   = reset_credit_pulses > 0 ? 4'hf : 4'h0;
      next_req_valid   = 1'b0;
      next_req         = '0;
      next_wdata_valid = 1'b0;
      next_wdata       = '0;
      next_rdata_ready = 1'b0;
      next_rsp_ready   = 1'b0;
      if (reset_credit_pulses > 0) begin
        reset_credit_pulses--;
      end
    end

    // Through buses carry their own traffic, reset or not
    east_history[1] = east_history[0];
    west_history[1] = west_history[0];
    for (int word = 0; word < 9; word++) begin
      east_history[0][word*32 +: 32] = system.rng.next();
      west_history[0][word*32 +: 32] = system.rng.next();
    end
    next_east       = east_history[0];
    next_west       = west_history[0];
    next_scan       = system.rng.next();

    if (cycle > watchdog_limit && !finished) begin
      ca_error($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_limit));
      finish_run();
    end
  end

  // Inputs change at the falling edge, so that the block samples at the next
  // rising edge what the bench decided at this one.
  always @(negedge clk) begin
    lnk_rx_valid   = next_rx_valid;
    lnk_rx_class   = next_rx_class;
    lnk_rx_flit    = next_rx_flit;
    lnk_tx_credit  = next_tx_credit;
    rs_req_valid   = next_req_valid;
    rs_req         = next_req;
    rs_wdata_valid = next_wdata_valid;
    rs_wdata       = next_wdata;
    rs_rdata_ready = next_rdata_ready;
    rs_rsp_ready   = next_rsp_ready;
    ring_e_in      = next_east;
    ring_w_in      = next_west;
    scan_in        = next_scan;
  end

  // ==========================================================================
  // Helpers for the runs, called between edges
  // ==========================================================================
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit slice_quiet();
    foreach (system.slice.tracker[rtid]) begin
      if (!system.slice.tracker[rtid].ended) begin
        return 0;
      end
    end
    return system.slice.ring_ops.size() == 0 && system.slice.snoops.size() == 0 &&
           system.slice.forwards.size() == 0;
  endfunction

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (!(system.idle() && slice_quiet()) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      ca_error($sformatf("system not idle %0d cycles after traffic stopped (ring %0d, home %0d, link %0d, peers %0d)",
                         limit, system.ring.outstanding, !system.home.idle(),
                         !system.link.idle(), !system.peers_idle()));
      system.home.report_open();
      for (int socket = 0; socket < 4; socket++) begin
        system.peers[socket].report_open();
      end
    end
    cycles(24);
  endtask

  task automatic wait_id(int id, int limit);
    int waited;
    waited = 0;
    while (!system.ring.done(id) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      ca_error($sformatf("ring request id %0d not answered in %0d cycles", id, limit));
    end
  endtask

  task automatic reset_block(int low_cycles, int credit_pulses);
    int waited;
    @(negedge clk);
    rst_n = 1'b0;
    reset_credit_pulses = credit_pulses;
    system.slice_reset();
    system.set_node(0);
    cycles(low_cycles);
    rst_n = 1'b1;
    waited = 0;
    cycles(4);
    while (quiet && waited < 400) begin
      cycles(1);
      waited++;
    end
    if (quiet) begin
      ca_error("ports did not become ready after reset");
    end
  endtask

  task automatic cfg_write(int index, int value);
    int id;
    id = system.ring.request(RING_CFG_WR, 46'(index), 16'(value), '0);
    wait_id(id, 2000);
  endtask

  task automatic cfg_read(int index, output int value);
    int id;
    id = system.ring.request(RING_CFG_RD, 46'(index), 16'h0, '0);
    wait_id(id, 2000);
    value = system.ring.results[id].cfg_value;
  endtask

  task automatic set_node(int node);
    cfg_write(REG_NODE, node);
    system.set_node(node);
  endtask

  task automatic start(int node);
    int value;
    reset_block(6, 0);
    set_node(node);
    cfg_read(REG_ID, value);
    system.slice.entries = value & 8'hff;
  endtask

  function automatic logic [45:0] address_of(int set, int tag);
    return {32'(tag), 8'(set), 6'b0};
  endfunction

  function automatic logic [39:0] line_of(int set, int tag);
    return {32'(tag), 8'(set)};
  endfunction

  task automatic ring_op(int opcode, logic [39:0] line, output int id);
    id = system.ring.request(opcode, {line, 6'b0}, 16'h0,
                             opcode == RING_WB ? system.rng.line_value() : 512'(0));
  endtask

  task automatic ring_and_wait(int opcode, logic [39:0] line);
    int id;
    ring_op(opcode, line, id);
    wait_id(id, 3000);
  endtask

  function automatic void preload(int socket, logic [39:0] line, int state);
    ca_peer_line record;
    record      = system.peers[socket].copy(line);
    record.data = system.golden.current(line);
    system.peers[socket].set_state(line, state);
  endfunction

  function automatic int peer_tid(int socket, logic [39:0] line);
    if (system.peers[socket].busy.exists(line)) begin
      return system.peers[socket].busy[line];
    end
    return -1;
  endfunction

  function automatic int first_peer();
    return system.node == 1 ? 2 : 1;
  endfunction

  function automatic int second_peer();
    return system.node == 3 ? 2 : 3;
  endfunction

  // ==========================================================================
  // End of a run
  // ==========================================================================
  task automatic finish_run();
    finished = 1;
    system.slice.final_check();
    if (ca_errors == 0) begin
      for (int cls = 0; cls < 4; cls++) begin
        if (system.link.rx_credits[cls] != RX_DEPTH[cls]) begin
          ca_error($sformatf("class %0d: block returned %0d credits at the end, depth %0d",
                             cls, system.link.rx_credits[cls], RX_DEPTH[cls]));
        end
      end
    end
    $display("NOTE run %s: %0d cycles, %0d ring responses, %0d misses, %0d hits, %0d writebacks, %0d conflicts, %0d AckCnflt, %0d link flits out, %0d in",
             test_name, cycle, system.ring.responses, system.slice.misses, system.slice.hits,
             system.slice.writebacks, system.slice.conflicts, system.slice.acks,
             system.link.tx_flits, system.link.rx_flits);
    $display("FIGURE cycles %0d", cycle);
    if (ca_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", ca_errors);
    end
    $finish;
  endtask

  `include "tb_review_cases.svh"

  // ==========================================================================
  // Run: latency
  // ==========================================================================
  // Every case of the three latency figures starts from an idle block, so
  // each is uncontended. Streams and contended cases follow them.
  task automatic run_latency();
    int          id;
    int          worst_hit;
    int          worst_response;
    int          worst_data;
    int          latency;
    int          peer;
    int          tid;
    longint      key;
    logic [39:0] line;
    ca_entry     entry;
    int          kinds [4];
    start(2);
    peer = first_peer();
    worst_hit      = 0;
    worst_response = 0;
    worst_data     = 0;

    // Lines in E, M, F and S at the slice, in several sets
    for (int index = 0; index < 4; index++) begin
      ring_and_wait(RING_RD, line_of(16 + index, 1));
      ring_and_wait(RING_RD_OWN, line_of(32 + index, 1));
      preload(peer, line_of(48 + index, 1), ST_F);
      ring_and_wait(RING_RD, line_of(48 + index, 1));
      preload(peer, line_of(64 + index, 1), ST_S);
      ring_and_wait(RING_RD, line_of(64 + index, 1));
      drain(2000);
    end

    // Ring hits
    for (int index = 0; index < 4; index++) begin
      for (int group = 0; group < 4; group++) begin
        ring_op(RING_RD, line_of(16 * (group + 1) + index, 1), id);
        wait_id(id, 500);
        latency = int'(system.ring.results[id].t_beat - system.ring.results[id].t_req);
        if (latency > worst_hit) begin
          worst_hit = latency;
        end
        drain(500);
      end
    end
    ring_read_stream();

    // Snoops answered without data: E and S lines, and I lines
    peer  = second_peer();
    kinds = '{SNP_DATA, SNP_INV_OWN, SNP_DATA, SNP_INV_ITOE};
    for (int index = 0; index < 4; index++) begin
      line = index < 2 ? line_of(16 + index, 1) : line_of(64 + index, 1);
      void'(system.peers[peer].issue(line, kinds[index] == SNP_DATA ? HOM_RD_DATA :
                                           kinds[index] == SNP_INV_OWN ? HOM_RD_INV_OWN :
                                           HOM_INV_ITOE));
      tid = peer_tid(peer, line);
      drain(2000);
      key = message_key(peer, tid, line);
      if (!system.slice.response_latency.exists(key)) begin
        ca_error($sformatf("no snoop response measured for line %h", line));
      end else if (system.slice.response_latency[key] > worst_response) begin
        worst_response = system.slice.response_latency[key];
      end
    end
    for (int index = 0; index < 2; index++) begin
      line = line_of(80 + index, 7);
      void'(system.peers[peer].issue(line, HOM_RD_DATA));
      tid = peer_tid(peer, line);
      drain(2000);
      key = message_key(peer, tid, line);
      if (system.slice.response_latency.exists(key) &&
          system.slice.response_latency[key] > worst_response) begin
        worst_response = system.slice.response_latency[key];
      end
    end

    // Snoops hitting M and F: response and first data flit
    for (int index = 0; index < 4; index++) begin
      line = index < 2 ? line_of(32 + index, 1) : line_of(48 + index, 1);
      void'(system.peers[peer].issue(line, index % 2 == 0 ? HOM_RD_DATA : HOM_RD_INV_OWN));
      tid = peer_tid(peer, line);
      drain(2000);
      key = message_key(peer, tid, line);
      if (!system.slice.data_latency.exists(key) || !system.slice.response_latency.exists(key)) begin
        ca_error($sformatf("no forwarded data measured for line %h", line));
      end else begin
        if (system.slice.data_latency[key] > worst_data) begin
          worst_data = system.slice.data_latency[key];
        end
        if (system.slice.response_latency[key] > worst_response) begin
          worst_response = system.slice.response_latency[key];
        end
      end
    end

    $display("FIGURE hit_latency_cycles %0d", worst_hit);
    $display("FIGURE snoop_response_cycles %0d", worst_response);
    $display("FIGURE snoop_data_cycles %0d", worst_data);
    if (worst_hit > 8 || worst_hit == 0) begin
      ca_error($sformatf("ring hit latency %0d, bound 8", worst_hit));
    end
    if (worst_response > 7 || worst_response == 0) begin
      ca_error($sformatf("snoop response latency %0d, bound 7", worst_response));
    end
    if (worst_data > 9 || worst_data == 0) begin
      ca_error($sformatf("snoop data latency %0d, bound 9", worst_data));
    end

    // A read that meets its line's entry moves to a retry place, so a hit
    // behind it is not held until that entry ends. The miss's data and
    // completion come 300 cycles after its request.
    system.fixed_round_trip = 1;
    system.slice_round_trip = 300;
    ring_op(RING_RD, line_of(96, 2), id);
    cycles(2);
    ring_op(RING_RD, line_of(96, 2), id);
    ring_op(RING_RD, line_of(16, 1), id);
    wait_id(id, 1000);
    latency = int'(system.ring.results[id].t_beat - system.ring.results[id].t_req);
    ca_note($sformatf("hit behind a read parked on its entry: %0d cycles", latency));
    entry = system.slice.open_miss(line_of(96, 2));
    if (entry == null || entry.done && entry.t_done <= system.ring.results[id].t_beat) begin
      ca_error($sformatf("hit behind a read parked on its entry waited for that entry's data (%0d cycles)",
                         latency));
    end
    drain(2000);
    system.fixed_round_trip = 0;
    system.slice_round_trip = 24;

    // Fills of WB misses, which read no data, start among a stream of hits
    for (int round = 0; round < 16; round++) begin
      ring_op(RING_WB, line_of(112 + round, 5), id);
      for (int hit = 0; hit < 12; hit++) begin
        ring_op(RING_RD, line_of(16 * (hit % 4 + 1) + (hit + round) % 4, 1), id);
      end
      cycles(system.rng.range(0, 3));
    end
    drain(4000);

    // Throughput of each data bus and of the lookups, then contended cases
    snoop_stream();
    write_stream();
    fill_stream();
    forward_stream();
    contended_snoops();
    starved_read();
  endtask

  // ==========================================================================
  // Latency run: line rates, lookup rate and contended cases
  // ==========================================================================
  // Cycles from the earliest time of a stream to the latest
  function automatic longint span_of(longint times [$]);
    longint first;
    longint last;
    first = times.size() > 0 ? times[0] : 0;
    last  = first;
    foreach (times[index]) begin
      if (times[index] < first) begin
        first = times[index];
      end
      if (times[index] > last) begin
        last = times[index];
      end
    end
    return last - first;
  endfunction

  // Cycles per item over a stream
  function automatic real interval_of(longint times [$]);
    if (times.size() < 2) begin
      return 0.0;
    end
    return real'(span_of(times)) / real'(times.size() - 1);
  endfunction

  function automatic int other_socket(int index);
    int socket;
    socket = index % 3;
    return socket >= system.node ? socket + 1 : socket;
  endfunction

  // Ring RD hits to the 16 sets of E, M, F and S lines, all queued at once,
  // so that a request is offered on every cycle that the ring stop accepts
  task automatic ring_read_stream();
    int     ids [$];
    int     id;
    int     misses_before;
    longint beats [$];
    longint transfers [$];
    misses_before = system.slice.misses;
    for (int index = 0; index < 32; index++) begin
      ring_op(RING_RD, line_of(16 * (index % 4 + 1) + (index / 4) % 4, 1), id);
      ids.push_back(id);
    end
    foreach (ids[index]) begin
      wait_id(ids[index], 1000);
      beats.push_back(system.ring.results[ids[index]].t_beat);
      transfers.push_back(system.ring.results[ids[index]].t_req);
    end
    if (system.slice.misses != misses_before) begin
      ca_error($sformatf("%0d misses in the stream of ring hits", system.slice.misses - misses_before));
    end
    ca_note($sformatf("32 ring hits: a request transferred every %0.2f cycles",
                      interval_of(transfers)));
    $display("FIGURE hit_interval_cycles %0.2f", interval_of(beats));
    drain(1000);
  endtask

  // Peer snoops to 40 sets that the slice has never held, all due at once.
  // The partner sends one on every cycle on which it holds a SNP credit,
  // and grants HOM credits as soon as they are used.
  task automatic snoop_stream();
    longint      keys [$];
    longint      arrivals [$];
    longint      answers [$];
    int          peer;
    int          held;
    int          no_credit;
    int          answered;
    int          delay;
    logic [39:0] line;
    delay = system.peer_delay;
    system.peer_delay = 1;
    for (int index = 0; index < 40; index++) begin
      peer = other_socket(index);
      line = line_of(128 + index, 900);
      void'(system.peers[peer].issue(line, HOM_RD_DATA));
      keys.push_back(message_key(peer, peer_tid(peer, line), line));
    end
    held      = 0;
    no_credit = 0;
    answered  = 0;
    for (int waited = 0; waited < 1000 && answered < keys.size(); waited++) begin
      cycles(1);
      if (system.link.rx_queue[CLS_SNP].size() != 0 && !system.link.rx_valid) begin
        held++;
      end
      if (system.link.tx_avail[CLS_HOM] == 0) begin
        no_credit++;
      end
      answered = 0;
      foreach (keys[index]) begin
        answered += system.slice.response_latency.exists(keys[index]);
      end
    end
    drain(2000);
    system.peer_delay = delay;

    foreach (keys[index]) begin
      if (!system.slice.response_latency.exists(keys[index])) begin
        ca_error($sformatf("snoop %0d of the stream was not answered", index));
        continue;
      end
      arrivals.push_back(system.slice.snoop_time[keys[index]]);
      answers.push_back(system.slice.snoop_time[keys[index]] +
                        system.slice.response_latency[keys[index]]);
    end
    if (no_credit != 0) begin
      ca_error($sformatf("HOM credits ran out on %0d cycles of the snoop stream", no_credit));
    end
    ca_note($sformatf("40 snoops offered every %0.2f cycles, %0d cycles waiting for a SNP credit",
                      interval_of(arrivals), held));
    $display("FIGURE lookup_interval_cycles %0.2f", interval_of(answers));
  endtask

  // WB hits to 16 lines in M, two passes, with the beats offered back to back
  task automatic write_stream();
    int     ids [$];
    int     id;
    int     misses_before;
    int     beats_before;
    int     seen;
    longint first_beats [$];
    for (int set = 168; set < 184; set++) begin
      ring_op(RING_WB, line_of(set, 3), id);
    end
    drain(2000);

    misses_before = system.slice.misses;
    beats_before  = system.ring.beats_sent;
    for (int index = 0; index < 32; index++) begin
      ring_op(RING_WB, line_of(168 + index % 16, 3), id);
      ids.push_back(id);
    end
    seen = 0;
    for (int waited = 0; waited < 1000 && seen < 64; waited++) begin
      cycles(1);
      while (seen < system.ring.beats_sent - beats_before) begin
        if (seen % 2 == 0) begin
          first_beats.push_back(cycle);
        end
        seen++;
      end
    end
    foreach (ids[index]) begin
      wait_id(ids[index], 1000);
    end
    if (system.slice.misses != misses_before) begin
      ca_error($sformatf("%0d misses in the stream of WB hits", system.slice.misses - misses_before));
    end
    // The block takes the beats of the first lines ahead of their requests,
    // so the rate is taken over the last 24 lines
    first_beats = first_beats[8:$];
    $display("FIGURE write_interval_cycles %0.2f", interval_of(first_beats));
    drain(1000);
  endtask

  // Fills of RD misses. The home's data for a batch of misses, one per
  // tracker entry, is held back and then sent at once, as fast as the DRS
  // credits that the block returns allow.
  task automatic fill_stream();
    int     id;
    int     span;
    int     intervals;
    int     round_trip;
    longint headers [$];
    round_trip = system.slice_round_trip;
    system.fixed_round_trip = 1;
    system.slice_round_trip = 400;
    span      = 0;
    intervals = 0;
    for (int batch = 0; batch < 4; batch++) begin
      for (int index = 0; index < system.slice.entries; index++) begin
        ring_op(RING_RD, line_of(184 + batch * 8 + index % 8, 4 + index / 8), id);
      end
      for (int waited = 0; waited < 1000; waited++) begin
        if (system.link.rx_queue[CLS_DRS].size() == system.slice.entries) begin
          break;
        end
        cycles(1);
      end
      if (system.link.rx_queue[CLS_DRS].size() != system.slice.entries) begin
        ca_error($sformatf("fill batch %0d: %0d data messages for %0d misses", batch,
                           system.link.rx_queue[CLS_DRS].size(), system.slice.entries));
      end
      for (int index = 0; index < system.link.rx_queue[CLS_DRS].size(); index++) begin
        system.link.rx_queue[CLS_DRS][index].not_before = cycle;
      end
      headers.delete();
      for (int waited = 0; waited < 1000; waited++) begin
        if (system.link.rx_queue[CLS_DRS].size() == 0 && system.link.rx_message == null) begin
          break;
        end
        cycles(1);
        if (system.link.rx_message != null && system.link.rx_beat == 0) begin
          headers.push_back(cycle + 1);
        end
      end
      drain(2000);
      if (headers.size() > 1) begin
        span      += int'(span_of(headers));
        intervals += headers.size() - 1;
      end
    end
    system.fixed_round_trip = 0;
    system.slice_round_trip = round_trip;
    $display("FIGURE link_rx_line_interval_cycles %0.2f",
             intervals > 0 ? real'(span) / real'(intervals) : 0.0);
  endtask

  // Snoops to 32 lines in M, one offered on every cycle, each forwarding its
  // line as DataC_M
  task automatic forward_stream();
    int          id;
    int          peer;
    int          delay;
    longint      keys [$];
    longint      headers [$];
    logic [39:0] line;
    for (int index = 0; index < 32; index++) begin
      ring_op(RING_RD_OWN, line_of(216 + index, 6), id);
    end
    drain(3000);
    delay = system.peer_delay;
    system.peer_delay = 1;
    for (int index = 0; index < 32; index++) begin
      peer = other_socket(index);
      line = line_of(216 + index, 6);
      void'(system.peers[peer].issue(line, HOM_RD_DATA));
      keys.push_back(message_key(peer, peer_tid(peer, line), line));
    end
    drain(3000);
    system.peer_delay = delay;
    foreach (keys[index]) begin
      if (!system.slice.data_latency.exists(keys[index])) begin
        ca_error($sformatf("snoop %0d to a line in M forwarded no data", index));
      end else begin
        headers.push_back(system.slice.snoop_time[keys[index]] +
                          system.slice.data_latency[keys[index]] - 1);
      end
    end
    $display("FIGURE link_tx_line_interval_cycles %0.2f", interval_of(headers));
  endtask

  // A snoop at P = R to R + 3 behind a ring hit at R to its set. Sets 0 to 3,
  // one for each offset, hold the hit's line in E, a line in M that forwards
  // data and a line in E that is answered RspS.
  task automatic contended_snoops();
    int     response_bound [4];
    int     data_bound [4];
    int     id;
    int     actual;
    int     peer;
    int     misses_before;
    int     response;
    int     worst_response;
    int     worst_data;
    longint key;
    response_bound = '{9, 8, 7, 6};
    data_bound     = '{11, 10, 9, 8};
    worst_response = 0;
    worst_data     = 0;
    peer = first_peer();
    for (int offset = 0; offset < 4; offset++) begin
      ring_and_wait(RING_RD, line_of(offset, 8));
      ring_and_wait(RING_RD_OWN, line_of(offset, 9));
      ring_and_wait(RING_RD, line_of(offset, 10));
    end
    drain(2000);

    misses_before = system.slice.misses;
    for (int offset = 0; offset < 4; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        ring_with_snoop(RING_RD, line_of(offset, 8), peer, HOM_RD_DATA,
                        line_of(offset, 9 + kind), offset, id, key, actual);
        drain(2000);
        if (actual != offset) begin
          ca_error($sformatf("contended snoop placed at P = R + %0d, R + %0d intended", actual,
                             offset));
          continue;
        end
        if (!system.slice.response_latency.exists(key)) begin
          ca_error($sformatf("contended snoop at P = R + %0d not answered", offset));
          continue;
        end
        response = system.slice.response_latency[key];
        if (response > worst_response) begin
          worst_response = response;
        end
        if (response > response_bound[offset]) begin
          ca_error($sformatf("snoop at P = R + %0d behind a ring hit to its set answered in %0d cycles, bound %0d",
                             offset, response, response_bound[offset]));
        end
        if (kind == 1) begin
          ca_note($sformatf("snoop at P = R + %0d behind a ring hit to its set: response %0d cycles",
                            offset, response));
          continue;
        end
        if (!system.slice.data_latency.exists(key)) begin
          ca_error($sformatf("contended snoop at P = R + %0d to a line in M forwarded no data",
                             offset));
          continue;
        end
        if (system.slice.data_latency[key] > worst_data) begin
          worst_data = system.slice.data_latency[key];
        end
        if (system.slice.data_latency[key] > data_bound[offset]) begin
          ca_error($sformatf("snoop at P = R + %0d behind a ring hit to its set forwarded its first data flit in %0d cycles, bound %0d",
                             offset, system.slice.data_latency[key], data_bound[offset]));
        end
        ca_note($sformatf("snoop at P = R + %0d behind a ring hit to its set: response %0d cycles, first data flit %0d",
                          offset, response, system.slice.data_latency[key]));
      end
    end
    if (system.slice.misses != misses_before) begin
      ca_error("a ring read of the contended cases missed");
    end
    $display("FIGURE contended_response_cycles %0d", worst_response);
    $display("FIGURE contended_data_cycles %0d", worst_data);
  endtask

  // Snoops stream into set 8, one every four cycles, and a ring RD to a line
  // of the set arrives in the middle. A snoop counts as ahead of the read
  // when it reached the link port after the read's transfer and more than
  // 8 cycles (the hit bound) before its first beat, so before the read can
  // have started, and was answered before that beat.
  task automatic starved_read();
    int          id;
    int          peer;
    int          ahead;
    int          delay;
    longint      keys [$];
    longint      t_transfer;
    longint      t_beat;
    longint      t_answer;
    logic [39:0] line;
    ring_and_wait(RING_RD, line_of(8, 8));
    drain(2000);
    delay = system.peer_delay;
    system.peer_delay = 1;
    for (int index = 0; index < 40; index++) begin
      peer = other_socket(index);
      line = line_of(8, 100 + index);
      void'(system.peers[peer].issue(line, HOM_RD_DATA));
      keys.push_back(message_key(peer, peer_tid(peer, line), line));
      if (index == 10) begin
        ring_op(RING_RD, line_of(8, 8), id);
      end
      cycles(4);
    end
    wait_id(id, 1000);
    drain(2000);
    system.peer_delay = delay;

    t_transfer = system.ring.results[id].t_req;
    t_beat     = system.ring.results[id].t_beat;
    ahead      = 0;
    foreach (keys[index]) begin
      if (system.slice.response_latency.exists(keys[index])) begin
        t_answer = system.slice.snoop_time[keys[index]] + system.slice.response_latency[keys[index]];
        if (system.slice.snoop_time[keys[index]] >= t_transfer &&
            system.slice.snoop_time[keys[index]] < t_beat - 8 && t_answer < t_beat) begin
          ahead++;
        end
      end
    end
    $display("FIGURE starved_read_cycles %0d", t_beat - t_transfer);
    $display("FIGURE starved_read_snoops %0d", ahead);
    if (ahead > 8) begin
      ca_error($sformatf("ring read waited behind %0d snoops that arrived after it, at most 8 may start ahead of it",
                         ahead));
    end
  endtask

  // ==========================================================================
  // Runs: workload and wbvictim
  // ==========================================================================
  // A stream of misses to new lines over 32 sets. Once the sets are full,
  // every miss has a victim: clean in the workload run (RD, filled E) and
  // modified in the wbvictim run (RD_OWN, filled M).
  task automatic miss_stream(int opcode, int total, int window_start, int window_end,
                             output int lines, output int span, output int entries);
    int     issued;
    int     answered;
    longint t_start;
    int     value;
    int     id;
    start(1);
    cfg_read(REG_ID, value);
    entries = value & 8'hff;
    system.fixed_round_trip = 1;
    system.slice_round_trip = 128;
    system.peer_delay       = 2;
    system.home_delay       = 1;
    issued   = 0;
    answered = 0;
    t_start  = 0;
    span     = 0;
    lines    = 0;
    while (answered < total) begin
      while (issued < total && system.ring.request_queue.size() < 2) begin
        ring_op(opcode, line_of(8 * (issued % 32), 1 + issued / 32), id);
        issued++;
      end
      cycles(1);
      answered = system.ring.responses;
      if (answered >= window_start && t_start == 0) begin
        t_start = cycle;
      end
      if (answered >= window_end && span == 0) begin
        span  = int'(cycle - t_start);
        lines = window_end - window_start;
      end
    end
    drain(4000);
  endtask

  task automatic run_workload();
    int    lines;
    int    span;
    int    entries;
    real   ratio;
    miss_stream(RING_RD, 1400, 400, 1300, lines, span, entries);
    $display("FIGURE miss_lines %0d", lines);
    $display("FIGURE miss_cycles %0d", span);
    $display("FIGURE tracker_entries %0d", entries);
    ratio = span > 0 && entries > 0 ? real'(lines) * 128.0 / (real'(span) * real'(entries)) : 0.0;
    $display("NOTE miss bandwidth ratio %0.3f (goal 0.94), %0d writebacks", ratio,
             system.slice.writebacks);
    if (system.slice.round_trips > 0) begin
      $display("NOTE mean cycles from ring request to home request %0.1f, home request to data and completion %0.1f",
               real'(system.slice.lead_sum) / real'(system.slice.round_trips),
               real'(system.slice.round_trip_sum) / real'(system.slice.round_trips));
    end
    if (ratio < 0.94) begin
      ca_error($sformatf("sustained miss bandwidth ratio %0.3f below 0.94", ratio));
    end
    if (system.slice.writebacks != 0) begin
      ca_error("clean-victim stream wrote lines back");
    end
  endtask

  task automatic run_wbvictim();
    int lines;
    int span;
    int entries;
    miss_stream(RING_RD_OWN, 900, 500, 850, lines, span, entries);
    $display("FIGURE wb_miss_lines %0d", lines);
    $display("FIGURE wb_miss_cycles %0d", span);
    $display("NOTE modified-victim rate %0.4f lines per cycle, link bound 0.1667, %0d writebacks",
             span > 0 ? real'(lines) / real'(span) : 0.0, system.slice.writebacks);
    if (system.slice.writebacks < 400) begin
      ca_error($sformatf("only %0d writebacks in the modified-victim stream",
                         system.slice.writebacks));
    end
  endtask

  // ==========================================================================
  // Run: conflict
  // ==========================================================================
  // Places a ring request at edge R = base + 10 and a peer snoop at P = R + d.
  task automatic ring_with_snoop(int opcode, logic [39:0] ring_line, int peer,
                                 int peer_opcode, logic [39:0] snoop_line, int offset,
                                 output int id, output longint key, output int actual);
    longint base;
    int     tid;
    base = cycle;
    system.snoop_at = base + 10 + offset;
    void'(system.peers[peer].issue(snoop_line, peer_opcode));
    tid = peer_tid(peer, snoop_line);
    key = message_key(peer, tid, snoop_line);
    cycles(int'(base + 8 - cycle));
    ring_op(opcode, ring_line, id);
    cycles(12 + (offset > 0 ? offset : 0));
    actual = 1000;
    if (system.slice.snoop_time.exists(key) && system.ring.results[id].t_req > 0) begin
      actual = int'(system.slice.snoop_time[key] - system.ring.results[id].t_req);
    end
  endtask

  task automatic run_conflict();
    int          victims [4][3];
    bit          triggered [64];
    bit          released [64];
    longint      late_keys [64];
    int          acks_before;
    int          forwards_before;
    int          round_trip;
    ca_entry     entry;
    longint      t_cmp;
    int          id;
    int          actual;
    int          peer;
    int          other;
    int          outcome;
    int          victim_position;
    int          writebacks_before;
    longint      key;
    longint      t_fill;
    longint      t_answer;
    logic [39:0] line;
    logic [39:0] victim;
    logic [39:0] snooped;
    int          tid;
    start(0);
    peer  = first_peer();
    other = second_peer();
    system.slice_round_trip = 40;

    // Snoop against a ring miss, at each relative edge
    for (int offset = -4; offset <= 10; offset++) begin
      line = line_of(100 + offset, 3);
      ring_with_snoop(RING_RD, line, peer, HOM_RD_INV_OWN, line, offset, id, key, actual);
      drain(3000);
      if (actual != offset) begin
        ca_note($sformatf("conflict offset %0d placed at %0d", offset, actual));
      end
      outcome = system.slice.last_response.exists(key) ? system.slice.last_response[key] : -1;
      if (actual <= -1 && outcome != HOM_RSP_I) begin
        ca_error($sformatf("snoop at P-R = %0d answered %s, RspI expected", actual,
                           hom_name(outcome)));
      end
      if (actual >= 0 && actual < 1000 && outcome != HOM_RSP_CNFLT) begin
        ca_error($sformatf("snoop at P-R = %0d answered %s, RspCnflt expected", actual,
                           hom_name(outcome)));
      end
    end

    // Snoop to the modified victim of a miss, at each relative edge. The
    // first set shows which of the twelve lines the replacement picks.
    victim_position = -1;
    for (int offset = -3; offset <= 12; offset++) begin
      for (int way = 0; way < 12; way++) begin
        ring_and_wait(RING_RD_OWN, line_of(128 + offset + 3, 10 + way));
      end
      drain(3000);
      if (victim_position < 0) begin
        writebacks_before = system.slice.writebacks;
        ring_and_wait(RING_RD_OWN, line_of(128 + offset + 3, 30));
        drain(3000);
        if (system.slice.writebacks == writebacks_before) begin
          ca_error("thirteenth ownership miss to a full set wrote nothing back");
        end else begin
          victim_position = int'(system.slice.last_writeback_line[39:8]) - 10;
        end
        continue;
      end
      victim = line_of(128 + offset + 3, 10 + victim_position);
      writebacks_before = system.slice.writebacks;
      ring_with_snoop(RING_RD_OWN, line_of(128 + offset + 3, 30), other, HOM_RD_DATA, victim,
                      offset, id, key, actual);
      drain(3000);
      outcome = system.slice.last_response.exists(key) ? system.slice.last_response[key] : -1;
      if (actual <= -1 && outcome != HOM_RSP_FWD_I) begin
        ca_error($sformatf("snoop to the victim at P-R = %0d answered %s, RspFwdI expected",
                           actual, hom_name(outcome)));
      end
      // Replacement keeps its state per set, so a set filled in the same
      // order gives up the same way
      if (actual >= 0 && system.slice.last_writeback_line != victim) begin
        ca_error($sformatf("victim at offset %0d was %h, the same history chose %h in the first set",
                           offset, system.slice.last_writeback_line, victim));
      end else if (actual >= 0 && actual < 1000 && outcome != HOM_RSP_IWB) begin
        ca_error($sformatf("snoop to the victim at P-R = %0d answered %s, RspIWb expected",
                           actual, hom_name(outcome)));
      end
    end

    // Force-acknowledge: the peer's snoop is ahead, the slice is ordered first
    line = line_of(200, 5);
    system.peer_request_lag = 60;
    ring_with_snoop(RING_RD_OWN, line, peer, HOM_RD_INV_OWN, line, -4, id, key, actual);
    drain(4000);
    system.peer_request_lag = 0;
    if (system.slice.forward_answers == 0) begin
      ca_error("force_ack case: the slice never answered a Cmp_Fwd");
    end

    // Upgrade of an S line meets SnpInvOwn: RspCnflt, and the copy goes
    line = line_of(201, 5);
    preload(other, line, ST_S);
    ring_and_wait(RING_RD, line);
    drain(2000);
    system.slice_home_lag = 30;
    ring_with_snoop(RING_RD_OWN, line, peer, HOM_RD_INV_OWN, line, 2, id, key, actual);
    drain(4000);
    system.slice_home_lag = 0;
    outcome = system.slice.last_response.exists(key) ? system.slice.last_response[key] : -1;
    if (outcome != HOM_RSP_CNFLT) begin
      ca_error($sformatf("upgrade of S met SnpInvOwn and answered %s", hom_name(outcome)));
    end
    ring_and_wait(RING_RD, line);

    // Snoop against a line whose data and completion arrive about then. The
    // peer's request reaches the home late, so the slice's completion has no
    // force_ack and its entry ends once it has taken both. A snoop answered
    // before both have arrived met the entry and gets RspCnflt. A later
    // answer may still come from the entry, whose release is not seen at
    // the ports, or else from the filled state (E).
    system.fixed_round_trip = 1;
    system.slice_round_trip = 60;
    system.peer_request_lag = 200;
    for (int offset = -8; offset <= 8; offset++) begin
      line = line_of(220 + offset, 6);
      ring_op(RING_RD, line, id);
      while (!system.slice.request_out(line)) begin
        cycles(1);
      end
      t_fill = cycle + 60;

      // The peer asks only after it has answered the slice's own snoop, so
      // that its answer is not RspCnflt
      cycles(12);
      system.snoop_at = t_fill + offset;
      void'(system.peers[peer].issue(line, (offset + 4) % 2 == 0 ? HOM_RD_DATA : HOM_RD_INV_OWN));
      tid = peer_tid(peer, line);
      key = message_key(peer, tid, line);

      // A Cmp_Fwd answer for the same request later sets snoop_time again
      t_answer = -1;
      for (int waited = 0; waited < 400 && t_answer < 0; waited++) begin
        cycles(1);
        if (system.slice.response_latency.exists(key)) begin
          t_answer = system.slice.snoop_time[key] + system.slice.response_latency[key];
        end
      end
      drain(3000);
      outcome = system.slice.last_response.exists(key) ? system.slice.last_response[key] : -1;
      entry   = null;
      foreach (system.slice.history[index]) begin
        if (!system.slice.history[index].writeback && system.slice.history[index].line == line) begin
          entry = system.slice.history[index];
        end
      end
      if (entry == null || !entry.done || t_answer < 0) begin
        ca_error($sformatf("snoop at fill offset %0d: miss or answer not seen", offset));
        continue;
      end
      ca_note($sformatf("snoop %0d cycles after the estimated fill answered %s, %0d cycles after the data and completion",
                        offset, hom_name(outcome), t_answer - entry.t_done));
      if (t_answer < entry.t_done && outcome != HOM_RSP_CNFLT) begin
        ca_error($sformatf("snoop answered %0d cycles before the data and completion with %s, RspCnflt expected",
                           entry.t_done - t_answer, hom_name(outcome)));
      end else if (outcome != HOM_RSP_CNFLT &&
                   outcome != ((offset + 4) % 2 == 0 ? HOM_RSP_S : HOM_RSP_I)) begin
        ca_error($sformatf("snoop %0d cycles after the data and completion answered %s, neither RspCnflt nor from the filled E",
                           t_answer - entry.t_done, hom_name(outcome)));
      end
    end
    system.peer_request_lag = 0;
    system.fixed_round_trip = 0;

    // Every tracker entry answers each kind of Cmp_Fwd: the slice's misses
    // are ordered first at the home and a peer's request waits behind each
    system.peer_request_lag = 40;
    for (int kind = 0; kind < 3; kind++) begin
      for (int index = 0; index < system.slice.entries; index++) begin
        ring_op(RING_RD_OWN, line_of(160 + index, 20 + kind), id);
      end
      cycles(8);
      for (int index = 0; index < system.slice.entries; index++) begin
        void'(system.peers[index % 2 == 0 ? peer : other].issue(line_of(160 + index, 20 + kind),
              kind == 0 ? HOM_RD_DATA : kind == 1 ? HOM_RD_INV_OWN : HOM_INV_ITOE));
      end
      drain(6000);
    end
    system.peer_request_lag = 0;
    if (system.slice.forward_answers < 2 * system.slice.entries) begin
      ca_error($sformatf("only %0d Cmp_Fwd answers over %0d entries and three kinds",
                         system.slice.forward_answers, system.slice.entries));
    end

    // A snoop after the slice's AckCnflt that meets the entry before it has
    // taken the home's plain Cmp gets RspCnflt, so the entry must send
    // AckCnflt again. For every entry: a peer's snoop meets the slice's miss
    // one edge or more behind it while the peer's request reaches the home
    // first, the home answers the slice's AckCnflt late, and a second peer's
    // snoop arrives from four edges before to five after that Cmp.
    system.ack_answer_lag = 40;
    acks_before = system.slice.acks;
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < system.slice.entries; index++) begin
        ring_op(RING_RD_OWN, line_of(180 + index, 30 + round), id);
        cycles(1);
        void'(system.peers[index % 2 == 0 ? peer : other].issue(line_of(180 + index, 30 + round),
                                                               HOM_RD_DATA));
        triggered[index] = 0;
      end
      system.peer_request_lag = 100;
      for (int waited = 0; waited < 2000; waited++) begin
        cycles(1);
        for (int index = 0; index < system.slice.entries; index++) begin
          t_cmp = system.link.pending_cmp(line_of(180 + index, 30 + round));
          if (!triggered[index] && t_cmp > 0 && system.snoop_at == 0) begin
            triggered[index] = 1;
            system.snoop_at  = t_cmp + (index + 4 * round) % 10 - 4;
            void'(system.peers[index % 2 == 0 ? other : peer].issue(line_of(180 + index, 30 + round),
                                                                   HOM_RD_DATA));
          end
        end
      end
      drain(4000);
      system.peer_request_lag = 0;
    end
    system.ack_answer_lag = 0;
    ca_note($sformatf("%0d AckCnflt over three rounds of %0d entries with a snoop about the Cmp",
                      system.slice.acks - acks_before, system.slice.entries));

    // Replacement keeps its state per set: four sets, even and odd, given
    // the same history of misses and hits give up the same lines
    for (int set = 0; set < 4; set++) begin
      for (int tag = 1; tag <= 12; tag++) begin
        ring_and_wait(RING_RD_OWN, line_of(100 + set, tag));
      end
      drain(2000);
      for (int round = 0; round < 3; round++) begin
        writebacks_before = system.slice.writebacks;
        ring_and_wait(RING_RD_OWN, line_of(100 + set, 13 + round));
        drain(2000);
        if (system.slice.writebacks == writebacks_before) begin
          ca_error($sformatf("miss to the full set %0d wrote nothing back", 100 + set));
        end
        victims[set][round] = int'(system.slice.last_writeback_line[39:8]);
        for (int tag = 2 + 4 * round; tag < 6 + 4 * round; tag++) begin
          ring_and_wait(RING_RD_OWN, line_of(100 + set, tag));
        end
        drain(2000);
      end
      ca_note($sformatf("set %0d gave up tags %p", 100 + set, victims[set]));
      if (set > 0 && victims[set] != victims[0]) begin
        ca_error($sformatf("set %0d gave up tags %p, set 100 with the same history gave up %p",
                           100 + set, victims[set], victims[0]));
      end
    end

    // Thirteen ownership misses to one set
    writebacks_before = system.slice.writebacks;
    for (int way = 0; way < 13; way++) begin
      ring_op(RING_RD_OWN, line_of(240, 40 + way), id);
    end
    drain(4000);
    if (system.slice.writebacks == writebacks_before) begin
      ca_error("thirteen ownership misses to one set wrote nothing back");
    end

    // A snoop to another set than a fill in flight is not delayed, even in
    // the cycle after the fill starts, so the uncontended bound of 7 cycles
    // holds. The fill of a WB miss reads no data, so the data-reader rule
    // does not hold the snoop either. The peer's snoop is swept across the
    // fill, which follows the Cmp.
    round_trip = system.slice_round_trip;
    system.fixed_round_trip = 1;
    system.slice_round_trip = 30;
    for (int offset = -2; offset <= 10; offset++) begin
      line = line_of(4 + offset, 60);
      ring_op(RING_WB, line, id);
      while (!system.slice.request_out(line)) begin
        cycles(1);
      end
      t_fill = cycle + 30;
      cycles(12);
      system.snoop_at = t_fill + offset;
      snooped = line_of(22 + offset, 60);
      void'(system.peers[peer].issue(snooped, HOM_RD_DATA));
      tid = peer_tid(peer, snooped);
      key = message_key(peer, tid, snooped);
      drain(3000);
      if (!system.slice.response_latency.exists(key)) begin
        ca_error($sformatf("snoop %0d cycles after a WB miss's Cmp was not answered", offset));
      end else if (system.slice.response_latency[key] > 7) begin
        ca_error($sformatf("snoop to another set %0d cycles after a WB miss's Cmp answered in %0d cycles, bound 7",
                           offset, system.slice.response_latency[key]));
      end
    end
    system.fixed_round_trip = 0;
    system.slice_round_trip = round_trip;

    // A snoop that meets an entry after its AckCnflt gets RspCnflt, and when
    // the home's answer is a Cmp_Fwd message that names the very request of
    // that snoop, the entry ends without another AckCnflt. For every entry:
    // the peer's request reaches the home behind the slice's, so the
    // completion carries force_ack, and the peer's snoop is held in the link
    // until the slice has sent its AckCnflt, which reaches the home late.
    acks_before = system.slice.acks;
    forwards_before = system.slice.forward_answers;
    system.peer_request_lag = 100;
    for (int index = 0; index < system.slice.entries; index++) begin
      line = line_of(40 + index, 50);
      system.link.hold_snoops(line);
      void'(system.peers[index % 2 == 0 ? peer : other].issue(line,
            index % 2 == 0 ? HOM_RD_DATA : HOM_RD_INV_OWN));
      late_keys[index] = message_key(index % 2 == 0 ? peer : other,
                                     peer_tid(index % 2 == 0 ? peer : other, line), line);
      released[index] = 0;
    end
    system.peer_request_lag = 0;
    for (int index = 0; index < system.slice.entries; index++) begin
      ring_op(RING_RD_OWN, line_of(40 + index, 50), id);
    end
    for (int waited = 0; waited < 400; waited++) begin
      outcome = 0;
      for (int index = 0; index < system.slice.entries; index++) begin
        outcome += system.slice.request_out(line_of(40 + index, 50));
      end
      if (outcome == system.slice.entries) begin
        break;
      end
      cycles(1);
    end
    system.slice_home_lag = 40;
    for (int waited = 0; waited < 2000; waited++) begin
      outcome = 0;
      for (int index = 0; index < system.slice.entries; index++) begin
        line  = line_of(40 + index, 50);
        entry = system.slice.open_miss(line);
        if (!released[index] && entry != null && entry.ack_sent) begin
          released[index] = 1;
          system.link.release_snoops(line);
        end
        outcome += released[index];
      end
      if (outcome == system.slice.entries) begin
        break;
      end
      cycles(1);
    end
    for (int index = 0; index < system.slice.entries; index++) begin
      system.link.release_snoops(line_of(40 + index, 50));
    end
    drain(4000);
    system.slice_home_lag = 0;
    for (int index = 0; index < system.slice.entries; index++) begin
      outcome = system.slice.last_response.exists(late_keys[index]) ?
                system.slice.last_response[late_keys[index]] : -1;
      if (outcome != HOM_RSP_CNFLT) begin
        ca_error($sformatf("snoop held until the AckCnflt of line %h answered %s, RspCnflt expected",
                           line_of(40 + index, 50), hom_name(outcome)));
      end
    end
    ca_note($sformatf("late snoop of the forwarded request: %0d AckCnflt and %0d Cmp_Fwd answers over %0d entries",
                      system.slice.acks - acks_before,
                      system.slice.forward_answers - forwards_before, system.slice.entries));
    if (system.slice.acks - acks_before != system.slice.entries ||
        system.slice.forward_answers - forwards_before != system.slice.entries) begin
      ca_error($sformatf("late snoop of the forwarded request: %0d AckCnflt and %0d Cmp_Fwd answers, one of each expected per entry",
                         system.slice.acks - acks_before,
                         system.slice.forward_answers - forwards_before));
    end
  endtask

  // ==========================================================================
  // Run: replacement
  // ==========================================================================
  // Requests to a set go one at a time, so the bench's SRRIP model sees the
  // set's lookups in order and predicts each victim exactly. A modified
  // victim shows in its WbMtoI, a clean one in the later hits and misses.
  task automatic replace_check(ca_replacement model, int set, int misses_before,
                               int writebacks_before, bit expect_miss, int victim,
                               string what);
    int          wrote;
    logic [39:0] expected;
    wrote = system.slice.writebacks - writebacks_before;
    if (system.slice.misses - misses_before != int'(expect_miss)) begin
      ca_error($sformatf("set %0d, %s: %0d misses, %0d expected (values %s)", set, what,
                         system.slice.misses - misses_before, expect_miss, model.text()));
    end
    if (victim >= 0 && model.state[victim] == ST_M) begin
      expected = {model.tag[victim], 8'(set)};
      if (wrote != 1 || system.slice.last_writeback_line != expected) begin
        ca_error($sformatf("set %0d, %s: victim way %0d (line %h) expected, %0d writebacks, last %h (values %s)",
                           set, what, victim, expected, wrote, system.slice.last_writeback_line,
                           model.text()));
      end
    end else if (wrote != 0) begin
      ca_error($sformatf("set %0d, %s: wrote back %h, victim way %0d is clean (values %s)", set,
                         what, system.slice.last_writeback_line, victim, model.text()));
    end
  endtask

  task automatic replace_request(ca_replacement model, int set, int opcode, logic [31:0] tag);
    int    id;
    int    way;
    int    victim;
    int    misses_before;
    int    writebacks_before;
    int    filled;
    bit    expect_miss;
    string what;
    way    = model.find(tag);
    victim = -1;
    what   = $sformatf("opcode %0d tag %h", opcode, tag);
    if (way >= 0 && (opcode == RING_RD || model.state[way] == ST_M || model.state[way] == ST_E)) begin
      expect_miss = 0;
    end else begin
      expect_miss = 1;
      if (way < 0) begin
        victim = model.choose();
      end
    end
    ca_trace($sformatf("replacement set %0d %s: way %0d victim %0d values %s", set, what, way,
                       victim, model.text()));
    misses_before     = system.slice.misses;
    writebacks_before = system.slice.writebacks;
    ring_op(opcode, line_of(set, tag), id);
    wait_id(id, 3000);
    cycles(4);
    replace_check(model, set, misses_before, writebacks_before, expect_miss, victim, what);

    // Hits take the value 0, fills 2, upgrades filled in place included
    filled = opcode == RING_RD ? state_of_ring_code(system.ring.results[id].state) : ST_M;
    if (!expect_miss) begin
      model.value[way] = 0;
      if (opcode != RING_RD) begin
        model.state[way] = ST_M;
      end
    end else if (way >= 0) begin
      model.install(way, tag, filled);
    end else if (victim >= 0) begin
      model.install(victim, tag, filled);
    end
  endtask

  // A peer's request changes the slice's state of the line, not its value
  task automatic replace_snoop(ca_replacement model, int set, int way, int peer, int opcode);
    int response;
    int data_opcode;
    int state_after;
    snoop_table(snoop_of_request(opcode), model.state[way], response, data_opcode, state_after);
    void'(system.peers[peer].issue(line_of(set, model.tag[way]), opcode));
    drain(2000);
    model.state[way] = state_after;
  endtask

  // Misses that wait for the home while the next ones choose: each locks
  // its victim, so the next takes another way
  task automatic replace_together(ca_replacement model, int set, int count, int first_tag);
    int ids     [4];
    int victims [4];
    int writebacks_before;
    int wrote;
    int index;
    writebacks_before = system.slice.writebacks;
    system.fixed_round_trip = 1;
    system.slice_round_trip = 100;
    for (int miss = 0; miss < count; miss++) begin
      victims[miss] = model.choose();
      model.locked[victims[miss]] = 1;
      ring_op(RING_RD_OWN, line_of(set, first_tag + miss), ids[miss]);
    end
    for (int miss = 0; miss < count; miss++) begin
      wait_id(ids[miss], 3000);
    end
    cycles(4);
    system.fixed_round_trip = 0;
    system.slice_round_trip = 24;

    // Modified victims are written back in the order of their misses
    index = system.slice.writeback_lines.size() - (system.slice.writebacks - writebacks_before);
    wrote = 0;
    for (int miss = 0; miss < count; miss++) begin
      if (victims[miss] >= 0 && model.state[victims[miss]] == ST_M) begin
        if (index + wrote >= system.slice.writeback_lines.size() ||
            system.slice.writeback_lines[index + wrote] != line_of(set, model.tag[victims[miss]])) begin
          ca_error($sformatf("set %0d, miss %0d of %0d together: victim way %0d (tag %h) was not the next written back (values %s)",
                             set, miss, count, victims[miss], model.tag[victims[miss]],
                             model.text()));
        end
        wrote++;
      end
    end
    if (wrote != system.slice.writebacks - writebacks_before) begin
      ca_error($sformatf("set %0d: %0d misses together wrote back %0d lines, %0d expected", set,
                         count, system.slice.writebacks - writebacks_before, wrote));
    end
    for (int miss = 0; miss < count; miss++) begin
      model.install(victims[miss], first_tag + miss, ST_M);
    end
  endtask

  // A WB upgrade of an F line that waits for a free entry leaves the way's
  // data alone, so a peer's snoop meanwhile forwards the line as it was
  task automatic upgrade_waits(int set);
    int id;
    int owner;
    int reader;
    owner  = first_peer();
    reader = second_peer();
    for (int way = 0; way < 12; way++) begin
      preload(owner, line_of(set, 3000 + way), ST_F);
      ring_and_wait(RING_RD, line_of(set, 3000 + way));
    end
    drain(2000);
    system.fixed_round_trip = 1;
    system.slice_round_trip = 120;
    for (int way = 0; way < 12; way++) begin
      for (int miss = 0; miss < system.slice.entries; miss++) begin
        ring_op(RING_RD, line_of(set + 1 + miss, 4000 + way), id);
      end
      ring_op(RING_WB, line_of(set, 3000 + way), id);
      cycles(45);
      void'(system.peers[reader].issue(line_of(set, 3000 + way), HOM_RD_DATA));
      wait_id(id, 3000);
      drain(2000);
    end
    system.fixed_round_trip = 0;
    system.slice_round_trip = 24;
  endtask

  task automatic run_replacement();
    int            sets [6];
    int            peer;
    int            next_tag;
    int            choice;
    int            way;
    int            opcode;
    int            present [$];
    ca_replacement model;
    start(1);
    peer = first_peer();
    sets = '{21, 22, 171, 240, 95, 6};
    foreach (sets[index]) begin
      model    = new();
      next_tag = 1000 * (index + 1);

      // Twelve misses take the ways in order
      for (int way = 0; way < 12; way++) begin
        replace_request(model, sets[index], way % 3 == 0 ? RING_RD : RING_RD_OWN, next_tag);
        next_tag++;
      end

      // Hits, misses and peers' requests, one at a time
      for (int step = 0; step < 50; step++) begin
        present.delete();
        for (int way = 0; way < 12; way++) begin
          if (model.state[way] != ST_I) begin
            present.push_back(way);
          end
        end
        choice = system.rng.range(0, 99);
        if (choice < 35 && present.size() > 0) begin
          way    = present[system.rng.range(0, present.size() - 1)];
          choice = system.rng.range(0, 9);
          opcode = choice < 5 ? RING_RD : choice < 8 ? RING_RD_OWN : RING_WB;
          replace_request(model, sets[index], opcode, model.tag[way]);
        end else if (choice < 88 || present.size() == 0) begin
          choice = system.rng.range(0, 9);
          opcode = choice < 4 ? RING_RD : choice < 8 ? RING_RD_OWN : RING_WB;
          replace_request(model, sets[index], opcode, next_tag);
          next_tag++;
        end else begin
          way = present[system.rng.range(0, present.size() - 1)];
          replace_snoop(model, sets[index], way, peer,
                        system.rng.chance(50) ? HOM_RD_DATA : HOM_RD_INV_OWN);
        end
      end

      // Three misses in flight together
      replace_together(model, sets[index], 3, next_tag);
      next_tag += 3;
      drain(2000);
      ca_note($sformatf("set %0d: replacement values %s after %0d tags", sets[index],
                        model.text(), next_tag - 1000 * (index + 1)));
    end
    upgrade_waits(120);
  endtask

  // ==========================================================================
  // Run: errors
  // ==========================================================================
  task automatic read_set(int set, int tag_base, int opcode);
    for (int way = 0; way < 12; way++) begin
      ring_and_wait(opcode, line_of(set, tag_base + way));
    end
  endtask

  task automatic read_set_together(int set, int tag_base);
    int ids [12];
    for (int way = 0; way < 12; way++) begin
      ring_op(RING_RD, line_of(set, tag_base + way), ids[way]);
    end
    for (int way = 0; way < 12; way++) begin
      wait_id(ids[way], 2000);
    end
  endtask

  task automatic expect_register(int index, int expected, string what);
    int value;
    cfg_read(index, value);
    if (value != expected) begin
      ca_error($sformatf("%s: register %0d reads %0d, expected %0d", what, index, value, expected));
    end
  endtask

  task automatic run_errors();
    int set;
    int misses_before;
    int peer;
    int tid;
    int bits [3];
    int data_bits [3];
    start(3);
    data_bits = '{2, 55, 63};
    set  = 5;
    peer = first_peer();

    // Twelve clean lines fill the set, one to a way
    read_set(set, 100, RING_RD);
    drain(2000);
    misses_before = system.slice.misses;
    read_set(set, 100, RING_RD);
    drain(2000);
    if (system.slice.misses != misses_before) begin
      ca_error($sformatf("a set holds only %0d of twelve new lines",
                         12 - (system.slice.misses - misses_before)));
    end

    // Tags of mostly ones in every way, ~way in one set and 0xfffffff0 + way
    // in the next, so that each tag bit of each way is 1 in a line that hits
    for (int pass = 0; pass < 2; pass++) begin
      for (int round = 0; round < 2; round++) begin
        misses_before = system.slice.misses;
        for (int way = 0; way < 12; way++) begin
          ring_and_wait(RING_RD, line_of(set + 1 + pass, pass == 0 ? ~way : 32'hfffffff0 + way));
        end
        if (round == 1 && system.slice.misses != misses_before) begin
          ca_error($sformatf("set %0d of high tags missed %0d lines on the second pass", set + 1 + pass,
                             system.slice.misses - misses_before));
        end
      end
    end
    drain(2000);

    // Single tag error, stuck: every lookup of the set corrects and counts
    cfg_write(REG_INJECT_SET, set);
    cfg_write(REG_INJECT_CTRL, 32'h1 | (3 << 3) | (7 << 8));
    cfg_write(REG_TAG_CE_COUNT, 0);
    misses_before = system.slice.misses;
    read_set(set, 100, RING_RD);
    drain(2000);
    expect_register(REG_TAG_CE_COUNT, 12, "stuck correctable tag bit, 12 reads");
    if (system.slice.misses != misses_before) begin
      ca_error("a correctable tag error turned a hit into a miss");
    end
    void'(system.peers[peer].issue(line_of(set, 104), HOM_RD_DATA));
    drain(2000);
    expect_register(REG_TAG_CE_COUNT, 13, "stuck correctable tag bit under a snoop");
    cfg_write(REG_INJECT_CTRL, 0);
    cfg_write(REG_TAG_CE_COUNT, 0);
    expect_register(REG_TAG_CE_COUNT, 0, "tag CE count after clear");

    // Every way, a bit in the tag, the state and the check field: the hit is
    // found from the corrected word, and the rewritten word reads clean once
    // the injection stops
    for (int way = 0; way < 12; way++) begin
      bits = '{(way * 5) % 32, 32 + way % 3, 35 + (way + 1) % 7};
      foreach (bits[field]) begin
        cfg_write(REG_INJECT_CTRL, 32'h1 | (way << 3) | (bits[field] << 8));
        misses_before = system.slice.misses;
        read_set_together(set, 100);
        expect_register(REG_TAG_CE_COUNT, 12,
                        $sformatf("stuck tag bit %0d in way %0d", bits[field], way));
        cfg_write(REG_INJECT_CTRL, 0);
        cfg_write(REG_TAG_CE_COUNT, 0);
        read_set_together(set, 100);
        expect_register(REG_TAG_CE_COUNT, 0,
                        $sformatf("reads after a stuck tag bit %0d in way %0d", bits[field], way));
        expect_register(REG_TAG_UE_COUNT, 0,
                        $sformatf("reads after a stuck tag bit %0d in way %0d", bits[field], way));
        if (system.slice.misses != misses_before) begin
          ca_error($sformatf("a correctable tag error in way %0d, bit %0d, lost a line", way,
                             bits[field]));
        end
      end
    end

    // Every bit of the stored word of one way, so that each bit's correction
    // is seen once
    for (int bit_index = 0; bit_index < 42; bit_index++) begin
      cfg_write(REG_INJECT_CTRL, 32'h1 | (9 << 3) | (bit_index << 8));
      misses_before = system.slice.misses;
      read_set_together(set, 100);
      cfg_write(REG_INJECT_CTRL, 0);
      read_set_together(set, 100);
      if (system.slice.misses != misses_before) begin
        ca_error($sformatf("a stuck bit %0d of way 9's tag word lost a line", bit_index));
      end
    end
    expect_register(REG_TAG_CE_COUNT, 42 * 12, "42 stuck bits in way 9, twelve reads each");
    expect_register(REG_TAG_UE_COUNT, 0, "42 stuck bits in way 9");
    cfg_write(REG_TAG_CE_COUNT, 0);

    // Every bit of every other way's word, one read of that way's line each
    misses_before = system.slice.misses;
    for (int way = 0; way < 12; way++) begin
      if (way == 9) begin
        continue;
      end
      for (int bit_index = 0; bit_index < 42; bit_index++) begin
        cfg_write(REG_INJECT_CTRL, 32'h1 | (way << 3) | (bit_index << 8));
        ring_and_wait(RING_RD, line_of(set, 100 + way));
      end
    end
    cfg_write(REG_INJECT_CTRL, 0);
    if (system.slice.misses != misses_before) begin
      ca_error($sformatf("stuck tag bits in eleven ways lost %0d lines",
                         system.slice.misses - misses_before));
    end
    expect_register(REG_TAG_CE_COUNT, 42 * 11, "42 stuck bits in each of eleven ways");
    expect_register(REG_TAG_UE_COUNT, 0, "42 stuck bits in each of eleven ways");
    cfg_write(REG_TAG_CE_COUNT, 0);

    // A double error in each way loses that line once, and the line comes
    // back from memory into the same way
    misses_before = system.slice.misses;
    for (int way = 0; way < 12; way++) begin
      cfg_write(REG_INJECT_CTRL, 32'h1 | 32'h4 | (way << 3) | ((way * 7) % 41 << 8));
      ring_and_wait(RING_RD, line_of(set, 100 + way));
      cfg_write(REG_INJECT_CTRL, 0);
    end
    if (system.slice.misses - misses_before != 12) begin
      ca_error($sformatf("a double tag error in each way gave %0d misses, 12 expected",
                         system.slice.misses - misses_before));
    end
    expect_register(REG_TAG_UE_COUNT, 12, "a double tag error in each way, one read each");
    misses_before = system.slice.misses;
    read_set(set, 100, RING_RD);
    if (system.slice.misses != misses_before) begin
      ca_error($sformatf("%0d lines missed again after the double tag errors",
                         system.slice.misses - misses_before));
    end
    cfg_write(REG_TAG_UE_COUNT, 0);

    // Double tag error: the way is lost, clean data comes again from memory
    read_set(set, 100, RING_RD);
    drain(2000);
    cfg_write(REG_TAG_UE_COUNT, 0);
    cfg_write(REG_INJECT_CTRL, 32'h1 | 32'h4 | (9 << 3) | (20 << 8));
    read_set(set, 100, RING_RD);
    drain(2000);
    cfg_write(REG_INJECT_CTRL, 0);
    begin
      int value;
      cfg_read(REG_TAG_UE_COUNT, value);
      if (value < 12) begin
        ca_error($sformatf("double tag error counted %0d times over 12 lookups", value));
      end
    end
    cfg_write(REG_TAG_UE_COUNT, 0);
    expect_register(REG_TAG_UE_COUNT, 0, "tag UE count after clear");

    // Single data error on one way: one read in twelve is corrected
    read_set(set, 100, RING_RD);
    read_set(set, 100, RING_RD);
    drain(2000);
    cfg_write(REG_DATA_CE_COUNT, 0);
    cfg_write(REG_INJECT_CTRL, 32'h2 | (6 << 3) | (45 << 8));
    misses_before = system.slice.misses;
    read_set(set, 100, RING_RD);
    drain(2000);
    if (system.slice.misses == misses_before) begin
      expect_register(REG_DATA_CE_COUNT, 1, "data CE over twelve reads of the set");
    end else begin
      ca_error("lines of the set missed after two passes: data CE count not checked");
    end

    // Single errors at bits whose check columns hold each check bit of the
    // lower half at 1 in one and at 0 in another
    foreach (data_bits[index]) begin
      cfg_write(REG_DATA_CE_COUNT, 0);
      cfg_write(REG_INJECT_CTRL, 32'h2 | (6 << 3) | (data_bits[index] << 8));
      read_set(set, 100, RING_RD);
      drain(2000);
      if (system.slice.misses == misses_before) begin
        expect_register(REG_DATA_CE_COUNT, 1,
                        $sformatf("data CE at bit %0d over twelve reads", data_bits[index]));
        expect_register(REG_DATA_UE_COUNT, 0,
                        $sformatf("data CE at bit %0d over twelve reads", data_bits[index]));
      end
    end

    // Corrected data in ownership hits and in forwarded lines
    cfg_write(REG_DATA_CE_COUNT, 0);
    read_set(set, 100, RING_RD_OWN);
    drain(2000);
    if (system.slice.misses == misses_before) begin
      expect_register(REG_DATA_CE_COUNT, 1, "data CE over twelve ownership hits");
    end
    cfg_write(REG_DATA_CE_COUNT, 0);
    for (int way = 0; way < 12; way++) begin
      void'(system.peers[peer].issue(line_of(set, 100 + way), HOM_RD_DATA));
      drain(2000);
    end
    if (system.slice.misses == misses_before) begin
      expect_register(REG_DATA_CE_COUNT, 1, "data CE over twelve forwarded lines");
    end
    cfg_write(REG_INJECT_CTRL, 0);

    // Double data error: one line in twelve is poisoned
    for (int way = 0; way < 12; way++) begin
      system.peers[peer].evict(line_of(set, 100 + way));
    end
    drain(2000);
    read_set(set, 100, RING_RD);
    read_set(set, 100, RING_RD);
    drain(2000);
    cfg_write(REG_DATA_UE_COUNT, 0);
    cfg_write(REG_INJECT_CTRL, 32'h2 | 32'h4 | (6 << 3) | (45 << 8));
    system.slice.poison_allowed = 1;
    system.slice.poison_seen    = 0;
    misses_before = system.slice.misses;
    read_set(set, 100, RING_RD);
    drain(2000);
    system.slice.poison_allowed = 0;
    cfg_write(REG_INJECT_CTRL, 0);
    if (system.slice.misses == misses_before) begin
      expect_register(REG_DATA_UE_COUNT, 1, "data UE over twelve reads");
      if (system.slice.poison_seen != 1) begin
        ca_error($sformatf("%0d poisoned lines over twelve reads, 1 expected",
                           system.slice.poison_seen));
      end
    end else begin
      ca_error("lines of the set missed after two passes: poison count not checked");
    end
    cfg_write(REG_DATA_UE_COUNT, 0);
    cfg_write(REG_DATA_CE_COUNT, 0);
    expect_register(REG_DATA_UE_COUNT, 0, "data UE count after clear");
    expect_register(REG_DATA_CE_COUNT, 0, "data CE count after clear");
    ca_note("counter saturation at 0xffff is not exercised (65535 errors)");
  endtask

  // ==========================================================================
  // Run: reset
  // ==========================================================================
  task automatic traffic_settings(int ring_percent, int peer_percent);
    system.pool.delete();
    for (int index = 0; index < 40; index++) begin
      system.pool.push_back(line_of(index % 4 == 0 ? 9 : 9 + index % 5, 200 + index));
    end
    system.ring_percent       = ring_percent;
    system.peer_percent       = peer_percent;
    system.peer_write_percent = 60;
    system.peer_evict_percent = 10;
    system.traffic            = 1;
  endtask

  task automatic run_reset();
    int          id;
    int          value;
    int          peer;
    int          waited;
    logic [39:0] line;

    // Reset alone, then an access in the first cycle after initialization
    start(0);
    expect_register(REG_STATUS, 3, "STATUS when idle");
    ring_op(RING_RD, line_of(3, 1), id);
    wait_id(id, 500);
    @(negedge clk);
    rst_n = 1'b0;
    system.slice_reset();
    system.set_node(0);
    cycles(5);
    rst_n = 1'b1;
    cycles(6);
    ring_op(RING_RD, line_of(3, 1), id);
    peer = first_peer();
    void'(system.peers[peer].issue(line_of(4, 1), HOM_RD_DATA));
    while (quiet) begin
      cycles(1);
    end
    wait_id(id, 1000);
    if (system.ring.results[id].t_req != t_ready_rise) begin
      ca_error($sformatf("request waiting at initialization end taken %0d cycles late",
                         system.ring.results[id].t_req - t_ready_rise));
    end
    drain(2000);
    expect_register(REG_NODE, 0, "NODE after reset");

    // Credit pulses during reset are ignored. NODE stays 0 in this run,
    // because a socket number that a peer used cannot become the slice's.
    reset_block(8, 6);
    set_node(0);
    traffic_settings(30, 8);
    cycles(600);
    system.traffic = 0;
    drain(4000);

    // Reset in mid-traffic: misses in flight, credits held, a half-sent line
    for (int round = 0; round < 3; round++) begin
      system.slice_round_trip = 90;
      traffic_settings(40, 10);
      cycles(300 + 50 * round);
      line = line_of(30 + round, 9);
      system.ring.hold_second_beat = 1;
      ring_op(RING_WB, line, id);
      cycles(20);
      reset_block(4 + 2 * round, 0);
      system.ring.hold_second_beat = 0;
      system.traffic = 0;
      set_node(0);
      ring_and_wait(RING_WB, line);
      ring_and_wait(RING_RD, line);
      traffic_settings(30, 8);
      cycles(400);
      system.traffic = 0;
      drain(4000);
    end
    // Reset while a data message to the block is half sent
    traffic_settings(40, 12);
    waited = 0;
    while (system.link.rx_message == null && waited < 3000) begin
      cycles(1);
      waited++;
    end
    if (system.link.rx_message == null) begin
      ca_error("no data message to the block to cut by a reset");
    end
    reset_block(5, 0);
    system.traffic = 0;
    set_node(0);
    traffic_settings(30, 8);
    cycles(400);
    system.traffic = 0;
    drain(4000);

    cfg_read(REG_STATUS, value);
    if (value != 3) begin
      ca_error($sformatf("STATUS %h after the last reset and drain", value));
    end
  endtask

  // ==========================================================================
  // Run: config
  // ==========================================================================
  task automatic run_config();
    int          value;
    int          id;
    int          patterns [4];
    int          masks [9];
    logic [39:0] line;
    start(0);
    patterns = '{16'hffff, 16'h0000, 16'ha5a5, 16'h5a5a};
    masks    = '{16'h0000, 16'h0003, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000,
                 16'h3f7f, 16'h00ff};

    // Reset values
    cfg_read(REG_ID, value);
    if (value[15:8] != 8'hca) begin
      ca_error($sformatf("ID reads %h", value));
    end
    $display("NOTE ID %h, %0d tracker entries", value, value & 8'hff);
    expect_register(REG_NODE, 0, "NODE reset value");
    expect_register(REG_STATUS, 3, "STATUS when idle");
    for (int index = REG_TAG_CE_COUNT; index <= REG_INJECT_SET; index++) begin
      expect_register(index, 0, "reset value");
    end
    for (int index = 9; index < 16; index++) begin
      expect_register(index, 0, "unused index");
    end
    expect_register(8'hff, 0, "unused index 0xff");

    // Read-write fields, read-only registers and unused indices
    foreach (patterns[pattern]) begin
      for (int index = 0; index < 16; index++) begin
        if (index == REG_INJECT_CTRL) begin
          continue;
        end
        cfg_write(index, patterns[pattern]);
      end
      cfg_write(REG_INJECT_CTRL, patterns[pattern] & 16'hfffc);
      for (int index = 0; index < 9; index++) begin
        cfg_read(index, value);
        if (index == REG_ID) begin
          if (value[15:8] != 8'hca) begin
            ca_error($sformatf("ID changed by a write: %h", value));
          end
        end else if (index == REG_STATUS) begin
          if (value != 3) begin
            ca_error($sformatf("STATUS changed by a write: %h", value));
          end
        end else if (index >= REG_TAG_CE_COUNT && index <= REG_DATA_UE_COUNT) begin
          if (value != 0) begin
            ca_error($sformatf("counter %0d reads %h after a write", index, value));
          end
        end else begin
          if (value != (patterns[pattern] & masks[index] & (index == REG_INJECT_CTRL ? 16'hfffc : 16'hffff))) begin
            ca_error($sformatf("register %0d reads %h after writing %h", index, value,
                               patterns[pattern]));
          end
        end
      end
      for (int index = 9; index < 16; index++) begin
        expect_register(index, 0, "unused index after a write");
      end
    end
    cfg_write(REG_NODE, 0);
    cfg_write(REG_INJECT_CTRL, 0);
    cfg_write(REG_INJECT_SET, 0);

    // Reserved opcodes get BAD_REQ
    for (int opcode = 3; opcode < 16; opcode++) begin
      if (opcode == RING_CFG_RD || opcode == RING_CFG_WR) begin
        continue;
      end
      id = system.ring.request(opcode, address_of(7, 7), 16'h0, '0);
      wait_id(id, 500);
    end

    // STATUS shows the tracker busy while a miss waits for the home
    system.fixed_round_trip = 1;
    system.slice_round_trip = 300;
    line = line_of(12, 12);
    ring_op(RING_RD, line, id);
    cycles(60);
    expect_register(REG_STATUS, 1, "STATUS with a miss in flight");
    wait_id(id, 2000);
    drain(2000);
    expect_register(REG_STATUS, 3, "STATUS after the miss");
    system.fixed_round_trip = 0;
    system.slice_round_trip = 24;

    // Writes in mid-traffic
    traffic_settings(30, 6);
    for (int round = 0; round < 20; round++) begin
      cfg_write(REG_INJECT_SET, round * 11);
      cfg_write(REG_INJECT_CTRL, (round % 12) << 3 | (round % 40) << 8);
      cfg_write(REG_TAG_CE_COUNT, round);
      expect_register(REG_INJECT_SET, (round * 11) & 8'hff, "INJECT_SET in traffic");
      expect_register(REG_TAG_CE_COUNT, 0, "TAG_CE_COUNT cleared in traffic");
      cycles(20);
    end
    cfg_write(REG_INJECT_CTRL, 0);
    system.traffic = 0;
    drain(4000);
  endtask

  // ==========================================================================
  // Runs: stress and random
  // ==========================================================================
  task automatic run_random(int length, bit pressure);
    int id;
    start(seed % 4);

    // With no SNP credit, three misses fill three of the four SNP queue
    // slots. A hit, which could send one snoop, still finds room, so nothing
    // holds it and the uncontended bound of 8 cycles applies.
    if (pressure) begin
      ring_and_wait(RING_RD, line_of(199, 70));
      drain(2000);
      system.link.tx_target[CLS_SNP] = 0;
      while (system.link.tx_avail[CLS_SNP] + system.link.tx_grant_pending[CLS_SNP] > 0) begin
        ring_op(RING_RD, line_of(200 + system.link.tx_avail[CLS_SNP], 71 + seed), id);
        cycles(30);
      end
      for (int index = 0; index < 3; index++) begin
        ring_op(RING_RD, line_of(210 + index, 72 + seed), id);
      end
      cycles(60);
      ring_op(RING_RD, line_of(199, 70), id);
      wait_id(id, 300);
      ca_note($sformatf("hit with three snoops queued and no SNP credit: %0d cycles",
                        system.ring.results[id].t_beat - system.ring.results[id].t_req));
      if (system.ring.results[id].done &&
          system.ring.results[id].t_beat - system.ring.results[id].t_req > 8) begin
        ca_error($sformatf("hit with three snoops queued took %0d cycles, bound 8",
                           system.ring.results[id].t_beat - system.ring.results[id].t_req));
      end
      system.link.tx_target[CLS_SNP] = 8;
      drain(4000);
    end

    // Misses back to back while no snoop or home credit comes: the block
    // must hold them, not overrun its own transmit queues
    if (pressure) begin
      system.link.tx_target[CLS_SNP] = 0;
      system.link.tx_zero[CLS_HOM]   = 400;
      for (int index = 0; index < 32; index++) begin
        ring_op(index % 3 == 0 ? RING_RD_OWN : RING_RD, line_of(64 + index, 60 + seed), id);
      end
      cycles(300);
      system.link.tx_target[CLS_SNP] = 8;
      drain(4000);
    end

    system.slice_round_trip = 30;
    traffic_settings(pressure ? 50 : 35, pressure ? 12 : 8);
    system.ring_limit = pressure ? 24 : 12;
    if (pressure) begin
      system.ring.rsp_ready_percent   = 40;
      system.ring.rdata_ready_percent = 50;
      system.ring.req_gap_percent     = 30;
      system.link.rx_stall_percent    = 30;
      system.link.tx_zero_percent     = 1;
      system.link.tx_zero_length      = 300;
      for (int cls = 0; cls < 4; cls++) begin
        system.link.tx_target[cls] = 3;
      end
    end else begin
      system.ring.rsp_ready_percent   = 80;
      system.ring.rdata_ready_percent = 80;
      system.ring.req_gap_percent     = 10;
      system.link.rx_stall_percent    = 10;
    end
    cycles(length);
    system.traffic = 0;
    system.link.tx_zero_percent = 0;
    for (int cls = 0; cls < 4; cls++) begin
      system.link.tx_zero[cls]   = 0;
      system.link.tx_target[cls] = 8;
    end
    system.ring.rsp_ready_percent   = 100;
    system.ring.rdata_ready_percent = 100;
    drain(8000);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    cycle               = 0;
    ca_now              = 0;
    ca_errors           = 0;
    low_run             = 0;
    high_run            = 0;
    since_low           = -1;
    quiet               = 0;
    after_first_reset   = 0;
    t_reset_end         = 0;
    t_ready_rise        = -1;
    init_cycles         = 0;
    reset_credit_pulses = 0;
    ring_checks         = 0;
    finished            = 0;
    rst_n               = 1'b0;
    scan_en             = 1'b0;
    scan_in             = '0;
    lnk_rx_valid        = 1'b0;
    lnk_rx_class        = 2'b0;
    lnk_rx_flit         = '0;
    lnk_tx_credit       = 4'b0;
    rs_req_valid        = 1'b0;
    rs_req              = '0;
    rs_wdata_valid      = 1'b0;
    rs_wdata            = '0;
    rs_rdata_ready      = 1'b0;
    rs_rsp_ready        = 1'b0;
    ring_e_in           = '0;
    ring_w_in           = '0;
    next_rx_valid       = 1'b0;
    next_rx_class       = 2'b0;
    next_rx_flit        = '0;
    next_tx_credit      = 4'b0;
    next_req_valid      = 1'b0;
    next_req            = '0;
    next_wdata_valid    = 1'b0;
    next_wdata          = '0;
    next_rdata_ready    = 1'b0;
    next_rsp_ready      = 1'b0;
    next_east           = '0;
    next_west           = '0;
    next_scan           = '0;
    for (int index = 0; index < 3; index++) begin
      east_history[index] = '0;
      west_history[index] = '0;
    end
    for (int cls = 0; cls < 4; cls++) begin
      t_first_credit[cls] = -1;
    end
    wait (settings_ready);
    system = new(longint'(seed) * 1000 + longint'(test_name.len()));
    watchdog_limit = 40000;
    $display("NOTE run %s, seed %0d, period %0d ps", test_name, seed, period_ps);

    case (test_name)
      "latency":     run_latency();
      "workload":    run_workload();
      "wbvictim":    run_wbvictim();
      "conflict":    run_conflict();
      "replacement": run_replacement();
      "errors":      run_errors();
      "reset":       run_reset();
      "config":      run_config();
      "stress":      run_random(6000, 1);
      "random":      run_random(5000, 0);
      default:       ca_error($sformatf("no run named %s", test_name));
    endcase
    run_review_cases();
    drain(8000);

    // No error was injected outside the errors run, and none is left after it
    if (!finished) begin
      for (int index = REG_TAG_CE_COUNT; index <= REG_DATA_UE_COUNT; index++) begin
        expect_register(index, 0, "error counter at the end of the run");
      end
      expect_register(REG_STATUS, 3, "STATUS at the end of the run");
    end
    finish_run();
  end

endmodule
