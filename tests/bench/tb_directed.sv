// ============================================================================
// tb_directed.sv  Directed cases of the slice, one per run
// ============================================================================

module tb_directed;

  import ca_ref_pkg::*;
  import ca_system_pkg::*;

  `include "directed_bounds.svh"

  // ==========================================================================
  // Run selection and clock
  // ==========================================================================
  real    period_ns;
  string  case_name;
  int     seed;
  int     period_ps;
  int     high_ps;
  bit     settings_ready;
  longint watchdog_limit;

  logic   clk;
  logic   rst_n;

  initial begin
    settings_ready = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.769;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "all";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    ca_verbose     = $test$plusargs("verbose");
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

  `include "directed_probes.svh"

  // ==========================================================================
  // Bench state
  // ==========================================================================
  ca_system     system;
  longint       cycle;
  int           high_run;
  bit           quiet;
  bit           finished;
  bit           link_direct;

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

  // Headers sent by the block, stamped with the edge that sampled them
  ca_msg        sent [$];
  int           sent_beats;

  // ==========================================================================
  // Every edge: sample, step the system, drive
  // ==========================================================================
  always @(posedge clk) begin
    ca_msg item;
    cycle++;
    ca_now = cycle;
    directed_probe_pkg::now = int'(cycle);

    // Reset, then initialization until the ring stop is ready
    if (rst_n === 1'b0) begin
      quiet    = 1;
      high_run = 0;
    end else begin
      high_run++;
    end
    if (quiet && rst_n === 1'b1 && high_run > 3 && rs_req_ready === 1'b1) begin
      quiet = 0;
      system.slice_down = 0;
    end
    if (!quiet && $isunknown({rs_req_ready, rs_wdata_ready, rs_rdata_valid, rs_rsp_valid,
                              lnk_tx_valid, lnk_rx_credit})) begin
      ca_error("unknown value on a control output");
    end

    // Header log
    if (rst_n !== 1'b1) begin
      sent_beats = 0;
    end else if (lnk_tx_valid === 1'b1) begin
      if (sent_beats > 0) begin
        sent_beats--;
      end else begin
        item = new();
        item.unpack(int'(lnk_tx_class), lnk_tx_flit);
        item.t_first = cycle;
        sent.push_back(item);
        sent_beats = lnk_tx_class == 2'(CLS_DRS) ? 2 : 0;
      end
    end

    if (rst_n === 1'b1) begin
      if (link_direct) begin
        direct_sample(lnk_tx_valid === 1'b1, int'(lnk_tx_class), lnk_tx_flit,
                      lnk_rx_credit & {4{~quiet}});
      end else begin
        system.link.sample(lnk_tx_valid === 1'b1, int'(lnk_tx_class), lnk_tx_flit,
                           lnk_rx_credit & {4{~quiet}});
      end
      system.ring.sample(rs_req_ready === 1'b1, rs_wdata_ready === 1'b1,
                         rs_rdata_valid === 1'b1, rs_rdata, rs_rsp_valid === 1'b1, rs_rsp);
      system.step();
      if (link_direct) begin
        direct_drive(next_rx_valid, next_rx_class, next_rx_flit, next_tx_credit);
      end else begin
        system.link.drive(next_rx_valid, next_rx_class, next_rx_flit, next_tx_credit);
      end
      system.ring.drive(next_req_valid, next_req, next_wdata_valid, next_wdata, next_rdata_ready,
                        next_rsp_ready);
    end else begin
      next_rx_valid    = 1'b0;
      next_rx_class    = 2'b0;
      next_rx_flit     = '0;
      next_tx_credit   = 4'h0;
      next_req_valid   = 1'b0;
      next_req         = '0;
      next_wdata_valid = 1'b0;
      next_wdata       = '0;
      next_rdata_ready = 1'b0;
      next_rsp_ready   = 1'b0;
    end

    if (cycle > watchdog_limit && !finished) begin
      ca_error($sformatf("watchdog: case %s passed cycle %0d", case_name, watchdog_limit));
      finish_run();
    end
  end

  // Inputs change at the falling edge, so that the block samples at the next
  // rising edge what the bench decided at this one.
  always @(negedge clk) begin
    lnk_rx_valid   <= next_rx_valid;
    lnk_rx_class   <= next_rx_class;
    lnk_rx_flit    <= next_rx_flit;
    lnk_tx_credit  <= next_tx_credit;
    rs_req_valid   <= next_req_valid;
    rs_req         <= next_req;
    rs_wdata_valid <= next_wdata_valid;
    rs_wdata       <= next_wdata;
    rs_rdata_ready <= next_rdata_ready;
    rs_rsp_ready   <= next_rsp_ready;
  end

  // ==========================================================================
  // Helpers, called between edges
  // ==========================================================================
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // A bound or count of directed_bounds.svh, which +bound_NAME=N replaces
  // to show that its check fails
  function automatic int bound_of(string name, int value);
    int given;
    if ($value$plusargs({"bound_", name, "=%d"}, given)) begin
      ca_note($sformatf("%s taken as %0d from the plusarg, %0d by the datasheet", name, given,
                        value));
      return given;
    end
    return value;
  endfunction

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
      ca_error($sformatf("system not idle %0d cycles after traffic stopped", limit));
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

  task automatic start(int node);
    int value;
    int waited;
    @(negedge clk);
    link_direct = 0;
    rst_n = 1'b0;
    system.slice_reset();
    system.set_node(0);
    cycles(6);
    rst_n = 1'b1;
    cycles(4);
    waited = 0;
    while (quiet && waited < 400) begin
      cycles(1);
      waited++;
    end
    if (quiet) begin
      ca_error("ports did not become ready after reset");
    end
    cfg_write(REG_NODE, node);
    system.set_node(node);
    cfg_read(REG_ID, value);
    system.slice.entries = value & 8'hff;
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

  function automatic logic [39:0] line_of(int set, int tag);
    return {32'(tag), 8'(set)};
  endfunction

  task automatic ring_op(int opcode, logic [39:0] line, output int id);
    id = system.ring.request(opcode, {line, 6'b0}, 16'h0,
                             opcode == RING_WB ? system.rng.line_value() : 512'(0));
  endtask

  // Returns the state that the read reported
  task automatic ring_and_wait(int opcode, logic [39:0] line, output int state);
    int id;
    ring_op(opcode, line, id);
    wait_id(id, 3000);
    state = state_of_ring_code(system.ring.results[id].state);
  endtask

  function automatic void preload(int socket, logic [39:0] line, int state);
    ca_peer_line record;
    record      = system.peers[socket].copy(line);
    record.data = system.golden.current(line);
    system.peers[socket].set_state(line, state);
  endfunction

  function automatic int first_peer();
    return system.node == 1 ? 2 : 1;
  endfunction

  function automatic int second_peer();
    return system.node == 3 ? 2 : 3;
  endfunction

  // Snoop of request (peer, line) issued now; returns its key
  function automatic longint issue_snoop(int peer, int peer_opcode, logic [39:0] line);
    int tid;
    void'(system.peers[peer].issue(line, peer_opcode));
    tid = system.peers[peer].busy.exists(line) ? system.peers[peer].busy[line] : -1;
    return message_key(peer, tid, line);
  endfunction

  function automatic int response_of(longint key);
    return system.slice.last_response.exists(key) ? system.slice.last_response[key] : -1;
  endfunction

  // A ring request transferred at edge R and a peer snoop sampled at
  // P = R + offset. Returns the measured offset, 1000 if either is missing.
  task automatic ring_with_snoop(int opcode, logic [39:0] ring_line, int peer, int peer_opcode,
                                 logic [39:0] snoop_line, int offset, output int id,
                                 output longint key, output int actual);
    longint base;
    base = cycle;
    system.snoop_at = base + 10 + offset;
    key = issue_snoop(peer, peer_opcode, snoop_line);
    cycles(int'(base + 8 - cycle));
    ring_op(opcode, ring_line, id);
    cycles(12 + (offset > 0 ? offset : 0));
    actual = 1000;
    if (system.slice.snoop_time.exists(key) && system.ring.results[id].t_req > 0) begin
      actual = int'(system.slice.snoop_time[key] - system.ring.results[id].t_req);
    end
  endtask

  // Position of the first header from 'from' on of the class, opcode and
  // line, -1 if none
  function automatic int sent_find(int from, int cls, int opcode, logic [39:0] line);
    for (int index = from; index < sent.size(); index++) begin
      if (sent[index].cls == cls && sent[index].opcode == opcode && sent[index].line() == line) begin
        return index;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================
  `include "directed_cases.svh"

  // ==========================================================================
  // End of a run
  // ==========================================================================
  task automatic finish_run();
    finished = 1;
    system.slice.final_check();
    $display("NOTE case %s: %0d cycles, %0d ring responses, %0d misses, %0d hits, %0d writebacks",
             case_name, cycle, system.ring.responses, system.slice.misses, system.slice.hits,
             system.slice.writebacks);
    if (ca_errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", ca_errors);
      $fatal(1, "directed case %s failed with %0d errors", case_name, ca_errors);
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    int value;
    cycle            = 0;
    ca_now           = 0;
    ca_errors        = 0;
    high_run         = 0;
    quiet            = 1;
    finished         = 0;
    link_direct      = 0;
    sent_beats       = 0;
    rst_n            = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;
    ring_e_in        = '0;
    ring_w_in        = '0;
    lnk_rx_valid     = 1'b0;
    lnk_rx_class     = 2'b0;
    lnk_rx_flit      = '0;
    lnk_tx_credit    = 4'b0;
    rs_req_valid     = 1'b0;
    rs_req           = '0;
    rs_wdata_valid   = 1'b0;
    rs_wdata         = '0;
    rs_rdata_ready   = 1'b0;
    rs_rsp_ready     = 1'b0;
    next_rx_valid    = 1'b0;
    next_rx_class    = 2'b0;
    next_rx_flit     = '0;
    next_tx_credit   = 4'b0;
    next_req_valid   = 1'b0;
    next_req         = '0;
    next_wdata_valid = 1'b0;
    next_wdata       = '0;
    next_rdata_ready = 1'b0;
    next_rsp_ready   = 1'b0;
    wait (settings_ready);
    system = new(longint'(seed) * 1000 + longint'(case_name.len()));
    watchdog_limit = 200000;
    $display("NOTE case %s, seed %0d, period %0d ps", case_name, seed, period_ps);

    if (case_name == "all") begin
      foreach (case_list[index]) begin
        run_case(case_list[index]);
      end
    end else if (case_listed(case_name)) begin
      run_case(case_name);
    end else begin
      ca_error($sformatf("no case named %s", case_name));
      finish_run();
    end

    // No error is left in the counters
    for (int index = REG_TAG_CE_COUNT; index <= REG_DATA_UE_COUNT; index++) begin
      cfg_read(index, value);
      if (value != 0) begin
        ca_error($sformatf("error counter %0d reads %0d at the end of the run", index, value));
      end
    end
    finish_run();
  end

endmodule
