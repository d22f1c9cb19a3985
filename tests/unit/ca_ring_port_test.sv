// ============================================================================
// ca_ring_port_test.sv  Unit test of the ring-stop port and registers
// ============================================================================

module ca_ring_port_test;

  localparam int CYCLES       = 100000;
  localparam int RESETS       = 3;
  localparam int RESET_AFTER [RESETS] = '{8000, 14000, 96000};
  localparam int RESET_LENGTH = 6;
  localparam int INIT_LENGTH  = 40;
  localparam int ENTRIES      = 24;

  // One counter runs into saturation in this window
  localparam int SATURATE_START = 20000;
  localparam int SATURATE_END   = 90000;

  localparam logic [3:0] RD_DATA     = 4'd0;
  localparam logic [3:0] WB_DONE     = 4'd1;
  localparam logic [3:0] CFG_RD_DATA = 4'd2;
  localparam logic [3:0] CFG_WR_DONE = 4'd3;
  localparam logic [3:0] BAD_REQ     = 4'd4;

  typedef struct packed {
    logic [255:0] beat;
    logic         first;
    logic [31:0]  line_number;
  } beat_t;

  typedef struct packed {
    logic [31:0]  word;
    logic [31:0]  line_number;
  } response_t;

  // ==========================================================================
  // Clock and device
  // ==========================================================================

  logic clk = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic         rst_n;
  logic         init_done;
  logic         tracker_idle;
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
  logic         request_valid;
  logic [79:0]  request;
  logic         request_pop;
  logic         line_valid;
  logic         request_second_valid;
  logic [79:0]  request_second;
  logic         second_line_valid;
  logic [511:0] second_line;
  logic [511:0] line;
  logic         line_pop;
  logic         beat_push;
  logic [255:0] beat;
  logic [3:0]   beat_free;
  logic         response_push;
  logic [31:0]  response;
  logic [2:0]   response_free;
  logic         cfg_valid;
  logic         cfg_write;
  logic         cfg_bad;
  logic [7:0]   cfg_index;
  logic [15:0]  cfg_data;
  logic [7:0]   cfg_id;
  logic [1:0]   node_id;
  logic [15:0]  inject_ctrl;
  logic [7:0]   inject_set;
  logic [3:0]   error_event;

  ca_ring_port #(
    .TRACKER_ENTRIES (ENTRIES)
  ) u_ring (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .init_done      (init_done),
    .tracker_idle   (tracker_idle),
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
    .request_valid  (request_valid),
    .request        (request),
    .request_second_valid (request_second_valid),
    .request_second (request_second),
    .request_pop    (request_pop),
    .line_valid     (line_valid),
    .second_line_valid (second_line_valid),
    .second_line    (second_line),
    .line           (line),
    .line_pop       (line_pop),
    .beat_push      (beat_push),
    .beat           (beat),
    .beat_free      (beat_free),
    .response_push  (response_push),
    .response       (response),
    .response_free  (response_free),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_bad        (cfg_bad),
    .cfg_index      (cfg_index),
    .cfg_data       (cfg_data),
    .cfg_id         (cfg_id),
    .node_id        (node_id),
    .inject_ctrl    (inject_ctrl),
    .inject_set     (inject_set),
    .count_tag_ce   (error_event[0]),
    .count_tag_ue   (error_event[1]),
    .count_data_ce  (error_event[2]),
    .count_data_ue  (error_event[3])
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int errors = 0;
  int checks = 0;
  int response_checks = 0;
  bit corrupt_reference;

  int reset_index = 0;
  int reset_end = 4;
  int init_edge = 4 + INIT_LENGTH;
  bit initialized_model = 1'b0;

  // Queues as the port should hold them
  logic [79:0]  request_queue [$];
  logic [255:0] write_queue [$];
  beat_t        read_queue [$];
  response_t    response_queue [$];
  int           lines_first_sent = 0;

  // Ring stop and core progress
  bit request_taken = 1'b0;
  bit write_taken = 1'b0;
  int write_position = 0;
  int read_position = 0;
  int read_lines = 0;
  bit rdata_line_open = 1'b0;

  // Registers
  logic [1:0]  node_model;
  logic [15:0] inject_ctrl_model;
  logic [7:0]  inject_set_model;
  logic [15:0] count_model [4];

  // Coverage of the interesting cases
  int first_cycle_accepts = 0;
  int responses_held = 0;
  int saturated_reads = 0;
  int bad_requests = 0;
  int config_writes = 0;
  int resets_mid_line = 0;
  int ready_low_cycles = 0;

  initial begin
    corrupt_reference = $test$plusargs("corrupt_reference");
    rst_n = 1'b0;
    init_done = 1'b0;
    tracker_idle = 1'b0;
    rs_req_valid = 1'b0;
    rs_req = '0;
    rs_wdata_valid = 1'b0;
    rs_wdata = '0;
    rs_rdata_ready = 1'b0;
    rs_rsp_ready = 1'b0;
    request_pop = 1'b0;
    line_pop = 1'b0;
    beat_push = 1'b0;
    beat = '0;
    response_push = 1'b0;
    response = '0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_bad = 1'b0;
    cfg_index = '0;
    cfg_data = '0;
    cfg_id = '0;
    error_event = '0;
    clear_models();
  end

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[word*32 +: 32] = $urandom();
    end
    return value;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("MISMATCH cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic clear_models();
    request_queue.delete();
    write_queue.delete();
    read_queue.delete();
    response_queue.delete();
    lines_first_sent = 0;
    write_position = 0;
    read_position = 0;
    read_lines = 0;
    rdata_line_open = 1'b0;
    request_taken = 1'b0;
    write_taken = 1'b0;
    initialized_model = 1'b0;
    node_model = 2'd0;
    inject_ctrl_model = 16'd0;
    inject_set_model = 8'd0;
    for (int counter = 0; counter < 4; counter++) begin
      count_model[counter] = 16'd0;
    end
  endtask

  // ==========================================================================
  // Expected outputs
  // ==========================================================================

  function automatic bit expected_rsp_valid();
    if (response_queue.size() == 0) begin
      return 1'b0;
    end
    if (response_queue[0].word[31:28] != RD_DATA) begin
      return 1'b1;
    end
    if (response_queue[0].line_number < lines_first_sent) begin
      return 1'b1;
    end
    return read_queue.size() > 0 && read_queue[0].first && read_queue[0].line_number == response_queue[0].line_number;
  endfunction

  function automatic logic [15:0] register_value(input logic [7:0] index);
    case (index)
      8'h00:   return {8'hCA, 8'(ENTRIES)};
      8'h01:   return {14'd0, node_model};
      8'h02:   return {14'd0, tracker_idle, initialized_model};
      8'h03:   return count_model[0];
      8'h04:   return count_model[1];
      8'h05:   return count_model[2];
      8'h06:   return count_model[3];
      8'h07:   return inject_ctrl_model;
      8'h08:   return {8'd0, inject_set_model};
      default: return 16'd0;
    endcase
  endfunction

  task automatic check_outputs();
    logic [31:0] expected_word;
    bit          expected_valid;

    checks++;
    if (rs_req_ready != (initialized_model && request_queue.size() < 4)) begin
      fail($sformatf("rs_req_ready %b with %0d requests queued", rs_req_ready, request_queue.size()));
    end
    if (rs_wdata_ready != (initialized_model && write_queue.size() < 6)) begin
      fail($sformatf("rs_wdata_ready %b with %0d beats queued", rs_wdata_ready, write_queue.size()));
    end
    if (!rs_req_ready || !rs_wdata_ready) begin
      ready_low_cycles++;
    end

    checks++;
    if (request_valid != (request_queue.size() > 0)) begin
      fail("request_valid");
    end else if (request_valid && request != request_queue[0]) begin
      fail("request head");
    end

    checks++;
    if (line_valid != (write_queue.size() >= 2)) begin
      fail("line_valid");
    end else if (line_valid && line != {write_queue[1], write_queue[0]}) begin
      fail("line");
    end
    if (second_line_valid != (write_queue.size() >= 4)) begin
      fail("second_line_valid");
    end else if (second_line_valid && second_line != {write_queue[3], write_queue[2]}) begin
      fail("second_line");
    end
    if (request_second_valid != (request_queue.size() > 1)) begin
      fail("request_second_valid");
    end else if (request_second_valid && request_second != request_queue[1]) begin
      fail("request second");
    end

    checks++;
    if (beat_free != 4'(8 - read_queue.size()) || response_free != 3'(4 - response_queue.size())) begin
      fail("free counts");
    end

    checks++;
    if (rs_rdata_valid != (read_queue.size() > 0)) begin
      fail("rs_rdata_valid");
    end else if (rs_rdata_valid && rs_rdata != read_queue[0].beat) begin
      fail("rs_rdata");
    end

    checks++;
    expected_valid = expected_rsp_valid();
    if (response_queue.size() > 0 && !expected_valid) begin
      responses_held++;
    end
    if (rs_rsp_valid != expected_valid) begin
      fail($sformatf("rs_rsp_valid %b, expected %b", rs_rsp_valid, expected_valid));
    end else if (expected_valid) begin
      expected_word = response_queue[0].word;
      if (corrupt_reference && response_checks == 1500) begin
        expected_word[0] = ~expected_word[0];
      end
      response_checks++;
      if (rs_rsp != expected_word) begin
        fail($sformatf("rs_rsp %h, expected %h", rs_rsp, expected_word));
      end
    end

    checks++;
    if (node_id != node_model || inject_ctrl != inject_ctrl_model || inject_set != inject_set_model) begin
      fail("configuration outputs");
    end
  endtask

  // ==========================================================================
  // Stimulus for the next edge, applied to the models as it is driven
  // ==========================================================================

  task automatic drive_next(input bit next_reset);
    bit          busy;
    bit          rdata_transfer;
    bit          rsp_transfer;
    bit          req_ready_now;
    bit          wdata_ready_now;
    bit          rsp_valid_now;
    int          core_pushes;
    logic [3:0]  code;
    logic [15:0] value;

    busy = (cycle % 3000) < 1800;
    tracker_idle = $urandom_range(99) < 50;
    req_ready_now = initialized_model && request_queue.size() < 4;
    wdata_ready_now = initialized_model && write_queue.size() < 6;
    rsp_valid_now = expected_rsp_valid();

    // Core: heads, as they stand after this edge
    request_pop = !next_reset && request_queue.size() > 0 && $urandom_range(99) < (busy ? 45 : 90);
    if (request_pop) begin
      void'(request_queue.pop_front());
    end
    line_pop = !next_reset && write_queue.size() >= 2 && $urandom_range(99) < (busy ? 45 : 90);
    if (line_pop) begin
      void'(write_queue.pop_front());
      void'(write_queue.pop_front());
    end

    // Ring stop: a request keeps its valid and payload until taken. A
    // transfer happens at the next edge when ready stands after this one.
    if (next_reset) begin
      rs_req_valid = 1'b0;
    end else if (request_taken) begin
      rs_req_valid = 1'b0;
    end
    if (!next_reset && !rs_req_valid && (cycle + 6 >= init_edge && cycle < init_edge || $urandom_range(99) < (busy ? 60 : 10))) begin
      rs_req_valid = 1'b1;
      rs_req = {$urandom(), $urandom(), 16'($urandom())};
    end
    request_taken = rs_req_valid && req_ready_now;
    if (request_taken) begin
      request_queue.push_back(rs_req);
      if (cycle == init_edge) begin
        first_cycle_accepts++;
      end
    end

    // Ring stop: write beats in pairs
    if (next_reset) begin
      rs_wdata_valid = 1'b0;
    end else if (write_taken) begin
      rs_wdata_valid = 1'b0;
    end
    if (!next_reset && !rs_wdata_valid && (write_position == 1 || $urandom_range(99) < (busy ? 60 : 10))) begin
      rs_wdata_valid = 1'b1;
      rs_wdata = random_beat();
      write_position = 1 - write_position;
    end
    write_taken = rs_wdata_valid && wdata_ready_now;
    if (write_taken) begin
      write_queue.push_back(rs_wdata);
    end

    // Ring stop: read data and responses, with spells of back-pressure
    rs_rdata_ready = !next_reset && $urandom_range(99) < (busy ? 50 : 95);
    rs_rsp_ready = !next_reset && $urandom_range(99) < (busy ? 50 : 95);
    rdata_transfer = rs_rdata_ready && read_queue.size() > 0;
    rsp_transfer = rs_rsp_ready && rsp_valid_now;
    if (rdata_transfer) begin
      if (read_queue[0].first) begin
        lines_first_sent++;
        rdata_line_open = 1'b1;
      end else begin
        rdata_line_open = 1'b0;
      end
      void'(read_queue.pop_front());
    end
    if (rsp_transfer) begin
      void'(response_queue.pop_front());
    end

    // Core: read lines, other responses and configuration requests
    beat_push = 1'b0;
    response_push = 1'b0;
    cfg_valid = 1'b0;
    beat = random_beat();
    response = {4'($urandom_range(1, 15)), 8'($urandom()), 20'($urandom())};
    cfg_write = $urandom_range(1) == 1;
    cfg_bad = $urandom_range(99) < 10;
    cfg_index = ($urandom_range(99) < 90) ? 8'($urandom_range(10)) : 8'($urandom());
    cfg_data = 16'($urandom());
    cfg_id = 8'($urandom());
    core_pushes = 0;
    if (!next_reset && initialized_model) begin
      if (read_position == 1) begin
        beat_push = 1'b1;
        read_queue.push_back('{beat, 1'b0, read_lines - 1});
        read_position = 0;
      end else if (beat_free >= 2 && response_free >= 1 && $urandom_range(99) < (busy ? 30 : 8)) begin
        beat_push = 1'b1;
        response_push = 1'b1;
        response[31:28] = RD_DATA;
        read_queue.push_back('{beat, 1'b1, read_lines});
        response_queue.push_back('{response, read_lines});
        read_lines++;
        read_position = 1;
        core_pushes = 1;
      end
      if (!response_push && response_free >= 1 && $urandom_range(99) < (busy ? 25 : 5)) begin
        response_push = 1'b1;
        response[31:28] = WB_DONE;
        response_queue.push_back('{response, 0});
        core_pushes = 1;
      end
      if (response_free >= 3'(core_pushes + 1) && $urandom_range(99) < (busy ? 20 : 5)) begin
        cfg_valid = 1'b1;
      end
    end

    // Configuration: keep one counter away from writes while it saturates
    if (cfg_valid && cycle >= SATURATE_START && cycle < SATURATE_END && cfg_index == 8'h06 && cfg_write) begin
      cfg_write = 1'b0;
    end
    if (cfg_valid) begin
      value = register_value(cfg_index);
      code = cfg_bad ? BAD_REQ : cfg_write ? CFG_WR_DONE : CFG_RD_DATA;
      response_queue.push_back('{{code, cfg_id, 4'd0, (code == CFG_RD_DATA) ? value : 16'd0}, 0});
      if (code == CFG_RD_DATA && cfg_index == 8'h06 && value == 16'hFFFF) begin
        saturated_reads++;
      end
      if (cfg_bad) begin
        bad_requests++;
      end
    end

    // Error events, and the registers' next values
    for (int counter = 0; counter < 4; counter++) begin
      error_event[counter] = !next_reset && $urandom_range(99) < 15;
    end
    if (cycle >= SATURATE_START && cycle < SATURATE_END) begin
      error_event[3] = 1'b1;
    end
    for (int counter = 0; counter < 4; counter++) begin
      if (cfg_valid && cfg_write && !cfg_bad && cfg_index == 8'(3 + counter)) begin
        count_model[counter] = 16'(error_event[counter]);
      end else if (error_event[counter] && count_model[counter] != 16'hFFFF) begin
        count_model[counter]++;
      end
    end
    if (cfg_valid && cfg_write && !cfg_bad) begin
      config_writes++;
      case (cfg_index)
        8'h01:   node_model = cfg_data[1:0];
        8'h07:   inject_ctrl_model = cfg_data & 16'h3F7F;
        8'h08:   inject_set_model = cfg_data[7:0];
        default: ;
      endcase
    end
  endtask

  // ==========================================================================
  // Cycle loop
  // ==========================================================================

  bit next_reset;

  always @(negedge clk) begin
    if (cycle > 0) begin
      if (!rst_n) begin
        clear_models();
        checks++;
        if (rs_req_ready || rs_wdata_ready || rs_rdata_valid || rs_rsp_valid || request_valid || line_valid) begin
          fail("outputs active in reset");
        end
      end else begin
        check_outputs();
      end
    end

    // Next reset: after each scheduled cycle, once a write line and a read
    // line are both half transferred
    if (reset_index < RESETS && cycle >= RESET_AFTER[reset_index] && rst_n && write_queue.size() % 2 == 1 && rdata_line_open) begin
      resets_mid_line++;
      reset_end = cycle + 1 + RESET_LENGTH;
      init_edge = reset_end + INIT_LENGTH;
      reset_index++;
    end
    next_reset = cycle + 1 < reset_end;
    rst_n = !next_reset;
    init_done = !next_reset && cycle + 1 >= init_edge;

    drive_next(next_reset);

    // The port counts as initialized after the edge that samples init_done
    if (!next_reset) begin
      initialized_model = init_done;
    end
  end

  // ==========================================================================
  // End of run
  // ==========================================================================

  initial begin
    wait (cycle == CYCLES);
    @(negedge clk);
    if (first_cycle_accepts != RESETS + 1 || responses_held == 0 || saturated_reads == 0 || bad_requests == 0 || resets_mid_line != RESETS) begin
      fail("a case was not reached");
    end
    $display("coverage: first-cycle requests %0d, responses held for their beat %0d, saturated reads %0d, bad requests %0d, writes %0d, resets mid-line %0d, ready low %0d",
             first_cycle_accepts, responses_held, saturated_reads, bad_requests, config_writes, resets_mid_line, ready_low_cycles);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "TEST FAIL");
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
