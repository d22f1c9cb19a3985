// ============================================================================
// ca_ring_port.sv  Ring-stop port queues and configuration block
// ============================================================================

// Queue flags that a user does not need are left open
/* verilator lint_off PINCONNECTEMPTY */

module ca_ring_port #(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         init_done,
  input  logic         tracker_idle,

  // Ring stop
  input  logic         rs_req_valid,
  output logic         rs_req_ready,
  input  logic [79:0]  rs_req,
  input  logic         rs_wdata_valid,
  output logic         rs_wdata_ready,
  input  logic [255:0] rs_wdata,
  output logic         rs_rdata_valid,
  input  logic         rs_rdata_ready,
  output logic [255:0] rs_rdata,
  output logic         rs_rsp_valid,
  input  logic         rs_rsp_ready,
  output logic [31:0]  rs_rsp,

  // Request head (A0)
  output logic         request_valid,
  output logic [79:0]  request,
  output logic         request_second_valid,
  output logic [79:0]  request_second,
  input  logic         request_pop,

  // Write data
  output logic         line_valid,
  output logic [511:0] line,
  output logic         second_line_valid,
  output logic [511:0] second_line,
  input  logic         line_pop,

  // Read data and responses
  input  logic         beat_push,
  input  logic [255:0] beat,
  output logic [3:0]   beat_free,
  input  logic         response_push,
  input  logic [31:0]  response,
  output logic [2:0]   response_free,

  // Configuration request (A1)
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic         cfg_bad,
  input  logic [7:0]   cfg_index,
  input  logic [15:0]  cfg_data,
  input  logic [7:0]   cfg_id,

  // Configuration state
  output logic [1:0]   node_id,
  output logic [15:0]  inject_ctrl,
  output logic [7:0]   inject_set,
  input  logic         count_tag_ce,
  input  logic         count_tag_ue,
  input  logic         count_data_ce,
  input  logic         count_data_ue
);

  localparam int REQUEST_DEPTH    = 4;
  localparam int WRITE_LINES      = 3;
  localparam int WRITE_BEAT_DEPTH = 2 * WRITE_LINES;
  localparam int READ_BEAT_DEPTH  = 8;
  localparam int RESPONSE_DEPTH   = 4;

  localparam logic [3:0] CODE_RD_DATA = 4'd0;

  // ==========================================================================
  // Initialization
  // ==========================================================================

  logic initialized;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initialized <= 1'b0;
    end else begin
      initialized <= init_done;
    end
  end

  // ==========================================================================
  // Request queue
  // ==========================================================================

  // The head register is the ring input register: a request transferred
  // into an empty queue is at the head right after its edge.
  logic request_transfer;
  logic request_full;

  assign rs_req_ready     = initialized && !request_full;
  assign request_transfer = rs_req_valid && rs_req_ready;

  ca_head_queue #(
    .WIDTH (80),
    .DEPTH (REQUEST_DEPTH)
  ) u_request (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       ({1'b0, request_transfer}),
    .push_data0 (rs_req),
    .push_data1 ('0),
    .pop        (request_pop),
    .head_valid   (request_valid),
    .head         (request),
    .second_valid (request_second_valid),
    .second       (request_second),
    .full         (request_full),
    .count      ()
  );

  // ==========================================================================
  // Write-data queue
  // ==========================================================================

  // Three line slots of two beats. Beats of a line always arrive as a pair,
  // lower half first, so the oldest line is complete once two beats are in.
  logic         write_transfer;
  logic [255:0] write_beats [WRITE_BEAT_DEPTH];
  logic [2:0]   write_slot;
  logic [1:0]   read_line;
  logic [1:0]   next_line;
  logic [2:0]   write_count;
  logic [2:0]   write_count_next;
  logic         write_full;

  assign rs_wdata_ready = initialized && !write_full;
  assign write_transfer = rs_wdata_valid && rs_wdata_ready;

  // One clock gate per beat slot, so that rs_wdata_valid, which arrives
  // late from the west edge, drives six gate enables rather than the enables
  // of 1,536 flip-flops
  // Each slot is a register of its own, so that no memory is inferred
  // across the six gated clocks.
  for (genvar slot = 0; slot < WRITE_BEAT_DEPTH; slot++) begin : g_write_slot
    logic         slot_clock;
    logic [255:0] beat;

    ca_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_transfer && write_slot == 3'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      beat <= rs_wdata;
    end

    assign write_beats[slot] = beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
    end else if (write_transfer) begin
      write_slot <= (write_slot == 3'(WRITE_BEAT_DEPTH - 1)) ? 3'd0 : write_slot + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_line <= 2'd0;
    end else if (line_pop) begin
      read_line <= next_line;
    end
  end

  assign next_line = (read_line == 2'(WRITE_LINES - 1)) ? 2'd0 : read_line + 2'd1;

  assign write_count_next = write_count + 3'(write_transfer) - (line_pop ? 3'd2 : 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= 3'd0;
      write_full  <= 1'b0;
      line_valid  <= 1'b0;
      second_line_valid <= 1'b0;
    end else begin
      write_count <= write_count_next;
      write_full  <= write_count_next == 3'(WRITE_BEAT_DEPTH);
      line_valid  <= write_count_next >= 3'd2;
      second_line_valid <= write_count_next >= 3'd4;
    end
  end

  assign line        = {write_beats[{read_line, 1'b1}], write_beats[{read_line, 1'b0}]};
  assign second_line = {write_beats[{next_line, 1'b1}], write_beats[{next_line, 1'b0}]};

  // ==========================================================================
  // Read-data queue
  // ==========================================================================

  // Each beat carries a flag marking the first beat of its line
  logic       beat_first;
  logic       rdata_first;
  logic       rdata_transfer;
  logic [3:0] read_beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_first <= 1'b1;
    end else if (beat_push) begin
      beat_first <= !beat_first;
    end
  end

  assign rdata_transfer = rs_rdata_valid && rs_rdata_ready;

  ca_head_queue #(
    .WIDTH (257),
    .DEPTH (READ_BEAT_DEPTH)
  ) u_read_data (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       ({1'b0, beat_push}),
    .push_data0 ({beat_first, beat}),
    .push_data1 ('0),
    .pop        (rdata_transfer),
    .head_valid (rs_rdata_valid),
    .head       ({rdata_first, rs_rdata}),
    .second_valid (),
    .second       (),
    .full       (),
    .count      (read_beat_count)
  );

  assign beat_free = 4'(READ_BEAT_DEPTH) - 4'(read_beat_count);

  // ==========================================================================
  // Response queue
  // ==========================================================================

  // Port 0 takes the pipeline's responses, port 1 the configuration block's
  logic        config_push;
  logic [31:0] config_response;
  logic        rsp_head_valid;
  logic        rsp_transfer;
  logic [2:0]  response_count;

  ca_head_queue #(
    .WIDTH (32),
    .DEPTH (RESPONSE_DEPTH)
  ) u_response (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       ({config_push, response_push}),
    .push_data0 (response),
    .push_data1 (config_response),
    .pop        (rsp_transfer),
    .head_valid (rsp_head_valid),
    .head       (rs_rsp),
    .second_valid (),
    .second       (),
    .full       (),
    .count      (response_count)
  );

  assign response_free = 3'(RESPONSE_DEPTH) - response_count;

  // A read's response waits until its first beat is presented. The balance
  // counts first beats sent less read responses sent. It is -1 when the ring
  // stop took a response while its first beat still waits at the head.
  logic              rsp_is_read;
  logic              first_beat_shown;
  logic signed [3:0] line_balance;

  assign rsp_is_read      = rs_rsp[31:28] == CODE_RD_DATA;
  assign first_beat_shown = line_balance > 4'sd0 || (line_balance == 4'sd0 && rs_rdata_valid && rdata_first);
  assign rs_rsp_valid     = rsp_head_valid && (!rsp_is_read || first_beat_shown);
  assign rsp_transfer     = rs_rsp_valid && rs_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_balance <= 4'sd0;
    end else begin
      line_balance <= line_balance + 4'(rdata_transfer && rdata_first) - 4'(rsp_transfer && rsp_is_read);
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  ca_config #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_config (
    .clk           (clk),
    .rst_n         (rst_n),
    .init_done     (initialized),
    .tracker_idle  (tracker_idle),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_bad       (cfg_bad),
    .cfg_index     (cfg_index),
    .cfg_data      (cfg_data),
    .cfg_id        (cfg_id),
    .count_tag_ce  (count_tag_ce),
    .count_tag_ue  (count_tag_ue),
    .count_data_ce (count_data_ce),
    .count_data_ue (count_data_ue),
    .node_id       (node_id),
    .inject_ctrl   (inject_ctrl),
    .inject_set    (inject_set),
    .response_push (config_push),
    .response      (config_response)
  );

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  line_pop_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) line_pop |-> line_valid);
  balance_range:  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) line_balance >= -4'sd1 && line_balance < 4'sd7);

endmodule
